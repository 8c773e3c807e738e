route-1: detailed route, fill and GDS
======================================

The grt-1 database was routed in detail on eight threads in 73 minutes. The
router's markers fell from 12,588 after the first pass to none after the
fifth, and no net was left open. M7 carries only 500 um of signal wire and
nothing runs on M8 or M9.

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 12588 violations.
   [INFO DRT-0195] Start 3rd optimization iteration.
       Completing 100% with 16 violations.
   [INFO DRT-0195] Start 4th guides tiles iteration.
       Completing 100% with 0 violations.
   Total wire length = 350237 um.
   Total number of vias = 718470.

The first fill step stopped, because the flow had been given the LVT filler
cells only and the filler placer matches each gap to its neighbours' Vt
implant:

::

   [ERROR DPL-0050] No fillers found for RVTN.

``FILL_CELLS`` now lists the plain filler cells of all three Vts, and still
no decap cell, whose M1 shapes can break spacing to wires that are already
routed. The step then placed 360,833 filler cells in 17 s.

The final report's extraction gave the figures below, in sign-off's
functional view. Sign-off's own timing run on this database passed every
timing check with the same slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1 (flow view, estimate)
     - route-1 (extracted)
     - Sign-off, timing only
   * - Setup WNS at slow (ps)
     - +1.6
     - +19.9
     - +19.9
   * - Hold WNS at fast (ps)
     - +10.0
     - +4.4
     - +4.5
   * - ``clk`` skew at the flops, slow (ps)
     - not measured
     - 97.1
     - 91.0
   * - Farthest port register from the mean (ps)
     - not measured
     - +23.6
     - 22.1
   * - Clock pin slew, typical (ps)
     - not measured
     - not measured
     - 42.1
   * - Router markers
     - not run
     - 0
     - not run

The flow's own static drop analysis in the final report read 3.82% on each
supply at the slow corner, with its default activity (82.4 mW). Sign-off's
``ir`` check, at the workload's power, decides whether the grid must change.
