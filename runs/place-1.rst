First placement at 0.891 ns
===========================

The flow through detailed placement ran on the RTL of commit e6fb1b8 with the
flow of commit ff92966 (4 threads, ``OR_SEED`` 7). The floorplan came from the
trial synthesis: 8,560 um2 of cells and 5,617 um2 of SRAM at 54% give a core of
26,260 um2, taken as 229.392 x 114.48 um (2:1, 424 rows), and a die of
234.792 x 119.88 um with a 2.7 um margin for the M8/M9 ring.

.. code-block:: text

   standard cells  69,563 (9,279 um2)
   flops           7,487 (4 synchronizer flops not scanned)
   clock gates     357
   SLVT            28.7%
   utilization     56.7% (cells and SRAMs)
   setup WNS SS    +88.2 ps, TNS 0 (scan, clock gates and 5% OCV in)
   hold WNS FF     -3.3 ps (ideal clocks, before hold repair)

Worst path classes at SS:

.. list-table::
   :header-rows: 1

   * - Start to end
     - Slack (ps)
     - Endpoints
   * - column ``result_shift`` to ``u_score/latent``
     - 88.2
     - 56
   * - column ``result_shift`` to H1 banks
     - 89.5
     - 168
   * - column ``result_shift`` to H2 banks
     - 89.6
     - 112
   * - ``tree_zero`` to ``chunk_sum``
     - 105.6
     - 111
   * - ``u_score`` squares to score
     - 109.3
     - 9
   * - activation copy to product
     - 113.5
     - 192
   * - ``u_capture/strobe`` to normalizer difference
     - 119.1
     - 102
   * - weight to product
     - 119.6
     - 240

The worst path is the requantizer's second stage, an arithmetic shift, ReLU
and saturation in the column, whose result crosses to the latent register of
the score unit: 727 ps of arrival through 14 gates. Placed timing is within
the 45 ps target with margin, so no RTL change was needed at this stage.

Scan: 7,483 flops were replaced by ``SDFH`` cells and stitched into 16 chains
(chains 0 to 14 on ``clk`` with 486 or 487 flops, chain 15 on ``ring_clk`` with
187). The early sign-off (``signoff run --early`` on ``3_place.odb``) gave
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.

Not checked at this stage: IR drop, DRC and routing congestion. M8 is a ring
in the die margin that ties the M9 straps, not a set of straps across the
core, because an M8 strap across the rows blocks the via stacks from M9 to the
rails beneath it (pdngen stopped with PDN-0179).
