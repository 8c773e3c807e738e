release-7: release 1.2.1 from a clean clone
===========================================

release-7 is one ``make flow-all`` in a fresh clone of 7010f76 with
``build/`` an empty folder, on eight threads, from 21:52. Every stage ran
from synthesis to the ECO's GDS, and none was taken from an earlier run.
``make -j 4 proofs`` ran beside the flow. Once the flow had written its GDS,
``signoff run --record`` and ``signoff run --release`` ran side by side on
six jobs each in the same clone at the same commit, with the own
measurements beside them (each target of ``make measure`` by itself, since
``scripts/clock_report.tcl`` failed), then ``make exception-endpoints``,
``make layout-picture`` and ``make handoff``. The clone had no locked
limits beside it (section Sign-off). The flow took 4 h 59 min from synthesis to the ECO's GDS.

Release 1.2.1 differs from release 1.2 (bc994b7) in the ring node only
(31dd304): the RTL, flow scripts, constraints and ``design.json`` of
7010f76 are those of 31dd304.

An earlier run of 31dd304, release-6, reached the ECO's first pass
(71,969 cells at synthesis, the routed database without markers after 2 h
of detailed routing, the pass's reroute without markers) and was lost with
its machine before its second pass; nothing of it was kept.

The repair
----------

In release 1.2 the ring side decided the result load from the core's reset
state as its two-flop synchronizer gave it, a sample two ``ring_clk`` edges
older than the load edge. A core reset that acted in between was not seen:
the result loaded, the request fell while the core was in reset, and a
parameter write answered ``OK`` was lost. At 31dd304 the request stays high
two edges past the load (``closing``, ``closing_last``), until the samples
taken at the edge before the load and at the load edge are seen; a core
reset in either keeps the request high, so the core carries the command out
again after its reset. Updates in those two edges are answered ``BUSY``,
except at the second when the first has seen a core reset (then the refused
flag is set), and a transfer closes five ``ring_clk`` cycles after its load
instead of three.

The testbench's run ``+test=resets`` sweeps the core reset's fall across a
``THRESHOLD`` write, one ``clk`` cycle at a time over five ring cycles at
20 ns and twelve at a time at 62 ns, and checks the read-back and the
write's result frame. The same bench at 7010f76 with release 1.2's
``rtl/adt_ring.sv`` put back (``make bench`` in a scratch clone) fails::

   FAIL  bench        12 of 14 items passed, 38 s
   ERROR resets cycle 276084 (245990.417 ns): core reset falling 44 clk cycles after the update at 20 ns, state up in clk cycle 275206, before the load edge in cycle 275250: 0304 reads 0000000000000000, expected the new value
   ERROR ring cycle 449816 (400786.017 ns): second update 7 cycles after the first answered 2

``+test=resets`` stopped at its tenth error (falls 44 to 53 ``clk`` cycles
after the update, each write read back as 0). ``+test=ring`` found second
updates 7 and 8 cycles after the first accepted (outcome 2), since release
1.2 closes a transfer three cycles after its load; the repaired ring node,
still closing then, answers them ``BUSY``. On 7010f76 itself, CI's
``.ci/run`` in a clean clone passed in 16 min 21 s, its bench 14 of 14::

   [resets  308332.0 ns] core reset sweep at 20 ns: 89 falls kept the write, 25 cleared it
   [resets  358966.0 ns] core reset sweep at 62 ns: 24 falls kept the write, 6 cleared it

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis
     - 3 min 4 s
     - 71,969 cells (release-5: 72,094); 7,492 flops to scan, on 15
       chains of 486 or 487 on ``clk`` and one of 189 on ``ring_clk``
   * - floorplan and placement
     - 6 min 12 s
     - placed and legalized, 70,322 cells with taps at 57.1%
   * - clock tree
     - 5 min 34 s
     - after the hook's repair: setup +7.6 ps, hold +10.0 ps with 945
       hold buffers, in the flow's view
   * - global route
     - 5 min 30 s
     - no overflow; after repair setup +7.7 ps, hold +10.1 ps with 137
       hold buffers
   * - detailed route
     - 2 h 12 min (25.8 GB)
     - 0 markers after the last pass
   * - fill and final report
     - 4 min 37 s
     - setup +32.2 ps, hold +2.2 ps, 18 slew violations, on the final
       report's extraction
   * - ECO pass 1 (``eco_route``)
     - 2 h 14 min with its final report
     - one slew swap to SLVT and 19 hold swaps; 11 endpoints stayed under
       the 8 ps margin (the worst ``u_capture/beat_data[46]`` at 4.3 ps),
       and hold repair added or resized 9 cells on 18 nets; the design routed
       again from its guides (74,930 wires): 0 markers after the last pass; its closing line on its own extraction: setup +24.0 ps, hold +6.8 ps, 7 slew violations
   * - ECO pass 2 (``eco``)
     - 8 min with its report and GDS
     - 3 clock-trim swaps (``clk`` spread at the slow corner 74.6 to
       52.2 ps, against the trim's aim of 40 ps), one slew swap to SLVT
       and one hold swap, wiring unchanged: setup +24.0 ps, hold +7.4 ps
       (``u_capture/filled`` under the 8 ps margin), no slew violation
   * - ``signoff run --record`` and ``--release``, side by side
     - 41 min (40 min 32 s each)
     - SIGNOFF PASS in both: 27 passed with ``--record`` (record not
       applicable), 28 with ``--release`` (record passed); lock not
       applicable in both, since the clone had no locked limits beside it
   * - ``make measure``
     - 13 min, beside sign-off
     - reset-x, both cell-share runs, scan shift and utilization pass;
       ``scripts/power_workloads.sh`` and ``scripts/clock_report.tcl``
       fail (below)
   * - ``make handoff``
     - 16 min, beside sign-off
     - every view written; check_views passed 33 items, the three Liberty
       models within 0.00 ps of flat timing
   * - ``make proofs``
     - 12 min 51 s on four jobs, beside the flow
     - 10 of 10 items passed, the five controls failing as they must

Up to the final report, release-7 gave the figures that release-6 had
reported for the same commit (cell count, hold buffers at the tree and at
global route, slack, and the ECO's first swaps). Against release-5 (release
1.2), global route reads setup +7.7 ps against +3.6 ps and the final report
+32.2 ps against +2.0 ps, while hold after routing is +2.2 ps against
+0.9 ps; the layouts were placed anew, so these differences are not the ring
node's alone.

Sign-off
--------

::

   signoff run signoff/majuro_adt.toml --record -j 6 --out build/signoff/majuro_adt
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS majuro_adt: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/majuro_adt.toml --release -j 6 --out build/signoff/release
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles_per_score=28 bench_latency_cycles=69 bench_latency_spread_cycles=0 bench_power_from_ns=76765 bench_power_to_ns=79746 synth_cells=71961 die_area_um2=28147 core_area_um2=26261 cell_area_um2=9872.2 wire_length_um=3.7319e+05 power_mw=73.367 period_ns=0.891 setup_slack_ns=0.023971 hold_slack_ns=0.008586 timed_endpoints=31994 exceptions=16 excepted_endpoints=5404 max_delays_ns=0.891
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lay outside the folder that holds the locked limits, so both runs
found nothing to compare for lock. In the working tree of the same commit,
which has them, ``signoff run signoff/majuro_adt.toml --only lock`` passed
(2 of 2 items). ``runs/signoff.csv`` is the ``--record`` run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-5 (1.2)
     - release-7 (1.2.1)
   * - worst setup slack, SS
     - +9.7 ps
     - +24.0 ps, ``u_config/address[9]`` into the clock-gate enable of
       ``gen_norm[26]``
   * - worst hold slack, FF
     - +8.2 ps
     - +8.6 ps, ``gen_column[0].u_column/accumulate_select`` into a scan
       input
   * - mean ``clk`` arrival at the registers, SS / TT / FF
     - 419.6 / 308.9 / 244.4 ps
     - 444.8 / 329.5 / 262.3 ps
   * - mean ``ring_clk`` arrival, SS / TT / FF
     - 187.7 / 138.4 / 110.4 ps
     - 192.2 / 141.8 / 113.1 ps
   * - port register skew, ``clk``, SS / TT / FF
     - 21.0 / 18.8 / 16.2 ps
     - 25.3 / 17.6 / 16.3 ps
   * - clock pin slew
     - 41.1 ps
     - 43.0 ps
   * - IR drop, VSS / VDD
     - 1.11% / 1.20%
     - 1.06% / 1.16%
   * - power at sign-off (full workload, TT)
     - 73.17 mW
     - 73.37 mW
   * - cells at synthesis / placed and routed
     - 72,094 / 74,458
     - 71,969 / 74,801
   * - cell area
     - 9,853.2 um2
     - 9,872.2 um2
   * - kit deck markers outside the stock rules (58 of 288 windows)
     - 0
     - 0
   * - timed / excepted endpoints
     - 31,986 / 5,400
     - 31,994 / 5,404
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 9, 32 and 92, as before)
   * - coverage, lines / branches
     - 100% / 100%
     - 100% (428 of 428) / 100% (154 of 154)

``make exception-endpoints`` on the final layout: 16 exceptions and 5,404
excepted endpoints in the two modes, sign-off's figure. Each shift-mode
reset exception has 2,395 endpoints (2,255 data pins, 136 gate enables,
four clears), two more data pins than in release-5, which are the ring
node's ``closing`` and ``closing_last``. The flow-only exception has 293
endpoints (101 data pins, 189 scan enables, one gate enable and two gate
scan enables), against 289.

Own measurements
----------------

On the final database, in the clone:

- ``scripts/reset_x.sh``: PASS, 0 failures in 4,577 ``clk`` and 4,522
  ``ring_out`` samples after release.
- ``scripts/cell_shares.tcl``: 99.3% of the flops gated, synthesized (7,485
  of 7,538) and final (7,443 of 7,496; 40 ungated on ``clk``, 13 on
  ``ring_clk``); SLVT 29.0% synthesized and 23.4% final, none in a flop or
  clock cell. PASS.
- ``scripts/scan_shift.sh``: 7,492 scan flops on 16 chains flushed, 2,048
  SRAM words unchanged, ``ce_in`` and ``we_in`` low on every edge. PASS.
- ``scripts/utilization.tcl``: 0.594. PASS.
- ``scripts/power_workloads.sh``: **FAIL** on the full-load cell power::

     power_workloads: workload  cells mW  switching  internal  leakage  clock
     power_workloads: full     21.671      40.3%     58.6%     1.0%  25.7%
     power_workloads: fill     16.241      40.0%     58.6%     1.4%  26.8%
     power_workloads: idle      1.372      26.1%     50.2%    23.7%  67.6%
     power_workloads:   clk balance above gates         354    0.698    0.698    0.698
     power_workloads:   clk below gates                2468    3.970    2.928    0.011
     power_workloads:   gated flops                    7265    5.243    3.889    0.028
     power_workloads:   logic                         63631   10.824    7.953    0.364
     power_workloads: idle is 6.3% of full (at most 10%), fill is 74.9% of full (at most 80%), full is 21.6712 mW (at most 21.603)
     power_workloads: full-load power 21.6712 mW is over 21.603 mW
     power_workloads: FAIL

  Each of the nine unit gates passes no edge in the idle window, and idle
  and fill meet their ratios. Against release-5 (``runs/release-5.rst``:
  clock below the gates 2,222 cells and 3.835 mW, balancing above them 340
  and 0.645 mW, gated flops 5.253 mW, logic 10.795 mW, 21.454 mW in all)
  the 0.217 mW more is nearly all in the clock tree, which the tree builder
  made larger on this placement. The SRAMs' estimate is 23.696 mW full,
  17.801 mW fill and 1.031 mW idle.
- ``scripts/clock_report.tcl``: **FAIL** on the ``clk`` skew::

     clk       slow      7305    452.8    477.9    505.0     52.2
     ring_clk  slow       191    103.8    207.6    219.5    115.7
     clk       fast      7305    222.0    244.0    268.0     46.0
     ring_clk  fast       191     55.0    104.7    111.3     56.2
     clock_report: clk skew 52.2 ps at the slow corner is over 44.55 ps
     clock_report: FAIL

  The script stops at its first failure. A copy outside the repository,
  with that one test turned into a message and a list of the arrivals
  added, read the rest: the 188 registers on ``clk`` port paths lie within
  25.7 ps of the mean at the slow corner and 14.8 ps at the fast one; each
  SRAM clock is 51.7 to 89.5 ps ahead of its column's weight registers at
  the slow corner and 27.4 to 46.8 ps at the fast one, below its column's
  unit gate; 3,348 tree cells and 1,091 hold buffers, none on an SRAM
  input. The latest ``clk`` flops are the capture and sequencer registers
  (100 flops above 497.4 ps, 58 in ``u_capture`` and 40 in
  ``u_sequencer``, the latest ``u_score/squares_ready`` at 505.0 ps); the
  earliest are column 3's row 6 registers (452.8 ps), column 7's tree
  registers and column 0's fetch registers. By unit, the means run from
  466.8 ps (column 7) to 496.9 ps (``u_sequencer``). In release-5 the spread
  was 53.9 ps once routed and the trim's 22 swaps brought it to 39.9 ps;
  here it was 74.6 ps once routed and the trim found three.
- ``make proofs``: all ten items pass (above).

The layout picture (``runs/layout.png``) was drawn from this layout by
``make layout-picture``. The pin placer put the pins at new positions along
their edges; the integration notes' pin table is read from this run's
abstract.

Not done
--------

Two own targets are missed on this layout and stand in
``signoff/pending``: the ``clk`` skew (52.2 ps against 44.55 ps) and
full-load cell power (21.671 mW against 21.603 mW). Both come from the clock
tree that the flow built on this placement; no second run or ECO was tried
on them. The ECO stage again routed the whole design to add hold buffers
(2 h 14 min for pass 1). The DRC sample (58 of 288 windows) is sign-off's
own and unchanged.
