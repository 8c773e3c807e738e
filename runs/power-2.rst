power-2: where the idle workload's power goes
=============================================

On release-2's final layout (``eco/6_final.odb`` with its ``6_final.spef``),
``scripts/power_workloads.sh`` at 8dc8475's flow inputs gave 21.603 mW of
standard-cell power at full load, 16.643 mW for fill and 3.167 mW for idle,
so idle was 14.7% of full against the 15% limit. The run below repeated the
analysis on the same activity (the three dumps of release-2's measurement)
with ``scripts/power_breakdown.tcl``, which puts every cell into one class:
the clock tree above the clock gates by level, the flow's balancing buffers,
the clock gates, the tree below them, gated and ungated flops and logic, and
gives each class by unit. The totals equal release-2's to the microwatt.

The tool's group table for the idle workload::

  Group                    Internal    Switching      Leakage        Total
                              Power        Power        Power        Power (Watts)
  Sequential           1.248313e-04 2.675247e-06 2.151830e-05 1.490249e-04   3.5%
  Combinational        2.629263e-05 3.235070e-05 3.310847e-04 3.897280e-04   9.3%
  Clock                1.605045e-03 1.015569e-03 7.818255e-06 2.628432e-03  62.6%
  Macro                0.000000e+00 0.000000e+00 1.031200e-03 1.031200e-03  24.6%

By part, in mW (SRAMs left out, leakage included)::

  part                          cells     full     fill     idle
  clk balance above gates         161    0.570    0.570    0.570
  clk below gates                1189    2.456    1.803    0.009
  clk gates G1                    355    0.448    0.378    0.136
  clk loads                       495    0.297    0.234    0.065
  clk trunk, level 1 to 4           8    0.102    0.102    0.102
  clk trunk, level 5               16    0.301    0.301    0.301
  clk trunk, level 6              149    0.854    0.854    0.854
  clk trunk, level 7              107    0.539    0.539    0.539
  clk trunk, level 8               16    0.052    0.052    0.052
  gated flops                    7217    5.183    3.845    0.028
  logic                         62543   10.666    7.835    0.391
  ring_clk flops and tree         225    0.003    0.003    0.003
  ungated flops                    81    0.135    0.128    0.120
  all cells                             21.603   16.643    3.167
  of which leakage                       0.248    0.254    0.360

The tree above the clock gates, with the gates' own clock pins, by unit, in
mW::

  unit                          full     fill     idle
  columns 0 to 7               1.444    1.317    0.918
  configuration and ring       0.518    0.518    0.518
  normalizer and capture       0.082    0.080    0.077
  score                        0.046    0.046    0.044
  activation                   0.034    0.033    0.028
  reset synchronizers          0.011    0.011    0.011
  sequencer                    0.006    0.005    0.001
  shared by several units      1.020    1.020    1.020

Reading
-------

In idle the clock gates are shut, so the tree below them (1,189 cells) and
the 7,217 gated flops draw 37 uW between them, nearly all leakage. What
remains is the tree above the gates: 296 tree buffers (1.850 mW, most of it
at levels 6 and 7, the leaf buffers that drive one to three gates each), the
161 delay buffers that the flow puts ahead of gates to balance their
branches (0.570 mW), and the 355 gates' clock pins (0.136 mW). Together with
the dummy loads that is 2.62 mW, 83% of idle. The columns' share is 0.92 mW
and the configuration registers' 0.52 mW. The configuration's share is the
same at full load, because its gates are shut in every workload once the
parameters are loaded. The shared upper levels (1.02 mW) serve every unit.

The 81 ungated flops draw 0.120 mW, all of it at their clock pins:

* the six valid bits of each column (five in columns 1 to 7, whose result
  write goes unread and was removed), which reset and follow the issue;
* in the sequencer the frame counter, ``started``, the event tags,
  ``issue_valid`` and ``score_valid``, which run every cycle;
* in the capture its strobe, filled, orbit, beat-valid and check-valid
  registers and the beat counter, which sample the ports every cycle;
* in the score the three ready bits and ``east_valid``;
* in the configuration the request synchronizer, the four command steps, the
  acknowledge, ``run`` and five sticky status bits;
* the four flops of the core reset synchronizer.

The columns' valid bits can be gated by a column gate, since they only
change while an issue is in the column. The others must see a port, a
request or an error in any cycle.

Data that still switches in idle is small: the sequencer's frame counter and
crossing logic 0.052 mW, the configuration 0.005 mW, the score and capture
0.001 mW each. Leakage is 0.360 mW, 0.26 mW of it in the columns' logic,
which leaks more with its inputs at 0 than in full-load traffic (0.16 mW).

At full load the clock network is 5.62 mW (26%), the gated flops 5.18 mW
and logic 10.67 mW, 9.35 mW of it in the columns.

Fix taken
---------

The specification's Clocking section was changed from this reading: a unit
clock gate per column, over its leaf gates, its SRAM gate and its valid
bits, and one over the configuration registers' gates; the flow's balancing
buffers go below the leaf gates. The estimate was about 1.2 mW of idle power.
The clock tree stage's figures of each step are in cts-5.

Not checked: the breakdown reads the typical corner only, as the workload
figures do, and the SRAMs' power, 1.03 mW of leakage in idle, is the kit
model's and is left out of every figure above.
