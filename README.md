# Majuro-ADT

Majuro-ADT is the anomaly-detection autoencoder trigger engine of a Level-1
global trigger ASIC. Every LHC crossing it takes the 16 objects of the object
sorter, runs a 48-24-16-8 INT8 encoder on an 8 x 8 multiplier array, sums the
squared latent means into an 18-bit score and sends eight prescaled algorithm
bits east, 69 cycles after the crossing's strobe. It is a flat ASAP7 hard macro,
`majuro_adt`, at 0.891 ns (1.122 GHz), with eight `fakeram_256x64` weight SRAMs.

![Layout of majuro_adt](runs/layout.png)

The layout of run rebuild-1, made by `make signoff` from a clean checkout of
commit bd68009, gives **SIGNOFF PASS** from `signoff run
signoff/majuro_adt.toml` (28 checks passed; lock, frozen, antenna, rebuilt,
levels and faults not applicable; record `runs/rebuild-1.rst`), and every own
script passes on it. The same sign-off with `--record` in the working tree,
where the locked limits' copy can be compared, passed with lock too
(`runs/signoff-4.rst`). The RTL is frozen at
commit e6fb1b8; from there on an RTL change needs a reason from a report, a
review or a failing test. The die is 234.792 x 119.88 um (28,147 um2) with a
core of 229.392 x 114.48 um (26,261 um2).

## Targets and results

Figures name the run that gave them. Runs are recorded in `runs/`; rebuild-1
is `make signoff` at commit bd68009 on the RTL of e6fb1b8, and signoff-3 is
the sign-off inside it.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | 0.891 ns, setup slack at least 0 | +28.2 ps worst setup slack, TNS 0 | signoff-3, `signoff` timing |
| Hold at FF, 8 ps uncertainty | slack at least 0 | +3.5 ps, on a `west_data` port path; +9.0 ps between registers | signoff-3, `signoff` timing |
| Placed timing at SS (trial netlist) | WNS no worse than -45 ps | +88.2 ps | place-1 |
| Throughput | one score every 28 cycles | 28 cycles per score | signoff-3, `signoff` bench, `+test=workload` |
| Latency, first beat to algorithm bits | at most 84 cycles, equal for every event | 69 cycles, spread 0 | signoff-3, `signoff` bench, `+test=workload` |
| Cells | about 50,000; ceiling 100,000 | 71,373 at synthesis, 75,084 placed and routed (no tap or fill) | rebuild-1, `scripts/cell_shares.tcl` |
| Starting utilization | 54% | 56.7% placed, 59.3% final (cells with taps and SRAMs) | place-1, rebuild-1, `scripts/utilization.tcl` |
| Outline | about 2:1, long side east-west | 2.00:1 (core) | place-1, `scripts/check_floorplan.tcl` |
| Signal and supply layers | signals M1 to M7, supplies M8 and M9 | signals end on M7; M8 ring and M9 straps | signoff-3, `signoff` routing |
| SLVT share | at most 35% of cells | 32.8% synthesized, 26.5% final; no SLVT flop or clock buffer | rebuild-1, `scripts/cell_shares.tcl` |
| Gated flops | at least 90% | 98.7% synthesized, 98.8% final | rebuild-1, `scripts/cell_shares.tcl` |
| Idle power against full load | at most 15% | 11.4% (2.343 of 20.642 mW cell power) | rebuild-1, `scripts/power_workloads.sh` |
| Fill-pattern power against full load | at most 80% | 76.1% (15.712 of 20.642 mW) | rebuild-1, `scripts/power_workloads.sh` |
| Static IR drop per rail, 3.5 mW per SRAM | at most 3% | 1.20% on VSS (8.4 mV), 0.98% on VDD, at 72.5 mW in all, fed at the M9 pins | signoff-3, `signoff` ir |
| Clock tree, `clk` at SS | (own measurement) | insertion 364.1 ps mean, skew 98.0 ps; SRAM clocks 3.4 to 31.3 ps ahead of their weight registers; 3,431 hold buffers (50 on SRAM inputs) | rebuild-1, `scripts/clock_report.tcl` |
| Clock tree at sign-off | pin slew at most 60 ps, port register skew at most 44.55 ps | 40.3 ps, 23.9 ps | signoff-3, `signoff` clocks |
| Coverage | 90% of lines and branches | 100% lines, 100% branches | signoff-3, `signoff` coverage |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 19 of 20 | signoff-3, `signoff` mutants |
| Scan | 16 chains, SRAMs untouched in shift | 16 chains (15 x 486 or 487 on `clk`, 187 on `ring_clk`) flushed; 2,048 SRAM words unchanged | rebuild-1, `scripts/scan_shift.sh` |

Power figures use the SRAM's typical-only view and the typical corner, so they
are estimates in the SRAM's share. The flow's own static drop analysis read
3.82% per supply at the slow corner with its default activity (82.4 mW); the
`signoff` figure above is at the workload's power.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the generated cases, runs `signoff` on the
testbench (design, bench, coverage and mutants), the four-state reset
simulation, the flow through global placement with its constraint and
floorplan checks, the gated-flop and SLVT shares of the synthesized netlist,
and `signoff run --early` on the placed database. It takes about 20 minutes.
`make signoff` takes about 2 hours 15 minutes on eight threads, with a peak of
25 GB in detailed routing (rebuild-1).

| Target | What it does |
|---|---|
| `make bench` | `signoff` design and bench checks |
| `make function` | design, bench, coverage and mutants |
| `make flow-place` | ORFS from synthesis to detailed placement |
| `make flow-all` | every stage to the final, ECO'd GDS |
| `make signoff` | a clean rebuild of every stage, then `signoff` and the own measurements |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |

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
| `scripts/power_workloads.sh` | cell power of the full, fill and idle workloads with parasitics, and the two ratios | `make power-workloads` |

Each was seen to fail once on a bad input (a spoiled database, a rewired chain,
a netlist with SLVT flops, a reset branch removed, a stopped clock in an
activity dump). The design is flat, so flat timing is `signoff`'s own timing
and needs no script of its own.

## Open items

Signed off means SIGNOFF PASS from `signoff` and every own script passing.
rebuild-1 is signed off in that sense. Still open:

- **Hold margin at the west port**: the ECO stage raised hold slack to 8 ps
  in the flow's view by 48 threshold-voltage swaps, which left +9.0 ps
  between registers at sign-off, but paths from `west_data` into
  `u_capture/beat_data` stay under it: four in the flow's view, five at
  sign-off (+3.5 to +7.4 ps), against the ports' minimum input delay of 0 ps. The worst already runs through
  three RVT buffers, so only a hold buffer and a new route would raise it,
  and that repair path of the ECO stage has not been run to a clean route
  (`runs/eco-1.rst`, `runs/eco-3.rst`).
- **Hold buffers**: 3,431, mostly on the scan inputs, because the flow
  times the shift paths with `scan_en` free.
- **DRC sample**: each sign-off run checks 58 of the die's 288 windows with
  the kit's deck. The ECO stage's swaps from LVT to RVT remove only the LVT
  implant (layer 98; the kit's GDS of BUFx2 and SDFHx1 differs in nothing
  else), and were judged only where the draw's windows fell.

Weaknesses that stay listed:

- The ring run reads back each column's model slot *j* and an address-bit
  walk (47 to 50 words a column), not all 2,048 weight words, to keep the
  testbench within its time budget.
- The testbench loads each case's configuration with `ring_clk` at 2.2 ns; the
  handshake cases, the reset sweeps and the power run use 20 ns.
- Three mutants survive and are taken as equivalent by reasoning, not by
  proof: a bias register's clock gate clocked on the other edge (its data is
  held), column 0's `tree_valid` reset to 1 (the stray sum is overwritten by
  the next first chunk), and column 1's accumulator select inverted at its
  source (A and B swap consistently).
- Power and IR drop rest on the SRAM's typical-only view and 3.5 mW for each
  SRAM, so they are estimates.
- M8 is a ring in the die margin rather than straps across the core, because
  M8 straps over the rows blocked the via stacks from M9 to the rails.
- The design has 75,084 cells against the plan's estimate of about 50,000;
  eight columns are still the nearest choice (runs/synth-1.rst).
- The three testbenches (`tb/majuro_adt_tb.sv`, `tests/reset_x_tb.sv`,
  `tests/scan_shift_tb.sv`) each declare the top's ports and instance in full,
  which `duplicates` reports as repeated code.
