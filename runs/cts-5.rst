cts-5: unit clock gates and the balancing, judged at the clock tree stage
========================================================================

Each step below was judged at the clock tree stage, on the flow's
``4_cts.odb`` with placement parasitics: workload power by
``scripts/power_workloads.sh`` (``placement``), the ``clk`` tree by
``scripts/clock_report.tcl``, and setup after the hook's timing repair from
the stage's log. The base is release-2's own clock tree stage. B1 kept the
release 1.1 RTL and moved the balancing buffers below the gates. B2a to B2d
run the RTL with unit gates (7fbffd4) from synthesis, with four versions of
the balancing in ``flow/scripts/post_cts.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 9 9 9 8 8 8 9

   * - Run
     - Balancing
     - Full (mW)
     - Fill
     - Idle
     - Skew SS (ps)
     - Mean arrival (ps)
     - Hold buffers
     - Setup (ps)
   * - base
     - ahead of each gate, shared on a net
     - 21.779
     - 77.1%
     - 14.8%
     - 39.3
     - 426.0
     - 722
     - +34.3
   * - B1
     - below every leaf gate
     - 21.592
     - 76.6%
     - 13.1%
     - 39.5
     - 420.2
     - 753
     - +4.8
   * - B2a
     - unit gates, below every leaf gate
     - 21.197
     - 74.4%
     - 4.2%
     - 51.6
     - 486.6
     - 765
     - -41.4
   * - B2b
     - as B2a, half of the lack a round
     - not run
     -
     -
     - 40.4
     - 486.4
     - 820
     - -28.1
   * - B2c
     - below in the columns, ahead elsewhere, shared
     - not run
     -
     -
     - 44.5
     - 488.3
     - 739
     - +2.0
   * - B2d
     - below in the columns, ahead elsewhere, one chain a gate
     - 21.569
     - 74.9%
     - 6.1%
     - 37.9
     - 486.9
     - 783
     - +7.8

Hold buffers are those that the hook's repair reports inserting. Fill and
idle are shares of the same run's full-load power.

Causes and fixes
----------------

The unit gates took idle power from 3.217 to 0.894 mW (B2a): the buffers
above the first gates, which switch in idle, fell from 457 in the base to
81, and their power from 2.47 to 0.41 mW. Full load fell by 0.58 mW, most of it the
configuration's tree, which is now stopped at full load too.

B2a's skew (51.6 ps) came from overshoot. The free registers start some
280 ps ahead of the deepest column branch, and a chain of eleven buffers
estimated at 25 ps each ended 20 to 30 ps past the target, which later
rounds cannot take back. Adding half of what a branch lacks in each round
(B2b) brought the skew to 40.4 ps.

B2a and B2b missed setup at the capture's data gate::

  Startpoint: west_valid (input port clocked by clk)
  Endpoint: u_capture/u_gate_data/gen_x1.u_icg
            (rising clock gating-check end-point clocked by clk)
   400.0  886.0 ^ input external delay
    45.1  999.1 ^ input166/Y (BUFx2_ASAP7_75t_SL)
     4.8 1003.9 ^ u_capture/u_gate_data/gen_x1.u_icg/ENA (ICGx1_ASAP7_75t_R)
     7.3 1077.9 ^ u_capture/u_gate_data/gen_x1.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -76.1  974.8   library setup time
          -29.1   slack (VIOLATED)

With the delay buffers below it, the gate's clock arrived 187 ps ahead of
its flops, and the port's budget counts from the flops' mean arrival. The
configuration gates' enables, decoded from the command registers, lost the
same lead. In B2c only the column leaf gates, whose enables come from the
column's own registers, keep their buffers below; the other leaf gates take
theirs ahead of the clock input, as in release 1.1. Setup recovered, but
the skew rose to 44.5 ps: a BUFx4 shared by nine configuration gates took
45 ps to reach them, where the round had counted 25::

     9   15.2   53.9   45.0 1233.4 ^ u_config/clkbuf_balance5980/Y (BUFx4_ASAP7_75t_L)

B2d gives each of those gates its own chain beside it. The skew is 37.9 ps,
setup +7.8 ps after repair with the worst gate enable at +9.0 ps
(``u_config/gen_norm[29].u_gate``), and idle 6.1% of full load. The chains
ahead of the 28 leaf gates outside the columns and the configuration cost
0.42 mW of idle power against B2a, which is what B2a's setup misses were
worth. The SRAM clocks are 3.9 to 65.1 ps ahead of their weight registers
and each hangs below its column's unit gate, which ``clock_report.tcl``
now checks.

B2d went to routing (release-3). The insertion delay is 61 ps longer than
in the base, since the column branches now pass the unit gate and its tree.

Checks seen to fail
-------------------

``scripts/clock_report.tcl`` failed on release-2's tree ("the SRAM gate of
column 0 does not hang below gen_column[0].u_gate_column") and on B2d with
column 0's SRAM gate moved by hand onto a weight register's leaf net (an
SRAM clock later than its weight registers). The edge count of
``scripts/power_workloads.sh`` failed on release-2's idle dump, which has no
unit gate.

Not checked: the power figures of B2b and B2c were not taken, and the
breakdown of B2d counted the chains ahead of the gates as trunk levels 5 to
14, because the classification read only names without a module path
(mended after this run).
