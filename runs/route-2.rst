route-2: the flow again with narrow SRAM via stacks
====================================================

Sign-off's DRC on route-1 found the deck's limit on an M7 shape's width
(M7.W.2, 0.64 um) broken by every via stack from an M9 strap down to an
SRAM supply bar, whose single row of ten cuts gave 0.932 um M7 pads. The
SRAM grid's connection now takes at most four cuts (``add_pdn_connect
-max_columns 4``), and the flow ran again from the power grid on. A check
of the new grid found no merged M7 via shape wider than 0.332 um.

::

   via6_7_1000_96_1_4_100_100   1760 stacks over the SRAMs
   box M7 -166 166 -27 27

Placement and the clock tree came out exactly as in place-2 and cts-2, since
the grid change touches only the SRAM area above M4. Global routing again
had no overflow, with slightly more room on M5 and M7 over the SRAMs.
Detailed routing took 78 minutes on eight threads to reach no markers.

::

   [INFO GRT-0018] Total wirelength: 465358 um
       Completing 100% with 12511 violations.
       Completing 100% with 15 violations.
   [INFO DRT-0195] Start 6th stubborn tiles iteration.
       Completing 100% with 0 violations.
   Total wire length = 352220 um.
   Total number of vias = 717845.
   [INFO DPL-0001] Placed 360889 filler instances.
   ECO before: setup WNS 28.2 ps, setup TNS 0.0 ps, hold WNS 1.7 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO: nothing to repair, the database is written unchanged

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - Setup WNS at global route, after repair (ps)
     - +1.6
     - +5.2
   * - Setup WNS at slow, extracted, flow's view (ps)
     - +19.9
     - +28.2
   * - Hold WNS at fast, extracted, flow's view (ps)
     - +4.4
     - +1.7
   * - Router markers
     - 0
     - 0
   * - Signal wire (um) and vias
     - 350,237 and 718,470
     - 352,220 and 717,845
   * - Standard cells (um2)
     - 9857.3
     - 9855.7
   * - ``clk`` insertion at the flops, slow, mean and skew (ps)
     - 363.5 and 97.1
     - 364.1 and 98.0
   * - SRAM clock minus its weight registers, slow (ps)
     - -31.3 to -1.6
     - -31.3 to -3.4
   * - Hold buffers in the database (on SRAM inputs)
     - 3450 (50)
     - 3431 (50)
   * - Farthest port register from the mean, slow (ps)
     - +23.6
     - +25.5
   * - Flow's drop analysis, slow, default activity
     - 3.82%
     - 3.87%

The clock figures come from ``scripts/clock_report.tcl`` on the final
database with the final report's SPEF. ``scripts/cell_shares.tcl`` on it
counts no SLVT flop and no SLVT clock cell, and 26.5% SLVT cells. The
flow's drop figure uses its own activity at the slow corner. Sign-off's
``ir`` check, at the workload's power, is the one that counts.
