Majuro-ADT specification
========================

Majuro-ADT is the anomaly-detection trigger engine of the Level-1 global trigger
ASIC. Every LHC crossing (40.079 MHz) it takes the 16 objects that the object
sorter sends from the west, runs them through a 48-24-16-8 INT8 autoencoder
encoder, sums the squared latent means into an 18-bit anomaly score, and sends
eight prescaled algorithm bits, the score and the crossing number to the
decision logic in the east. It is one flat ASAP7 hard macro, ``majuro_adt``,
with eight 256 x 64 weight SRAMs (``fakeram_256x64``).

The ports, the register map and the ring frame are in the Majuro-ADT interface
document. This document gives the function, the schedule, the arithmetic and
the physical plan.

Clocks and rates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 0.891 ns (1.122 GHz)
     - core; 28 cycles per crossing
   * - ``ring_clk``
     - 20 ns (50 MHz) or slower
     - parameter ring, asynchronous to ``clk``
   * - both, mode ``shift``
     - 10 ns
     - scan shift, ``scan_en`` = 1 and ``scan_mode`` = 1

The two clocks are asynchronous. The only signals that cross between them are
the ring request, the acknowledge with its result and status, the held command
word, and the core's reset state. Each crossing is either a two-flop
synchronizer (``adt_sync``) or data that is held stable while a synchronized
qualifier is high, and each has a maximum delay of one core period.

Function
--------

Objects and features
~~~~~~~~~~~~~~~~~~~~

A crossing carries 16 objects in four beats. Beat *k* carries objects
4\ *k* to 4\ *k*\ +3 in its slots 0 to 3: beat 0 the four muons, beat 1 the
four e/gamma, beat 2 jets 0 to 3 and beat 3 jets 4 to 6 and the missing ET
(whose eta is sent as 0). Each object has a 12-bit unsigned pT, a 9-bit signed
eta and an 8-bit unsigned phi. An object with pT = 0 is absent.

The 48 features are numbered *f* = 12\ *k* + 3\ *s* + *t*, for beat *k*,
slot *s* and field *t* (0 pT, 1 eta, 2 phi). The normalizer turns each field
*x* of a present object into the INT8 feature

    F[f] = sat8((x - OFFSET[f]) >>> SHIFT[f])

where ``x`` is taken as a signed 14-bit value, ``OFFSET`` is a signed 13-bit
parameter, ``SHIFT`` is 0 to 15, ``>>>`` is an arithmetic right shift (it
rounds towards minus infinity) and ``sat8`` clamps to -128 to 127. All three
features of an absent object are 0, and so are the features of objects whose
beat did not arrive.

Network
~~~~~~~

The encoder has three fully connected layers. Each output neuron *n* of a
layer is

    acc = sum over i of W[n][i] * A[i]          (24-bit two's complement)
    v   = acc + sext(BIAS[n])
    v   = (v + 2^(s-1)) >>> s   if s > 0,  v if s = 0     (round half up)
    v   = max(v, 0)             on layers 1 and 2 (ReLU)
    out = sat8(v)

with *s* the layer's requantization shift (0 to 23). Weights and activations
are signed INT8, products signed 16-bit, the sum of eight products a signed
19-bit chunk sum. The accumulator cannot overflow: 48 x 16384 plus the bias
and the rounding term stays below 2^23.

.. list-table::
   :header-rows: 1

   * - Layer
     - Inputs
     - Outputs
     - Groups x chunks
     - Issue cycles
   * - 1
     - 48 features F
     - 24 (H1), ReLU
     - 3 x 6
     - 18
   * - 2
     - 24 (H1)
     - 16 (H2), ReLU
     - 2 x 3
     - 6
   * - 3
     - 16 (H2)
     - 8 latent means L, signed
     - 1 x 2
     - 2

The array has eight columns. Column *j* computes output neuron 8\ *g* + *j*
of group *g*, eight inputs (one chunk *c*) per cycle. Its SRAM holds, for model
slot *m*, the weights of chunk *c* for group *g* in one 64-bit word, byte *i*
(bits 8\ *i*\ +7 to 8\ *i*) being the weight from input 8\ *c* + *i*:

.. list-table::
   :header-rows: 1

   * - Layer
     - Word of column *j*
   * - 1
     - 32\ *m* + 6\ *g* + *c*  (*g* 0 to 2, *c* 0 to 5)
   * - 2
     - 32\ *m* + 18 + 3\ *g* + *c*  (*g* 0 to 1, *c* 0 to 2)
   * - 3
     - 32\ *m* + 24 + *c*  (*c* 0 to 1)

Words 32\ *m* + 26 to 32\ *m* + 31 are not read. Eight model slots fit in the
256 words; ``MODEL_SLOT`` selects the active one. Biases and the three shifts
are registers for the active model only.

Score and algorithm bits
~~~~~~~~~~~~~~~~~~~~~~~~

The score is the sum of the squares of the eight latent means, at most
8 x 16384 = 131072, so it fits in 18 bits. For each algorithm bit *i* (0 to 7)
a filled event passes when ``score >= THRESHOLD[i]`` (18-bit unsigned). The
threshold is thus the lowest passing score. A threshold of 0 passes every
filled event, score 0 included, and a threshold above 131072 passes none.
The comparison is inclusive from release 1.3 on. Releases 1.2 and 1.2.1
pass an event only when ``score > THRESHOLD[i]``.

Each bit has a 16-bit prescale counter ``C[i]``. On a filled crossing:

* ``PRESCALE[i]`` = 0: the bit is 0 and ``C[i]`` is unchanged.
* passing and ``C[i]`` = ``PRESCALE[i]`` - 1: the bit is 1 and ``C[i]`` returns to 0.
* passing otherwise: the bit is 0 and ``C[i]`` counts up by one.
* not passing: the bit is 0 and ``C[i]`` is unchanged.

A prescale of 1 therefore passes every passing event, and 65535 one in 65535.
A core reset and a write of ``PRESCALE[i]`` clear ``C[i]``. An empty crossing is
not compared with the thresholds. Its score and bits are 0 and no counter
moves, even where a threshold is 0. An event that is dropped before its output
moves no counter either.

Frame schedule
--------------

Frames and the crossing counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle numbers in this document count ``clk`` cycles at the ports: the cycle in
which ``west_strobe`` is high is cycle 0 of its crossing, and frame cycle *f*
of a frame is the cycle *f* after the one that started it (0 to 27).

After a core reset the frame counter is stopped. The first strobe starts it;
from then on it counts 0 to 27 and wraps. A frame starts in a cycle that has a
strobe, or at a wrap of the frame counter to 0 without a strobe. The crossing
counter (0 to 3563) gives each frame its crossing number:

.. list-table::
   :header-rows: 1

   * - Frame start
     - Crossing number
     - Sticky status
   * - first strobe after reset
     - 0, or ``CROSSING_OFFSET`` with ``west_orbit``
     - none
   * - strobe at frame cycle 0 (on time)
     - previous + 1 (3563 wraps to 0)
     - none
   * - wrap to frame cycle 0 without a strobe
     - previous + 1
     - ``STROBE_MISSING``
   * - strobe at frame cycles 1 to 13 of a frame that a wrap started (late)
     - unchanged (the same crossing)
     - ``STROBE_MISALIGNED``
   * - strobe at any other frame cycle (early or extra)
     - previous + 1
     - ``STROBE_MISALIGNED``

A strobe with ``west_orbit`` loads ``CROSSING_OFFSET`` in place of the number
in the table. If the counter would have taken another value, ``ORBIT_ERROR``
is set, except at the first strobe after a reset, which has no number to
compare. An offset of 0 thus expects the marker when the counter wraps to 0,
and an offset *k* expects it at *k*. Offsets above 3563 count on to 4095 and
wrap to 0; do not write them.

A strobe at a frame cycle other than 0 realigns the frame counter to it and
drops every event in flight whose ``east_valid`` would come in cycle *c* + 3 or
later, *c* being the strobe's cycle. Dropped events give no ``east_valid``, and
``EVENTS_DROPPED`` is set if one was dropped, filled or empty. A missing strobe
drops nothing. Note that the array issue of the strobe's own cycle still follows
the old frame, because the strobe is first registered at the west edge. It may
read one weight word for an event that is being dropped, which writes nothing
that a later event uses.

Run, capture and events
~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.run`` is written over the ring. Capture is controlled at each frame
start, by the value of ``run`` in that cycle:

* ``run`` = 1 and a strobe: capture starts or goes on, and the frame carries a
  new event, filled as ``west_filled`` says.
* ``run`` = 1, a wrap without strobe and capture on: the frame carries a new,
  empty event.
* ``run`` = 1, a wrap and capture off: no event (capture only starts at a strobe).
* ``run`` = 0: capture stops and the frame carries no event, whether a strobe or
  a wrap started it.

Every event gets exactly one ``east_valid``, in cycle 69 of its frame, unless a
realigning strobe drops it. ``east_crossing`` gives the frame's crossing number.
An empty event (``west_filled`` = 0 or a missing strobe) reads no SRAM word and
enables no array register. It still gives ``east_valid``, with score and bits 0.

The engine is drained (``STATUS.DRAINED`` = 1) when ``run`` is 0, capture is off
and no event is in flight. After ``run`` is cleared in frame *N*, the next frame
start stops capture and events *N*, *N*-1 and *N*-2 are output in the next two
frames, so the engine drains within three crossings whether or not strobes keep
coming. Parameter, model-slot and SRAM writes, and SRAM reads, are accepted only
when the engine is drained.

Beats
~~~~~

In a frame that carries an event, the beat window is frame cycles 0 to 7. Valid
beats (``west_valid`` = 1) in the window are numbered 0 to 3 in the order they
arrive, so gaps are allowed and beat 0 normally comes with the strobe. These
set ``BEAT_ERROR`` and are handled as shown:

.. list-table::
   :header-rows: 1

   * - Case
     - Handling
   * - a fifth or later valid beat in the window (extra)
     - ignored
   * - a valid beat at frame cycles 8 to 27 (late)
     - ignored
   * - fewer than four beats in the window (missing)
     - the missing objects are absent
   * - a valid beat in a frame that a wrap started
     - ignored

The window is judged at the end of frame cycle 7, so a realigning strobe that
cuts it short raises no missing-beat error for the dropped event. Beats in
frames without an event are ignored and raise no error. Beats of an empty event
are checked for the first, second and fourth cases but not used, and an empty
event never raises the missing-beat error, because the sorter sends no beats
for it.

Pipeline
~~~~~~~~

The array issues one SRAM read and one activation chunk per cycle. Each frame
holds layer 1 of its own event *N*, layer 2 of event *N*-1 and layer 3 of event
*N*-2, so no layer waits for the one before it. Frame cycles below are counted
from the frame start; the array works one cycle behind the ports, because the
strobe is first registered at the west edge.

.. list-table::
   :header-rows: 1

   * - Frame cycles (port)
     - Array issue
     - Activations read
   * - 1 to 2
     - layer 3 of event *N*-2, chunk 0 then 1
     - H2
   * - 3 to 4
     - none (array clock gated)
     - none
   * - 5 to 10
     - layer 2 of event *N*-1: c0g0, c0g1, c1g0, c1g1, c2g0, c2g1
     - H1
   * - 11 to 27, 0 of next
     - layer 1 of event *N*: g0c0 to g0c5, g1c0 to g1c5, g2c0 to g2c5
     - feature buffer

Layer 2 runs chunk-major and alternates two accumulators per column, one for
each group. For an issue in cycle *t*:

.. list-table::
   :header-rows: 1

   * - Register loaded at the end of cycle
     - Contents
   * - *t*
     - SRAM address (inside the macro); broadcast register with the chunk and
       its eight zero flags
   * - *t* + 1
     - weight register at the SRAM edge; each column's copy of the chunk
   * - *t* + 2
     - eight products
   * - *t* + 3
     - chunk sum (adder tree)
   * - *t* + 4
     - accumulator (loads the sum on the first chunk, adds it after)
   * - *t* + 5
     - requantizer stage 1: bias and rounding term added
   * - *t* + 6
     - requantizer stage 2: shift, ReLU, saturation; written to H1, H2 or the
       latent register

The depth from issue to write is 6 cycles. The last layer-1 issue (port cycle
28 of its frame, frame cycle 0 of the next) writes H1 group 2 at the end of
frame cycle 6, and layer 2 reads that chunk at frame cycle 9. Layer 3 of
event *N* issues in cycles 57 and 58 after its strobe, and the latent means
are written at the end of cycle 64.

Score pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - End of cycle (from the strobe)
     - Register
   * - 0
     - strobe, flags and beat 0 at the west edge
   * - 2
     - beat 0 normalized into the feature buffer
   * - 64
     - latent means
   * - 65
     - eight squares
   * - 66
     - 18-bit score
   * - 67
     - eight comparisons
   * - 68
     - prescale counters and the east output registers

``east_valid`` is therefore high in cycle 69 after the strobe, for every event,
whatever cycles its beats arrived in. The latency from the first beat to the
algorithm bits is 69 cycles (61.5 ns), within the required 84, with no spread.
The engine scores one crossing every 28 cycles at full load.

Zero operands and empty crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each issue carries its valid bit and the eight zero flags of its chunk down an
enable pipeline, one copy per column. The registers of stage *k* are clocked
only when that issue's bits, delayed by *k* cycles, enable them:

* weight register row *i* and activation copy row *i*: valid and activation
  byte *i* nonzero;
* product row *i*: the same, one cycle later; a held product is masked by its
  zero flag before the adder tree;
* sum, accumulator and requantizer: valid.

An empty event makes all its issues invalid, so the array is quiet for empty
crossings and for absent objects and ReLU zeros. Gating follows the issue, not
the frame cycle, so the tail of one layer is never frozen by the gating of the
next slot.

Control, modes and errors
-------------------------

Ring commands
~~~~~~~~~~~~~

Parameters and weights are loaded over a daisy-chained register ring on
``ring_clk``. The frame format, the register map, the status codes and the
handshake are in the interface document. The ring side (``adt_ring``) holds a
96-bit shift register and a holding register. ``ring_update`` copies the frame
to the holding register and raises a four-phase request. The core
(``adt_config``) takes the held word when its synchronized request rises,
carries out the command, and raises its acknowledge with the result and status
held in core registers. The ring side loads them into the shift register only
while ``ring_shift`` is low.

Resets
~~~~~~

Each reset is asserted asynchronously into its own synchronizer
(``adt_reset_sync``: two flops with an asynchronous clear, then two plain flops
on the same clock). Only the two synchronizer flops have an asynchronous clear.
All other logic is reset synchronously from the last plain flop, so the reset
also asserts on a clock edge and cannot catch a register bank half way through
a load. With ``scan_mode`` = 1 the internal reset follows the reset port.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum low time
   * - ``rst_n``
     - run, parameters, model slot, offset, sticky status, frame and crossing
       counters, events in flight, prescale counters, east outputs, the
       acknowledge and the core's command state
     - SRAM contents, the core's result and status registers
     - 80 ns, 8 ``clk`` cycles and 3 ``ring_clk`` cycles, with both clocks
       running
   * - ``ring_rst_n``
     - shift register (``ring_out`` = 0), request, refused flag
     - holding register
     - 4 ``ring_clk`` cycles (80 ns at 50 MHz), with ``clk`` running

A reset acts from the third rising edge of its clock after the port falls, and
the logic leaves reset with the fourth rising edge after the port rises. The
first ``west_strobe`` that the core acts on is sampled at the fifth rising
``clk`` edge after ``rst_n`` rises, and the first ``ring_shift`` or
``ring_update`` at the fifth ``ring_clk`` edge after ``ring_rst_n`` rises.

The core reset's minimum covers the ring side, which sees the core's reset
state through its synchronizer, one sample at each ``ring_clk`` edge. A load
at edge *k* is decided on the sample of edge *k* - 2 and confirmed on those of
edges *k* - 1 and *k* (interface document, Handshake). A core reset whose state
comes up just after the sample of edge *k* - 2 must still be up at edge *k*, so
that the ring side sees it and keeps the request high, and it must keep the
core from starting the command again before edge *k*, because the load takes
the core's result and status as they are at that edge. A core reset whose
state comes up just after edge *k* must still be up when the request falls at
edge *k* + 2, so that the core does not take the command again after it. Each
needs the reset state up for more than two ``ring_clk`` periods, and the third
period allows for a sample taken as the state changes: hence 3 ``ring_clk``
cycles, which the 80 ns already give at 20 ns. With that minimum no core reset passes
between two samples, so the ring side can answer ``IN_RESET`` to an update that
it applies while it sees the reset, and the acknowledge falls on the ring side
before the core can raise it again. The
ring reset's minimum lets the core see the request fall and drop its
acknowledge, so the ring side never sees a stale acknowledge after its reset.

A core reset meets an accepted transfer as follows, by the ``ring_clk`` cycle
in which its reset state comes up. Edge *k* is the edge where the result
loads if no reset comes, the fourth after the update when ``ring_shift`` stays
low.

.. list-table::
   :header-rows: 1

   * - Core reset state up
     - Outcome
   * - at or before edge *k* - 2
     - no result loads before the reset; the request is still high after it,
       the core carries the command out once it leaves reset, and its result
       loads
   * - after edge *k* - 2, up to edge *k*
     - the result from before the reset loads at edge *k*; the request stays
       high, the core carries the command out again once it leaves reset, and
       its result loads again
   * - after edge *k*
     - the request falls at edge *k* + 2 and the command is not carried out
       again

In the ``clk`` cycle of edge *k* either of the last two can happen. The core
takes a request that is still high after its reset at the fifth rising ``clk``
edge after ``rst_n`` rises, with the first strobe, because its request
synchronizer is not reset. A command carried out a second time has the same
effect, except that a parameter written before the reset is cleared by the
reset and written again. A core reset after edge *k* clears a parameter that
the command wrote, for good. A request caught by a ring reset has been high for
at least one ``ring_clk`` cycle, so a running core has taken it and carries it
out; its result is not returned. If the core is in reset at the same time, the
request is lost, or carried out if the core leaves its reset less than two
``clk`` cycles after the request falls. In both cases you should read the
addressed register or word back. Until the lost transfer's acknowledge has
fallen, a new ``ring_update`` is refused with ``BUSY``.

Scan
~~~~

Sixteen scan chains are stitched after placement: chains 0 to 14 on ``clk`` and
chain 15 on ``ring_clk``, with no chain mixing clocks, so no lockup latch is
needed. The reset synchronizer flops are not scanned, and no chain ends on a
synchronizer's first stage. With ``scan_en`` = 1 every clock gate passes the
clock and the SRAMs' ``ce_in`` and ``we_in`` are held low, so shifting never
writes or reads a weight. In the RTL ``scan_out`` is 0.

Workloads
---------

The testbench drives three workloads for throughput and power. Each runs with
``run`` = 1 and a strobe every 28 cycles.

.. list-table::
   :header-rows: 1

   * - Workload
     - Filled crossings
   * - full
     - every crossing
   * - fill
     - trains of 36 filled and 14 empty crossings (72%)
   * - idle
     - none (strobes and clocks running, no beats)

A filled crossing draws its objects from one event mix. Each count is taken
from a 16-entry table by a uniform 4-bit index:

.. list-table::
   :header-rows: 1

   * - Objects
     - Table of counts
   * - muons (beat 0)
     - 0 0 0 0 0 0 0 0 0 1 1 1 1 2 2 3
   * - e/gamma (beat 1)
     - 0 0 0 0 1 1 1 1 1 2 2 2 3 3 4 4
   * - jets (beats 2 and 3)
     - 1 2 2 3 3 3 4 4 4 4 5 5 5 6 6 7
   * - missing ET
     - always 1

Present objects fill the lowest slots of their type. A present object has
pT = 1 + ((a x b) >> 2) with *a* and *b* uniform in 0 to 63, so the spectrum
falls steeply, eta uniform in -200 to 200 and phi uniform in 0 to 255. Absent
slots are all zero. An empty crossing sends no beats.

Clocking
--------

Clock gating
~~~~~~~~~~~~

Every clock gate is the kit's integrated clock gate (a latch and an AND, the
``adt_clock_gate`` wrapper) with its test enable on ``scan_en``. Its enable is
sampled while its clock is low, so an enable that comes from registers of the
same clock one cycle earlier opens the gate for exactly the next rising edge.

``clk`` is gated in two levels.

* **Leaf gates** clock register banks. Each is enabled in the cycle before the
  edge that loads its bank: the enable pipeline of each column (Zero operands
  and empty crossings), the SRAM gate of each column (an array read or a
  configuration access of that SRAM), the configuration banks (a command that
  writes them, or the core reset), and the capture, normalizer, activation,
  sequencer and score banks.
* **Unit gates** sit above leaf gates and stop the tree of a whole unit while
  that unit has nothing to do: one gate per column and one for the
  configuration registers.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Unit gate
     - Enable
     - Below it
   * - column *j* (``gen_column[j].u_gate_column``)
     - core reset, ``issue_valid``, ``cfg_ce[j]``, and the column's six valid
       bits
     - the column's 25 leaf gates, its SRAM gate and its six valid bits; so
       every register of ``adt_column`` and the SRAM of column *j*
   * - configuration (``u_config.u_gate_config``)
     - core reset, the synchronized request, and the four command steps
       (decode, access, settle, readback)
     - the 119 leaf gates of ``adt_config``, and with them its command, table,
       parameter, SRAM-access and result registers

The six valid bits follow an issue of cycle *t* down the column, one stage a
cycle, as in the table under Pipeline:

.. list-table::
   :header-rows: 1

   * - Valid bit
     - High in cycle
     - Enables the load of
   * - ``fetch_valid``
     - *t* + 1
     - weight and activation copy registers
   * - ``multiply_valid``
     - *t* + 2
     - products
   * - ``tree_valid``
     - *t* + 3
     - chunk sum, and the bias on the last chunk
   * - ``accumulate_valid``
     - *t* + 4
     - accumulator, and the requantizer's offset and shift on the last chunk
   * - ``requant_finish``
     - *t* + 5
     - requantizer stage 1
   * - ``result_write``
     - *t* + 6
     - the write of requantizer stage 2 into H1, H2 or the latent register

A unit gate's enable is the OR of every leaf enable below it and of every
register directly below it whose next value can differ from its present one.
Each term is a register output, so the unit gate and the leaf gates below it
see their enables in the same cycle, and a unit gate never holds back an edge
that a leaf gate or a valid bit needs. For the column this is direct: each
leaf enable is a product of ``issue_valid`` or one of the six valid bits, the
SRAM gate's is ``issue_valid`` or ``cfg_ce[j]``, and each valid bit loads the
one before it, so with all terms low every register below the gate would keep
its value anyway. For the configuration registers, every leaf enable is the
core reset, the command start (which needs the synchronized request) or one
of the four steps. The core reset is in both enables so that a reset reaches
the valid bits and the reset values of the configuration banks on its first
edge. With ``scan_mode`` = 1 the core reset follows the ``rst_n`` port
(Resets), so in shift mode the nine unit-gate enables are endpoints of the
reset exceptions too.

Registers left on the free tree, with the reason:

* the reset synchronizers, which must see the reset with every clock gated;
* the frame counter, ``started``, the event tags and ``issue_valid`` and
  ``score_valid`` in the sequencer, which run every cycle to keep the
  crossing count through empty crossings;
* the capture's strobe, filled, orbit and beat-valid registers and its beat
  counter, which sample the ports every cycle;
* the score's ready bits and ``east_valid``, which pulse once per scored
  crossing;
* in the configuration: the request synchronizer, the four command steps, the
  acknowledge, ``run`` and the sticky status, which must see a request or an
  error in any cycle.

All of them together are about 40 flops. ``ring_clk`` has its own gates on the
ring side and no unit gate, since its tree is some 36 cells at 50 MHz.

With ``scan_en`` = 1 every gate of both levels passes the clock, so a shift
passes through a unit gate and a leaf gate in series. In capture
(``scan_en`` = 0) both levels follow their enables.

A unit gate changes no result, so the testbench cannot tell an enable that
is stuck at 1, and drops a missing term only when the issues around it are
invalid. Two checks cover it instead. A formal proof shows, for every state,
that each leaf enable and each change of a valid bit below a unit gate
implies the unit enable. The workload power script counts the rising edges
at each unit gate's output in the idle workload's window, where there must be
none.

Why: the idle workload's cell power was 3.167 mW, 14.7% of full load, on
release 1.1 (power-2 run record). 83% of it was the clock network, almost
all of it (2.62 mW) the tree above the leaf gates and the leaf gates' own
clock pins, which switch every cycle whatever the gates do. The columns held
0.92 mW of that, the configuration registers 0.52 mW and the tree's shared
upper levels 1.02 mW. A unit gate
stops the column's or the configuration's part of that tree, and leaves the
shared upper tree fewer sinks to reach. The configuration's tree also runs at
full load, so full-load power falls too. The estimate is an idle figure of
about 1.2 mW, some 6% of full load, and a fill figure that is unchanged at
about 77%. The workload power script measures both on the clock tree stage's
placement parasitics and on the final layout. On the final layouts of
release-4 and release-5 it gave 1.318 mW in idle (6.1% of full load) and
74.9% for fill, and on release-7's 1.372 mW (6.3%) and 74.9%.

Clock tree
~~~~~~~~~~

The flow builds the tree of each clock net from LVT buffers and does not add
delay ahead of a gate for the branch below it (the tree builder's
``-no_insertion_delay``). The root net of ``clk`` reaches the unit gates, the
leaf gates of the other units and the free flops; each unit gate's net
reaches its leaf gates and valid bits; each leaf gate's net reaches its flops.

Delay buffers then balance the flops of ``clk`` against the latest one. A
branch is the set of flops below one leaf gate, or the flops on one leaf net
that have no leaf gate above them, such as the free flops and the valid bits
on a unit gate's net. Inside a column a leaf gate's branch takes its delay
buffers on the gate's output, so that they stop with it. Every other leaf
gate takes them on its clock input, because its enable comes from a port or
from registers across the die, and a gate clocked ahead of its flops by the
delay missed setup at its enable by up to 30 ps (cts-5). A branch without a
leaf gate takes them on its leaf net. No buffer is put on a unit gate's
output, since it would delay every branch below it. The deepest branches lie
below the unit gates, so the others take the delay that makes up the
difference.

The SRAM gates are taken off before the tree is built and hung on it after
the balancing, because the balancing moves the weight registers and the SRAM
clock must follow the final tree. Each SRAM gate is hung on the net of its
column that clocks most of the weight registers' leaf gates, or on one of the
two nets above it through buffers, and never above the column's unit gate. Of
these, the flow takes the net that brings the SRAM clock nearest to the mean
arrival of the column's weight registers without passing it, at the slow
corner (late) and at the fast corner (early), and the nearest net where none
is at or ahead. An SRAM clock ahead of its weight registers keeps hold on the
SRAM inputs, and its lead comes out of the setup of the paths into the SRAM,
which sign-off times (design review R13). ``scripts/clock_report.tcl`` fails
when an SRAM clock is later than the mean of its weight registers at either
corner, or when an SRAM gate does not hang below its column's unit gate.

A gate's enable is launched at the flops' arrival and must settle before the
gate's own clock rises, which comes earlier by the tree below the gate. For a
column's unit gate that is the unit's own tree, its leaf gate and the leaf
net, about 290 ps at the slow corner (cts-5). The budget of a unit-gate
enable is then the period less the clock uncertainty (27 ps), that lead, the
clock-to-output and the gate's setup (about 76 ps), some 450 ps for an OR of
the column's registers and ``issue_valid``, which crosses half the die from
the sequencer. The flow's timing repair closes it with little to spare: the
worst enable was a column's unit gate at +0.9 ps at global routing in
release-3. The leaf gates outside the columns take their delay buffers ahead
of them, so their enables keep the budget that they had in release 1.1. The
insertion delay of every flop grows by the unit gate and its tree, 61 ps at
the clock tree stage. The port budgets count from the mean arrival and do not
change, and the integration notes give the new insertion delay.

Targets at sign-off, unchanged from release 1.1: ``clk`` skew among its flops
within 5% of the period (44.55 ps) at the slow corner by
``scripts/clock_report.tcl``, each port register within sign-off's bound of
the mean clock arrival, no SLVT cell in the tree, and every clock pin within
sign-off's slew limit of 60 ps.

Floorplan
---------

The trial synthesis sets the die. It gave 69,764 cells of 8,560 um2, and the
eight SRAMs of 16.72 x 42 um take 5,617 um2, so the core is sized as follows.

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Value
   * - core area
     - (8,560 + 5,617) um2 at 54% utilization
     - 26,261 um2
   * - core
     - 2:1, width a multiple of the placement site, height a whole number of
       0.27 um rows
     - 229.392 x 114.48 um (424 rows)
   * - die
     - core plus a 2.7 um margin on each side for the M8 and M9 ring
     - 234.792 x 119.88 um
   * - column slice
     - core width over eight columns
     - 28.674 um
   * - SRAM channel
     - slice less the SRAM's 16.72 um, in front of its pin edge
     - 11.95 um
   * - SRAM halo
     - keeps rows and cells off the SRAM edges
     - 1 um

* The core is sized for 54% utilization of cells and SRAMs with an aspect of
  2:1 and the long side east-west. Taps, the clock tree and repair buffers
  bring it to about 59% by the end of routing.
* The eight SRAMs form one row along the south core edge, in back-to-back pairs
  oriented MX and R180. Each pair's pin edges face a logic channel of about
  10 um, and ``rd_out`` lies at the upper end of the pin edge, next to the array.
* Column *j* sits in the slice above and beside SRAM *j*, weight registers at
  the pin edge and multipliers above them.
* The broadcast register, H1, H2 and the sequencer lie in a band across the
  upper middle of the array, with a copy register for each column.
* The west band holds the capture registers, the normalizer and the feature
  buffer; the east band holds the score unit and the east output registers.
  Configuration and the ring side sit at the north-west, under their pins.
* Signals use M1 to M7. Power uses M1 and M2 followpin rails and M8 and M9
  straps. M8, the SRAMs' M4 supply bars and the rails all run east-west, so
  only M9 (vertical) reaches down to them, through via stacks. Two M9 straps
  per net cross each SRAM. M8 forms a ring in the die margin that ties the M9
  straps together, because an M8 strap across the rows would block the via
  stacks from M9 to the rails beneath it. The block is fed at its M9 pins, and
  the static drop limit is 3% per rail with 3.5 mW per SRAM.

Timing constraints
------------------

Each mode has its own SDC: ``majuro_adt_func.sdc`` for functional operation
and ``majuro_adt_shift.sdc`` for scan shift. Both derate cells and nets by 5%
and the SRAM by 10%, because its view is typical only. The functional SDC
gives the port budgets of the interface document, section Timing at the ports,
and the shift SDC gives every clocked port 40% of the 10 ns period on each
side. Both count the budgets from the mean clock arrival at the registers. The
flow reads the functional SDC with ``scan_en`` and ``scan_mode`` free, so that
the shift paths are timed and repaired in the same run. Sign-off reads it with
both held at 0.

Timing exceptions
~~~~~~~~~~~~~~~~~

Sign-off counts 16 exceptions, eight in each mode, and 5,404 excepted
endpoints against 31,994 timed endpoints (release-7). Both totals add the two
modes, and an endpoint is counted once for each exception that covers it, so
the bound and the hold exception of one path count it twice. Case analysis
counts as an exception but covers no endpoint in that figure. The endpoints
below are those of each exception on the final layout of release-7, counted
with ``scripts/exception_endpoints.tcl`` (``make exception-endpoints``) on
its SPEF with the Liberty that sign-off reads, and they add up to sign-off's
total. The flow-only exception is not in the sign-off count. Its endpoints
were counted on that layout in the flow's view.

.. list-table::
   :header-rows: 1
   :widths: 9 22 15 10 9 35

   * - Mode
     - Command
     - From
     - To
     - Endpoints
     - Reason
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``
     -
     - none
     - The shift enable is low in functional use.
   * - func
     - ``set_case_analysis 0``
     - ``scan_mode``
     -
     - none
     - The test mode is low, so that the reset synchronizers are used.
   * - func
     - ``set_max_delay 891 -ignore_clock_latency``
     - ``rst_n``, ``ring_rst_n``
     - any
     - 6
     - The resets are asynchronous, so their input delay names no clock. The
       bound holds them to one core period into their synchronizers.
   * - func
     - ``set_false_path -hold``
     - ``rst_n``, ``ring_rst_n``
     - any
     - 6
     - Assertion is asynchronous and release is retimed by the synchronizer.
   * - func
     - ``set_max_delay 891 -ignore_clock_latency``
     - clock ``clk``
     - clock ``ring_clk``
     - 68
     - The acknowledge and the core's reset state pass two-flop
       synchronizers, and the result and status stay still while the
       acknowledge is high. A core reset keeps them, and with its minimum of 3
       ``ring_clk`` cycles (section Resets) they also stay still until the
       ring side has seen the reset. Only the skew among their bits must stay
       within a core period.
   * - func
     - ``set_max_delay 891 -ignore_clock_latency``
     - clock ``ring_clk``
     - clock ``clk``
     - 83
     - The request passes a two-flop synchronizer, and the held word stays
       still while the request is high. The bound is as above.
   * - func
     - ``set_false_path -hold``
     - clock ``clk``
     - clock ``ring_clk``
     - 68
     - The clocks are asynchronous and have no fixed phase.
   * - func
     - ``set_false_path -hold``
     - clock ``ring_clk``
     - clock ``clk``
     - 83
     - As above.
   * - func, flow only
     - ``set_false_path -setup``
     - ``scan_en``, ``scan_mode``
     - clock ``ring_clk``
     - 293
     - The controls stay still while the clocks run, and the core tree's
       latency would fill most of the crossing bound. Hold stays timed.
   * - shift
     - ``set_case_analysis 1``
     - ``scan_en``
     -
     - none
     - Every scan flop takes its scan input and no SRAM is accessed.
   * - shift
     - ``set_case_analysis 1``
     - ``scan_mode``
     -
     - none
     - The reset synchronizers are bypassed.
   * - shift
     - ``set_max_delay 891 -ignore_clock_latency``
     - ``rst_n``, ``ring_rst_n``
     - any
     - 2,395
     - With the synchronizers bypassed, the resets reach every synchronously
       reset register directly.
   * - shift
     - ``set_false_path -hold``
     - ``rst_n``, ``ring_rst_n``
     - any
     - 2,395
     - The resets are asynchronous to both clocks.
   * - shift
     - ``set_max_delay 891 -ignore_clock_latency``
     - clock ``clk``
     - clock ``ring_clk``
     - 67
     - As in functional mode.
   * - shift
     - ``set_max_delay 891 -ignore_clock_latency``
     - clock ``ring_clk``
     - clock ``clk``
     - 83
     - As in functional mode.
   * - shift
     - ``set_false_path -hold``
     - clock ``clk``
     - clock ``ring_clk``
     - 67
     - As in functional mode.
   * - shift
     - ``set_false_path -hold``
     - clock ``ring_clk``
     - clock ``clk``
     - 83
     - As in functional mode.

In functional mode the resets reach six endpoints: the asynchronous clears of
the two flops of each reset synchronizer, and the test-mode input of each
reset multiplexer, where case analysis stops the path. In shift mode
``scan_mode`` = 1 passes the reset ports straight to the synchronously reset
registers, which gives 2,255 data pins, 136 clock-gate enables (the nine
unit gates among them) and the four clears. Release 1.1 had 2,246 and 127:
besides the unit gates, the ``result_write`` registers of columns 1 to 7
are now registers of their own, where synthesis had merged them into
column 0's before each column had its own clock. Release 1.2 had 2,253
data pins; the other two are the ring node's ``closing`` and
``closing_last``.

From ``clk`` to ``ring_clk`` the crossings end at the 66 frame bits that take
the core's result and status, at the acknowledge synchronizer and, in
functional mode only, at the synchronizer of the core's reset state. In shift
mode that synchronizer is fed from the reset port through the bypass, so it
falls under the reset bound. From ``ring_clk`` to ``clk`` they end at the 82
command, address and data registers that take the held word, and at the
request synchronizer. These are the crossings listed under Clocks and rates,
and no other path joins the two clocks in either mode. The flow-only exception
ends at the scan enables of the 189 scan flops and two clock gates on
``ring_clk``, at 101 of their data pins and at one clock-gate enable.

Each exception names ports or whole clocks, and none covers a path that it
does not need. Naming the crossing registers in place of the clocks would
cover the same 68, 67 and 83 endpoints and would tie the SDC to synthesized
instance names. A new path between the clocks cannot hide under the clock-wide
form, because sign-off's crossings check fails on any crossing in functional
mode that its configuration does not list, and the excepted endpoints of both
modes are a recorded figure.

No exception lies inside one clock. The crossing exceptions join two
asynchronous clocks, and the reset exceptions start at ports that no clock
times, so no false or multicycle path inside a clock needs a proof. The
crossings rest on the handshake described under Ring commands. The holding
register is loaded only when an update is accepted, which needs the request
low, and it is not loaded again before the ring side has seen the acknowledge
fall. The core writes the result and status no later than the ``clk`` edge
that raises the acknowledge, and starts no new command before the acknowledge
has fallen. Sign-off's crossings check confirms the structure of all 155
crossings (release-4), and the testbench checks every transfer end to end, but
no assertion checks the stability of the held word or the result on its own.
