cts-4: a balanced clock tree and scan chains that follow it
===========================================================

The ``clk`` tree of cts-3, which rebuild-1 repeated, spread its flops over
96.3 ps at the slow corner (placement parasitics), 98.0 ps once extracted,
and the worst setup path of cts-2 lost 86 ps to skew. Reading the tree at the end of the
clock tree stage showed where the spread comes from. Every one of the 347
clock gates is a sink of the tree builder's upper tree, and each gate then
drives its own branch of two buffer levels. With insertion delay on, the
builder placed up to two delay buffers ahead of a gate from its own estimate
of the branch below, and the gates' clock inputs came out between 248 and
366 ps, on five to seven buffer levels. The branches below the gates took
much the same time (about 100 ps), so the spread at the gates became the
spread at the flops. A few lines of the tree report (gate, flops, clock at
the gate, earliest and latest flop, buffer levels from the root):

::

   u_config/u_gate_command/gen_x1.u_icg     82   252.5   354.8   357.0  7
   u_score/u_gate_east/gen_x1.u_icg         38   330.4   429.2   431.4  9
   gen_column[2].u_column/gen_row[2].u_gate_product  clock at gate 366.3 ps,
      behind delaybuf_41_clk <- clkbuf_leaf_0_clk <- delaybuf_43_clk <- ...

Built with ``-no_insertion_delay`` (trial c), the gates see their clock
within 18 ps (294 to 312 ps), and the flops spread by the size of their
branch only: 374 to 422 ps for the gated flops, whose branches take 75 ps
with 3 flops and 125 ps with 172. The 81 free registers, which the builder
no longer delays, came 90 ps early (296 to 332 ps).

Fix
---

``flow/config.mk`` builds the tree with ``-no_insertion_delay``, and
``post_cts.tcl`` balances the branches once the SRAM clock gates hang on the
tree. A branch whose latest flop is 13 ps or more ahead of the first round's
latest flop gets BUFx2 delay buffers (about 25 ps each at the slow corner)
in front of its gate. Free registers get them in front of their clock pins,
because a leaf of the gates' tree can also clock a few registers. Branches
on one net share the buffers they have in common through a BUFx4. The
rounds measure again until nothing is added.

Two drafts failed and were dropped. The first put the delay for free
registers in front of their leaf buffer, which on the gates' tree also
clocks gates, so that every round delayed the latest branch too (2,100 to
2,600 buffers a round, latest flop from 488 to 1,072 ps in five rounds). The
second measured its target afresh every round, and the target crept 12 ps a
round (770 buffers, latest flop 478 ps).

The SRAM gates are hung before the balancing, because a large SRAM gate on
a net that a balancing buffer drives slowed the gates beside it by 40 ps.

Scan chains were stitched by location after global placement, before the
tree existed. On rebuild-1, 2,954 of the 3,431 hold buffers sit between
scan neighbours under different clock gates (``scripts/clock_report.tcl``).
Their clock paths part near the root, and the 5% derate on the unshared
part, about 20 ps at the fast corner, takes the shift path from about
23 ps (neighbours under one gate) to under the flow's margin. The hook now
orders each chain along the tree: the chain keeps its flops and ports, and
takes them in a walk of the tree that visits the branches in the order of
their place in the old chain, so that neighbours share the deepest branch
they can. Neighbours on one leaf net went from 2,662 to 5,973 of the 7,471
links. Synchronizer first stages still never end a chain.

::

   Clock balance round 1: flops at 296.4 to 422.1 ps, 274 delay buffers added
   Clock balance round 2: flops at 403.3 to 443.3 ps, 14 delay buffers added
   Clock balance round 3: flops at 409.7 to 443.3 ps, 0 delay buffers added
   Scan neighbours on one leaf net: 2662 before, 5973 after ordering
   [INFO RSZ-0046] Found 385 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 614 hold buffers.

Figures
-------

All figures are from the clock tree stage with placement parasitics on the
placement of rebuild-1, and from global routing, with the flow's view
(``scan_en`` and ``scan_mode`` free). Skew is the spread of the late clock
arrival at the ``clk`` flops at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-3 (rebuild-1)
     - c: no insertion delay
     - cts-4
   * - ``clk`` flops, slow (ps)
     - 354.8 to 451.1
     - 296.2 to 422.2
     - 404.3 to 443.6
   * - ``clk`` skew, slow (ps)
     - 96.3
     - 126.0
     - 39.3
   * - Clock gate inputs, slow (ps)
     - 248 to 366
     - 294 to 312
     - 295 to 358
   * - Balancing buffers
     - none
     - none
     - 288
   * - Hold endpoints / buffers after the tree
     - 2,659 / 3,530
     - 2,586 / 3,259
     - 385 / 614
   * - Setup WNS at global routing (ps)
     - +5.2
     - not run
     - +1.1
   * - Hold buffers added at global routing
     - 92
     - not run
     - 29
   * - Global route wire length (um)
     - 465,358
     - not run
     - 481,616
   * - Global route overflow
     - 0
     - not run
     - 0

Setup at global routing is 4 ps lower than before. Its worst endpoints are
now clock gate enables (``u_config/gen_algo[4].u_gate_prescale``), whose
enable flops moved later with the balancing while the gates' own clock
stayed where it was. The reordered chains cost 3.5% of global wire length.
The figures after routing and extraction, the tree's cell count and power,
and the hold buffers by class are in the release run's record.
