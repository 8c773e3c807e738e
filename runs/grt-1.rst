grt-1: global route of cts-2
=============================

Global routing of the cts-2 database with the platform's layer adjustment
(0.25 on M2 to M7) left no overflow in any layer. M2 and M3 carry most of
the demand, and M5 to M7 are nearly free, so no adjustment or blockage was
tried.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              578844        197549           34.13%             0 /  0 /  0
   M3              787441        213582           27.12%             0 /  0 /  0
   M4              602345        113423           18.83%             0 /  0 /  0
   M5              640374         26531            4.14%             0 /  0 /  0
   M6              515403         56987           11.06%             0 /  0 /  0
   M7              484655           830            0.17%             0 /  0 /  0
   Total          3609062        608902           16.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 463304 um

On global-route parasitics, in the flow's view with the scan controls free,
28 endpoints missed setup, the worst the same hidden-layer bank as after
the tree. Repair closed them with 12 buffers and one Vt swap, and added 115
hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS at slow (ps)
     - -19.5
     - +1.6
   * - Setup TNS at slow, endpoints (ps)
     - -227.2
     - 0
   * - Hold WNS (ps, target +10)
     - not reported
     - +10.0
   * - Overflow
     - 0
     - 0

With no overflow and setup met, the database went on to detailed routing
(route-1). The slack rests on global-route parasitics and was not checked
against an extraction at this stage.
