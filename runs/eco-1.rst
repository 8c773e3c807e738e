eco-1: routed ECO stage
=======================

``make flow-eco`` runs ``flow/scripts/eco.tcl`` on the routed database
(``base/6_final.odb``) with the final report's SPEF read at both corners and
the functional SDC read in the flow's view, then writes the result as the
flow variant ``eco``, whose final report and GDS sign-off reads. On route-1
nothing failed, so the stage wrote the database unchanged:

::

   ECO before: setup WNS 19.9 ps, setup TNS 0.0 ps, hold WNS 4.4 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO: nothing to repair, the database is written unchanged

A trial on the same database (variant ``eco_trial``, not read by sign-off)
raised the failing hold slack to 8 ps with ``ECO_HOLD_MARGIN=8``, so that
the repair path ran on real data. Hold repair left 5 new buffers, 48 cells
were added or resized in all, and legalization moved only those, with every
other cell locked. None of the 96 nets whose pins changed still had a wire
when the script came to destroy it.

::

   [INFO RSZ-0032] Inserted 5 hold buffers.
   Total cells:                      48
   ECO: 48 cells added or resized, 96 nets changed, 0 wires destroyed
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 1791 violations.

Detailed routing then worked through the whole die rather than around the
changed nets. Its first pass took 35 minutes on four threads and 24 GB, and
left 1,791 markers. The trial was stopped in the second pass to free the
machine for route-2, so it is not known whether the repair path routes
clean, nor how long it takes. Only the path that changes nothing has been
run to the end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - eco-1
     - Trial
   * - Setup WNS at slow (ps)
     - +19.9
     - +19.9
     - not timed
   * - Hold WNS at fast (ps)
     - +4.4
     - +4.4
     - +8.0 (repair estimate)
   * - Router markers
     - 0
     - 0
     - 1,791 after the first pass, then stopped
