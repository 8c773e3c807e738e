# Majuro-ADT

This is **release 1.2.1** of `majuro_adt`. Its layout, run release-7, was
built at commit 7010f76 by `make flow-all` in a clean clone with `build/`
empty, on eight threads: 4 hours 59 minutes from synthesis to the ECO's final GDS.
Sign-off and the own measurements ran on that layout in the same clone at
the same commit; the commits after it change only documents and run
records. It gives **SIGNOFF PASS** with
`--release` (28 checks passed; lock, frozen, antenna, rebuilt, levels and
faults not applicable) and with `--record`, and `make proofs` passed all ten
items. The clone had no locked limits beside it, so its lock check had
nothing to compare; `signoff run --only lock` in the working tree of the
same commit passed. Two own scripts **fail**: `scripts/clock_report.tcl` on
the `clk` skew (52.2 ps against 44.55 ps) and `scripts/power_workloads.sh`
on full-load cell power (21.671 mW against release 1.1's 21.603 mW). Release
1.2.1 is therefore **not signed off** in the project's own sense; both
misses stand in `signoff/pending`, and release 1.2 (release-5, bc994b7)
remains the last release with every own target met.

New in 1.2.1 is the ring node's handshake; the integration notes, section
Release 1.2.1, state what it changes for a chip. Function, ports, outline,
register map and frame are otherwise those of release 1.2. The layout was
built anew from synthesis.

Release 1.3, the inclusive thresholds (`score >= THRESHOLD[i]`) as a
functional ECO on release 1.2's routed database, is deferred and not in
this release. Its patch and ECO scripts stay in `eco/`, outside the build
and CI; they run at commit 37339c5 on a layout of release 1.2 (bc994b7).
Their one trial, threshold-1, missed sign-off's routing check and the kit's
deck between wires that the ECO routed and kept ones (`runs/threshold-1.rst`),
and two of the rows in `signoff/pending` are that trial's. Release 1.2 itself
was signed off in release-5 at bc994b7 (`runs/release-5.rst`).

Majuro-ADT is the anomaly-detection autoencoder trigger engine of a Level-1
global trigger ASIC. Every LHC crossing it takes the 16 objects of the object
sorter, runs a 48-24-16-8 INT8 encoder on an 8 x 8 multiplier array, sums the
squared latent means into an 18-bit score and sends eight prescaled algorithm
bits east, 69 cycles after the crossing's strobe. It is a flat ASAP7 hard macro,
`majuro_adt`, at 0.891 ns (1.122 GHz), with eight `fakeram_256x64` weight SRAMs.
The integration notes (`doc/integration.rst`) tell a chip team how to use it.

![Layout of majuro_adt](runs/layout.png)

The picture is release-7's final layout (7010f76), the standard cells
coloured by unit, without routing, drawn by `scripts/layout_picture.py`.

The RTL of release 1.1 was frozen at commit e6fb1b8; release 1.2 changes it
at 7fbffd4 for the unit clock gates, and release 1.2.1 at 31dd304 for the
ring node. The die is 234.792 x 119.88 um (28,147 um2, goal at most 28,200)
with a core of 229.392 x 114.48 um (26,261 um2).

## Targets and results

Every figure is from release-7: `signoff` figures from its `--release` run,
the rest from the own scripts on its final layout.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.891 ns, setup slack at least 0 | +24.0 ps worst setup slack, from `u_config/address[9]` into a normalizer slot's clock-gate enable; TNS 0 | `signoff` slack |
| Hold at FF, 8 ps uncertainty | slack at least 0, and at least the flow's 8 ps margin | +8.6 ps, from `gen_column[0].u_column/accumulate_select` into a scan input; at least 8 ps at every corner and in both modes | `signoff` slack |
| Throughput | one score every 28 cycles | 28 cycles per score | `signoff` bench, `+test=workload` |
| Latency, first beat to algorithm bits | at most 84 cycles, equal for every event | 69 cycles, spread 0 | `signoff` bench, `+test=workload` |
| Cells | about 50,000; ceiling 100,000 | 71,969 at synthesis (8 of them SRAMs), 74,801 standard cells placed and routed (no tap or fill) | `scripts/cell_shares.tcl`, `signoff` |
| Utilization | 54% at the start | 59.4% final (cells with taps and SRAMs) | `scripts/utilization.tcl` |
| Die area (goal at RTL freeze) | at most 28,200 um2 | 28,147 um2 | `signoff` goals |
| Outline | about 2:1, long side east-west | 2.00:1 (core) | `scripts/check_floorplan.tcl` |
| Signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals end on M7; M8 ring and M9 straps | `signoff` routing |
| SLVT share | at most 35% of cells | 29.0% synthesized, 23.4% final; no SLVT flop or clock buffer | `scripts/cell_shares.tcl` |
| Gated flops | at least 90% | 99.3% synthesized (7,485 of 7,538), 99.3% final (7,443 of 7,496) | `scripts/cell_shares.tcl` |
| Full-load cell power | no higher than release 1.1's 21.603 mW | **missed**: 21.671 mW (release 1.2: 21.454 mW) | `scripts/power_workloads.sh`: FAIL |
| Idle power against full load | at most 10% | 6.3% (1.372 of 21.671 mW cell power); no unit gate passes an edge in the idle window | `scripts/power_workloads.sh` |
| Fill-pattern power against full load | at most 80% | 74.9% (16.241 of 21.671 mW) | `scripts/power_workloads.sh` |
| Static IR drop per rail, 3.5 mW per SRAM | at most 3% | 1.16% on VDD (8.1 mV), 1.06% on VSS, at 73.4 mW in all, fed at the M9 pins | `signoff` ir |
| `clk` tree at SS | skew at most 44.55 ps (own target) | **missed**: skew 52.2 ps (46.0 ps at FF), insertion 477.9 ps mean at the flops; SRAM clocks 51.7 to 89.5 ps ahead of their weight registers, each below its column's unit gate; 3,348 tree cells; 1,091 hold buffers, none on SRAM inputs | `scripts/clock_report.tcl`: FAIL on the skew; the rest read with that one test turned into a message |
| Clock tree at sign-off | pin slew at most 60 ps, port register skew at most 44.55 ps | 43.0 ps, 25.3 ps | `signoff` clocks |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the other three proved harmless (`make proofs`, `runs/mutants-1.rst`) | `signoff` mutants |
| Unit clock gates | every leaf enable and valid-bit change opens its unit gate | proved on the column and configuration modules, two controls failing | `make proofs` |
| Scan | 16 chains, SRAMs untouched in shift | 16 chains (15 x 486 or 487 on `clk`, 189 on `ring_clk`, 7,492 flops) flushed; 2,048 SRAM words unchanged | `scripts/scan_shift.sh` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written and checked (33 items; model port timing within 0.00 ps of flat timing at each corner) | `make handoff` |

## Workload power

Cell power and the SRAMs' power come from `scripts/power_workloads.sh` at
the typical corner with the final parasitics, and each workload's activity
from a simulation of the final netlist (release-7). The SRAM figures rest on
the SRAM's typical-only view, so they are estimates. Sign-off's IR analysis
adds 3.5 mW for each SRAM on top of its view's own power (`runs/power-1.rst`).

| Workload | Cells (mW) | Against full | SRAMs, estimate (mW) | Total (mW) |
|---|---|---|---|---|
| full | 21.671 | 100% | 23.696 | 45.366 |
| fill | 16.241 | 74.9% | 17.801 | 34.041 |
| idle | 1.372 | 6.3% | 1.031 | 2.402 |

Full-load cell power is over release 1.1's 21.603 mW, which release 1.2 met
at 21.454 mW (release-5). The part table of `scripts/power_workloads.sh`
puts the difference in the clock tree that the flow built on the new
placement: below the gates 2,468 cells and 3.970 mW at full load against
2,222 cells and 3.835 mW in release-5, the balancing buffers above the gates
354 cells and 0.698 mW against 340 and 0.645 mW, while the gated flops
(5.243 against 5.253 mW) and the logic (10.824 against 10.795 mW) are
nearly unchanged. The ring node's two new flops sit on `ring_clk`, whose
flops and tree take 0.003 mW.

The table below is release-5's (release 1.2) against release 1.1, by the
tool's groups, as recorded in `runs/release-5.rst`; it shows where release
1.2 gained, and was not run again on release-7.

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
and `signoff run --early` on the placed database. It takes about 20 minutes.
`make signoff` takes about five and a half hours on eight threads. In
release-7 the flow to the final GDS took 4 hours 59 minutes: 2 hours 38
minutes to the final report of the routed database, 2 hours 12 minutes of
it in detailed routing (25.8 GB), and 2 hours 22 minutes in the ECO stage,
whose first pass routed the whole design again for its hold buffers.
Sign-off took 41 minutes with `--record` and `--release` side by side, and
the own measurements about 13 minutes. `make handoff` took 16 minutes beside sign-off, and
`make proofs` 13 minutes with `make -j 4` beside the flow.

| Target | What it does |
|---|---|
| `make bench` | `signoff` design and bench checks |
| `make function` | design, bench, coverage and mutants |
| `make flow-place` | ORFS from synthesis to detailed placement |
| `make flow-all` | every stage to the final GDS, through the two ECO passes |
| `make signoff` | a clean rebuild of every stage, then `signoff` and the own measurements |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and corner in `build/handoff`, then their check |
| `make proofs` | SBY proofs for the three mutants that no testbench run catches and for the unit clock gates' enables, and five controls that must fail |
| `make layout-picture` | `build/layout.png` from the final database: standard cells by unit, the SRAMs and the pin groups, without routing |

A release passes `SIGNOFF_FLAGS=--release` to `make signoff-run`.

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
| `eco/` | the deferred threshold ECO (release 1.3's patch, its generator and the ECO's scripts), outside the build and CI; they run at 37339c5 |
| `scripts/` | own measurements and checks |
| `signoff/` | the sign-off configuration, that of the deferred threshold ECO, the locked limits and the pending list |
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
sense, `--release` included. release-7 (release 1.2.1) is not: two own
scripts fail on it. `signoff/pending` holds those two rows and the two rows
of release 1.3's trial. Still open:

- **`clk` skew** (`clk_skew`): 52.2 ps at the slow corner against the own
  target of 44.55 ps in release-7 (`runs/release-7.rst`). Once routed the
  branches spread to 74.6 ps and the ECO's trim found three swaps; the
  latest flops are the capture and sequencer registers (58 and 40 of the
  100 flops above 497.4 ps; the latest, `u_score/squares_ready`, at
  505.0 ps), behind LVT buffers that the trim cannot speed up; the earliest
  are branches of columns 7, 3 and 0. release-5 met it (39.9 ps) on another
  placement with the same flow. This is the first run of the flow that
  misses it after the trim was mended; the next step is to read the tree
  as built on this placement before routing.
- **Full-load cell power** (`full_power`): 21.671 mW against release 1.1's
  21.603 mW in release-7; release-5 gave 21.454 mW. The 0.217 mW over
  release-5 is nearly all in the clock tree that the flow built on the new
  placement (2,468 cells below the gates against 2,222, and 354 balancing
  buffers against 340).

- **DRC sample**: each sign-off run checks a sample of the die's windows with
  the kit's deck (58 of 288; 22,899 markers in 19 rules that stock blocks also
  break are not judged in release-7).
- **The router's ECO on kept wires**: the markers that the router's ECO
  met on wires that it had finished clean come from the clock nets' pin
  vias, whose taper the router loses when it reads the database back and
  which it then holds to the clock rule's double spacing (shown on a test
  design, `runs/eco-8.rst`). With the rule taken off the kept nets, the
  route on release-5's database still stopped in its first pass on a pin of
  an untouched scan-enable net (DRT-1231), for a reason not found. The
  timing ECO therefore still routes the whole design again when it adds a
  cell (2 hours 14 minutes for its first pass in release-7), and
  the threshold ECO routes its changed nets in a scratch database with
  every kept wire held as special wiring instead.

- **Release 1.3, deferred**: the inclusive thresholds are not in this
  release. Their ECO routes its changed nets in a scratch database with
  every kept wire held as special wiring, and the router's checks there leave
  out corner spacing and end-of-line rules against held wires, so its one
  trial, threshold-1 on release-5's database, missed sign-off's routing check
  (110 markers) and the kit's deck (18) (`runs/threshold-1.rst`). Those two
  rows stand in `signoff/pending`. The ECO was written for release 1.2's
  layout and runs at 37339c5; it has not been brought to release 1.2.1.

Weaknesses that stay listed:

- The ring run reads back each column's model slot *j* and an address-bit
  walk (47 to 50 words a column), not all 2,048 weight words, to keep the
  testbench within its time budget.
- The testbench loads each case's configuration with `ring_clk` at 2.2 ns; the
  handshake cases, the reset sweeps and the power run use 20 ns, and the
  sweep of the core reset across a transfer also runs at 62 ns. Slower ring
  clocks, which the specification allows, were only probed, with a copy of
  the testbench outside the repository at 119 and 250 ns: the sweep passed
  there, and with `rst_n` held 1.5 `ring_clk` cycles in place of 3 it failed,
  which is why the core reset's minimum counts ring cycles.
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
- The design has 74,801 cells (release-7) against the plan's estimate of about 50,000;
  eight columns are still the nearest choice (runs/synth-1.rst).
- The proof wrappers in `tests/formal/` repeat the port lists of the RTL
  modules they wrap, because the solver's free inputs must be ports of its
  top, and `duplicates` reports them.
- Sign-off's `clock_skew_ns` figure (106.1 ps in release-7) is the largest
  spread of any one clock's register arrivals, taken midway between early
  and late, with the SRAM clock pins left out. It belongs to the `ring_clk`
  registers at the slow corner, whose flops outside its two clock gates come
  about 100 ps ahead of the gated ones, since the tree builder does not delay
  them. At 20 ns this costs nothing at sign-off.
- The flow's hold repair still leaves paths short after routing. In
  release-7 the routed design came out at +2.2 ps; after the ECO's 19 hold
  swaps 11 endpoints, most of them `u_capture/beat_data` capture paths,
  stayed under the 8 ps margin (the worst at 4.3 ps), so the ECO added
  hold buffers and routed the design again (2 h 14 min for the pass). The
  flow's view ended at +7.4 ps. A flow margin of 18 ps in place of 10 took
  3,364 hold buffers at the clock tree stage against 783, and was not
  taken.
- Setup has little to spare before routing: +7.6 ps after the tree and
  +7.7 ps at global routing in release-7, where the worst paths before the
  flow's repair end on the enables of the columns' unit clock gates.
- The `clk` skew rests on the ECO's clock trim after routing, which
  can slow early branches but not speed up late ones, since the tree takes
  no SLVT. In release-5 it brought 53.9 ps to 39.9 ps; in release-7 it did
  not reach the target (open item `clk_skew` above). Balancing the branches
  on global-route parasitics, or in RVT, was not tried.
- The release-1.1 figures of 2,079 tree cells and 669 hold buffers missed
  buffers named inside modules; counted again with the current
  `scripts/clock_report.tcl` on release-2's layout they are 2,206 and 763,
  nine of them on SRAM inputs.
