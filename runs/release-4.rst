release-4: release 1.2 from a clean clone
=========================================

release-4 is one ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh
clone of f69466a with ``build/`` an empty folder, on eight threads, from
17:17. Every stage ran from synthesis to the ECO's GDS, and none was taken
from an earlier run. ``signoff run signoff/majuro_adt.toml --release -j 6``
and ``make handoff`` ran beside the recorded sign-off once the flow had
written its GDS, and ``make proofs`` beside the flow from the start, all in
the same clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 2 min 17 s
     - 72,094 cells
   * - floorplan and placement
     - 4 min 18 s
     - placed and legalized
   * - clock tree
     - 3 min 31 s
     - 1,312 balancing buffers, 880 hold buffers; setup +2.7 ps after the
       hook's repair (a column's unit-gate enable), hold +10.0 ps
   * - global route
     - 3 min 43 s
     - no overflow; 56 buffers on 30 nets for slew at the 25% margin;
       setup +3.6 ps (the enable of a configuration leaf gate,
       ``u_config/gen_norm[28]``), 83 hold buffers to
       +10.0 ps
   * - detailed route
     - 1 h 37 min (25.6 GB)
     - 21,217 markers after the first pass, 0 after the last
   * - final report
     - 2 min 29 s
     - setup +2.0 ps, hold +0.9 ps, no slew or capacitance violation
   * - ECO pass 1 (``eco_route``)
     - 1 h 40 min
     - 28 threshold-voltage swaps, 3 hold buffers, the design routed again
       from its guides: 21,211 markers after the first pass, 0 after the
       last
   * - ECO pass 2 (``eco``)
     - 9 min with its report and GDS
     - 2 clock-trim swaps, 2 hold swaps, wiring unchanged
   * - ``signoff run --record`` and ``--release``, side by side
     - 30 min and 27 min
     - SIGNOFF PASS in both: 28 passed with ``--record`` (record not
       applicable), 29 with ``--release`` (lock and record passed)
   * - ``make measure``
     - 12 min
     - reset-x, both cell-share runs, scan shift and workload power pass;
       ``scripts/clock_report.tcl`` fails on the ``clk`` skew (46.6 ps), so
       ``make`` stopped there and ``make signoff`` exited with status 2.
       The utilization step and the rest of the clock report were run by
       hand on the same database (below)
   * - ``make handoff``
     - 9 min
     - every view written; check_views passed 33 items, the three Liberty
       models within 0.00 ps of flat timing
   * - ``make proofs``
     - 24 min on one core, beside the flow
     - 10 of 10 items passed, the five controls failing as they must

The slew margin of 25% (e08f321) did what it was for: no slew violation
reached the routed database, and neither ECO pass had a slew repair to make,
where release-3's second pass had 32 on one configuration decode net.

The ECO's two passes
--------------------

Pass 1 found the routed design at setup +2.0 ps and hold +0.9 ps on the
final report's extraction. Its swaps raised 27 endpoints under the 8 ps
margin, and three ``west_*`` capture paths stayed short (7.1 to 7.5 ps).
Those got a hold buffer each, and the stage routed the whole design again
from its guides, as every ECO that adds a cell does. Pass 2 read the new
extraction::

   ECO before: setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO clock swap: clkbuf_0_gen_column\[2\].u_column\/gen_row\[5\].operand_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 16 flops, clk spread 53.9 to 47.3 ps
   ECO clock swap: u_normalizer/gen_bank\[1\].u_gate/gen_x1.u_icg ICGx1_ASAP7_75t_R -> ICGx1_ASAP7_75t_L, 96 flops, clk spread 47.3 to 46.6 ps
   ECO clock balance: clk flops at 427.8 to 474.4 ps at the slow corner, spread 46.6 ps (was 53.9), 2 swaps
   ECO round 1: 3 endpoints under 8 ps, 2 cells swapped
   ECO round 2: 1 endpoints under 8 ps, 0 cells swapped
   ECO left under the margin: u_capture/beat_valid$_SDFF_PP0_/D, 6.9 ps
   ECO after the swaps: setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.9 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO: 4 cells moved to another threshold voltage, the wiring is unchanged

Pass 2 adds no buffer, by design, so that the database that sign-off reads
is the one that pass 1 routed. Two targets of the release were therefore
missed on the flow's own figures:

- The ``clk`` skew at the slow corner is 46.6 ps against 44.55 ps. The
  routed branches spread to 53.9 ps (release-3: 49.8 ps), and the trim found
  only two swaps that narrowed it without taking setup or hold under its
  floors.
- The worst hold slack in the flow's view is +6.9 ps, under its 8 ps margin,
  on a capture path from the ``west_*`` ports.

Sign-off's own extraction read the hold slack at +8.2 ps (below), so only
the skew stands in ``signoff/pending``.

The ends of the ``clk`` spread were read on the final database after the
run (OpenSTA, final SPEF, slow corner). The earliest flops, from 427.8 ps,
are column branches below their leaf and unit gates (columns 7, 6, 5 and 0),
each with two or three balancing buffers. The latest, up to 474.4 ps, are the
normalizer's and the activation's banks, which have no unit gate and take
their delay from chains of seven to ten LVT ``BUFx2`` ahead of their leaf
gates. Routed, those branches came out later against the columns' than
the placement estimate had put them. The trim can speed a branch up only by a faster twin, and an LVT
clock buffer has none, since the tree takes no SLVT. It can slow a column
branch down only at a cell whose whole branch lies in the early half, and
it found one such cell (an operand bank's buffer in column 2). Its other
swap sped up a normalizer leaf gate (RVT to LVT), and then it had no
candidate left.

After the run the trim was changed to take a swap that moves a tied branch
inward without widening the spread. Run on this release's pass-1 results,
its pass 2 took 22 swaps and reached 39.9 ps (``runs/eco-7.rst``). That
database is not release 1.2, and the next release run is the test of the
fix. Building the balancing chains in RVT, so that the trim can also speed
up the late end, and balancing on global-route parasitics were not tried.

Pass 1's closing line (setup 2.0 ps, hold 8.0 ps in its log) is the old
route's timing, as described under The ECO's closing figures.

The ECO's closing figures
-------------------------

The ECO's figures after its route did not match the final report's
extraction of the same wiring in release-2 (setup 5.5 against 13.6 ps) or
release-3 (3.0 against -9.0 ps). On release-3's pass-1 database the timer
gave the same figures with the old route's SPEF and after
``extract_parasitics``, and the final report's with the extraction written
and read back at each corner::

   PROBE eco_route db, base SPEF                  setup 3.0 ps, hold -2.2 ps
   PROBE after extract_parasitics                 setup 3.0 ps, hold -2.2 ps
   PROBE extracted SPEF read back per corner      setup -9.0 ps, hold 6.1 ps
   PROBE eco_route SPEF per corner                setup -9.0 ps, hold 6.1 ps

A session that has read a SPEF keeps timing on it. The ECO now writes its
extraction and reads it back before its closing figures (2d9d5fd, after the
release commit). The same commands ran in the probe above, and the stage
itself has not yet run with them. The database is written before that step, so that change
alone leaves the layout as it was.

Sign-off
--------

::

   signoff run signoff/majuro_adt.toml --record -j 6 --out build/signoff/majuro_adt
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/majuro_adt.toml --release -j 6 --out build/signoff/release
   PASS  record       20 of 20 items passed, 0 s
   figures: ... synth_cells=72094 die_area_um2=28147 core_area_um2=26261 cell_area_um2=9853.2 wire_length_um=3.7078e+05 power_mw=73.169 period_ns=0.891 setup_slack_ns=0.009653 hold_slack_ns=0.008169 timed_endpoints=31986 exceptions=16 excepted_endpoints=5400 max_delays_ns=0.891
   SIGNOFF PASS majuro_adt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The clone had the locked limits beside it, so the lock check compared them.
Both runs gave the same figures. ``runs/signoff.csv`` is the ``--record``
run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (1.1)
     - release-4 (1.2)
   * - worst setup slack, SS
     - +13.7 ps
     - +9.7 ps
   * - worst hold slack, FF
     - +8.4 ps
     - +8.2 ps, ``u_activation/gen_hidden1[0].bank[19]`` into a scan input
   * - port register skew, ``clk``, SS
     - 16.1 ps
     - 21.9 ps
   * - clock pin slew
     - 41.1 ps
     - 41.1 ps
   * - IR drop, VSS / VDD
     - 1.20% / 0.93%
     - 1.11% / 1.20%
   * - power in the IR analysis
     - 73.3 mW
     - 73.2 mW
   * - cells at synthesis / placed
     - 71,373 / 72,562
     - 72,094 / 74,458
   * - cell area
     - 9,680.3 um2
     - 9,853.2 um2
   * - wire length
     - 369,413 um
     - 370,783 um
   * - kit deck markers outside the stock rules (58 of 288 windows)
     - 0
     - 0
   * - timed / excepted endpoints
     - 31,940 / 5,368
     - 31,986 / 5,400
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The 32 added excepted endpoints are the nine unit-gate enables and seven
``result_write`` registers of columns 1 to 7 in the two shift-mode reset
exceptions. Synthesis had merged those registers into column 0's while the
columns shared a clock. ``scripts/exception_endpoints.tcl`` gives each
exception's count on this layout (2,393 for each shift-mode reset
exception, 2,253 data pins, 136 gate enables and four clears), and they add
up to sign-off's total.

Power
-----

``scripts/power_workloads.sh`` on the final layout::

   power_workloads: workload  cells mW  switching  internal  leakage  clock
   power_workloads: full     21.456      40.3%     58.7%     1.0%  25.0%
   power_workloads: fill     16.069      39.9%     58.7%     1.4%  26.2%
   power_workloads: idle      1.318      25.5%     49.8%    24.7%  66.7%
   power_workloads:   clk balance above gates         340    0.645    0.645    0.645
   power_workloads:   clk below gates                2222    3.837    2.831    0.010
   power_workloads:   clk trunk, level 4                8    0.139    0.139    0.139
   power_workloads:   gated flops                    7265    5.253    3.897    0.028
   power_workloads:   logic                         63551   10.795    7.930    0.358
   power_workloads:   ungated flops                    40    0.065    0.064    0.062
   power_workloads: unit gate gen_column\[0\].u_gate_column passes 0 edges in the idle window
   power_workloads: idle is 6.1% of full (at most 10%), fill is 74.9% of full (at most 80%), full is 21.4556 mW (at most 21.603)
   power_workloads: PASS

Against release 1.1 (release-2's ``power.log``), by the tool's groups, in mW
(``scripts/power_compare.py``)::

   | Workload | Group | release 1.1 (mW) | release 1.2 (mW) | Change |
   |---|---|---|---|---|
   | full | clock network | 5.622 | 5.374 | -4.4% |
   | full | registers | 5.319 | 5.319 | -0.0% |
   | full | combinational | 10.662 | 10.763 | +0.9% |
   | full | of which leakage | 0.248 | 0.222 | -10.4% |
   | full | cells in all | 21.603 | 21.456 | -0.7% |
   | fill | clock network | 4.836 | 4.204 | -13.1% |
   | fill | registers | 3.975 | 3.962 | -0.3% |
   | fill | combinational | 7.832 | 7.903 | +0.9% |
   | fill | of which leakage | 0.254 | 0.228 | -10.4% |
   | fill | cells in all | 16.643 | 16.069 | -3.5% |
   | idle | clock network | 2.628 | 0.879 | -66.5% |
   | idle | registers | 0.149 | 0.092 | -38.3% |
   | idle | combinational | 0.390 | 0.347 | -11.0% |
   | idle | of which leakage | 0.360 | 0.325 | -9.8% |
   | idle | cells in all | 3.167 | 1.318 | -58.4% |
   | fill | against full | 77.0% | 74.9% | |
   | idle | against full | 14.7% | 6.1% | |

The clock network's idle power fell by two thirds. What is left of it is the
340 balancing buffers ahead of the leaf gates outside the columns
(0.645 mW), which switch every cycle, and the shared upper tree. The
pre-ECO layout gave the same ratios (full 21.455 mW) in a run beside the
ECO stage. No unit gate passed an edge in the idle window.

Own measurements
----------------

Run by ``make measure`` unless said otherwise, on the final database:

- ``scripts/reset_x.sh``: PASS, 0 failures in 4,577 ``clk`` and 4,522
  ``ring_out`` samples after release.
- ``scripts/cell_shares.tcl``: 99.3% of the flops gated, synthesized and
  final (40 ungated on ``clk``, 11 on ``ring_clk``); SLVT 29.1% synthesized
  and 23.6% final, none in a flop or clock cell. PASS.
- ``scripts/scan_shift.sh``: 16 chains flushed, 2,048 SRAM words unchanged.
  PASS.
- ``scripts/utilization.tcl`` (by hand, since ``make`` had stopped): 0.593.
  PASS.
- ``scripts/clock_report.tcl``: FAIL on the ``clk`` skew. Run by hand with
  that one test turned into a message, the rest of the report passes::

     clk       slow      7305    427.8    450.7    474.4     46.6
     clk       fast      7305    214.0    226.6    244.8     30.8
     clock_report: 188 registers on port paths, against the mean of clk (ps)
       slow   mean   450.7, farthest   -19.4 at gen_column[0].u_column/multiply_select$_DFF_P_/CLK
     clock_report: every SRAM clock is at or ahead of its weight registers, below its column's unit gate
     clock_report: 3092 clock tree buffers and loads, 966 hold buffers
     clock_report: 0 of the hold buffers drive SRAM inputs

  The SRAM clocks lead their weight registers by 19.4 to 73.2 ps at the
  slow corner and 3.0 to 40.4 ps at the fast corner. Counted by the same
  script on release-2's layout, release 1.1 had 2,206 tree cells and 763
  hold buffers, nine of them on SRAM inputs.
- ``make proofs``: all ten items pass, in 24 min.

Not run
-------

No second attempt at the skew was made inside this release, since a trim or
a new balancing after the run would not be the run of the release commit.
The layout picture (``runs/layout.png``) was drawn from this layout by
``make layout-picture``.

Afterwards
----------

release-5 ran release 1.2 again from bc994b7, with the trim of eco-7 in the
ECO stage. It wrote the same databases as this run up to ECO pass 1, its
pass 2 reached a ``clk`` skew of 39.9 ps, and it was signed off
(``runs/release-5.rst``).
