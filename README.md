# Majuro-ADT

This is **release 1.0** of `majuro_adt`, made from commit c590148. Its run,
release-1, built every stage from a clean checkout and gives **SIGNOFF PASS**
with `--release` (29 checks passed; frozen, antenna, rebuilt, levels and faults not applicable), with every own script passing and the
hand-off views written and checked. Closed in this release: a clock tree
balanced below its clock gates, scan chains ordered along it (hold buffers
from 3,431 to 659), the reconciled power figures, proofs for the three
surviving mutants, the timing exceptions listed in the specification, the
hand-off views with their own check, and the integration notes. Open: the
`clk` skew is 53.3 ps at the slow corner against the 44.55 ps aimed for, and
the ECO stage's hold-buffer path has never routed clean (see Open items).

Majuro-ADT is the anomaly-detection autoencoder trigger engine of a Level-1
global trigger ASIC. Every LHC crossing it takes the 16 objects of the object
sorter, runs a 48-24-16-8 INT8 encoder on an 8 x 8 multiplier array, sums the
squared latent means into an 18-bit score and sends eight prescaled algorithm
bits east, 69 cycles after the crossing's strobe. It is a flat ASAP7 hard macro,
`majuro_adt`, at 0.891 ns (1.122 GHz), with eight `fakeram_256x64` weight SRAMs.
The integration notes (`doc/integration.rst`) tell a chip team how to use it.

![Layout of majuro_adt](runs/layout.png)

release-1 ran in a clean clone with `build/` an empty folder: `make
flow-all` at commit 5ecc891 up to the routed database, then the ECO stage
at 5d860f5, whose script had to change when the routed database showed two
setup and eight slew misses (`runs/eco-5.rst`), then `make signoff-run` with
`--record`, `signoff run --release`, `make measure` and `make handoff` at
c590148. Between 5ecc891 and c590148 the flow's inputs ahead of the ECO
stage did not change (`flow/config.mk`, the hooks, the constraints, the RTL
and its file list); the record is `runs/release-1.rst`. The RTL is frozen at
commit e6fb1b8. The die is 234.792 x 119.88 um (28,147 um2, goal at most
28,200) with a core of 229.392 x 114.48 um (26,261 um2).

## Targets and results

Every figure is from release-1: `signoff` figures from its sign-off runs,
the rest from the own scripts on its final layout.

| Target (specification) | Limit | Measured | Check |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.891 ns, setup slack at least 0 | +5.5 ps worst setup slack, into a clock-gate enable; TNS 0 | `signoff` slack |
| Hold at FF, 8 ps uncertainty | slack at least 0 | +2.8 ps, from the `scan_in[4]` port into a scan input; +8.0 ps between registers | `signoff` slack |
| Throughput | one score every 28 cycles | 28 cycles per score | `signoff` bench, `+test=workload` |
| Latency, first beat to algorithm bits | at most 84 cycles, equal for every event | 69 cycles, spread 0 | `signoff` bench, `+test=workload` |
| Cells | about 50,000; ceiling 100,000 | 71,373 at synthesis, 72,552 placed and routed (no tap or fill) | `scripts/cell_shares.tcl` |
| Utilization | 54% at the start | 58.3% final (cells with taps and SRAMs) | `scripts/utilization.tcl` |
| Die area (goal at RTL freeze) | at most 28,200 um2 | 28,147 um2 | `signoff` goals |
| Outline | about 2:1, long side east-west | 2.00:1 (core) | `scripts/check_floorplan.tcl` |
| Signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals end on M7; M8 ring and M9 straps | `signoff` routing |
| SLVT share | at most 35% of cells | 32.8% synthesized, 27.5% final; no SLVT flop or clock buffer | `scripts/cell_shares.tcl` |
| Gated flops | at least 90% | 98.7% synthesized, 98.8% final | `scripts/cell_shares.tcl` |
| Idle power against full load | at most 15% | 14.7% (3.169 of 21.604 mW cell power) | `scripts/power_workloads.sh` |
| Fill-pattern power against full load | at most 80% | 77.0% (16.645 of 21.604 mW) | `scripts/power_workloads.sh` |
| Static IR drop per rail, 3.5 mW per SRAM | at most 3% | 1.20% on VSS (8.4 mV), 0.93% on VDD, at 73.3 mW in all, fed at the M9 pins | `signoff` ir |
| `clk` tree at SS (aimed for: skew at most 44.55 ps) | (own measurement) | insertion 377.4 ps mean, skew 53.3 ps (31.3 ps at FF); SRAM clocks 38.5 to 61.1 ps ahead of their weight registers; 2,079 tree cells; 659 hold buffers, none on SRAM inputs | `scripts/clock_report.tcl` |
| Clock tree at sign-off | pin slew at most 60 ps, port register skew at most 44.55 ps | 42.6 ps, 18.0 ps | `signoff` clocks |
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
| full | 21.604 | 100% | 23.673 | 45.276 |
| fill | 16.645 | 77.0% | 17.784 | 34.429 |
| idle | 3.169 | 14.7% | 1.031 | 4.200 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the generated cases, runs `signoff` on the
testbench (design, bench, coverage and mutants), the four-state reset
simulation, the flow through global placement with its constraint and
floorplan checks, the gated-flop and SLVT shares of the synthesized netlist,
and `signoff run --early` on the placed database. It takes about 20 minutes.
`make signoff` takes about three hours on eight threads. In release-1 the flow
took 2 hours 5 minutes to the routed database, 1 hour 44 minutes of it in
detailed routing at a 25.8 GB peak, and sign-off about 45 minutes.

| Target | What it does |
|---|---|
| `make bench` | `signoff` design and bench checks |
| `make function` | design, bench, coverage and mutants |
| `make flow-place` | ORFS from synthesis to detailed placement |
| `make flow-all` | every stage to the final, ECO'd GDS |
| `make signoff` | a clean rebuild of every stage, then `signoff` and the own measurements |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and corner in `build/handoff`, then their check |
| `make proofs` | SBY proofs for the three mutants that no testbench run catches, and two controls that must fail |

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
| `tests/formal/prove.sh` | equivalence or harmlessness of the surviving mutants | `make proofs` |

Each was seen to fail once on a bad input (a spoiled database, a rewired chain,
a netlist with SLVT flops, a reset branch removed, a stopped clock in an
activity dump, a dump with a scope missing, spoiled views with
`make check-views-spoiled`, non-equivalent mutations). The design is flat, so flat timing is `signoff`'s own timing
and needs no script of its own.

## Open items

Signed off means SIGNOFF PASS from `signoff` and every own script passing.
release-1 is signed off in that sense, `--release` included. Still open:

- **`clk` skew**: 53.3 ps at the slow corner against the 44.55 ps (5% of the
  period) aimed for, down from 98.0 ps. The branches below the clock gates
  are balanced on placement parasitics, where the tree read 39.3 ps, and
  routing moved them apart again. Balancing on the global route's parasitics
  would be the next attempt (`runs/cts-4.rst`, `runs/release-1.rst`). The
  `ring_clk` flops outside its two clock gates now come about 100 ps ahead
  of the gated ones, since the tree builder no longer delays them; at 20 ns
  this costs nothing at sign-off.
- **ECO hold-buffer path**: it has never routed clean. On two routed
  databases the router's ECO left about 1,800 M1 and M2 spacing markers that
  its passes did not remove, and both runs were stopped (`runs/eco-5.rst`).
  The ECO stage now mends setup, slew and hold by threshold-voltage swaps,
  which keep the wiring.
- **Hold margin**: the worst hold slack at sign-off is +2.8 ps at FF, on the
  path from the `scan_in[4]` port into the scan input of
  `u_config/gen_norm[33].offset[3]`, under the flow's 8 ps margin. The ECO's
  threshold-voltage swaps found no cell on it that they could slow, and only
  a hold buffer and a new route would raise it, which the router's ECO does
  not finish. The `west_data` paths that set the figure before now clear the
  margin, because the flow gives them 10 ps more hold in its own view.
- **DRC sample**: each sign-off run checks a sample of the die's windows with
  the kit's deck (58 of 288; 23,250 markers in 20 rules that stock blocks also break are not judged).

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
- `flow/scripts/post_cts.tcl` and `scripts/clock_report.tcl` each carry their
  own procedures for clock arrival, net drivers and port registers, which
  `duplicates` reports; the flow script was left as the release ran it.
- The proof wrappers in `tests/formal/` repeat the port lists of the RTL
  modules they wrap, because the solver's free inputs must be ports of its
  top, and `duplicates` reports them.
- The scan enable's slew into eight clock gates came out 0.9 ps over the
  Liberty limit after routing, and the ECO stage mended it by a swap. The
  flow repairs slew without a margin.
