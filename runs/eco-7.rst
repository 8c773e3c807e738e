eco-7: the clock trim past tied branches
========================================

release-4's ECO pass 2 trimmed the ``clk`` spread from 53.9 to 46.6 ps in
two swaps and stopped, short of the 44.55 ps aimed for (``runs/release-4.rst``).
Each step of the trim takes the earliest and the latest flop and tries the
cells above it, and a swap stood only if it narrowed the spread. After the
second swap two column branches tied at 427.8 ps (column 7's tree and fetch
banks), so slowing either one left the other at the minimum, the spread did
not narrow, and the trim rejected the swap and marked the cell as tried.
At the other end the latest branches sit behind chains of LVT balancing
buffers, which have no faster twin in a tree without SLVT, and that end gave
one swap (a normalizer leaf gate, RVT to LVT) and nothing after it.

Fix
---

A swap now also stands when it moves the extreme flop inward by more than
0.5 ps and widens the spread by no more than 0.05 ps. The next step then
takes the other tied branch. Each cell is still tried once, and the setup
and hold floors are unchanged.

Run
---

ECO pass 2 of the new ``flow/scripts/eco_clock.tcl``, run with the ECO
stage's settings (``ECO_HOLD_MARGIN=8 ECO_HOLD_BUFFERS=0 ECO_CLOCK_SKEW=40``)
on release-4's pass-1 results (``eco_route``) in a clone of its own, 5 min
on eight threads::

   ECO before: setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO clock swap: clkbuf_0_gen_column\[2\].u_column\/gen_row\[5\].operand_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 16 flops, clk spread 53.9 to 47.3 ps
   ECO clock swap: gen_column\[7\].u_column/u_gate_tree/clkbuf_balance6377 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, 15 flops, clk spread 47.3 to 47.2 ps
   ECO clock swap: gen_column\[7\].u_column/u_gate_fetch/clkbuf_balance6357 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, 15 flops, clk spread 47.2 to 46.4 ps
   ...
   ECO clock swap: u_config/gen_algo\[2\].u_gate_threshold/clkbuf_balance5933 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R, 18 flops, clk spread 40.1 to 39.9 ps
   ECO clock balance: clk flops at 435.2 to 475.1 ps at the slow corner, spread 39.9 ps (was 53.9), 22 swaps
   ECO after the clock trim (22 swaps): setup WNS 9.7 ps, setup TNS 0.0 ps, hold WNS 6.8 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO left under the margin: u_capture/beat_valid$_SDFF_PP0_/D, 6.8 ps
   ECO: 25 cells moved to another threshold voltage, the wiring is unchanged

All 22 swaps slowed early branches (LVT to RVT), 21 of them in columns 0, 2,
3, 5, 6 and 7 and one in the configuration. ``scripts/clock_report.tcl`` on
the new database with pass 1's SPEF (the wiring is the same) passes::

     clk       slow      7305    435.2    451.6    475.1     39.9
     clk       fast      7305    216.5    226.9    244.8     28.3
   clock_report: every SRAM clock is at or ahead of its weight registers, below its column's unit gate
   clock_report: PASS

.. list-table::
   :header-rows: 1

   * - Figure (flow's view, pass 1's SPEF)
     - release-4 pass 2
     - eco-7
   * - clock-trim swaps
     - 2
     - 22
   * - ``clk`` skew, slow corner
     - 46.6 ps
     - 39.9 ps
   * - ``clk`` skew, fast corner
     - 30.8 ps
     - 28.3 ps
   * - mean ``clk`` arrival at the flops, slow
     - 450.7 ps
     - 451.6 ps
   * - worst setup / hold slack
     - +9.7 / +6.9 ps
     - +9.7 / +6.8 ps

Not run
-------

The new database was not run through sign-off, the final report or the
GDS, and it is not release 1.2: the release is one run from its commit.
The fix is in the flow from here on, and the next release run is the test
that counts.
