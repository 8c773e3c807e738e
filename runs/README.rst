Majuro-ADT runs
===============

Every run below is a flow or sign-off run of the full design
(``majuro_adt``, eight SRAMs, ``clk`` at 0.891 ns), with the flow's results
under ``build/flow``. WNS and TNS are setup at the slow corner and hold is
the worst hold slack at the fast corner, all in ps. Up to global routing
they are the flow's own estimate, from detailed routing on they come from
extracted parasitics, and the sign-off rows give sign-off's worst over modes
and corners. The flow times ``scan_en`` and ``scan_mode`` free, whereas
sign-off's functional mode holds both at 0, so the view is named below where
it matters. Area is the standard-cell area without taps and fill. DRC counts
the router's markers, and at sign-off the markers of the kit deck in rules
that stock blocks do not break. A run that decided something has a record of
its own, in the file of the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - detailed placement
     - +88.2
     - 0
     - -3.3
     - not run
     - not run
     - 9278.8
   * - place-2
     - detailed placement
     - +78.4
     - 0
     - -2.3
     - not run
     - not run
     - 9278.9
   * - cts-1
     - clock tree and repair
     - +10.8
     - 0
     - +9.9
     - not run
     - not run
     - 9837.7
   * - cts-2
     - clock tree and repair
     - +10.8
     - 0
     - +8.7
     - not run
     - not run
     - 9848.0
   * - grt-1
     - global route and repair
     - +1.6
     - 0
     - +10.0
     - 0
     - not run
     - 9857.3
   * - route-1
     - detailed route, fill, GDS
     - +19.9
     - 0
     - +4.4
     - 0
     - 0
     - 9857.3
   * - eco-1
     - ECO stage, nothing to repair
     - +19.9
     - 0
     - +4.4
     - 0
     - 0
     - 9857.3
   * - signoff-1
     - sign-off of eco-1
     - +19.9
     - 0
     - +4.5
     - 0
     - 111
     - 9857.3
   * - place-3
     - detailed placement, new grid
     - +78.4
     - 0
     - -2.3
     - not run
     - not run
     - 9278.9
   * - cts-3
     - clock tree and repair
     - +10.8
     - 0
     - +8.7
     - not run
     - not run
     - 9848.0
   * - grt-2
     - global route and repair
     - +5.2
     - 0
     - +10.0
     - 0
     - not run
     - 9855.7
   * - route-2
     - detailed route, fill, GDS
     - +28.2
     - 0
     - +1.7
     - 0
     - 0
     - 9855.7
   * - eco-2
     - ECO stage, nothing to repair
     - +28.2
     - 0
     - +1.7
     - 0
     - 0
     - 9855.7
   * - signoff-2
     - sign-off of eco-2, SIGNOFF PASS
     - +28.2
     - 0
     - +0.9
     - 0
     - 0
     - 9855.7
   * - eco-3
     - trial: hold margin by threshold-voltage swaps on route-2, 6 ps
     - +28.2
     - 0
     - +4.2 (sign-off +3.5)
     - 0
     - not run
     - 9855.7
   * - rebuild-1
     - ``make signoff`` from a clean checkout: detailed route, fill, GDS
     - +28.2
     - 0
     - +1.7
     - 0
     - 0
     - 9855.7
   * - eco-4
     - ECO stage of rebuild-1, 48 threshold-voltage swaps
     - +28.2
     - 0
     - +4.2
     - 0
     - 0
     - 9855.7
   * - signoff-3
     - sign-off of eco-4 in the clean checkout, SIGNOFF PASS
     - +28.2
     - 0
     - +3.5
     - 0
     - 0
     - 9855.7
   * - cts-4
     - clock tree and repair on the placement of rebuild-1, balanced tree and ordered chains
     - +34.3
     - 0
     - +10.0
     - not run
     - not run
     - not read
   * - release-1 (global route)
     - global route and repair in the clean clone
     - +1.1
     - 0
     - +10.1
     - 0
     - not run
     - not read
   * - release-1 (routed)
     - detailed route, flow's view on the final report's SPEF
     - -4.5
     - -8.5
     - -0.1
     - 0
     - 0
     - not read
   * - eco-5
     - ECO stage of release-1: 3 speed-up and 29 hold threshold-voltage swaps
     - +5.5
     - 0
     - +2.5
     - 0
     - 0
     - 9679.6
   * - release-1 (sign-off)
     - sign-off of eco-5 with --record and with --release, SIGNOFF PASS
     - +5.5
     - 0
     - +2.8
     - 0
     - 0
     - 9679.6
   * - eco-6
     - trial on release-1's routed database: hold buffers, marked nets destroyed, router's ECO stopped after its first pass
     - +5.5
     - 0
     - +8.0 (before the route)
     - 0
     - 3,380
     - not read
   * - release-2 (pass 1)
     - ECO pass ``eco_route`` on release-1's routed database: 10 hold buffers, a new route from the guides
     - +13.6
     - 0
     - +7.4
     - 0
     - 0
     - not read
   * - release-2 (pass 2)
     - ECO pass ``eco``: clock trim (6 swaps) and 7 hold swaps, wiring unchanged
     - +13.7
     - 0
     - +8.2
     - 0
     - 0
     - 9680.3
   * - release-2 (sign-off)
     - sign-off of pass 2 with --record and with --release, SIGNOFF PASS
     - +13.7
     - 0
     - +8.4
     - 0
     - 0
     - 9680.3
   * - cts-5 (B2d)
     - clock tree with unit gates, columns balanced below their leaf gates
     - +7.8
     - 0
     - +10.0
     - n/a
     - n/a
     - not read
   * - release-3 (global route)
     - trial of release 1.2 in a clean clone: global route and repair
     - +0.9
     - 0
     - +10.1
     - 0
     - not run
     - not read
   * - release-3 (routed)
     - detailed route, flow's view on the final report's SPEF
     - +3.0
     - 0
     - -7.2
     - 0
     - 0
     - not read
   * - release-3 (ECO pass 1)
     - 61 swaps and 23 hold buffers, routed again from the guides; stopped in pass 2
     - -9.0
     - -9.3
     - +6.5
     - 0
     - 0
     - not read
   * - release-4 (global route)
     - release 1.2 from a clean clone of f69466a: global route and repair
     - +3.6
     - 0
     - +10.0
     - 0
     - not run
     - not read
   * - release-4 (routed)
     - detailed route, flow's view on the final report's SPEF
     - +2.0
     - 0
     - +0.9
     - 0
     - 0
     - not read
   * - release-4 (pass 1)
     - ECO pass ``eco_route``: 28 swaps and 3 hold buffers, routed again from the guides
     - +9.7
     - 0
     - +6.5
     - 0
     - 0
     - not read
   * - release-4 (pass 2)
     - ECO pass ``eco``: clock trim (2 swaps) and 2 hold swaps, wiring unchanged
     - +9.7
     - 0
     - +6.9
     - 0
     - 0
     - 9853.2
   * - release-4 (sign-off)
     - sign-off of pass 2 with --record and with --release, SIGNOFF PASS; ``clk`` skew 46.6 ps misses the 44.55 ps aim
     - +9.7
     - 0
     - +8.2
     - 0
     - 0
     - 9853.2
   * - eco-7
     - ECO pass 2 with the trim past tied branches, on release-4's pass-1 results: 22 clock swaps, ``clk`` skew 39.9 ps
     - +9.7
     - 0
     - +6.8
     - 0
     - 0
     - not read
   * - release-5 (global route)
     - release 1.2 from a clean clone of bc994b7: global route and repair, the same database as release-4's
     - +3.6
     - 0
     - +10.0
     - 0
     - not run
     - not read
   * - release-5 (routed)
     - detailed route, flow's view on the final report's SPEF; the same database as release-4's
     - +2.0
     - 0
     - +0.9
     - 0
     - 0
     - not read
   * - release-5 (pass 1)
     - ECO pass ``eco_route``: 28 swaps and 3 hold buffers, routed again from the guides; its own closing figures
     - +9.7
     - 0
     - +6.5
     - 0
     - 0
     - not read
   * - release-5 (pass 2)
     - ECO pass ``eco``: clock trim (22 swaps) and 3 hold swaps, wiring unchanged; ``clk`` skew 39.9 ps
     - +9.7
     - 0
     - +6.8
     - 0
     - 0
     - 9853.2
   * - release-5 (sign-off)
     - sign-off of pass 2 with --record and with --release, SIGNOFF PASS; every own script passes
     - +9.7
     - 0
     - +8.2
     - 0
     - 0
     - 9853.2
   * - threshold-1 (ECO)
     - release 1.3's functional ECO on release-5's database: 442 cells added, 490 removed, 844 nets routed in a scratch database with the kept wires held; flow's view on its own extraction
     - +8.8
     - 0
     - +7.0
     - 0
     - 0
     - 9840.1
   * - threshold-1 (sign-off)
     - sign-off with --record, SIGNOFF FAIL: 110 routing and 18 deck markers between new and kept wires; every own script passes
     - +8.8
     - 0
     - +8.1
     - 0
     - 128
     - 9840.1
   * - release-7 (global route)
     - release 1.2.1 from a clean clone of 7010f76: global route and repair, 137 hold buffers
     - +7.7
     - 0
     - +10.1
     - 0
     - not run
     - not read
   * - release-7 (routed)
     - detailed route, flow's view on the final report's extraction
     - +32.2
     - 0
     - +2.2
     - 0
     - 0
     - not read
   * - release-7 (pass 1)
     - ECO pass ``eco_route``: 20 swaps and hold repair (9 cells added or resized), routed again from the guides; its own closing figures
     - +24.0
     - 0
     - +6.8
     - 0
     - 0
     - not read
   * - release-7 (pass 2)
     - ECO pass ``eco``: clock trim (3 swaps), one slew and one hold swap, wiring unchanged; ``clk`` skew 52.2 ps
     - +24.0
     - 0
     - +7.4
     - 0
     - 0
     - 9872.2
   * - release-7 (sign-off)
     - sign-off of pass 2 with --record and with --release, SIGNOFF PASS; clock_report.tcl (clk skew 52.2 ps) and power_workloads.sh (full load 21.671 mW) fail
     - +24.0
     - 0
     - +8.6
     - 0
     - 0
     - 9872.2

place-1 and place-2 are the same flow from synthesis: place-2 ran again
because the functional SDC changed (a flow-only setup exception from the
scan controls into ``ring_clk``), and the placer's timing-driven passes gave
a slightly different result. place-3 to eco-2 ran again from the power grid,
after signoff-1 found the SRAM via stacks too wide on M7, and placement and
the clock tree came out as before. The clock tree runs were timed in
sign-off's functional view, the global routes in the flow's view as the
repair log reports them, and route-2 and eco-2 in the flow's view on the
final report's SPEF, which the ECO stage reads.

rebuild-1 repeats route-2 up to the routed database, pass for pass, from a
clean checkout on eight threads; eco-4 is its ECO stage at the flow's 8 ps
margin, and signoff-3 the sign-off inside the same ``make signoff``.

cts-4 ran on the placement of rebuild-1 in a folder of its own; its table
row is the last of the trials recorded in its file. release-1 is the release
run from a clean clone, with the flow's view up to the routed database, and
eco-5 its ECO stage.

eco-6 and release-2 ran on release-1's routed database, each in a folder of
its own; release-2's pass 1 is timed on its final report's SPEF, which pass
2 reads.

cts-5 ran the RTL with unit clock gates from synthesis in a folder of its
own; its row is B2d, the last of the trials recorded in its file, in the
flow's view after the hook's repair.
release-3's pass 1 row is timed on its final report's SPEF, as pass 2 read
it; the run was stopped in pass 2 and gave no sign-off verdict.

release-4 was the first run of release 1.2, and missed the ``clk`` skew
(46.6 ps). Its pass-1 row is timed on the final
report's SPEF, as pass 2 read it, and its pass-2 row on the same SPEF after
the swaps.
eco-7 ran ECO pass 2 of a later commit on release-4's pass-1 results in a
folder of its own, timed on pass 1's SPEF; it went no further.

release-5 is the run of release 1.2 that was signed off. Its pass-1 row is
the ECO stage's own closing figures on its own extraction, which equal what
pass 2 read at its start.

threshold-1 ran release 1.3's ECO stage on release-5's databases in a folder
of its own, its ECO row in the flow's view with ``scan_en`` and
``scan_mode`` free. Its overflow is that of the scratch database's global
route, which routes the changed nets alone.

release-7 is the run of release 1.2.1, from a clean clone on eight threads.
Its rows up to global route are in the flow's view as the repair log
reports them, its routed row on the final report's extraction as the ECO's
first pass read it, and its pass-1 row the ECO stage's own closing figures
on its own extraction. An earlier run of the same RTL, release-6, was lost
with its machine in the ECO's first pass and has no row.
