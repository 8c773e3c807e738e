rebuild-1: make signoff from a clean checkout
==============================================

``make signoff`` ran once on a fresh clone of commit bd68009, with ``build/``
an empty folder: it removed ``build/flow``, rebuilt every stage from
synthesis to the ECO's GDS on eight threads, then ran ``signoff run
signoff/majuro_adt.toml`` in full and the own measurements (``make
measure``). It took 2 hours 14 minutes, 73 minutes of them in detailed
routing at a 25 GB peak, and ended with exit status 0.

::

   rm -rf build/flow
   make flow-all
   [INFO GRT-0018] Total wirelength: 465358 um
       Completing 100% with 12511 violations.
       Completing 100% with 1720 violations.
       Completing 100% with 975 violations.
       Completing 100% with 15 violations.
       Completing 100% with 0 violations.
   Total wire length = 352220 um.
   ECO before: setup WNS 28.2 ps, setup TNS 0.0 ps, hold WNS 1.7 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO round 1: 48 endpoints under 8 ps, 48 cells swapped
   ECO round 2: 4 endpoints under 8 ps, 0 cells swapped
   ECO after the swaps: setup WNS 28.2 ps, setup TNS 0.0 ps, hold WNS 4.2 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO: 48 cells moved to a slower threshold voltage, the wiring is unchanged
   signoff run signoff/majuro_adt.toml --out build/signoff/majuro_adt
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Up to the routed database the rebuild repeats route-2 exactly: the same
global-route wirelength, the same marker counts in every pass of detailed
routing and the same final wire length, although route-2 came from a
restart at the power grid. The ECO stage then made the 48 swaps of the
8 ps trial in eco-3. Sign-off found ``lock`` not applicable, because the
clean clone has no copy of the locked limits beside it to compare with; the
same run with ``--record`` in the working tree, on the same results,
compared them (signoff-4, below).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2 (route-2)
     - rebuild-1
   * - Setup slack at SS, worst mode (ps)
     - +28.2
     - +28.2
   * - Hold slack at FF, worst mode (ps)
     - +0.9
     - +3.5
   * - Worst hold between registers at FF (ps)
     - +4.8
     - +9.0
   * - ``clk`` skew (ps)
     - 91.7
     - 91.7
   * - Port register skew, limit 44.55 ps (ps)
     - 23.9
     - 23.9
   * - Clock pin slew at TT, limit 60 ps (ps)
     - 40.3
     - 40.3
   * - DRC markers outside the stock rules (58 of 288 windows)
     - 0
     - 0
   * - Workload power at TT (mW)
     - 72.52
     - 72.52
   * - Static drop, worst rail, limit 3%
     - 1.20%
     - 1.20% (VSS), 0.98% (VDD)
   * - Cell area (um2)
     - 9855.7
     - 9855.7

The five worst hold paths at FF all run from a ``west_data`` port into
``u_capture/beat_data`` (+3.5 to +7.4 ps), against the ports' minimum input
delay of 0 ps; the worst between registers is ``u_ring/hold_word[65]`` to
``u_ring/frame[65]`` at +9.0 ps.

Own measurements on the final layout
------------------------------------

``make measure`` on ``eco/6_final.odb`` and its SPEF (``cell_shares`` reads
the synthesized netlist first, then the final database):

::

   reset_x: 4577 clk and 4522 ring_out samples to 4082.000 ns, 0 failures
   cell_shares: 7536 flip-flops, 7437 clocked through a clock gate (98.7%, at least 90.0%)
   cell_shares: 71373 standard cells, 8 macros, 0 fill, tap and decap cells left out
   cell_shares: 23391 SLVT cells (32.8%, at most 35.0%)
   cell_shares: 7487 flip-flops, 7395 clocked through a clock gate (98.8%, at least 90.0%)
   cell_shares: 75084 standard cells, 8 macros, 364214 fill, tap and decap cells left out
   cell_shares: 19931 SLVT cells (26.5%, at most 35.0%)
   cell_shares: 0 SLVT flip-flops, 0 SLVT of 1755 clock buffers, inverters and gates
   scan_shift: all 2048 words of the 8 SRAMs unchanged, ce_in and we_in low on every edge
   scan_shift: PASS
   power_workloads: workload  cells mW  switching  internal  leakage  clock
   power_workloads: full     20.642      40.6%     58.2%     1.2%  23.2%
   power_workloads: fill     15.712      40.5%     57.9%     1.6%  25.5%
   power_workloads: idle      2.343      39.8%     44.8%    15.4%  77.0%
   power_workloads: idle is 11.4% of full (at most 15%), fill is 76.1% of full (at most 80%)
     clock     corner   flops      min     mean      max     skew
     clk       slow      7298    311.2    364.1    409.2     98.0
     ring_clk  slow       189    183.4    203.8    207.3     23.9
     clk       fast      7298    165.2    191.4    213.1     47.9
     ring_clk  fast       189     97.4    104.6    106.9      9.5
   clock_report: 1842 clock tree buffers and loads, 3431 hold buffers
   clock_report: 50 of the hold buffers drive SRAM inputs
   utilization (cells with tap, macros)          0.593
   utilization: 0.593 is within 0.750

The SRAM clocks arrive 3.4 to 31.3 ps ahead of their column's weight
registers at SS (columns 1 and 7), and 4.9 to 17.7 ps at FF. Every own script
passed. The design is flat, so its flat timing is sign-off's own.
