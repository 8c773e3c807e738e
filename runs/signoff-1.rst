signoff-1: the whole sign-off on route-1
========================================

``signoff run signoff/majuro_adt.toml`` was run on the layout of route-1 and
eco-1 (the ECO stage found nothing to repair), with the RTL of commit e6fb1b8.
The first pass failed four checks. Two were faults of the testbench and one of
the configuration, each fixed without touching the design; the fourth is open.

gatesim
-------

All 20 gate-level runs failed with the same lines, on both netlists:

::

   ERROR workload cycle 2 (1.782 ns): east port in reset: expected valid 0 crossing 0 score 0 algo 00, got valid 0 crossing 4095 score 262143 algo 00
   ERROR workload cycle 7 (6.517 ns): ring_out is not 0 after a ring reset

A netlist starts from random flops, and with the resets low from time 0 the
synchronizers' clear acts only at the first clock edge, so the east registers
and ``ring_out`` clear at the fourth edge. The testbench judged them from the
first. It now judges both ports from the fifth edge of their clock, and the
check passed, 20 of 20 items.

power
-----

::

   fail period/ring_clk: the workload test=workload runs ring_clk at 2.2 ns, and the mode func signs it off at 20 ns

The testbench loads the configuration at 2.2 ns to save simulation time and
moves the ring to 20 ns before the power window, but power analysis takes
each clock's period over the whole run. The testbench now takes
``+ring_period_ns``, and ``[power] workload`` runs it at 20 ns throughout.
Power then passed, and ``ir`` with it:

::

   figures: power_mw=72.509 (macros 51.679, clock 4.793, leakage 1.279)
   ir_drop_pct=1.2008571428571428, ir_drop_mv=8.406

record
------

``runs/signoff.csv`` did not exist. A run with ``--record`` wrote it.

drc
---

The only rule beyond those that stock blocks break is M7.W.2, with 111
markers, all in the via stacks that drop the M9 straps onto the SRAMs' M4
supply bars: their M7 pads are 0.932 um wide, against a limit of 0.64 um on
an M7 shape's width. Keeping those stacks four cuts wide cures it, but needs a
new floorplan and route; the item stays in ``signoff/pending`` until then.
The 24,000 other markers lie in rules that stock blocks break too, and are not
judged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +19.9 ps
   * - hold slack, worst
     - +4.5 ps
   * - ``clk`` skew at the registers (sign-off's figure)
     - 91.0 ps
   * - farthest port register from the mean arrival
     - 22.1 ps (limit 5% of the period, 44.6 ps)
   * - clock pin slew at typical
     - 42.1 ps (limit 60 ps)
   * - power of the workload, SRAMs included
     - 72.5 mW
   * - static drop, worst rail
     - 1.20%
   * - router markers
     - 0

The final run, with ``--record`` (which wrote 18 figures to
``runs/signoff.csv``), ended:

::

   SIGNOFF FAIL majuro_adt (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail rule/M7.W.2: 111 of 'Max. horizontal width of M7 : 640nm' at (160.20, 40.06) in majuro_adt ... and 108 more
   note: the deck ran on 58 of the die's 288 windows; --seed draws others

It started before the row for M7.W.2 was added to ``signoff/pending``.

Not run here: the full ``make signoff`` rebuild from a clean checkout. The
stages of this layout ran one after another on the same commits.
