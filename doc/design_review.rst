Majuro-ADT design review
========================

The plan was reviewed before any design work by readers who had no part in it
and worked concrete cases through it. Rows R1 to R13 are the first round. Rows
R14 to R18 come from a second reading of the plan and the requirements, made
after the specification was written; each was checked against the
specification and the design and is covered by the test named. Rows R19 to
R26 come from a reading of the unit clock gates of release 1.2 (the
specification's Clocking section), given only the requirements and the
changed specification, before their RTL was written. Each was settled in the
specification first. The covering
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
       transfer is refused (interface document, Handshake); the all-zero
       frame is a no-op. The ring
       side loads the result after two samples of the acknowledge with no core
       reset seen, and keeps the request high two edges past the load, until
       the reset-state samples of the edge before the load and of the load
       edge are in; a core reset in them keeps the request high, so the core
       carries the command out again after the reset. The core reset lasts at
       least 3 ``ring_clk`` cycles.
     - ``resets`` (a ring reset in each ``ring_clk`` cycle of a transfer, a
       core reset falling in each ``clk`` cycle across a ``THRESHOLD`` write
       at 20 ns and in 12-cycle steps at 62 ns, result frame and readback);
       ``ring`` (second update in each cycle of a transfer)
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
   * - R19
     - The flow hung each SRAM gate on the tree before the delay buffers went
       in. Buffers below the weight registers' leaf gates then moved the
       registers later, so the SRAM clock's lead over them grew by the pad,
       unseen by the step that chose the net, and came out of the setup of
       every path into the SRAM.
     - serious
     - The SRAM gates are hung after the balancing, on the net that brings
       the SRAM clock nearest to the mean of its weight registers without
       passing it, at both corners. The SRAM gates carry no flops and take
       no delay buffers.
     - ``scripts/clock_report.tcl`` (fails on an SRAM clock later than its
       weight registers), clock tree run record, sign-off setup into the
       SRAMs
   * - R20
     - The hang rule allowed two nets above the weight registers' net, which
       can lie on the root tree, so an SRAM gate could hang above its
       column's unit gate and keep the column's SRAM clock running in idle.
     - minor
     - The walk up the tree stops at the column's unit gate.
     - ``scripts/clock_report.tcl`` (fails on an SRAM gate outside its
       column's unit gate)
   * - R21
     - A unit gate sees its clock earlier than its flops by the unit's tree,
       and the leaf gates on the root net lose the same lead, but the
       enables' setup budget and the new insertion delay were not derived.
     - minor
     - The budget is derived in the specification (some 450 ps for a unit
       gate at the slow corner), and the integration notes take the new
       insertion delay.
     - clock gating checks at the clock tree stage and at sign-off, clock
       tree run record
   * - R22
     - A unit-gate enable stuck at 1 changes no output, and a missing term
       shows only when the issues around it are invalid, so no testbench run
       or mutant kills either.
     - minor
     - A formal proof that every leaf enable and every change of a valid bit
       below a unit gate implies its enable, with a control that drops one
       term, and a count of the edges at each unit gate's output in the idle
       window, which must be zero.
     - ``make proofs`` (``unit_gates``), ``scripts/power_workloads.sh``
   * - R23
     - With ``scan_mode`` = 1 the core-reset term of a unit enable comes from
       the ``rst_n`` port, so in shift mode the nine unit-gate enables join
       the reset exceptions, and the recorded excepted-endpoint counts no
       longer hold.
     - minor
     - The specification says so, and the counts are taken again from the
       release 1.2 layout.
     - sign-off's timing report of release 1.2 (excepted endpoints)
   * - R24
     - The power argument gave no expected result and named no run that
       measures it.
     - minor
     - The specification gives the estimate (idle about 6% of full load) and
       the runs that measure it.
     - ``scripts/power_workloads.sh`` at the clock tree stage and on the
       final layout
   * - R25
     - The six valid bits were named in a way that did not match the stages
       of the pipeline table, which would hide a missing term.
     - editorial
     - A table names each valid bit with its cycle and the load it enables.
     - specification, Clocking
   * - R26
     - The clock tree text did not say where the valid bits on a unit gate's
       net take their delay, or what the slew limit is. A delay buffer on a
       unit gate's output would delay every branch below it.
     - editorial
     - Flops without a leaf gate above them take delay on their leaf net,
       never on a unit gate's output, and the slew limit (60 ps) is stated.
     - clock tree run record (``clk`` skew), sign-off clocks check
