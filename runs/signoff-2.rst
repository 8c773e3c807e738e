signoff-2: sign-off of route-2
===============================

Two whole sign-off runs read the ``eco`` variant of route-2, in which the
ECO stage had found nothing to repair. The first, with ``--record``, passed
every check but ``drc``, and that only because ``signoff/pending`` still
held the row for M7.W.2, under which nothing failed any more. The row was
removed, and the second run, without ``--record``, gave the verdict.

::

   fail pending/rule/M7.W.2: nothing fails under the pending row majuro_adt:drc:rule/M7.W.2: remove the row
   PASS  drc          3 of 3 items passed, 741 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS majuro_adt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1 (route-1)
     - signoff-2 (route-2)
   * - Setup slack, worst mode and corner (ps)
     - +19.9
     - +28.2
   * - Hold slack, worst mode and corner (ps)
     - +4.5
     - +0.9
   * - ``clk`` mean arrival at SS (ps)
     - 339
     - 339
   * - ``clk`` skew (ps)
     - 91.0
     - 91.7
   * - Port register skew, limit 44.55 ps (ps)
     - 22.1
     - 23.9
   * - Clock pin slew at TT, limit 60 ps (ps)
     - 42.1
     - 40.3
   * - DRC markers outside the stock rules
     - 111 (M7.W.2)
     - 0
   * - Router markers
     - 0
     - 0
   * - Workload power at TT (mW)
     - 72.51
     - 72.52
   * - Static drop, worst rail, limit 3%
     - 1.20%
     - 1.20% (VSS), 0.98% (VDD)
   * - Cell area (um2) and utilization
     - 9857.3, 59.3%
     - 9855.7, 59.3%

The worst hold slack is 0.9 ps at FF, on the functional and the shift mode
alike, so route-2 has almost none to spare. The flow's own figure on the
same SPEF was +1.7 ps, and the ECO stage repairs only negative slack unless
``ECO_HOLD_MARGIN`` is given. The DRC deck runs on 58 of the die's 288
windows in each run. Two more draws on ``drc`` alone (``--seed 2`` and
``--seed 3``) also passed, so at most 174 windows have been checked, fewer
where the draws overlap. The whole ``make signoff``
rebuild from a clean checkout was not run. The stages ran one after another
from the same flow files, and route-2 started again from the power grid.
