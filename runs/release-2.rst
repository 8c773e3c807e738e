release-2: the two-pass ECO stage on release-1's routed database
================================================================

release-2 ran the new ECO stage (eco-6) in a fresh clone of the repository,
on release-1's routed database. The stages ahead of the ECO were not run
again: their inputs are the same at 5ecc891, where release-1 ran them, and
at the commits below (``git diff --stat 5ecc891 HEAD`` lists no change in
``flow/config.mk``, the flow hooks other than ``eco.tcl`` and
``eco_clock.tcl``, the constraints, the RTL or its file list), so the
clone's ``build/flow`` started with a copy of release-1's ``base`` variant
and nothing else. Eight threads for the flow.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
   * - ECO pass 1 (``eco_route``): swaps, hold buffers, a new route from the
       guides, final report
     - 86f913f
     - 1 h 29 min, 1 h 16 min of it in detailed routing (29.8 GB peak)
   * - ECO pass 2 (``eco``): clock trim and swaps, final report, GDS
     - e27b6cb
     - 9 min
   * - ``make signoff-run SIGNOFF_FLAGS="--record -j 6"`` and
       ``signoff run signoff/majuro_adt.toml --release -j 6``, side by side
     - e27b6cb
     - 29 min
   * - ``make measure``, ``make handoff``
     - e27b6cb
     - 9 min, 9 min

The two passes are the recipe of ``make flow-eco``, written out in a script
because ``make`` would have run the copied stages again. Between 86f913f and
e27b6cb only the clock trim changed (its setup floor), which pass 1 does not
call. After the run, the trim was changed so that it never takes an SLVT twin
(``scripts/cell_shares.tcl`` fails a clock cell in SLVT; its six swaps here
all went to RVT), and the clock procedures of ``post_cts.tcl``,
``eco_clock.tcl`` and ``scripts/clock_report.tcl`` moved to
``scripts/util_clock.tcl``, with one swap filter in ``eco.tcl`` (752cfab).
Both were run again at 752cfab against this run:

- the clock tree stage, on release-1's placement (``3_place.odb``): the
  same log but for the times, and the same database (sha1
  ``7a47070544608ff9151d`` in both logs);
- ECO pass 2, on this run's pass-1 results: the same ``ECO`` lines, and a
  ``6_1_fill.odb`` and ``6_1_fill.sdc`` identical to this run's (sha1
  ``318f009e4d50953c117e68690506d2eb72832f8a`` and ``1b80b8b8...``);
- ``scripts/clock_report.tcl`` on the final layout: the same report.

::

   ECO pass 1 (eco_route)
   ECO before: setup WNS -4.5 ps, setup TNS -8.5 ps, hold WNS -0.1 ps, hold TNS -0.1 ps, 8 slew and 0 capacitance violations
   ECO after the speed-up swaps (2 for setup, 1 for slew): setup WNS 5.5 ps, ... hold WNS -0.1 ps
   ECO round 1: 29 endpoints under 8 ps, 29 cells swapped
   ECO round 2: 11 endpoints under 8 ps, 0 cells swapped
   ECO after the swaps: setup WNS 5.5 ps, setup TNS 0.0 ps, hold WNS 2.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   ECO: 10 cells added or resized, 20 nets changed, 72644 wires destroyed
   [INFO DRT-0199]   Number of violations = 21142.    (then 2525, 1675, 86, 11, 3, 0)
   ECO: the router ended with 0 markers
   ECO after: setup WNS 5.5 ps, setup TNS 0.0 ps, hold WNS 8.0 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations

   ECO pass 2 (eco), on pass 1's extraction
   ECO before: setup WNS 13.6 ps, setup TNS 0.0 ps, hold WNS 7.4 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO clock swap: clkbuf_leaf_23_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 46 flops, clk spread 53.8 to 49.8 ps
   ECO clock swap: clkbuf_leaf_110_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 46 flops, clk spread 49.8 to 48.2 ps
   ECO clock swap: clkbuf_0_u_config\/strobe_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 16 flops, clk spread 48.2 to 41.7 ps
   ECO clock swap: clkbuf_0_gen_column\[1\].u_column\/gen_row\[3\].operand_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 16 flops, clk spread 41.7 to 41.6 ps
   ECO clock swap: clkbuf_0_gen_column\[0\].u_column\/multiply_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 15 flops, clk spread 41.6 to 41.2 ps
   ECO clock swap: clkbuf_3_3_0_u_config\/command_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, 8 flops, clk spread 41.2 to 40.8 ps
   ECO clock balance: clk flops at 359.8 to 400.7 ps at the slow corner, spread 40.8 ps (was 53.8), 6 swaps
   ECO after the clock trim (6 swaps): setup WNS 13.7 ps, setup TNS 0.0 ps, hold WNS 7.4 ps, hold TNS 0.0 ps, ...
   ECO round 1: 6 endpoints under 8 ps, 6 cells swapped
   ECO round 2: 1 endpoints under 8 ps, 1 cells swapped
   ECO after the swaps: setup WNS 13.7 ps, setup TNS 0.0 ps, hold WNS 8.2 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO: 13 cells moved to another threshold voltage, the wiring is unchanged

::

   signoff run signoff/majuro_adt.toml --record -j 6 --out build/signoff/majuro_adt
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/majuro_adt.toml --release -j 6 --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS majuro_adt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hold repair of pass 1 took the eleven endpoints that the swaps had left
under the margin (the scan input of ``u_config/gen_norm[33].offset[3]``
from ``scan_in[4]``, and ten ``u_capture/beat_data`` inputs from
``west_data``, which the flow times 10 ps tighter than sign-off) to 8.0 ps
or more in the flow's view: the table of ``repair_timing`` ends at
8.013 ps. It reported "Inserted 1 hold buffers" after a table that counts
nine by its tenth iteration; the final layout has ten more hold buffers
than release-1 (669 against 659). The new route
came out like the flow's own (21,142 markers after the first pass against
21,153, none after the sixth), with 369,412 um of wire against 369,470, in
1 h 16 min against 1 h 40 min. On its extraction the trim found the same
branches at the two ends as on release-1's, and stopped at 40.8 ps, short
of its 40 ps aim, when no further swap narrowed the spread.

Pass 1's own figures after the route (setup 5.5 ps, hold 8.0 ps) do not
agree with the final report's extraction of the same wiring, which pass 2
reads (setup 13.6 ps, hold 7.4 ps), and sign-off agrees with the latter.
The setup figure is the one from before the route to the tenth of a
picosecond, so the in-session extraction probably did not reach both
timing corners; this was not traced further, and the final report's
figures are the ones used here.

Clock tree
----------

``scripts/clock_report.tcl`` on the final layout, with the final SPEF at both
corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-1
     - release-1
     - release-2
   * - ``clk`` insertion at SS, mean (ps)
     - 364.1
     - 377.4
     - 378.3
   * - ``clk`` skew at SS (ps)
     - 98.0
     - 53.3
     - 40.8
   * - ``clk`` skew at FF (ps)
     - 47.9
     - 31.3
     - 25.2
   * - ``ring_clk`` skew at SS (ps)
     - 23.9
     - 106.0
     - 106.8
   * - Port registers, farthest from the mean at SS (ps)
     - +25.5
     - +16.6
     - +16.7
   * - SRAM clocks ahead of their weight registers at SS (ps)
     - 3.4 to 31.3
     - 38.5 to 61.1
     - 38.0 to 62.0
   * - Clock tree buffers, gates and loads
     - 1,842
     - 2,079
     - 2,079
   * - Clock network power, full workload (mW)
     - 4.798 (power-1)
     - 5.626
     - 5.617

The ``clk`` skew at the slow corner is within the 44.55 ps (5% of the
period) aimed for, on the flow's extraction. The trim swapped six of the
tree's cells from LVT to RVT and added none.

Hold buffers
------------

By the endpoint of each chain of hold buffers (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Class
     - rebuild-1
     - release-1
     - release-2
   * - scan, under different gates
     - 2,954
     - 188
     - 188
   * - scan, under one gate
     - 24
     - 1
     - 1
   * - scan, from a port or buffer
     - 16
     - 13
     - 13
   * - flop data
     - 123
     - 117
     - 117
   * - logic
     - 264
     - 340
     - 350
   * - SRAM inputs
     - 50
     - 0
     - 0
   * - all
     - 3,431
     - 659
     - 669

The ten added in the ECO all fall in the logic class.

Sign-off figures
----------------

From the ``--release`` run; both sign-off runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1
     - release-2
   * - Setup WNS at SS (ps)
     - +5.5, into a clock-gate enable
     - +13.7
   * - Hold WNS at FF (ps)
     - +2.8, ``scan_in[4]`` into a scan input; +8.0 between registers
     - +8.4, ``u_config/cfg_wdata[61]`` into the SRAM of column 2
   * - Clock pin slew (ps)
     - 42.6
     - 41.1
   * - ``clk`` port register skew at SS (ps)
     - 18.0
     - 16.1
   * - ``clock_skew_ns`` figure (ps)
     - 97.1
     - 97.8
   * - IR drop VSS / VDD
     - 1.20% / 0.93%
     - 1.20% / 0.93%
   * - Power in the IR analysis (mW)
     - 73.3
     - 73.3
   * - Cell area (um2)
     - 9,679.6
     - 9,680.3
   * - Wire length (um)
     - 369,470
     - 369,413
   * - Router markers
     - 0
     - 0
   * - DRC windows, markers outside stock rules
     - 58 of 288, 0
     - 58 of 288, 0

The worst hold slack at sign-off is now over the flow's 8 ps margin at every
corner and in both modes (FF +8.4, TT +16.3, SS +27.7 ps). Sign-off's
``clock_skew_ns`` figure did not move with the trim (97.1 to 97.8 ps). Its
help does not say which pins it spans, and that was not traced here; it
bears no limit, and the ``clocks`` check passed both times. The flow's
extraction puts the SRAM clock pins, which R13 keeps ahead of the weight
registers, 38.0 to 62.0 ps ahead of them, and the latest flop at 400.7 ps.

Workload power
--------------

``scripts/power_workloads.sh`` at the typical corner, final SPEF:

::

   power_workloads: workload  cells mW  switching  internal  leakage  clock
   power_workloads: full     21.603      39.7%     59.1%     1.1%  26.0%
   power_workloads: fill     16.643      39.3%     59.1%     1.5%  29.1%
   power_workloads: idle      3.167      33.2%     55.4%    11.4%  83.0%
   power_workloads: idle is 14.7% of full (at most 15%), fill is 77.0% of full (at most 80%)

Hand-off
--------

``make handoff`` wrote every view from the final database and its check
passed (``check_views: 33 items passed, 0 failed``; 72,570 instances in the
netlist, every loaded net annotated in each SPEF, each Liberty model within
0.00 ps of flat timing at its corner).

Own scripts
-----------

``make measure`` passed: reset_x, cell_shares on the synthesized netlist and
on the final database (SLVT 27.5%, 0 SLVT flops and clock cells, gated
98.8%), scan_shift (16 chains flushed, 2,048 SRAM words unchanged),
power_workloads, clock_report and utilization (58.6% with taps and SRAMs).

Not run
-------

``make proofs`` and ``make ci`` were not run in this clone; CI runs the
latter on the landing commit.
