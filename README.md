# Majuro-ADT

Majuro-ADT is the anomaly-detection autoencoder trigger engine of a Level-1
global trigger ASIC. Every LHC crossing it takes the 16 objects of the object
sorter, runs a 48-24-16-8 INT8 encoder on an 8 x 8 multiplier array, sums the
squared latent means into an 18-bit score and sends eight prescaled algorithm
bits east, 69 cycles after the crossing's strobe. It is a flat ASAP7 hard macro,
`majuro_adt`, at 0.891 ns (1.122 GHz), with eight `fakeram_256x64` weight SRAMs.

![Layout of majuro_adt](runs/layout.png)

STATUS_LINE

## Targets and results

TARGETS_TABLE

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the reference model and the generated cases, runs `signoff` on the
testbench (design, bench, coverage and mutants), the four-state reset
simulation, the flow through global placement with its constraint and
floorplan checks, the gated-flop and SLVT shares of the synthesized netlist,
and `signoff run --early` on the placed database. It takes about 20 minutes.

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

OWN_SCRIPTS

## Open items

OPEN_ITEMS
