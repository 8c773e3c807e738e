Majuro-ADT interface
====================

This document gives what you see at the ports and registers of ``majuro_adt``.
Times are in ``clk`` cycles unless a ``ring_clk`` cycle is named. Every input is
sampled on the rising edge of its clock, and every output comes from a
register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Use
   * - ``clk``
     - in
     - 1
     -
     - N
     - core clock, 0.891 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - N
     - core reset, active low; low for at least 80 ns, 8 ``clk`` cycles and
       3 ``ring_clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - N
     - ring clock, 20 ns or slower
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - N
     - ring reset, active low
   * - ``west_strobe``
     - in
     - 1
     - ``clk``
     - W
     - crossing strobe, one cycle every 28
   * - ``west_filled``
     - in
     - 1
     - ``clk``
     - W
     - filled bunch, sampled with ``west_strobe``
   * - ``west_orbit``
     - in
     - 1
     - ``clk``
     - W
     - orbit marker (bunch 0), sampled with ``west_strobe``
   * - ``west_valid``
     - in
     - 1
     - ``clk``
     - W
     - beat valid
   * - ``west_data``
     - in
     - 128
     - ``clk``
     - W
     - beat: four 32-bit object slots
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - E
     - one cycle for each event
   * - ``east_algo``
     - out
     - 8
     - ``clk``
     - E
     - prescaled algorithm bits
   * - ``east_score``
     - out
     - 18
     - ``clk``
     - E
     - anomaly score
   * - ``east_crossing``
     - out
     - 12
     - ``clk``
     - E
     - crossing number of the scored event
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - N
     - ring data from the previous node
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - N
     - shift enable
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - N
     - apply strobe
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - N
     - ring data to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - N
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - N
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 16
     - both
     - N
     - chain inputs; 0 to 14 on ``clk``, 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - both
     - N
     - chain outputs; 0 in the RTL

In functional use hold ``scan_en`` and ``scan_mode`` at 0.

West port
---------

Slot *s* of a beat is ``west_data[32s+31:32s]``:

.. list-table::
   :header-rows: 1

   * - Bits of the slot
     - Field
   * - 11:0
     - pT, unsigned; 0 marks an absent object
   * - 20:12
     - eta, signed
   * - 28:21
     - phi, unsigned
   * - 31:29
     - unused, send 0

Beat 0 carries the four muons, beat 1 the four e/gamma, beat 2 jets 0 to 3 and
beat 3 jets 4 to 6 in slots 0 to 2 and the missing ET in slot 3, with eta 0.

``west_strobe`` marks cycle 0 of a crossing. ``west_filled`` and ``west_orbit``
are read only in a strobe cycle. The sorter must forward the orbit marker with
the strobe of bunch 0 of every orbit. Beats may come in frame cycles 0 to 7,
in order and with gaps; beat 0 normally comes with the strobe. The sorter sends
no beats for an empty crossing. The frame rules, the crossing counter and the
handling of late, missing and extra beats and strobes are in the specification,
sections Frames and the crossing counter, and Beats.

The port is not stalled and has no back-pressure. While the core is in reset
(see the specification, section Resets) it ignores the west port.

East port
---------

``east_valid`` is high for one cycle per event, in cycle 69 after that event's
strobe. ``east_algo``, ``east_score`` and ``east_crossing`` change only together
with ``east_valid`` and hold their values in between; a core reset sets them to
0 and holds ``east_valid`` low. For an empty event ``east_algo`` and
``east_score`` are 0. At full load ``east_valid`` comes every 28 cycles.

In release 1.3, bit *i* of ``east_algo`` can be 1 only for a filled event
whose score is at least ``THRESHOLD[i]`` (``score >= THRESHOLD[i]``).
``PRESCALE[i]`` then selects which of those events set it, as the
specification describes in section Score and algorithm bits. A threshold of 0
lets every filled event through, score 0 included. In releases 1.2 and 1.2.1
the score must be above the threshold (``score > THRESHOLD[i]``).

Ring
----

Frame
~~~~~

A frame is 96 bits. While ``ring_shift`` is high, each ``ring_clk`` edge shifts
the register one place towards bit 0: ``ring_in`` enters at bit 95 and bit 0
leaves on ``ring_out``. So send bit 0 first, and after 96 shifts the frame that
was in the register has come out on ``ring_out``, bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Sent by the controller
     - Returned
   * - 63:0
     - data
     - write data, else 0
     - write data, or the value read
   * - 79:64
     - address
     - register or word address
     - as sent
   * - 81:80
     - command
     - 0 none, 1 write, 2 read, 3 reserved
     - as sent
   * - 82
     - done
     - 0
     - 1
   * - 83
     - refused
     - 0
     - 1 if a ``ring_update`` was refused (see below)
   * - 86:84
     - status
     - 0
     - status code
   * - 95:87
     - reserved
     - 0
     - 0 after a result load; otherwise as sent

``ring_out`` is bit 0 of the register and is 0 during and after a ring reset.

Handshake
~~~~~~~~~

``ring_update`` acts at a ``ring_clk`` edge where ``ring_shift`` is low; while
``ring_shift`` is high it is ignored. At that edge:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - command field 0 (the all-zero frame is one)
     - nothing happens
   * - no transfer open and the core not in reset
     - bits 81:0 are copied to the holding register and the request rises
       (accepted)
   * - a request is high and its result has not loaded, or has not loaded
       again since a core reset reopened the transfer (see below)
     - refused: the refused flag is set and the frame is dropped; the pending
       result later loads with refused = 1
   * - the result has loaded and the request is still high at edge *k* + 1,
       or at edge *k* + 2 unless edge *k* + 1 saw a core reset, or the
       request has fallen but the acknowledge is still seen high
     - refused: done = 1, refused = 1 and status ``BUSY`` are written into the
       register at once; the other bits stay as shifted in
   * - the core is in reset, no request is high and no acknowledge is seen
     - refused: done = 1, refused = 1 and status ``IN_RESET`` at once

The rows are taken in this order, so an update while the core is in reset and
the acknowledge is still seen high is answered ``BUSY``. The core takes the held
word about three ``clk`` cycles after the request rises, carries out the
command, and raises its acknowledge.

The ring side samples the acknowledge and the core's reset state at every
``ring_clk`` edge, each through a two-flop synchronizer, so that an edge acts
on the samples taken two edges before it. The result loads at edge *k*, the
first edge with ``ring_shift`` low at which the request is high, the samples
of the acknowledge taken at edges *k* - 3 and *k* - 2 are both high, and the
sample of the reset state taken at edge *k* - 2 shows no core reset. At that
edge the ring side loads the result frame (the data of the result, the held
address and command, done = 1, refused = the refused flag, the status code)
and clears the refused flag. The request stays high for two more edges, *k* + 1
and *k* + 2, which act on the reset-state samples of edges *k* - 1 and *k*:

* If neither shows a core reset, the request falls at edge *k* + 2. The core
  then drops its acknowledge, and the transfer is closed at edge *k* + 5, where
  the ring side acts on the first sample of it low.
* If either shows a core reset, the transfer reopens at the edge that sees
  it: the request stays high, an update at that edge is answered ``BUSY``, and
  an update at a later edge sets the refused flag (table above). The core
  carries the command out again once it leaves reset, and its result loads
  again by the same rule, in place of whatever the shift register holds then,
  with refused = 1 if an update was refused meanwhile.

The result is never loaded while ``ring_shift`` is high, so a stream that
passes through the node is never disturbed, even during a long core reset.
What a core reset in each cycle of a transfer does to the command follows from
this rule and is listed in the specification, section Resets.

A command takes 4 ``ring_clk`` cycles from ``ring_update`` to the result load
when ``ring_shift`` stays low, and the transfer closes 5 cycles after the load:
an update in the first four cycles after the load is answered ``BUSY``, and
one from the fifth on is accepted, unless a core reset reopens the transfer.
Because every frame that you shift in carries done = 0, you should poll:
shift 96 bits (the next command, or an all-zero frame) and look at the frame
that comes out. Until done is 1 the command has not finished; pulse
``ring_update`` for a new command only after done has been seen. A frame that
comes out with refused = 1 belongs to the earlier command, and the command
that you applied meanwhile was dropped: apply it again. After a core reset a
result can load a second time, over a frame that you have shifted in, so
check the command and address of each result against the command that you
applied.

Status codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``OK``
     - carried out
   * - 1
     - ``RUNNING``
     - write of a parameter, the model slot or a weight, or a weight read,
       while the engine is not drained; nothing changed
   * - 2
     - ``BAD_ADDRESS``
     - no register there, or a write to a read-only register; nothing changed,
       a read returns 0
   * - 3
     - ``BAD_COMMAND``
     - command 3; nothing changed
   * - 4
     - ``BUSY``
     - ``ring_update`` refused while a transfer was open
   * - 5
     - ``IN_RESET``
     - ``ring_update`` refused while the core was in reset

A write, and a command refused with ``BAD_COMMAND``, return the data field as
sent. A read refused with ``BAD_ADDRESS`` or ``RUNNING`` returns 0. Codes 0 to 3
come from the core with a result load, codes 4 and 5 from the ring side at once.
A ``STATUS`` or ``CONTROL`` write is never refused with ``RUNNING``.

Register map
~~~~~~~~~~~~

Registers are right-aligned in the 64-bit data field; unused bits read 0 and
are ignored on write. "Drained" means that a write is refused with ``RUNNING``
unless ``STATUS.DRAINED`` is 1. Every register but ``ID``, ``STATUS`` and
``CROSSING`` is cleared by a core reset; the weights are not.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x0000
     - ``ID``
     - 32
     - 0x4D414A55
     - read only
   * - 0x0001
     - ``CONTROL``
     - 0: run
     - 0
     - read, write at any time
   * - 0x0002
     - ``MODEL_SLOT``
     - 2:0
     - 0
     - read, write when drained
   * - 0x0003
     - ``STATUS``
     - see below
     - 0x0001
     - read; write 1 to clear sticky bits
   * - 0x0004
     - ``CROSSING_OFFSET``
     - 11:0
     - 0
     - read, write when drained
   * - 0x0005
     - ``SHIFTS``
     - 4:0 layer 1, 12:8 layer 2, 20:16 layer 3
     - 0
     - read, write when drained; a field above 23 is stored as 23
   * - 0x0006
     - ``CROSSING``
     - 11:0, the crossing counter
     - 0
     - read only
   * - 0x0100 + *f*
     - ``NORM[f]``, *f* 0 to 47
     - 12:0 offset (signed), 19:16 shift
     - 0
     - read, write when drained
   * - 0x0200 + 8\ *b* + *j*
     - ``BIAS[b][j]``, *b* 0 to 5, column *j* 0 to 7
     - 15:0, signed
     - 0
     - read, write when drained
   * - 0x0300 + *i*
     - ``THRESHOLD[i]``, *i* 0 to 7
     - 17:0
     - 0
     - read, write when drained
   * - 0x0310 + *i*
     - ``PRESCALE[i]``, *i* 0 to 7
     - 15:0
     - 0
     - read, write when drained; a write clears counter *i*
   * - 0x8000 + 256\ *j* + *w*
     - weight word *w* of column *j*, *j* 0 to 7
     - 63:0
     - not reset
     - read and write when drained

Bias index *b* selects the neuron of column *j*: 0 to 2 are layer 1 groups 0 to
2 (neurons *j*, 8 + *j*, 16 + *j*), 3 and 4 are layer 2 groups 0 and 1, and 5 is
latent mean *j*. Every other address answers ``BAD_ADDRESS``.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``DRAINED``
     - live
     - ``run`` = 0, capture off and no event in flight
   * - 1
     - ``CAPTURING``
     - live
     - capture is on
   * - 2
     - ``STARTED``
     - live
     - the frame counter runs (a strobe came since the core reset)
   * - 8
     - ``STROBE_MISALIGNED``
     - sticky
     - a strobe came at a frame cycle other than 0
   * - 9
     - ``STROBE_MISSING``
     - sticky
     - a frame started by a wrap without a strobe
   * - 10
     - ``ORBIT_ERROR``
     - sticky
     - an orbit marker came where the counter would not have taken the offset
   * - 11
     - ``BEAT_ERROR``
     - sticky
     - a late, missing or extra beat, or a beat in a frame that a wrap
       started, in a frame that carries an event
   * - 12
     - ``EVENTS_DROPPED``
     - sticky
     - a realigning strobe dropped an event in flight, filled or empty

A write to ``STATUS`` clears each sticky bit whose data bit is 1; if the same
condition sets the bit in that cycle, it stays set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - parameter, model-slot or weight write while not drained
     - refused with ``RUNNING``; nothing changes
   * - weight read while not drained
     - refused with ``RUNNING``, data 0
   * - register read while running
     - carried out; the value is the one at that cycle
   * - ``CONTROL`` write while running
     - carried out; the new ``run`` acts at the next frame start
   * - ``STATUS`` clear and a new error in the same cycle
     - the bit stays set
   * - ``ring_update`` while a transfer is open or the core is in reset
     - refused, as in the table under Handshake
   * - ``ring_update`` in the same ``ring_clk`` edge as a result load
     - refused; the result loads with refused = 1
   * - ``ring_update`` while ``ring_shift`` is high
     - ignored
   * - ``run`` cleared at any frame cycle
     - the next frame start, strobe or wrap, stops capture; events in flight
       are output; ``DRAINED`` rises after the last of them
   * - weight write accepted, then ``run`` set
     - the write is complete before its result loads, so the next event uses it
   * - strobe and orbit marker with a late strobe
     - the counter keeps its number and then takes the offset; ``ORBIT_ERROR``
       compares the offset with the kept number
   * - core reset with a request high
     - carried out after the reset if the core's reset state is up at or
       before the edge where the result loads; otherwise carried out once,
       before the reset (see the specification, section Resets)
   * - ring reset with a request high
     - carried out, result not returned; if the core is in reset too, lost, or
       carried out if the core leaves its reset less than two ``clk`` cycles
       after the request falls
   * - both resets together
     - both sides start clean; a request in flight is lost, or carried out if
       the core leaves its reset less than two ``clk`` cycles after the request
       falls
   * - scan shift (``scan_en`` = 1)
     - SRAM ``ce_in`` and ``we_in`` are held low; weights are unchanged

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the macro
   * - ``west_*``
     - input delay up to 400 ps after the mean clock arrival
   * - ``east_*``
     - output delay of 445 ps before the next edge
   * - ``ring_*``
     - 40% of the ring period on each side
   * - other ports
     - 40% of their clock's period

Every port is driven by the equivalent of ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF.

For hold, every input and output has a minimum delay of 0 ps at the same
reference: an input may change no earlier than its clock's mean arrival in
the macro, and the macro holds each output until then.
