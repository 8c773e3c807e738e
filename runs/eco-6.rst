eco-6: why the router's ECO did not converge, and a clock trim on the routed database
=====================================================================================

Both trials here ran on release-1's routed database (``base/6_final.odb``
and its SPEF), each in a folder of its own, with the flow's settings of
release-1 (eight threads, ``OR_SEED`` 7).

The router's own checker on a finished route
--------------------------------------------

``drt::check_drc``, the detailed router's checker, run on release-1's
routed database as written, without a change, in eight tiles of a quarter
of the width and half of the height (one check of the whole die took
41.6 GB and 2 min 21 s, and gave the same count within the tiles'
borders):

::

   554 Lef58EolKeepOut
   147 Metal Spacing
    62 Corner Spacing
    32 Lef58SpacingEndOfLine
    18 Min Width
   813 markers on 320 nets (M2 534, M3 242, M4 31, M1 6, M5 5 on the whole die)

The router had ended that route with none (``DRT-0199 Number of violations
= 0`` in the flow's log), and sign-off's DRC on the GDS found none outside
the stock rules on its windows. Each marker has one net as its only source,
and the boxes are 8 to 18 nm, so the checker sees gaps between shapes of
one net that the router, in its own session, did not count. Which of the
router's shapes change on the way through the database was not found.

ECO trial: the wires of the marked nets destroyed as well
---------------------------------------------------------

The ECO stage of 75789a7 with two changes: hold under the 8 ps margin that
the swaps left went to hold buffers, and the wires of the 320 marked nets
were destroyed along with those of the changed nets, so that the router
would take them again.

::

   ECO after the swaps: setup WNS 5.5 ps, setup TNS 0.0 ps, hold WNS 2.5 ps, ...
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 10 cells added or resized, 20 nets changed, 0 wires destroyed
   ECO: 320 nets marked by the router's checker, 318 more wires destroyed
   [INFO DRT-0199]   Number of violations = 3380.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6
   CutSpcTbl            0      0      0      0     41      0      4      0      0
   EOL                  0     31      0     42      0      7      0      1      0
   Metal Spacing      633   1172      0     59      0     17      0      3      2
   Recheck              2    159      0     89      0     10      0      0      0
   Short                0    322     14    267      1     26      0      6      0
   eolKeepOut           0    282      0    160      0     27      0      3      0

The first pass took 17 min at 28.3 GB and left 3,380 markers, with M1 and
M2 spacing (633 and 1,172) as in eco-5, where only the changed nets were
destroyed. The router's first pass is not limited to the destroyed nets:
it runs track assignment on all 641,876 guides and works through every
tile. The trial was stopped after that pass. Destroying the marked nets
does not take away the markers that the ECO meets, so the cause lies in
the router's ECO on kept wires, not in the marked shapes alone.

Clock trim on the routed database
---------------------------------

The clk spread at the flops of release-1 was read at three stages, with the
SS libraries alone, on the same tree:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Earliest flop (ps)
     - Latest flop (ps)
     - Spread (ps)
   * - placement estimate, clock tree stage
     - 404.3
     - 443.6
     - 39.3
   * - global route estimate
     - 421.3
     - 462.4
     - 41.2
   * - extracted, routed database
     - 346.3
     - 399.6
     - 53.3

The same branches stand at both ends in all three: the earliest flops are
the control registers of columns 0 and 7 (``multiply_*``, ``tree_*``) and
the latest the prescale counters of ``u_score``. Net by net, the extracted
delays are close to the estimates (cell delays 0.3 to 1.3 ps shorter on
average, wire delays within 0.2 ps), but the small errors add up along each
branch differently: from the root to the earliest flop the extracted clock
is 58.6 ps earlier than estimated, to the latest 41.2 ps. The two branches
part at the second level, and the larger part of the difference is at the
fourth (``clknet_4_1_0_clk``: 6.5 ps earlier, ``clknet_4_13_0_clk``: 2.3 ps
later). The per-flop difference between the global route estimate and
extraction correlates with that of the placement estimate at 0.16 only, so
a balance on global-route parasitics would not have found these errors.

A twin of another threshold voltage has the same footprint and pins, so
swapping a tree cell moves its whole branch without a wire changed, and the
extracted parasitics stay valid. ``flow/scripts/eco_clock.tcl`` takes the
earliest and the latest flop in turn, and swaps the highest tree cell above
it whose branch lies wholly in that half of the spread: slower for the
earliest, faster for the latest. A swap stands if the spread narrows and
worst setup and hold slack do not fall under their floors. Cells above an
SRAM keep theirs (R13). On release-1's routed database, in 83 s:

::

   ECO clock swap: clkbuf_leaf_23_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 46 flops, clk spread 53.3 to 49.6 ps
   ECO clock swap: clkbuf_leaf_110_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 46 flops, clk spread 49.6 to 47.0 ps
   ECO clock swap: clkbuf_0_u_config\/strobe_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 16 flops, clk spread 47.0 to 42.2 ps
   ECO clock swap: clkbuf_0_gen_column\[1\].u_column\/gen_row\[3\].operand_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 16 flops, clk spread 42.2 to 41.2 ps
   ECO clock swap: clkbuf_0_gen_column\[0\].u_column\/multiply_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R, 15 flops, clk spread 41.2 to 40.6 ps
   ECO clock swap: clkbuf_leaf_83_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, 40 flops, clk spread 40.6 to 40.3 ps
   ECO clock swap: clkbuf_leaf_85_clk BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, 48 flops, clk spread 40.3 to 39.8 ps
   ECO clock balance: clk flops at 359.0 to 398.7 ps at the slow corner, spread 39.8 ps (was 53.3), 7 swaps

Worst setup and hold slack in that session were the same before and
after the swaps. Two of the seven swaps took a clock buffer to SLVT, which
the final layout may not hold (``scripts/cell_shares.tcl``): the trim now
leaves SLVT twins out, and release-2's trim took none.

Fix
---

The ECO stage runs in two passes (``flow/flow.mk``):

- ``eco_route``: the speed-up and hold swaps as before. What the swaps
  leave under the 8 ps hold margin gets hold buffers. If anything was
  repaired, every signal wire is destroyed and the design is routed again
  from its guides, as the flow's route was, and the router must end with no
  marker (``FLW-0955`` otherwise). Its final report extracts the new wiring.
- ``eco``: on that extraction, the clock trim to 40 ps at the slow corner,
  then the speed-up and hold swaps, which keep the wiring.

The release run with this stage is release-2.
