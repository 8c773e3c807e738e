Majuro-ADT integration notes
============================

``majuro_adt`` is delivered as a hard macro for the top level of the trigger
ASIC. This document tells you what you receive, and what the macro expects from
the chip around it. The ports and registers are in the Majuro-ADT interface
document, and the function in the Majuro-ADT specification.

Views
-----

``make handoff`` writes the views into ``build/handoff`` from the final layout:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``majuro_adt.gds``
     - layout, with the eight ``fakeram_256x64`` cells as references
   * - ``majuro_adt.lef``
     - abstract: outline, pins, obstructions on M1 to M9
   * - ``majuro_adt_slow.lib``, ``majuro_adt_typical.lib``, ``majuro_adt_fast.lib``
     - timing models, each written in a session with only that corner loaded
   * - ``majuro_adt.v``
     - the signed-off netlist, without tap and fill cells
   * - ``majuro_adt_slow.spef`` and the other corners
     - parasitics extracted from the final layout
   * - ``majuro_adt_func.sdc``
     - the functional constraints as read by the timer

The timing models are written with ideal input edges, so that your own drivers
are not counted twice. The SRAM's view is typical only, so its arcs carry a
10% derate in the macro's own sign-off. Figures that rest on that view are
estimates.

Placement and pins
------------------

The macro is a rectangle of about 2:1, long side east-west. The object inputs
(``west_*``) are on the west edge, the results (``east_*``) on the east edge,
and clocks, resets, the ring and scan on the north edge. Place it with the
object sorter to its west and the decision logic to its east. Signals use M1 to
M7 inside the macro, so you can route over it on M8 and M9 only where the
macro's straps leave room.

Power
-----

``VDD`` and ``VSS`` are pins on the M9 straps. Feed each strap from the chip's
grid. The macro's own static drop is part of the chip's 3% budget, so leave
room for it in the top-level grid: the macro's share is given in the README,
measured with 3.5 mW for each SRAM.

Clocks and resets
-----------------

``clk`` runs at 0.891 ns, 28 times the LHC crossing clock, and ``ring_clk`` at
20 ns or slower, with no phase relation. The macro's clock tree is built inside
it: its insertion delay is in the README and in the timing models, so balance
the chip's tree to it.

Both resets are asynchronous and active low. Hold ``rst_n`` low for at least
80 ns and 8 ``clk`` cycles, and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles, with both clocks running. A core reset keeps the weights in the SRAMs
but clears every parameter register, so reload the parameters over the ring
after it.

Object sorter
-------------

The sorter must send the strobe every 28 ``clk`` cycles, forward the orbit
marker (``west_orbit``) with the strobe of bunch 0 of every orbit, and send no
beats for an empty crossing. The macro checks the strobes, the beats and the
orbit marker, and reports faults in its sticky status bits, but it cannot stall
the sorter.

Ring controller
---------------

The macro is one node of the daisy-chained parameter ring, with a 96-bit frame.
To load it, stop the engine (``CONTROL.run`` = 0), wait for ``STATUS.DRAINED``,
write the model slot, the parameters and the weights, and set ``run`` again.
Poll each command as the interface document describes: shift the next frame
in, look at the one that comes out, and apply a new command only after the
previous one has come back with done = 1. A frame with refused = 1 means that
the command you applied meanwhile was dropped.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on
``clk`` and chain 15 on ``ring_clk``. Shift with ``scan_en`` = 1 and
``scan_mode`` = 1 at up to 100 MHz on both clocks. The chains are built from
scan flops with an inverting output, so a chain may invert its data: the chain
report of the flow gives each chain's length and polarity. While ``scan_en`` is
high the SRAMs are neither read nor written. In functional use tie ``scan_en``
and ``scan_mode`` to 0.
