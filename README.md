# Majuro-ADT

This is **release 1.1** of `majuro_adt`, laid out at commit e27b6cb. Its
run, release-2, repeated the ECO stage on release-1's routed database in a
clean clone and gives **SIGNOFF PASS** with `--release` (29 checks passed;
frozen, antenna, rebuilt, levels and faults not applicable), with every own
script passing and the hand-off views written and checked. New in 1.1: the
ECO stage adds hold buffers and routes them clean, and trims the clock tree
by threshold-voltage swaps on the routed database, so that the `clk` skew at
the slow corner is 40.8 ps (53.3 ps in release 1.0, aimed for: at most
44.55 ps) and the worst hold slack at sign-off is +8.4 ps (+2.8 ps), over
the flow's 8 ps margin. Release 1.0 closed the balanced clock tree below the
clock gates, scan chains ordered along it (hold buffers from 3,431 to 659),
the reconciled power figures, proofs for the three surviving mutants, the
timing exceptions listed in the specification, the hand-off views with
their own check, and the integration notes.

Release 1.2, under way, cuts idle power at its cause. In release-2's idle
workload 83% of the cell power was the clock tree above the clock gates,
which switches whatever the gates do (`runs/power-2.rst`). The RTL now has
a unit clock gate per column and one over the configuration registers, above
their leaf gates (the specification's Clocking section, reviewed before the
RTL as R19 to R26 of the design review), and the flow balances the column
branches below their leaf gates (`runs/cts-5.rst`). At the clock tree stage
idle power fell from 14.8% to 6.1% of full load and full load from 21.779 to
21.569 mW, with the `clk` skew at 37.9 ps (39.3 ps). release-3 is a trial of
`make signoff` from a clean clone at 95d7ffe (`runs/release-3.rst`); release
1.2 is not declared yet, and the targets table and the integration notes
below still describe release 1.1.

Majuro-ADT is the anomaly-detection autoencoder trigger engine of a Level-1
global trigger ASIC. Every LHC crossing it takes the 16 objects of the object
sorter, runs a 48-24-16-8 INT8 encoder on an 8 x 8 multiplier array, sums the
squared latent means into an 18-bit score and sends eight prescaled algorithm
bits east, 69 cycles after the crossing's strobe. It is a flat ASAP7 hard macro,
`majuro_adt`, at 0.891 ns (1.122 GHz), with eight `fakeram_256x64` weight SRAMs.
The integration notes (`doc/integration.rst`) tell a chip team how to use it.

![Layout of majuro_adt](runs/layout.png)

The picture is release-3's layout after its first ECO pass (95d7ffe), the
standard cells coloured by unit, without routing, drawn by
`scripts/layout_picture.py`.

release-1 ran in a clean clone with `build/` an empty folder, `make
flow-all` at commit 5ecc891 up to the routed database (`runs/release-1.rst`).
release-2 copied its routed database into a new clean clone and ran the ECO
stage of `make flow-eco` there: pass 1 at 86f913f, pass 2 at e27b6cb, then
`make signoff-run` with `--record`, `signoff run --release`, `make measure`
and `make handoff` at e27b6cb (`runs/release-2.rst`). Between 5ecc891 and
e27b6cb the flow's inputs ahead of the ECO stage did not change
(`flow/config.mk`, the hooks, the constraints, the RTL and its file list).
After release-2 the clock trim was changed to leave SLVT twins out (it
had taken none), and the clock procedures of the hooks and scripts were
shared (752cfab). Run again at 752cfab, the clock tree stage on release-1's
placement and ECO pass 2 on release-2's pass-1 results wrote the same
databases, byte for byte. The RTL of release 1.1 was frozen at commit
e6fb1b8; release 1.2 changes it at 7fbffd4 for the unit clock gates. The die is
234.792 x 119.88 um (28,147 um2, goal at most 28,200) with a core of
229.392 x 114.48 um (26,261 um2).

## Targets and results

Every figure is from release-2: `signoff` figures from its sign-off runs,
the rest from the own scripts on its final layout.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.891 ns, setup slack at least 0 | +13.7 ps worst setup slack; TNS 0 | `signoff` slack |
| Hold at FF, 8 ps uncertainty | slack at least 0 | +8.4 ps, from `u_config/cfg_wdata[61]` into the SRAM of column 2; at least 8 ps at every corner and in both modes | `signoff` slack |
| Throughput | one score every 28 cycles | 28 cycles per score | `signoff` bench, `+test=workload` |
| Latency, first beat to algorithm bits | at most 84 cycles, equal for every event | 69 cycles, spread 0 | `signoff` bench, `+test=workload` |
| Cells | about 50,000; ceiling 100,000 | 71,373 at synthesis, 72,562 placed and routed (no tap or fill) | `scripts/cell_shares.tcl` |
| Utilization | 54% at the start | 58.6% final (cells with taps and SRAMs) | `scripts/utilization.tcl` |
| Die area (goal at RTL freeze) | at most 28,200 um2 | 28,147 um2 | `signoff` goals |
| Outline | about 2:1, long side east-west | 2.00:1 (core) | `scripts/check_floorplan.tcl` |
| Signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals end on M7; M8 ring and M9 straps | `signoff` routing |
| SLVT share | at most 35% of cells | 32.8% synthesized, 27.5% final; no SLVT flop or clock buffer | `scripts/cell_shares.tcl` |
| Gated flops | at least 90% | 98.7% synthesized, 98.8% final | `scripts/cell_shares.tcl` |
| Idle power against full load | at most 15% | 14.7% (3.167 of 21.603 mW cell power) | `scripts/power_workloads.sh` |
| Fill-pattern power against full load | at most 80% | 77.0% (16.643 of 21.603 mW) | `scripts/power_workloads.sh` |
| Static IR drop per rail, 3.5 mW per SRAM | at most 3% | 1.20% on VSS (8.4 mV), 0.93% on VDD, at 73.3 mW in all, fed at the M9 pins | `signoff` ir |
| `clk` tree at SS (aimed for: skew at most 44.55 ps) | (own measurement) | insertion 378.3 ps mean, skew 40.8 ps (25.2 ps at FF); SRAM clocks 38.0 to 62.0 ps ahead of their weight registers; 2,079 tree cells; 669 hold buffers, none on SRAM inputs | `scripts/clock_report.tcl` |
| Clock tree at sign-off | pin slew at most 60 ps, port register skew at most 44.55 ps | 41.1 ps, 16.1 ps | `signoff` clocks |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | `signoff` coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20; the other three proved harmless (`make proofs`, `runs/mutants-1.rst`) | `signoff` mutants |
| Scan | 16 chains, SRAMs untouched in shift | 16 chains (15 x 486 or 487 on `clk`, 187 on `ring_clk`) flushed; 2,048 SRAM words unchanged | `scripts/scan_shift.sh` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written and checked (33 items; model port timing within 0.00 ps of flat timing) | `make handoff` |

## Workload power

Cell power and the SRAMs' power come from `scripts/power_workloads.sh` at
the typical corner with the final parasitics, and each workload's activity
from a simulation of the final netlist. The SRAM figures rest on the SRAM's
typical-only view, so they are estimates. Sign-off's IR analysis adds 3.5 mW
for each SRAM on top of its view's own power (`runs/power-1.rst`).

| Workload | Cells (mW) | Against full | SRAMs, estimate (mW) | Total (mW) |
|---|---|---|---|---|
| full | 21.603 | 100% | 23.673 | 45.275 |
| fill | 16.643 | 77.0% | 17.784 | 34.427 |
| idle | 3.167 | 14.7% | 1.031 | 4.198 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the generated cases, runs `signoff` on the
testbench (design, bench, coverage and mutants), the four-state reset
simulation, the flow through global placement with its constraint and
floorplan checks, the gated-flop and SLVT shares of the synthesized netlist,
and `signoff run --early` on the placed database. It takes about 20 minutes.
`make signoff` takes about four and a half hours on eight threads. In
release-1 the flow took 2 hours 5 minutes to the routed database, 1 hour 44
minutes of it in detailed routing at a 25.8 GB peak. In release-2 the ECO
stage took 1 hour 38 minutes, 1 hour 16 minutes of it in routing the design
again (29.8 GB), and sign-off 29 minutes.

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
| `scripts/` | own measurements and checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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
| `tests/formal/prove.sh` | equivalence or harmlessness of the surviving mutants, and that every enable below a unit clock gate opens it | `make proofs` |

Each was seen to fail once on a bad input (a spoiled database, a rewired chain,
a netlist with SLVT flops, a reset branch removed, a stopped clock in an
activity dump, a dump with a scope missing, spoiled views with
`make check-views-spoiled`, non-equivalent mutations). The design is flat, so flat timing is `signoff`'s own timing
and needs no script of its own.

## Open items

Signed off means SIGNOFF PASS from `signoff` and every own script passing.
release-2 is signed off in that sense, `--release` included. Still open:

- **DRC sample**: each sign-off run checks a sample of the die's windows with
  the kit's deck (58 of 288; 23,186 markers in 20 rules that stock blocks also break are not judged).
- **The router's ECO on kept wires**: read back from the database, a route
  that the router finished clean shows it about 800 markers, and its ECO on
  the kept wires left 1,800 to 3,400 that its passes did not clear, also
  with every marked net's wires destroyed (`runs/eco-5.rst`,
  `runs/eco-6.rst`). The cause was not found. The ECO stage therefore routes
  the whole design again from its guides whenever it adds a cell, which
  costs about 1 hour 20 minutes.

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
- The design has 72,552 cells against the plan's estimate of about 50,000;
  eight columns are still the nearest choice (runs/synth-1.rst).
- The proof wrappers in `tests/formal/` repeat the port lists of the RTL
  modules they wrap, because the solver's free inputs must be ports of its
  top, and `duplicates` reports them.
- The scan enable's slew into eight clock gates came out 0.9 ps over the
  Liberty limit after routing in release 1.1, and the ECO stage mended it by
  a swap. In release-3 a configuration decode net came out 3.7% over, which
  no swap could mend. The flow now repairs slew to 75% of the limit before
  routing (e08f321); no routed run has shown yet that this is enough.
- The `clk` skew is met by the ECO's trim on the routed database (40.8 ps),
  not by the tree: the branches balanced on placement estimates still spread
  to about 54 ps once routed. The trim stopped 0.8 ps short of its own 40 ps
  aim. Sign-off's `clock_skew_ns` figure (97.8 ps in release-2) is the
  largest spread of any one clock's register arrivals, taken midway between
  early and late, with the SRAM clock pins left out; it belongs to the 189
  `ring_clk` registers at the slow corner, and on the same measure the `clk`
  flops spread 38.8 ps (read from sign-off's per-pin timing tables of
  release-2 and repeated with OpenSTA on its slow-corner database and SPEF).
  The `ring_clk` flops outside its two clock gates come about 100 ps
  ahead of the gated ones, since the tree builder no longer delays them; at
  20 ns this costs nothing at sign-off.
- Idle power is 14.7% of full load against the 15% limit in release 1.1
  (6.1% at release 1.2's clock tree stage, cts-5).
- With the unit gates the flow's hold repair still leaves paths short after
  routing: in release-3, 33 endpoints came out under the 8 ps margin, 29 of
  them `west_*` capture paths up to 17 ps short of the flow's target and the
  others scan shift paths, so the ECO adds hold buffers (23) and routes the
  design again. A flow margin of 18 ps in place of 10 took 3,364 hold buffers
  at the clock tree stage against 783, and was not taken.
- The unit-gate enables have little setup to spare at global routing (+0.9 ps
  at a column's unit gate in release-3); sign-off's figure is in the trial's
  record.
- After the unit gates, the clock balancing in `flow/scripts/post_cts.tcl`
  still groups register branches by net for shared buffers, though each
  group now holds a single leaf net.
- `tests/formal/prove.sh` runs SBY on one core, and a failing prove task
  keeps its cover task from starting, so such a run ends only at the
  script's 1,800 s time-out, which counts as a failure.
- The ECO's own timing figures after its route do not match the final
  report's extraction of the same wiring (setup 5.5 against 13.6 ps in
  release-2); the stage's decisions after a route are taken on the final
  report's SPEF in the next pass, and the mismatch was not traced.
