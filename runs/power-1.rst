power-1: SRAM read data in the workload power
==============================================

On rebuild-1's final layout (``eco/6_final.odb``), ``make power-workloads``
gave 20.642 mW of standard-cell power for the full workload, while
sign-off's power check (signoff-3, the sign-off inside rebuild-1) gave
72.52 mW in all. Both analyses were read group by group for the full
workload at TT, over the same window of 2981.286 ns.

Most of the gap lies in how the sign-off total is made up. Its internal,
switching and leakage figures (34.33, 8.91 and 1.28 mW, 44.52 mW together)
cover every instance, and 23.67 mW of that is the SRAMs' own Liberty power.
The 3.5 mW per SRAM of ``[power] macro_mw`` is added on top, so
``macro_power_mw`` is 51.67 mW (23.67 mW from Liberty and 8 × 3.5 mW) and
the standard cells draw 20.84 mW at sign-off. The groups below were rebuilt
from sign-off's ``power/instances.tsv`` with the clock and register lists of
its ``power/clocks.log``, and they add up to its figures. The remaining
0.20 mW (1.0%) was missing from the own figure.

What each side counts
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Sign-off, signoff-3
     - Own script
   * - Simulation
     - Testbench on sign-off's netlist of the layout, Verilator without cell
       delays, ``+test=workload +ring_period_ns=20``
     - Testbench on the netlist written from the database, Verilator
       without cell delays, ``+test=workload`` (configuration loaded with
       ``ring_clk`` at 2.2 ns, stimulus at 20 ns)
   * - Window
     - 688080.096 to 691061.382 ns
     - 76764.996 to 79746.282 ns, the same stimulus
   * - Activity
     - Toggle count and duty of each pin, set pin by pin, 260949 pins
       (100%)
     - VCD of every cell port below the testbench's ``dut``, read with
       ``read_vcd``
   * - Clock network
     - Every clock pin from the simulation, no clock defined in the power
       run
     - Functional SDC with propagated clocks. The 819 pins of the ungated
       tree take the SDC rate, gated branches take the dump.
   * - Corner and leakage
     - TT NLDM Liberty at RVT, LVT and SLVT
     - The same files
   * - Parasitics
     - Own extraction, 56.043 pF on 75259 nets
     - The flow's ``6_final.spef``, 56.043 pF on 75259 nets
   * - Ports
     - BUFx2 drivers with sharp input edges, 5 fF loads
     - BUFx2 drivers, 5 fF loads, ``scan_en`` and ``scan_mode`` held at 0
   * - SRAM
     - Kit Liberty with a combinational read arc from ``clk``, plus 3.5 mW
       per instance
     - Kit Liberty, now with a combinational read arc from ``ce_in``

Cause
-----

The kit's SRAM view gives ``rd_out`` a clock-to-output arc
(``timing_type : rising_edge``) and has no register model. OpenSTA passes
activity on from the inputs only through combinational arcs and register
models, and a pin that it does not reach loses the activity that
``read_vcd`` gave it. All 512 ``rd_out`` pins, and the 1332 pins fed only
from them (512 weight-register D pins, 256 A2 and 256 B inputs, and the A
and Y pins of 154 inverters), were therefore counted as still, although the
dump held their toggles. The script's check read
``report_activity_annotation``, which counts what ``read_vcd`` annotated and
listed only the 16 tie outputs, so it passed::

   Annotated 261612 pin activities.
   vcd         261612
   unannotated    16
   Macro                2.215427e-02 0.000000e+00 1.031200e-03 2.318547e-02  52.9%

The lost activity took 0.489 mW of switching power from the SRAMs'
read-data nets, 0.114 mW of internal power from the weight registers and
0.088 mW from the gates and inverters on the read data. An activity set
with ``set_power_activity`` on ``rd_out`` is dropped in the same way.

Fix
---

``scripts/power_workloads.sh`` now writes a copy of the SRAM view into its
build folder in which the ``rd_out`` arc is combinational from ``ce_in``,
and the analysis reads that copy. The transition table of the arc depends
on the load alone and is unchanged. An arc from ``clk`` gives the same
total, but the SDC's clocks then propagate into the read data and
``report_power`` moves 0.41 mW from the Combinational into the Clock group.

The activity check now takes each pin's activity source as the power
figures use it (``get_property activity``) and fails on any pin, tie
outputs aside, whose activity comes neither from the dump nor from an SDC
clock. Cell power is now the sum of the Sequential, Combinational, Clock
and Pad rows, because the Total row of ``report_power`` is 1.0 µW below the
sum of its own groups.

Figures
-------

Full workload at TT, in mW. Sign-off's figures are from signoff-3, the own
figures before the fix from rebuild-1's ``make measure`` and after it from
this run.

.. list-table::
   :header-rows: 1

   * - Group
     - Sign-off
     - Own, before
     - Own, after
   * - Clock network
     - 4.7977
     - 4.7977
     - 4.7977
   * - Registers
     - 5.2229
     - 5.1090
     - 5.2229
   * - Combinational
     - 10.8231
     - 10.7358
     - 10.8232
   * - Standard cells
     - 20.8438
     - 20.6425
     - 20.8437
   * - Cell internal
     - 12.1765
     - 12.0186
     - 12.1764
   * - Cell switching
     - 8.4198
     - 8.3765
     - 8.4198
   * - Cell leakage
     - 0.2475
     - 0.2475
     - 0.2475
   * - SRAM internal (Liberty)
     - 22.1542
     - 22.1543
     - 22.1543
   * - SRAM switching (read data)
     - 0.4886
     - 0
     - 0.4886
   * - SRAM leakage (Liberty)
     - 1.0312
     - 1.0312
     - 1.0312
   * - SRAM, ``macro_mw``
     - 28.0
     - not counted
     - not counted
   * - All
     - 72.5178
     - 43.8280
     - 44.5178

The ratios of the three workloads, as the script prints them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (rebuild-1)
     - After (power-1)
   * - Full, cell power (mW)
     - 20.642
     - 20.844
   * - Fill, cell power (mW)
     - 15.712
     - 15.867
   * - Idle, cell power (mW)
     - 2.343
     - 2.343
   * - Fill against full, at most 80%
     - 76.1%
     - 76.1%
   * - Idle against full, at most 15%
     - 11.4%
     - 11.2%

The idle workload reads no SRAM, so its figure is unchanged. ::

   power_workloads: full activity from the dump on 260580 pins and from the SDC on 819 clock tree pins, all but the tie cells, both clocks at their periods
   power_workloads: workload  cells mW  switching  internal  leakage  clock
   power_workloads: full     20.844      40.4%     58.4%     1.2%  23.0%
   power_workloads: fill     15.867      40.3%     58.1%     1.6%  25.3%
   power_workloads: idle      2.343      39.8%     44.8%    15.4%  77.0%
   power_workloads: idle is 11.2% of full (at most 15%), fill is 76.1% of full (at most 80%)
   power_workloads: PASS

Checks
------

The script ran from scratch (netlist, simulation and analysis) on
``eco/6_final.odb`` and passed. The netlist it wrote is byte for byte the
one of rebuild-1. ``scripts/scan_shift.sh`` on the same database passed
with the same netlist and chains as rebuild-1. Both scripts now take their
failure report and tool search from ``scripts/cell_models.sh`` and write the
netlist with ``scripts/power_netlist.tcl``.

The changed check failed on two bad inputs. A full-workload dump without
the scope of one inverter gave::

   power_workloads: full: 2 pins have no activity from the dump, first u_config/_11141_/A (propagated)
   power_workloads: FAIL

A copy of the script that reads the kit's SRAM view unchanged gave::

   power_workloads: full: 1844 pins have no activity from the dump, first gen_column[0].u_column/gen_row[0].weight[0]$_DFF_P_/D (unknown)
   power_workloads: FAIL

A scratch analysis with the script's inputs and the changed SRAM view,
summed over instances with ``sta::instance_power``, came within 0.02 µW of
sign-off's instance table for the full workload.

Not checked
-----------

- Glitch power is counted by neither side, since both simulations run
  without cell delays.
- The 3.5 mW per SRAM is added to each SRAM's own 2.96 mW from Liberty.
  If 3.5 mW was meant as the whole SRAM power, the total would be 48.8 mW
  instead of 72.5 mW. Sign-off adds it as its ``[power]`` settings
  describe, so this is not a tool fault.
- ``read_vcd`` keeps the activity of an earlier dump on a pin that a later
  dump leaves out. The three dumps come from one netlist and gave the same
  source counts, but the check cannot tell such a pin from a dumped one.
