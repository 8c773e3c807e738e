Majuro-ADT design review
========================

The plan was reviewed before any design work by readers who had no part in it
and worked concrete cases through it. Rows R1 to R13 are the first round. Rows
R14 to R18 come from a second reading of the plan and the requirements, made
after the specification was written; each was checked against the
specification and the design and is covered by the test named. The covering
test is a run of the testbench (``+test=NAME``) unless a flow run or script is
named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Gating by issue slot froze pipeline tails: at full load layer-1 issue
       27 accumulates in the idle window, and at the end of a fill train the
       empty event's layer-1 window froze the last filled event's layer 2.
     - serious
     - Gating per stage: each issue carries its valid bit and zero flags down
       an enable pipeline copied in every column, and stage *k* is enabled by
       them *k* cycles later.
     - ``workload`` and ``fill``, every crossing against the model, first and
       last crossing of every train
   * - R2
     - A missing strobe left the counter behind, so two outputs shared a
       number and a good event was dropped at the next strobe.
     - serious
     - The crossing counter advances at every frame start, strobe or wrap; a
       strobe realigns only when it comes at a frame cycle other than 0.
     - ``errors`` (missing strobe mid-train, every ``east_crossing``, no
       filled event lost)
   * - R3
     - A preset crossing number arrived through the ring at an unknown
       crossing, so every result was labelled off by an unknown amount.
     - serious
     - ``west_orbit``, sampled with the strobe, loads ``CROSSING_OFFSET``.
     - ``errors`` (start at an arbitrary crossing), ``limits`` (counter wrap)
   * - R4
     - A ring reset cleared the held word while the core captured it, and a
       core reset cleared the result before the ring side loaded it.
     - serious
     - Held word, result and status have no reset; resets clear only the
       request, the acknowledge and control; an update during an open
       transfer is answered ``BUSY``; the all-zero frame is a no-op.
     - ``resets`` (each reset in each ``ring_clk`` cycle of a transfer, then
       readback)
   * - R5
     - A long core reset delayed the answer past a fixed wait, and the status
       load overwrote bits in transit for other nodes.
     - serious
     - The result is loaded only while ``ring_shift`` is low; shifted frames
       carry done = 0 and the controller polls.
     - ``ring`` (shifting during a long core reset, ``ring_out`` checked)
   * - R6
     - Asynchronously reset registers have no ASAP7 scan flop.
     - serious
     - Synchronous resets from the synchronized reset; only the synchronizer
       flops have an asynchronous clear, bypassed in ``scan_mode``.
     - scan insertion report and the scan shift simulation
   * - R7
     - M8, the SRAM supply bars and the rails all run east-west, so M8 straps
       reach neither.
     - serious
     - M9 straps reach down by via stacks, two per net over each SRAM; M8 ties
       the M9 straps together.
     - sign-off checks grid, macros and ir
   * - R8
     - The gated banks as listed left about 20% of the flops ungated.
     - serious
     - Sum and requantizer stages, enable copies, capture, score, prescale and
       control banks are gated too.
     - gated-flop count on the synthesized and final netlists
   * - R9
     - With those flops ungated, idle power reached 15% to 23% of full load.
     - serious
     - The R8 gating, no SLVT flops or clock buffers, and a full workload with
       a stated event mix.
     - three-workload power measurement on the final netlist
   * - R10
     - In scan shift the SRAM clock gates pass the clock while ``ce_in`` and
       ``we_in`` come from shifting flops, so weights are overwritten.
     - minor
     - ``ce_in`` and ``we_in`` are held low while ``scan_en`` is high.
     - scan shift simulation with SRAM contents compared
   * - R11
     - ``drained`` counted two events where three are in flight, so a write
       could meet the reads of the last event.
     - minor
     - Drained needs all three event tags empty.
     - ``stop`` (``run`` cleared at each frame cycle, then an SRAM write)
   * - R12
     - With R0 and MY orientations ``rd_out`` leaves the far end of the pin
       edge.
     - minor
     - SRAM pairs in MX and R180.
     - placed timing of the weight paths; floorplan check
   * - R13
     - A weak, late SRAM clock gate needs thousands of hold buffers.
     - minor
     - A strong clock gate at each SRAM clock pin, balanced to the column's
       weight registers.
     - clock tree run record (hold buffers, SRAM clock arrival)
   * - R14
     - ``rst_n`` falls just before a ``clk`` edge while a weight write is in
       progress. The synchronizer clears at once, so some address bits load
       0 while the write enable still loads 1, and the next edge writes a
       wrong word, possibly in another model slot.
     - serious
     - The synchronizer output passes through two plain flops on the same
       clock, and all other logic is reset from the second, so the reset also
       asserts on a clock edge.
     - ``resets`` (core reset in each cycle of a weight write, then readback
       of the neighbouring words)
   * - R15
     - A strobe one cycle late after a missing strobe advanced the crossing
       counter twice, so every later result was one too high until the next
       orbit marker.
     - serious
     - A strobe in frame cycles 1 to 13 of a frame that a wrap started
       realigns the frame without advancing the counter again.
     - ``errors`` (late strobe after a missing one)
   * - R16
     - With the strobes stopped before ``run`` is cleared, capture never
       stopped, empty events kept filling the tags and the engine never
       drained.
     - serious
     - Capture stops at the next frame start after ``run`` is cleared, whether
       a strobe or a wrap starts it.
     - ``stop`` (strobes stopped before ``run`` is cleared)
   * - R17
     - An update refused as busy while an earlier command's result was due
       could not be told apart from the result, so a dropped write looked
       successful.
     - serious
     - A separate refused bit beside the result, set by a refused update and
       returned with the pending result.
     - ``ring`` (update in the edge of a result load, update while a transfer
       is open)
   * - R18
     - With a nonzero crossing offset every orbit marker raised ``ORBIT_ERROR``,
       and a real slip to counter value 0 went unreported.
     - serious
     - At a marker the value that the counter would have taken is compared
       with the offset; the offset is always loaded.
     - ``errors`` (orbit markers with offsets 0 and 100, a real slip)
