# Majuro-ADT

This is **release 1.2** of `majuro_adt`, laid out at commit bc994b7. Its
run, release-5, is one `make signoff` in a clean clone of that commit with
`build/` empty, on eight threads. The flow from synthesis to the ECO's final
GDS took 3 hours 42 minutes, and `make signoff` 4 hours 17 minutes in all.
It gives **SIGNOFF PASS** with `--release` (29
checks passed; frozen, antenna, rebuilt, levels and faults not applicable),
every own script passes, `make handoff` wrote and checked every view (33
items), and `make proofs` passed all ten items. Release 1.2 is therefore
**signed off**, and `signoff/pending` was empty at its release. Its first run, release-4 at
f69466a, missed the `clk` skew (46.6 ps against 44.55 ps); the ECO's clock
trim was mended and the release was run again (`runs/release-5.rst`).

Release 1.3 is in preparation and **not yet signed off**. It makes each
algorithm threshold inclusive (`score >= THRESHOLD[i]`, where release 1.2
has `score > THRESHOLD[i]`), as a functional ECO on release 1.2's routed
database. `eco/threshold.patch` turns a copy of the release 1.2 sources under
`build/threshold` into release 1.3, and the ECO stage (`eco/`) puts the new
fan-in cones of the eight `passed` registers into release 1.2's final
database and routes only the changed nets, with every other wire kept
(`runs/eco-8.rst`). Its trial on release-5's database, threshold-1
(`runs/threshold-1.rst`), gave SIGNOFF FAIL on two checks only: sign-off's
routing check found 110 markers and the kit's deck 18, all between wires
that the ECO routed and kept ones. They stand in `signoff/pending`. Every
other check passed, `[frozen]` and `equiv` included, with 442 cells added,
490 removed, one resized, none moved and 1,326 nets routed again (at most
3,730), and every own script passed, the `clk` skew at 40.5 ps with the
tree untouched. Release 1.3 still needs a clean route of its changed nets
and then its release run: one clean `make signoff`, which rebuilds release
1.2 and applies the ECO.

New in 1.2: idle power is recovered at its cause. In release 1.1 the idle
workload took 14.7% of full-load cell power, 83% of it in the clock tree above
the clock gates, which switches whatever the gates do (`runs/power-2.rst`).
The RTL now has a unit clock gate for each column and one for the
configuration registers, above their leaf gates, and the flow balances the
column branches below their leaf gates (`runs/cts-5.rst`). Idle cell power
fell from 3.167 to 1.318 mW, 6.1% of full load (at most 10%), full load from
21.603 to 21.454 mW and fill from 77.0% to 74.9% of full load. The change was
written into the specification's Clocking section and reviewed there before
the RTL (R19 to R26 of the design review). Function, outline, ports, pins and
the hand-off views are as in release 1.1; the mean insertion delay of `clk`
is 67 ps longer at the slow corner (see the integration notes).

Majuro-ADT is the anomaly-detection autoencoder trigger engine of a Level-1
global trigger ASIC. Every LHC crossing it takes the 16 objects of the object
sorter, runs a 48-24-16-8 INT8 encoder on an 8 x 8 multiplier array, sums the
squared latent means into an 18-bit score and sends eight prescaled algorithm
bits east, 69 cycles after the crossing's strobe. It is a flat ASAP7 hard macro,
`majuro_adt`, at 0.891 ns (1.122 GHz), with eight `fakeram_256x64` weight SRAMs.
The integration notes (`doc/integration.rst`) tell a chip team how to use it.

![Layout of majuro_adt](runs/layout.png)

The picture is release-5's final layout (bc994b7), the standard cells
coloured by unit, without routing, drawn by `scripts/layout_picture.py`.

release-5 ran `make signoff SIGNOFF_FLAGS="--record -j 6"` in a clean clone
of bc994b7, with `signoff run --release`, `make handoff` and `make proofs`
beside it in the same clone (`runs/release-5.rst`). Up to the ECO's first
pass it wrote the same databases as release-4, byte for byte where compared;
the ECO's second pass made 22 clock-trim swaps where release-4's made two.
The commits after bc994b7 change only run records and documents.
The RTL of release 1.1 was frozen at commit
e6fb1b8, and release 1.2 changes it at 7fbffd4 for the unit clock gates.
The die is 234.792 x 119.88 um (28,147 um2, goal at most 28,200) with a core
of 229.392 x 114.48 um (26,261 um2).

## Targets and results

Every figure is from release-5: `signoff` figures from its `--release` run,
the rest from the own scripts on its final layout.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.891 ns, setup slack at least 0 | +9.7 ps worst setup slack; TNS 0 | `signoff` slack |
| Hold at FF, 8 ps uncertainty | slack at least 0, and at least the flow's 8 ps margin | +8.2 ps, from `u_activation/gen_hidden1[0].bank[19]` into a scan input; at least 8 ps at every corner and in both modes | `signoff` slack |
| Throughput | one score every 28 cycles | 28 cycles per score | `signoff` bench, `+test=workload` |
| Latency, first beat to algorithm bits | at most 84 cycles, equal for every event | 69 cycles, spread 0 | `signoff` bench, `+test=workload` |
| Cells | about 50,000; ceiling 100,000 | 72,094 at synthesis, 74,458 placed and routed (no tap or fill) | `scripts/cell_shares.tcl` |
| Utilization | 54% at the start | 59.3% final (cells with taps and SRAMs) | `scripts/utilization.tcl` |
| Die area (goal at RTL freeze) | at most 28,200 um2 | 28,147 um2 | `signoff` goals |
| Outline | about 2:1, long side east-west | 2.00:1 (core) | `scripts/check_floorplan.tcl` |
| Signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals end on M7; M8 ring and M9 straps | `signoff` routing |
| SLVT share | at most 35% of cells | 29.1% synthesized, 23.6% final; no SLVT flop or clock buffer | `scripts/cell_shares.tcl` |
| Gated flops | at least 90% | 99.3% synthesized, 99.3% final | `scripts/cell_shares.tcl` |
| Full-load cell power | no higher than release 1.1's 21.603 mW | 21.454 mW | `scripts/power_workloads.sh` |
| Idle power against full load | at most 10% | 6.1% (1.318 of 21.454 mW cell power); no unit gate passes an edge in the idle window | `scripts/power_workloads.sh` |
| Fill-pattern power against full load | at most 80% | 74.9% (16.068 of 21.454 mW) | `scripts/power_workloads.sh` |
| Static IR drop per rail, 3.5 mW per SRAM | at most 3% | 1.20% on VDD (8.4 mV), 1.11% on VSS, at 73.2 mW in all, fed at the M9 pins | `signoff` ir |
| `clk` tree at SS | skew at most 44.55 ps (own target) | skew 39.9 ps (28.3 ps at FF), insertion 451.6 ps mean at the flops; SRAM clocks 24.4 to 74.8 ps ahead of their weight registers, each below its column's unit gate; 3,092 tree cells; 966 hold buffers, none on SRAM inputs | `scripts/clock_report.tcl` |
| Clock tree at sign-off | pin slew at most 60 ps, port register skew at most 44.55 ps | 41.1 ps, 21.0 ps | `signoff` clocks |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the other three proved harmless (`make proofs`, `runs/mutants-1.rst`) | `signoff` mutants |
| Unit clock gates | every leaf enable and valid-bit change opens its unit gate | proved on the column and configuration modules, two controls failing | `make proofs` |
| Scan | 16 chains, SRAMs untouched in shift | 16 chains (15 x 486 or 487 on `clk`, 187 on `ring_clk`) flushed; 2,048 SRAM words unchanged | `scripts/scan_shift.sh` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written and checked (33 items; model port timing within 0.00 ps of flat timing) | `make handoff` |

## Workload power

Cell power and the SRAMs' power come from `scripts/power_workloads.sh` at
the typical corner with the final parasitics, and each workload's activity
from a simulation of the final netlist (release-5). The SRAM figures rest on
the SRAM's typical-only view, so they are estimates. Sign-off's IR analysis
adds 3.5 mW for each SRAM on top of its view's own power (`runs/power-1.rst`).

| Workload | Cells (mW) | Against full | SRAMs, estimate (mW) | Total (mW) |
|---|---|---|---|---|
| full | 21.454 | 100% | 23.713 | 45.167 |
| fill | 16.068 | 74.9% | 17.814 | 33.882 |
| idle | 1.318 | 6.1% | 1.031 | 2.349 |

Cell power by group against release 1.1 (release-2), from the tool's group
table of each workload, written by `scripts/power_compare.py`. The clock
network is the tree, its balancing buffers and the clock gates; leakage is
that of the three groups.

| Workload | Group | release 1.1 (mW) | release 1.2 (mW) | Change |
|---|---|---|---|---|
| full | clock network | 5.622 | 5.373 | -4.4% |
| full | registers | 5.319 | 5.319 | -0.0% |
| full | combinational | 10.662 | 10.762 | +0.9% |
| full | of which leakage | 0.248 | 0.222 | -10.4% |
| full | cells in all | 21.603 | 21.454 | -0.7% |
| fill | clock network | 4.836 | 4.203 | -13.1% |
| fill | registers | 3.975 | 3.962 | -0.3% |
| fill | combinational | 7.832 | 7.903 | +0.9% |
| fill | of which leakage | 0.254 | 0.228 | -10.4% |
| fill | cells in all | 16.643 | 16.068 | -3.5% |
| idle | clock network | 2.628 | 0.879 | -66.5% |
| idle | registers | 0.149 | 0.092 | -38.3% |
| idle | combinational | 0.390 | 0.347 | -11.0% |
| idle | of which leakage | 0.360 | 0.325 | -9.8% |
| idle | cells in all | 3.167 | 1.318 | -58.4% |
| fill | against full | 77.0% | 74.9% | |
| idle | against full | 14.7% | 6.1% | |

Nearly all of the gain is in the clock network. In idle the unit gates stop
the columns' and the configuration's trees, and what remains of the clock
network (0.879 mW) is the balancing buffers ahead of the leaf gates of the
capture, normalizer, activation and score units (0.645 mW), which switch
every cycle, and the shared upper tree. Leakage (0.325 mW) is the next part
of idle power, most of it in the columns' logic. It is higher than at full
load (0.222 mW) because the kit's Liberty gives each cell a leakage for each
state of its pins, and the tool weighs those states by the time that the
dump holds each of them: the combinational cells rest in states that leak
more in idle (0.294 mW in the tool's group table) than at full load
(0.193 mW). At full load the
configuration's tree now stops between commands, and the clock network is
4.4% smaller.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the generated cases, runs `signoff` on the
testbench (design, bench, coverage and mutants), the four-state reset
simulation, the flow through global placement with its constraint and
floorplan checks, the gated-flop and SLVT shares of the synthesized netlist,
and `signoff run --early` on the placed database. It also applies release
1.3's patch to a copy and checks that copy's model, cases and testbench
(design and bench). It takes about 20 minutes.
`make signoff` takes about five hours on eight threads. In release-5 it
took 4 hours 17 minutes in all, and the flow to the final GDS 3 hours 42
minutes of that: 1 hour 52 minutes to the final report of the routed
database, 1 hour 35 minutes of it in detailed routing (24.9 GB), and
1 hour 50 minutes in the ECO stage, which routed the whole design again for
three hold buffers (28.3 GB at the router's peak). Sign-off took 28 minutes
and the own measurements 8. The threshold ECO adds about an hour: its stage
took 17.7 minutes in threshold-1 (8.3 GB at the router's peak), its
sign-off 29 minutes and its own measurements 8. `make handoff` took 8 minutes, and
`make proofs` 9 minutes with `make -j 4` beside the flow.

| Target | What it does |
|---|---|
| `make bench` | `signoff` design and bench checks |
| `make function` | design, bench, coverage and mutants |
| `make flow-place` | ORFS from synthesis to detailed placement |
| `make flow-all` | every stage to the final GDS, through the two ECO passes |
| `make signoff` | a clean rebuild of every stage and of the threshold ECO, then `signoff` and the own measurements on both |
| `make threshold-copy` | the release 1.3 copy in `build/threshold`: release 1.2's sources with `eco/threshold.patch` applied |
| `make threshold-function` | design, bench, coverage and mutants of the release 1.3 copy |
| `make threshold-layout` | the release 1.3 copy, its synthesis, its new cones and the ECO stage on release 1.2's final database |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and corner of release 1.3 in `build/handoff`, then their check; `make handoff-1.2` writes release 1.2's into `build/handoff-1.2` |
| `make proofs` | SBY proofs for the three mutants that no testbench run catches and for the unit clock gates' enables, and five controls that must fail |
| `make layout-picture` | `build/layout.png` from the final database: standard cells by unit, the SRAMs and the pin groups, without routing |

A release passes `SIGNOFF_FLAGS=--release` to `make signoff-run` and
`make threshold-signoff-run`.

`build/` holds every result and is not committed; make it a link to a folder
with room (about 30 GB for a full run).

### Required tools

- `signoff` (installed command; the project's sign-off: only SIGNOFF PASS is
  signed off)
- OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys
  with `read_slang`
- Verilator 5, Icarus Verilog 13, KLayout
- Python 3.11 (standard library only)

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `majuro_adt.sv` |
| `tb/` | the self-checking testbench, ten runs |
| `model/` | the bit-exact reference model, its self-check and the case generator |
| `tests/cases/` | cases written by `model/gen_cases.py` (generated; do not edit) |
| `flow/` | ORFS settings, hooks and the constraints of the `func` and `shift` modes |
| `eco/` | release 1.3's patch and its generator, and the threshold ECO's scripts |
| `scripts/` | own measurements and checks |
| `signoff/` | sign-off configurations of release 1.2 and release 1.3, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records and the layout picture |

## Own scripts

The `signoff` command judges everything that it measures. The project's own
scripts measure only what it does not:

| Script | Measures | Make target |
|---|---|---|
| `scripts/reset_x.sh` | four-state reset simulation (Icarus): no control output unknown after reset | `make reset-x` |
| `scripts/cell_shares.tcl` | gated-flop share (at least 90%) and SLVT share (at most 35%), no SLVT flop or clock buffer | `make shares-synth`, `make shares-final` |
| `scripts/utilization.tcl` | utilization of a placed or final database | `make utilization` |
| `scripts/check_floorplan.tcl` | outline, utilization, SRAM row and orientation, keep-outs, pin sides, chains, layers, straps | `make check-floorplan`, in `make ci` |
| `flow/scripts/ci_check.tcl` | unconstrained endpoints, queries that match nothing, illegal macros, open supplies | in `make ci` |
| `scripts/clock_report.tcl` | insertion delay, skew, SRAM clock arrival, hold buffers | `make clock-report` |
| `scripts/scan_shift.sh` | flush of every chain on the final netlist, SRAM contents unchanged | `make scan-shift` |
| `scripts/power_workloads.sh` | cell and SRAM power of the full, fill and idle workloads with parasitics, and the two ratios | `make power-workloads` |
| `scripts/check_views.sh` | the hand-off views as an integrator reads them: LEF against the database, each Liberty model in a small top against flat timing, netlist counts, SPEF annotation, stand-alone SDCs | `make check-views`, in `make handoff` |
| `scripts/exception_endpoints.tcl` | endpoints under each timing exception of both modes, by kind, and sign-off's total | `make exception-endpoints` |
| `scripts/power_compare.py` | two releases' workload cell power by group (clock network, registers, combinational, leakage) | run by hand on two `power.log` files |
| `tests/formal/prove.sh` | equivalence or harmlessness of the surviving mutants, and that every enable below a unit clock gate opens it | `make proofs` |

Each was seen to fail once on a bad input (a spoiled database, a rewired chain,
a netlist with SLVT flops, a reset branch removed, a stopped clock in an
activity dump, a dump with a scope missing, spoiled views with
`make check-views-spoiled`, non-equivalent mutations). The design is flat, so flat timing is `signoff`'s own timing
and needs no script of its own.

## Open items

Signed off means SIGNOFF PASS from `signoff` and every own script passing.
release-5 (release 1.2) and release-2 (release 1.1) are signed off in that
sense, `--release` included. `signoff/pending` holds only the two rows of
release 1.3's trial. Still open:

- **DRC sample**: each sign-off run checks a sample of the die's windows with
  the kit's deck (58 of 288; 22,217 markers in 19 rules that stock blocks also
  break are not judged in release-5).
- **The router's ECO on kept wires**: the markers that the router's ECO
  met on wires that it had finished clean come from the clock nets' pin
  vias, whose taper the router loses when it reads the database back and
  which it then holds to the clock rule's double spacing (shown on a test
  design, `runs/eco-8.rst`). With the rule taken off the kept nets, the
  route on release-5's database still stopped in its first pass on a pin of
  an untouched scan-enable net (DRT-1231), for a reason not found. The
  timing ECO therefore still routes the whole design again when it adds a
  cell (about 1 hour 40 minutes for three hold buffers in release-5), and
  the threshold ECO routes its changed nets in a scratch database with
  every kept wire held as special wiring instead.

- **Release 1.3's route**: the threshold ECO routes its changed nets in a
  scratch database with every kept wire held as special wiring, and the
  router's checks there leave out corner spacing and end-of-line rules
  against held wires. threshold-1 therefore misses sign-off's routing check
  (110 markers) and the kit's deck (18), and further rounds and double
  spacing did not clear them (`runs/threshold-1.rst`). The stage's own
  check (`eco/threshold_check.tcl`) lists such markers on the new wires
  before the database is filled.

Weaknesses that stay listed:

- The ring run reads back each column's model slot *j* and an address-bit
  walk (47 to 50 words a column), not all 2,048 weight words, to keep the
  testbench within its time budget.
- The testbench loads each case's configuration with `ring_clk` at 2.2 ns; the
  handshake cases, the reset sweeps and the power run use 20 ns.
- Three mutants survive the testbench. Column 1's accumulator select
  inverted is proved equivalent at module level; column 0's `tree_valid`
  reset to 1 and a bias register's clock gate on the other edge are proved
  to differ only in results that the sequencer's schedule never reads, and
  the step from those module proofs to the ports is argued, not proved
  (`runs/mutants-1.rst`). Gate-level simulation has not been run with the
  restructured testbench outside sign-off's own gatesim check.
- Power and IR drop rest on the SRAM's typical-only view and 3.5 mW for each
  SRAM, so they are estimates. Sign-off adds the 3.5 mW to the view's own
  power, so its IR figure counts each SRAM at about 6.5 mW.
- M8 is a ring in the die margin rather than straps across the core, because
  M8 straps over the rows blocked the via stacks from M9 to the rails.
- The design has 74,458 cells (release-5) against the plan's estimate of about 50,000;
  eight columns are still the nearest choice (runs/synth-1.rst).
- The proof wrappers in `tests/formal/` repeat the port lists of the RTL
  modules they wrap, because the solver's free inputs must be ports of its
  top, and `duplicates` reports them.
- Sign-off's `clock_skew_ns` figure (101.1 ps in release-5) is the largest
  spread of any one clock's register arrivals, taken midway between early
  and late, with the SRAM clock pins left out. It belongs to the `ring_clk`
  registers at the slow corner, whose flops outside its two clock gates come
  about 100 ps ahead of the gated ones, since the tree builder does not delay
  them. At 20 ns this costs nothing at sign-off.
- The flow's hold repair still leaves paths short after routing. In
  release-5, as in release-4, the routed design came out at +0.9 ps, and
  after the ECO's swaps three `west_*` capture paths stayed under the 8 ps
  margin, so the ECO added three hold buffers and routed the design again.
  The flow's view ended at +6.8 ps and sign-off's at +8.2 ps. A flow margin of 18 ps in place
  of 10 took 3,364 hold buffers at the clock tree stage against 783, and was
  not taken.
- The unit-gate enables have little setup to spare before routing (+2.7 ps
  after the tree and +3.6 ps at global routing in release-4 and release-5, on a column's
  unit gate and a configuration leaf gate); at sign-off the worst setup slack
  is +9.7 ps.
- The `clk` skew is met only after routing, by the ECO's clock trim:
  the branches balanced on placement estimates spread to 53.9 ps once
  routed, and 22 threshold-voltage swaps of early branches brought that to
  39.9 ps (`runs/release-5.rst`). The late end, the normalizer's and
  activation's banks behind chains of LVT balancing buffers, cannot be sped
  up by the trim, since the tree takes no SLVT. Balancing those chains in
  RVT, or on global-route parasitics, was not tried.
- The release-1.1 figures of 2,079 tree cells and 669 hold buffers missed
  buffers named inside modules; counted again with the current
  `scripts/clock_report.tcl` on release-2's layout they are 2,206 and 763,
  nine of them on SRAM inputs.
