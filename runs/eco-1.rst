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
other cell locked. The wires of the 96 nets whose pins changed had already
been dropped when the script came to destroy them, and incremental global
routing and detailed routing then routed those nets again.

::

   [INFO RSZ-0032] Inserted 5 hold buffers.
   Total cells:                      48
   ECO: 48 cells added or resized, 96 nets changed, 0 wires destroyed
