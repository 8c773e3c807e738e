threshold-1: the inclusive-threshold ECO on release-5's database
================================================================

threshold-1 is the first whole run of the ECO stage and its sign-off. It
ran ``make threshold-layout`` in a folder whose ``build/flow/results`` took
release-5's base and ECO results by link, so that the ECO started from
release 1.2's signed-off database (``eco/6_final.odb``), then
``signoff run signoff/majuro_adt_threshold.toml --record -j 6`` and
``make threshold-measure``. It is a trial of the stage, not the release run
of release 1.3, which must rebuild release 1.2 from a clean checkout first.

The stage
---------

The patched copy's synthesis gave the same fan-in cones as a synthesis run
by hand before it: 442 cells behind the eight ``passed`` registers, fed by
162 register outputs (the 18 score bits and the 144 threshold bits). In the
routed database the old cones held 582 cells, and 490 of them drove nothing
once the registers took the new cones; the other 92 also feed the score
output and the configuration read-back and stay. The new cells sit where
the old ones and the fill were, within 4.9 um of the mean of their
neighbours, with every other cell locked::

   ECO: 442 cells added, 490 old cells removed, 92 kept for other loads
   ECO: new cells legalized within 4.86 um of their start
   ECO: 695 nets changed, 253 wires destroyed
   special_nets: 149 kept nets cross a new cell on M1 or M2 and are routed again
   special_nets: 73711 nets with 1293234 shapes held as special wiring in 18 s
   ECO route: 872 nets to route
   ECO route: the router ended with 0 markers
   splice_wires: 844 routed nets spliced in 2 s

The 442 new nets have no wire yet, 253 old nets lost theirs because their
pins changed, and 149 more are routed again because they cross a new cell
(``runs/eco-8.rst``); 28 nets of the 872 have one pin only. The scratch
route ended clean in 38 passes.

Timing in the flow's view, on the stage's own extraction (``scan_en`` and
``scan_mode`` free, the west inputs' hold budget 10 ps tighter than
sign-off's):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew misses
   * - release 1.2's final database
     - +9.7
     - +7.0
     - 0
   * - after the route
     - +8.8
     - +7.0
     - 3
   * - after one slew swap
     - +8.8
     - +7.0
     - 0

The new cones themselves have +121.6 ps of setup and +18.0 ps of hold
against the 8 ps margin; before the route, on global-route estimates for
the new nets, their hold read +9.6 ps. The worst setup path of the design
(+8.8 ps, a normalizer difference register) lost 0.9 ps to the new
extraction without a cell of its own changing. The three slew misses were
on a rerouted scan-enable branch, and its driver took its SLVT twin::

   ECO slew swap: place5412 BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL

A new cone that misses hold takes slower twins of its own cells. With the
margin set to 20 ps on a copy of the routed database, no cell on the short
path had a slower twin, and the stage stopped with FLW-0978 as it must.
Hold buffers in a new cone would need another scratch route, which the
stage does not do.

``make threshold-eco`` took 957 s on eight threads. The first run of its
last step wrote the database after extraction, which orders every wire again
and drops the router's patches; sign-off's routing check then found more
than 6,000 markers and three wire ends short in the GDS. The step now writes
the database before extraction and makes the swaps on the written database
(``eco/apply_swaps.py``), and ``make threshold-finish`` ran again in 4 min
35 s. The kept wire that had come out short (``u_ring/_0201_``) is then the
same in release 1.2's DEF and release 1.3's.

Sign-off
--------

``signoff run signoff/majuro_adt_threshold.toml --record -j 6`` on that
database took 29 minutes and gave SIGNOFF FAIL: 28 checks passed, routing
and drc failed. Every marker lies between a wire that the ECO routed and a
kept one, in the area of the new cones (x 90 to 156 um, y 71 to 110 um)::

   FAIL  routing      5 of 16 items passed, 1207 s
         fail rules/Corner_Spacing/M2: 21 in .../routing/violations.txt: clknet_3_1__leaf_u_score/square_clk and u_score/_1338_ at 133.225 104.121 um, ...
         fail rules/Corner_Spacing/M3: 63 ...
   FAIL  drc          3 of 6 items passed, 1245 s
         fail rule/M3.S.6: 14 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

The routing check found 110 markers (84 corner spacing on M2 to M4, the
rest end-of-line keep-out and spacing on M3 to M5), with 89 kept nets among
their sources, and the kit's deck 18 on its sampled windows. The scratch
route had ended with none: its checks between new wires and special wiring
leave these rules out. The router's checker (``drt::check_drc``) on a 40 um
box of the final database found the same 44 markers between a new and a
kept wire as sign-off did in that box, in 32 s at 8.8 GB, besides 69 between
kept wires alone, which sign-off does not report.

Everything else passed, with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (release-5)
     - threshold-1
   * - cells added, removed, resized, moved
     - the start
     - 442, 490, 1, 0
   * - nets rerouted (goal at most 3,730)
     - the start
     - 1,326
   * - worst setup, SS (ps)
     - +9.7
     - +8.8
   * - worst hold, FF (ps)
     - +8.2
     - +8.1
   * - clock pin slew (ps)
     - 41.1
     - 41.1
   * - IR drop, VDD
     - 1.20%
     - 1.20%
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The fault of the configuration, the strict comparison put back into the
copy, failed the bench as it must, and ``equiv`` proved the ECO's netlist
equal to the patched copy's synthesis. ``make threshold-measure`` on the
same database passed every script: ``clk`` skew 40.5 ps at SS (28.6 ps at
FF) with the tree untouched, full load 21.454 mW, fill 74.9% and idle 6.1%
of it, SLVT 23.6%, gated flops 99.3%, utilization 0.592, the reset
simulation of the patched RTL and the flush of all 16 chains.

Attempts on the markers
-----------------------

Three ways to clear the markers between new and kept wires were tried on
the same edited database, each in the stage's folder:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Route again, in a second round, every net of each marker that the
       router's checker finds on a new wire (``drt::check_drc`` on the six
       40 um tiles that the new wires cross, 32 s and 8.8 GB a tile)
     - round 1: 140 markers on new wires, 159 nets named; round 2's scratch
       route of them stalled at 5 to 9 markers in its stubborn passes and was
       stopped
   * - The same, with every kept net within 0.5 um of a marker as well
       (1,658 more nets)
     - round 2 routed 1,845 nets clean in 18 passes (15 min), and the checker
       then found 588 markers on new wires, 292 of them M3 corner spacing
   * - Double spacing (the tree's rule ``CTS_NDR_0``) on the 844 nets to route
     - the first pass stood at 6,457 markers at 60% of the die after 8
       minutes, and was stopped

The more wiring the scratch route lays beside held wires, the more of
these markers it leaves, since it does not check those rules against them.
The stage keeps the first round alone, the database of threshold-1, and
now runs the checker on the new wires' tiles as a report
(``eco/threshold_check.tcl``, ``6_0_check.txt``), which names the same
markers as sign-off where both look. The routing and DRC misses stay open
in ``signoff/pending``. What was not tried: the router's own ECO on the
edited database with every net at a DRT-1231 pin destroyed as well, as the
kit's closing notes do for hold buffers; and kept wires held as regular
wires of fixed type in the scratch database, where the router would check
every rule against them.

With the checker's report in place, ``make threshold-eco`` ran again on
the same inputs and wrote the same database in 1,062 s (17.7 minutes),
1 min 25 s of it in the check::

   ECO check: 6 tiles, 135 markers on new wires, 331 between kept wires alone, 159 nets named
   threshold-eco: the ECO stage took 1062 s

``make handoff`` then wrote release 1.3's views from it and passed its own
check (33 items, Liberty within 0.00 ps of flat timing). Its LEF is equal
byte for byte to release-5's. The Liberty arcs moved by up to 2.4 ps at the
slow corner, and the SDC files name another register at the mean clock
arrival, with the same budgets.
