release-5: release 1.2 from a clean clone, signed off
=====================================================

release-5 is one ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh
clone of bc994b7 with ``build/`` an empty folder, on eight threads, from
22:41. Every stage ran from synthesis to the ECO's GDS, and none was taken
from an earlier run. ``signoff run signoff/majuro_adt.toml --release -j 6``
ran beside the recorded sign-off once the flow had written its GDS, then
``make handoff``; ``make proofs`` ran beside the flow from the start, all in
the same clone, which had the locked limits beside it. ``make signoff``
exited with status 0 after 4 hours 17 minutes: every stage, sign-off and
every own script passed.

The release commit differs from release-4's (f69466a) in the ECO's clock
trim (e7613cc), in the ECO's closing figures, which are now timed on its own
extraction (2d9d5fd), in the clock balancing's last step written as one loop
(497f543), in the hand-off's shared Liberty fix (1060f90), and in scripts,
proofs and records that no flow stage reads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 2 min 18 s
     - 72,094 cells
   * - floorplan and placement
     - 4 min 13 s
     - placed and legalized
   * - clock tree
     - 3 min 35 s
     - the same database as release-4's (sha1 5f83341b...)
   * - global route
     - 3 min 33 s
     - the same database as release-4's (sha1 dcdb6a8c...): no overflow,
       setup +3.6 ps, hold +10.0 ps
   * - detailed route
     - 1 h 35 min (24.9 GB)
     - 0 markers after the last pass; the same routed database as
       release-4's (sha1 737a461a...)
   * - final report
     - 2 min 31 s
     - setup +2.0 ps, hold +0.9 ps, no slew or capacitance violation
   * - ECO pass 1 (``eco_route``)
     - 1 h 40 min (28.3 GB at the router's peak)
     - 28 threshold-voltage swaps and 3 hold buffers, as in release-4, the
       design routed again from its guides: 0 markers after the last pass.
       Its closing line, now on its own extraction: setup +9.7 ps, hold
       +6.5 ps
   * - ECO pass 2 (``eco``)
     - 8 min with its report and GDS
     - 22 clock-trim swaps and 3 hold swaps, wiring unchanged
   * - ``signoff run --record`` and ``--release``, side by side
     - 28 min and 27 min
     - SIGNOFF PASS in both: 28 passed with ``--record`` (record not
       applicable), 29 with ``--release`` (lock and record passed)
   * - ``make measure``
     - 8 min
     - every own script passes: reset-x, both cell-share runs, scan shift,
       workload power, ``scripts/clock_report.tcl`` and utilization
   * - ``make handoff``
     - 8 min, after the ``--release`` run
     - every view written; check_views passed 33 items, the three Liberty
       models within 0.00 ps of flat timing
   * - ``make proofs``
     - 9 min on four jobs, beside the flow
     - 10 of 10 items passed, the five controls failing as they must

The stages up to ECO pass 1 wrote the same databases as release-4, byte for
byte where compared (clock tree, global route, routed database), and ECO
pass 1 made the same swaps and buffers. The flow repeats from its commit.

The ECO's two passes
--------------------

Pass 1 ran as in release-4 (``runs/release-4.rst``): its swaps raised 27
endpoints under the 8 ps margin, three ``west_*`` capture paths stayed at
7.1 to 7.5 ps, and each got a hold buffer, so the stage routed the design
again. Its closing figures now come from its own extraction, read back at
each corner (2d9d5fd), and they equal what pass 2 reads at its start::

   ECO after: setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations

In release-4 the same line read setup +2.0 ps and hold +8.0 ps, the old
route's figures. Pass 2 then trimmed the ``clk`` spread with the trim that
takes a swap moving a tied branch inward (e7613cc)::

   ECO before: setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO clock balance: clk flops at 435.2 to 475.1 ps at the slow corner, spread 39.9 ps (was 53.9), 22 swaps
   ECO after the clock trim (22 swaps): setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.8 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO swap: input110 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   ECO swap: input123 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   ECO swap: input116 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R
   ECO round 1: 4 endpoints under 8 ps, 3 cells swapped
   ECO round 2: 1 endpoints under 8 ps, 0 cells swapped
   ECO left under the margin: u_capture/beat_valid$_SDFF_PP0_/D, 6.8 ps
   ECO after the swaps: setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.8 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO: 25 cells moved to another threshold voltage, the wiring is unchanged

The three hold swaps slowed the port input buffers ``input110``,
``input116`` and ``input123``.
These are eco-7's figures (``runs/eco-7.rst``), which ran the same pass on
release-4's pass-1 results. The flow's view ends at hold +6.8 ps, under its
8 ps margin, on a ``west_*`` capture path; sign-off's extraction reads the
worst hold at +8.2 ps (below), which meets the margin.

Sign-off
--------

::

   signoff run signoff/majuro_adt.toml --record -j 6 --out build/signoff/majuro_adt
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/majuro_adt.toml --release -j 6 --out build/signoff/release
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=72094 die_area_um2=28147 core_area_um2=26261 cell_area_um2=9853.2 wire_length_um=3.7078e+05 power_mw=73.167 period_ns=0.891 setup_slack_ns=0.009653 hold_slack_ns=0.008169 timed_endpoints=31986 exceptions=16 excepted_endpoints=5400 max_delays_ns=0.891
   SIGNOFF PASS majuro_adt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave the same figures. ``runs/signoff.csv`` is the ``--record``
run's; against release-4's it differs only in ``power_mw`` (73.167 against
73.169 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1.1)
     - release-4
     - release-5 (1.2)
   * - worst setup slack, SS
     - +13.7 ps
     - +9.7 ps
     - +9.7 ps, ``u_capture/strobe`` into a normalizer difference register
   * - worst hold slack, FF
     - +8.4 ps
     - +8.2 ps
     - +8.2 ps, ``u_activation/gen_hidden1[0].bank[19]`` into a scan input
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 352.5 ps at SS
     - 418.7 / 308.4 / 244.1 ps
     - 419.6 / 308.9 / 244.4 ps
   * - port register skew, ``clk``, SS / TT / FF
     - 16.1 ps at SS
     - 21.9 / 19.3 / 16.5 ps
     - 21.0 / 18.8 / 16.2 ps
   * - clock pin slew
     - 41.1 ps
     - 41.1 ps
     - 41.1 ps
   * - sign-off's ``clock_skew_ns`` (``ring_clk`` registers, SS)
     - 97.8 ps
     - 101.1 ps
     - 101.1 ps
   * - IR drop, VSS / VDD
     - 1.20% / 0.93%
     - 1.11% / 1.20%
     - 1.11% / 1.20%
   * - cells at synthesis / placed
     - 71,373 / 72,562
     - 72,094 / 74,458
     - 72,094 / 74,458
   * - cell area
     - 9,680.3 um2
     - 9,853.2 um2
     - 9,853.2 um2
   * - kit deck markers outside the stock rules (58 of 288 windows)
     - 0
     - 0
     - 0
   * - timed / excepted endpoints
     - 31,940 / 5,368
     - 31,986 / 5,400
     - 31,986 / 5,400
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

``make exception-endpoints`` on the final layout gave the same counts as on
release-4's: 2,393 endpoints for each shift-mode reset exception (2,253 data
pins, 136 gate enables, four clears) and 5,086 in the shift mode in all.

Power
-----

``scripts/power_workloads.sh`` on the final layout::

   power_workloads: workload  cells mW  switching  internal  leakage  clock
   power_workloads: full     21.454      40.3%     58.7%     1.0%  25.0%
   power_workloads: fill     16.068      39.9%     58.7%     1.4%  26.2%
   power_workloads: idle      1.318      25.5%     49.8%    24.7%  66.7%
   power_workloads:   clk balance above gates         340    0.645    0.645    0.645
   power_workloads:   clk below gates                2222    3.835    2.829    0.010
   power_workloads:   clk trunk, level 4                8    0.139    0.139    0.139
   power_workloads:   gated flops                    7265    5.253    3.897    0.028
   power_workloads:   logic                         63551   10.795    7.930    0.358
   power_workloads:   ungated flops                    40    0.065    0.064    0.062
   power_workloads: unit gate u_config/u_gate_config passes 0 edges in the idle window
   power_workloads: idle is 6.1% of full (at most 10%), fill is 74.9% of full (at most 80%), full is 21.454 mW (at most 21.603)
   power_workloads: PASS

Each of the nine unit gates passes no edge in the idle window. The SRAMs'
estimate is 23.713 mW full, 17.814 mW fill and 1.031 mW idle, as in
release-4. Against release 1.1 (release-2's ``power.log``), by the tool's
groups, in mW (``scripts/power_compare.py``)::

   | Workload | Group | release 1.1 (mW) | release 1.2 (mW) | Change |
   |---|---|---|---|---|
   | full | clock network | 5.622 | 5.373 | -4.4% |
   | full | registers | 5.319 | 5.319 | -0.0% |
   | full | combinational | 10.662 | 10.762 | +0.9% |
   | full | of which leakage | 0.248 | 0.222 | -10.4% |
   | full | cells in all | 21.603 | 21.454 | -0.7% |
   | fill | clock network | 4.836 | 4.203 | -13.1% |
   | fill | registers | 3.975 | 3.962 | -0.3% |
   | fill | combinational | 7.832 | 7.903 | +0.9% |
   | fill | of which leakage | 0.254 | 0.228 | -10.4% |
   | fill | cells in all | 16.643 | 16.068 | -3.5% |
   | idle | clock network | 2.628 | 0.879 | -66.5% |
   | idle | registers | 0.149 | 0.092 | -38.3% |
   | idle | combinational | 0.390 | 0.347 | -11.0% |
   | idle | of which leakage | 0.360 | 0.325 | -9.8% |
   | idle | cells in all | 3.167 | 1.318 | -58.4% |
   | fill | against full | 77.0% | 74.9% | |
   | idle | against full | 14.7% | 6.1% | |

Pass 2's 25 swaps (LVT to RVT), against release-4's four, took 2 uW off
full load (release-4: 21.456 mW) and left idle and fill as they were.

Own measurements
----------------

Run by ``make measure`` on the final database, all passing:

- ``scripts/reset_x.sh``: PASS, 0 failures in 4,577 ``clk`` and 4,522
  ``ring_out`` samples after release.
- ``scripts/cell_shares.tcl``: 99.3% of the flops gated, synthesized and
  final (40 ungated on ``clk``, 11 on ``ring_clk``); SLVT 29.1% synthesized
  and 23.6% final, none in a flop or clock cell. PASS.
- ``scripts/scan_shift.sh``: 16 chains flushed, 2,048 SRAM words unchanged.
  PASS.
- ``scripts/power_workloads.sh``: PASS (above).
- ``scripts/clock_report.tcl``: PASS::

     clk       slow      7305    435.2    451.6    475.1     39.9
     ring_clk  slow       189    102.2    202.9    212.5    110.3
     clk       fast      7305    216.5    226.9    244.8     28.3
     ring_clk  fast       189     53.5    102.1    107.4     53.9
   clock_report: 188 registers on port paths, against the mean of clk (ps)
     slow   mean   451.6, farthest   +18.4 at u_activation/gen_hidden1[1].bank[3]$_DFF_P_/CLK
     fast   mean   226.9, farthest   +17.7 at u_config/sticky[3]$_SDFF_PP0_/CLK
   clock_report: every SRAM clock is at or ahead of its weight registers, below its column's unit gate
   clock_report: 3092 clock tree buffers and loads, 966 hold buffers
   clock_report: 0 of the hold buffers drive SRAM inputs
   clock_report: PASS

  The SRAM clocks lead their weight registers by 24.4 to 74.8 ps at the
  slow corner and 4.4 to 40.9 ps at the fast corner.
- ``scripts/utilization.tcl``: 0.593. PASS.
- ``make proofs``: all ten items pass.

The layout picture (``runs/layout.png``) was drawn from this layout by
``make layout-picture``; it is the same image as release-4's, since the two
layouts differ only in threshold voltages (pass 2 moved 25 cells here and
four in release-4), which the picture does not show.

Not done
--------

The ECO stage still routes the whole design again to add three hold buffers
(1 h 40 min), and the flow's view of hold ends at +6.8 ps against sign-off's
+8.2 ps, as in release-4. The DRC sample (58 of 288 windows) is sign-off's
own and unchanged.
