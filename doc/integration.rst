Majuro-ADT integration notes
============================

``majuro_adt`` is the anomaly-detection trigger engine of the Level-1 global
trigger ASIC, delivered as a flat ASAP7 hard macro with eight
``fakeram_256x64`` weight SRAMs inside. It takes the objects of the object
sorter on its west edge every crossing and sends the algorithm bits, the score
and the crossing number to the decision logic on its east edge. The ports, the
register map and the ring frame are in the Majuro-ADT interface document, and
the function in the Majuro-ADT specification.

Figures are those of release-7, the run of release 1.2.1, unless a table
names an earlier run. Release 1.2 kept the ports, pins, outline, supply
straps and views of release 1.1, and added unit clock gates inside the
macro, which lengthen the clock insertion delay and cut the idle power.
The figures are collected in the tables marked with the run, and each is
taken from the final layout unless the table says otherwise.

Release 1.2.1
-------------

Release 1.2.1 changes the ring node's handshake (interface document,
Handshake; specification, Resets). The function, ports, register map and
frame are otherwise those of release 1.2, and the thresholds still compare
strictly (``score > THRESHOLD[i]``). For the chip this changes three things:

* Hold ``rst_n`` low for 3 ``ring_clk`` cycles as well as 80 ns and 8 ``clk``
  cycles (see Resets and start-up).
* A transfer closes 5 ``ring_clk`` cycles after its result load, not 3: an
  update in the first four cycles after the load is answered ``BUSY``,
  unless a core reset reopens the transfer.
* After a core reset a result can load a second time; compare the command
  and address of each result with the command that you applied.

The layout is built anew from synthesis, so take every view again. The pins
keep their edges and layers, but the pin placer put them at new positions
along the edges (section Outline and pins): the ``clk`` pin, for one, is at
x 205.440 um, where the table of earlier releases gave x 214.752 um.

Views
-----

``make flow-all`` builds the final layout, and ``make handoff`` then writes
every view from it into ``build/handoff``. The target ends with its own check
of the views (``make check-views``): the GDS must be the final one, the
abstract must match the database's pins, each SDC must read back without
an installed file, the netlist is timed flat with each SPEF, and each Liberty
view is timed as a black box in a small top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``majuro_adt.gds``
     - the final layout. The eight SRAMs are empty references to
       ``fakeram_256x64``, so merge the SRAM's own layout at the chip level.
   * - ``majuro_adt.lef``
     - abstract with the outline, the pins and the obstructions (see Routing
       over the macro)
   * - ``majuro_adt_slow.lib``, ``majuro_adt_typical.lib``,
       ``majuro_adt_fast.lib``
     - timing models, one corner each, in the functional mode
   * - ``majuro_adt.v``
     - the signed-off netlist without tap and fill cells
   * - ``majuro_adt_slow.spef``, ``majuro_adt_typical.spef``,
       ``majuro_adt_fast.spef``
     - parasitics extracted from the final layout
   * - ``majuro_adt_func_CORNER.sdc``, ``majuro_adt_shift_CORNER.sdc``
     - the constraints of each mode as the timer reads them at each corner

The timing models take the clock tree inside the macro into account, so every
arc counts from the ``clk`` or ``ring_clk`` pin. Their port figures are timed
with the sign-off derates (5% on cells and nets, 10% on the SRAM) and without
clock uncertainty. The SDC's input drivers are left out, so that your own
drivers are not counted twice. Liberty holds one delay per arc, so the fast
view carries the early clock-to-output delay, for hold, and the slow and
typical views the late one. Check setup with the slow view and hold with the
fast view, because output hold read from the slow or typical view is not
valid. ASAP7 has one set of extraction rules, so the
three SPEF files carry the same parasitics.

The SDC files are the macro's own constraints. Use them to time the netlist
flat, and use the Liberty views for the macro as a block.

Outline and pins
----------------

The die is 234.792 x 119.88 um with its origin at the lower left, the long
side east-west. The core lies 2.7 um inside every edge, and the margin holds
only the supply ring. The SRAMs form one row along the south edge of the
core.

Every signal pin is a 0.024 x 0.084 um shape on the die edge. Pins on the
west and east edges are on M4, pins on the north edge on M5, and the south
edge has none. The positions below give the lower edge of the first pin and
the upper edge of the last, along the edge. Buses on one edge can overlap
each other, so take the exact positions from the abstract.

.. list-table:: Pins of release-7
   :header-rows: 1

   * - Ports
     - Width
     - Side
     - Layer
     - Position (um)
   * - ``west_data``
     - 128
     - west
     - M4
     - y 96.288 to 119.064
   * - ``west_valid``, ``west_strobe``
     - 1 each
     - west
     - M4
     - y 105.600, 105.312
   * - ``west_filled``, ``west_orbit``
     - 1 each
     - west
     - M4
     - y 68.160, 68.448
   * - ``east_crossing``
     - 12
     - east
     - M4
     - y 69.216 to 74.808
   * - ``east_valid``
     - 1
     - east
     - M4
     - y 69.408
   * - ``east_algo``
     - 8
     - east
     - M4
     - y 68.544 to 89.688
   * - ``east_score``
     - 18
     - east
     - M4
     - y 85.440 to 89.496
   * - ``clk``
     - 1
     - north
     - M5
     - x 205.440
   * - ``ring_clk``
     - 1
     - north
     - M5
     - x 115.008
   * - ``rst_n``, ``ring_rst_n``
     - 1 each
     - north
     - M5
     - x 114.816, 114.912
   * - ``ring_in``, ``ring_out``
     - 1 each
     - north
     - M5
     - x 113.664, 118.272
   * - ``ring_shift``, ``ring_update``
     - 1 each
     - north
     - M5
     - x 114.432, 113.952
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - north
     - M5
     - x 231.456, 115.200
   * - ``scan_in``
     - 16
     - north
     - M5
     - x 23.328 to 195.768
   * - ``scan_out``
     - 16
     - north
     - M5
     - x 41.952 to 213.720
   * - ``VDD``, ``VSS``
     - 26 shapes each
     - inside
     - M9
     - see Power

Place the macro with the object sorter to its west and the decision logic to
its east.

Routing over the macro
----------------------

Inside the macro, signals use M2 to M7 and the clock tree M4 to M7. The
supplies use M1 and M2 rails, an M8 and M9 ring in the margin and M9 straps
across the core. The abstract blocks M1 to M7 over the whole macro. On M8 and
M9 it blocks only the grid's own shapes: the M8 sides of the ring in the north
and south margins, the small M8 pads of the via stacks under each M9 strap,
and the M9 straps and ring sides, which are the supply pins. You can therefore
route over the macro on M8 between the pads and on M9 between the straps. The
macro's signals run almost entirely below M7 (394 um of its 352,221 um of
signal wire is on M7, signoff-3), so such wires couple little to them.

The macro needs no halo of its own, because its outline already contains the
ring margin and no shape of the macro lies outside it. Leave a routing
channel in front of the west, east and north edges for the pin buses.

Power
-----

``VDD`` and ``VSS`` are the macro's supply pins, both on M9. Each net has 24
straps, 1 um wide, that run the full height of the die from y = 0.3 to
119.58 um, and the two vertical sides of its ring, 0.6 um wide. Together
these are the 26 pin shapes of each net. The straps alternate between the
nets, with one strap of each net every 8.4 to 12 um. Two straps of each net
cross every SRAM. Inside, the M9 straps reach the M1 and M2 rails and the
SRAMs' M4 supply bars through via stacks, and the M8 ring ties the straps
together at the north and south ends. The macro has no M8 strap across the
core, because one would block the via stacks beneath it.

Connect your grid to every M9 pin shape of both nets, for example with
horizontal straps on the Pad layer across the macro and V9 cuts onto the M9
straps. The drop figures below assume ideal supplies on all 26 shapes of
each net over their whole length, so the drop of your grid up to the straps
adds to them.

.. list-table:: Static drop, release-7
   :header-rows: 1

   * - Figure
     - Value
   * - supply
     - 0.7 V (typical corner)
   * - power assumed
     - 73.4 mW on the full workload: 21.7 mW in the standard cells and
       51.7 mW in the SRAMs (their Liberty view's 23.7 mW plus 3.5 mW
       added for each SRAM)
   * - current
     - about 105 mA in each net
   * - worst drop, ``VSS``
     - 1.06% (7.4 mV)
   * - worst drop, ``VDD``
     - 1.16% (8.1 mV)
   * - limit inside the macro
     - 3% per rail

Clocks
------

``clk`` runs at 0.891 ns, 28 cycles per LHC crossing, and ``ring_clk`` at
20 ns or slower, with no phase relation between them. Both trees are built
inside the macro from the ``clk`` and ``ring_clk`` pins. Balance your tree to
the insertion delays below. The timing models already contain them.

Inside the macro ``clk`` is gated in two levels. A unit clock gate for each
of the eight columns and one for the configuration registers stop the whole
tree of their unit while it has nothing to do, and the leaf gates below them
clock the register banks. Delay buffers balance the branches, inside a
column below its leaf gates and elsewhere ahead of them. Between filled
crossings only the tree above the unit gates, the leaf gates of the other
units and about 40 free flops are clocked, so the macro's clock load on your
tree is the same in every cycle, while its own power follows the traffic.
Since release 1.2 every ``clk`` register of a column or of the
configuration sits behind its unit gate, and the other branches are
balanced to them, so the mean insertion delay at the slow corner is longer
than in release 1.1: 444.8 ps in release 1.2.1, 419.6 ps in release 1.2
and 352.5 ps in release 1.1.

.. list-table:: Clock arrival at the registers, release-7
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, sign-off (ps)
     - Flops: min, mean, max (ps)
     - Skew among the flops (ps)
   * - ``clk``
     - slow
     - 444.8
     - 452.8, 477.9, 505.0
     - 52.2
   * - ``clk``
     - typical
     - 329.5
     - not reported
     - not reported
   * - ``clk``
     - fast
     - 262.3
     - 222.0, 244.0, 268.0
     - 46.0
   * - ``ring_clk``
     - slow
     - 192.2
     - 103.8, 207.6, 219.5
     - 115.7
   * - ``ring_clk``
     - typical
     - 141.8
     - not reported
     - not reported
   * - ``ring_clk``
     - fast
     - 113.1
     - 55.0, 104.7, 111.3
     - 56.2

The mean arrival comes from sign-off's clocks check. It is taken midway
between the early and late arrival at the registers, leaving out the clock
gates and the SRAMs. The flop columns come from ``scripts/clock_report.tcl``
on the final layout, with late arrivals at the slow corner and early ones at
the fast corner, over the 7,305 flops on ``clk`` and 191 on ``ring_clk``. The
typical corner was not in that report. The ``clk`` skew of 52.2 ps at the
slow corner is over the 44.55 ps that the project aims for: the latest
flops are the capture and sequencer registers, and the ECO's clock trim on
the routed layout brought the spread down from 74.6 ps only. It does not
reach the ports: the 186 registers on ``clk`` port paths lie within 25.3 ps
of the mean at the slow corner, 17.6 ps at the typical and 16.3 ps at the
fast corner, against a limit of 44.55 ps, and every path inside the macro
meets setup and hold at sign-off. The early ``ring_clk``
flops are its ungated registers, the ring request and the reset
synchronizers, which the tree does not delay to the gated ones. Sign-off's
summary figure ``clock_skew_ns`` is the largest spread of any one
clock's register arrivals, taken midway between early and late without the
SRAM clock pins, and belongs to these ``ring_clk`` registers at the slow
corner.

Timing at the ports
-------------------

The port budgets in the interface document, section Timing at the ports, are
given against the mean clock arrival at the macro's registers, not against
the clock pin. To refer them to the ``clk`` pin, add the mean arrival of the
corner. The table does this for the ``clk`` ports, in ps after the rising
edge at the ``clk`` pin. The ring and scan ports take 40% of their clock's
period on each side, from that clock's mean arrival in the same way.

.. list-table:: Port windows at the clk pin, release-7
   :header-rows: 1

   * - Corner
     - ``west_*`` valid by
     - ``west_*`` changes no earlier than
     - ``east_*`` valid by
     - ``east_*`` changes no earlier than
   * - slow
     - 844.8
     - 444.8
     - 890.8
     - 444.8
   * - typical
     - 729.5
     - 329.5
     - 775.5
     - 329.5
   * - fast
     - 662.3
     - 262.3
     - 708.3
     - 262.3

The windows follow the mean insertion delay, 25.2 ps later at the slow
corner than in release 1.2 and 92.3 ps later than in release 1.1, and keep
their width. The worst hold slack of the macro is +8.6 ps at the fast
corner, from the register ``gen_column[0].u_column/accumulate_select`` into
a scan input, so every port path has at least that (release-7). Keep every input stable until the time
in the table.

The resets are asynchronous and are bounded to one core period (891 ps) from
their pins into the reset synchronizers. ``scan_en`` and ``scan_mode`` are
static in functional use. The macro's timing exceptions are listed in the
specification, section Timing exceptions.

Resets and start-up
-------------------

Both resets are asynchronous and active low, and each enters its own
synchronizer. Hold ``rst_n`` low for at least 80 ns, 8 ``clk`` cycles and 3
``ring_clk`` cycles, and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, with
both clocks running. With ``ring_clk`` slower than 26.7 ns, the 3 ``ring_clk``
cycles are the longest of the three.
What each reset clears and keeps, and how a reset meets a transfer on the
ring, is in the specification, section Resets.

Start the macro as follows:

#. Hold ``scan_en`` and ``scan_mode`` at 0.
#. Start ``clk`` and ``ring_clk`` with both resets low, and keep the resets
   low for their minimum times.
#. Release the resets. The core takes its first ``west_strobe`` at the fifth
   rising ``clk`` edge after ``rst_n`` rises, and the ring side its first
   ``ring_shift`` or ``ring_update`` at the fifth ``ring_clk`` edge after
   ``ring_rst_n`` rises.
#. Load the parameters and the weights over the ring. After reset ``run`` is 0
   and the engine is drained, so every write is accepted.
#. Write ``CONTROL.run`` = 1. Capture starts at the next strobe.
#. Clear the sticky bits of ``STATUS`` and watch them from then on.

A core reset keeps the weights in the SRAMs but clears every parameter
register, so reload the parameters after it. The weights are never reset,
so load them after power-up.

Loading parameters
------------------

The macro is one node of the daisy-chained parameter ring, with a 96-bit
frame. Stop the engine (``CONTROL.run`` = 0) and wait for ``STATUS.DRAINED``
before you write the model slot, the parameters or the weights, and set
``run`` again afterwards. Poll each command as the interface document
describes in section Handshake, and resend a command whose frame comes back
with refused = 1.

One model takes 324 writes: 208 weight words (26 for each column), 48 ``NORM``,
48 ``BIAS``, 8 ``THRESHOLD`` and 8 ``PRESCALE`` entries, and ``SHIFTS``,
``MODEL_SLOT``, ``CROSSING_OFFSET`` and ``CONTROL``. With this node alone on
the ring, each command takes its 96 shifts and about 4 cycles for the result,
so a full load takes about 0.65 ms at 50 MHz. Other nodes on the ring
lengthen the frame path accordingly.

Scan
----

Every flop except the four with an asynchronous clear in the reset
synchronizers, 7,492 in all, sits on one of sixteen chains from
``scan_in[i]`` to ``scan_out[i]``. No chain mixes clocks. Each scan flop
passes its inverted output on, so a chain with an odd number of flops
inverts its data.

.. list-table:: Scan chains of release-7
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output
   * - 0, 7
     - ``clk``
     - 486
     - as shifted in
   * - 1 to 6, 8 to 14
     - ``clk``
     - 487
     - inverted
   * - 15
     - ``ring_clk``
     - 189
     - inverted

To shift, set ``scan_mode`` = 1 (test mode, which bypasses the reset
synchronizers so that the internal resets follow the reset pins) and
``scan_en`` = 1. The shift mode is signed off with both clocks at 10 ns
(100 MHz) and 40% of the period on each side of the scan ports. While
``scan_en`` is 1 every clock gate passes its clock and the SRAMs are neither
read nor written. ``scripts/scan_shift.sh`` flushed every chain of the final
netlist at 10 ns and found all 2,048 SRAM words unchanged (rebuild-1,
release-1, release-2, release-4, release-5 and release-7).
Capture cycles (``scan_en`` = 0 with ``scan_mode`` = 1) have no timing mode
of their own.

Note that the ASAP7 platform's Liberty makes the clock gates' clock arc
depend on their test enable. If you time the shift mode in OpenSTA with that
Liberty as shipped and ``scan_en`` held at 1, the timer disables the arc and
every register behind a clock gate loses its clock. Sign-off times the shift
mode with that condition removed from its copy of the Liberty.

What rests on an estimate
-------------------------

* The SRAM has a typical-only timing view, which is used unchanged at the
  slow and fast corners with a 10% derate on its arcs. Paths to and from the
  SRAMs are therefore estimates.
* The SRAM's power is its Liberty view's figure plus 3.5 mW for each SRAM,
  so the power and the static drop above are estimates in the SRAMs' share.
* Power comes from an activity dump without cell delays, so glitch power is
  left out.
* Sign-off runs the kit's DRC deck on 58 of the die's 288 windows. Run the
  deck over the whole macro at the chip level.

Workload power
--------------

The testbench's three workloads are described in the specification, section
Workloads. Cell and SRAM power below are from ``scripts/power_workloads.sh``
at the typical corner with the final parasitics and each workload's own
activity (release-7). The SRAM figure is the SRAM Liberty view's power, an
estimate, since the view is typical-only. Sign-off's IR analysis adds
3.5 mW for each SRAM on top of it.

.. list-table:: Workload power, release-7
   :header-rows: 1

   * - Workload
     - Cells (mW)
     - SRAMs, estimate (mW)
     - Total (mW)
     - Cells against full
     - Total against full
   * - full
     - 21.671
     - 23.696
     - 45.366
     - 100%
     - 100%
   * - fill
     - 16.241
     - 17.801
     - 34.041
     - 74.9%
     - 75.0%
   * - idle
     - 1.372
     - 1.031
     - 2.402
     - 6.3%
     - 5.3%

The project's targets apply to the cell power: idle at most 10% and fill at
most 80% of full, with full load no higher than release 1.1's 21.603 mW.
Release 1.2.1 misses the last by 0.3%: its clock tree, built anew on a new
placement, is larger than release 1.2's (21.454 mW). In idle the unit gates
stop the columns' and the configuration's trees, so the macro draws 1.8 mW
less than release 1.1 (3.167 mW of cell power). At full load it draws
0.07 mW more than release 1.1 and 0.22 mW more than release 1.2; plan the
supply for the totals above.
