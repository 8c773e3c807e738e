mutants-1: the three surviving mutants
======================================

Sign-off's mutant check on rebuild-1 (signoff-3) caught 28 of 30 mutants
over all modules and 19 of 20 in control logic. Three survived, and the
README took them as equivalent by reasoning alone. This run looked for a
test at the ports for each, and where there is none proved with SymbiYosys
what the mutant changes. The RTL of e6fb1b8 and sign-off's draw were left as
they are (no ``--seed``).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
   * - 9
     - ``u_config.gen_bias[30]``, clock gate
     - the gate's ``CLK`` pin inverted, so bias register 30 loads on the
       falling edge of ``clk``
   * - 31
     - ``gen_column[0].u_column``
     - ``tree_valid`` resets to 1
   * - 92
     - ``gen_column[1].u_column``
     - ``fetch_select`` inverted at its output

No test at the ports tells any of the three apart from the design, within
the specification:

- 92 swaps accumulators A and B consistently. The inverted select travels
  with its chunk through every stage, and a first chunk loads an
  accumulator before any later chunk reads it.
- 31 holds column 0's adder tree stage valid during a reset. After the
  release the column adds a stray sum and, when the chunk held in the tree
  stage was the last of a neuron, its result strobe writes one extra result
  into a buffer in the fourth cycle. The README's reasoning covers the
  stray sum but not this write. The buffer is written again before an issue
  or a score reads it.
- 9 makes bias 30 take a written value half a cycle early, so the next
  rising edge already sees it. A bias write needs the engine drained, and a
  reset clears the array pipeline at the same edge. Only a ``rst_n`` pulse
  in test mode shorter than half a ``clk`` period, far below the minimum of
  80 ns, would show it at the ports.

Proofs
------

The patches in ``tests/cases`` apply each mutation to a copy of ``rtl/``
under ``build/formal``, where the mutated module is renamed and read beside
the original. ``make -j 4 proofs`` runs ``tests/formal/prove.sh`` for each
proof and fails on anything but a pass: a counterexample, a failed
induction, a time-out after 30 minutes, a missing tool or an error. Every
proof starts from all registers at 0, and models each clock gate as the
kit's ``ICGx1_ASAP7_75t_R``, a latch that takes ``ENA`` or ``SE`` while
``CLK`` is low, ANDed with ``CLK``. One solver step is half a clock period,
and ``scan_en`` is held at 0, as sign-off holds it in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 40 20 12

   * - Proof
     - Design
     - Proved
     - Assumed
     - Method
   * - ``column_select`` (92)
     - ``adt_column``, original and mutant
     - all four outputs equal in every step, under any inputs and any
       ``rst`` sequence
     - nothing on the clock or the inputs
     - k-induction, 4 steps, z3
   * - ``column_tree_valid`` (31)
     - ``adt_column``, original and mutant
     - each result of the original comes out of the mutant in the same
       cycle with the same data, layer and group, and the mutant's only
       other result is in the fourth cycle after a reset
     - inputs change only when ``clk`` rises; after a reset each
       accumulator's first chunk is issued first
     - k-induction, 6 steps, z3
   * - ``bias_clock`` (9)
     - ``adt_config``, original and mutant
     - every output but bias 30 equal in every step, and bias 30 as each
       rising edge samples it equal to the original's sample one edge
       later
     - inputs but ``request`` and ``hold_word`` change only when ``clk``
       rises, as ``rst`` does in the functional mode
     - k-induction, 6 steps, yices
   * - ``core_schedule``
     - original ``adt_sequencer``, column 0 and ``adt_score``
     - the first-chunk order above holds; column 0 writes no result in the
       first 8 cycles after a reset; every issue that reads H1 or H2, and
       every filled event's score and comparisons, come from a result
       written since the reset whose adder tree stage was not in a drained
       cycle
     - inputs change only when ``clk`` rises; the datapath's inputs are
       free
     - PDR, unbounded

Together they cover the three mutants. For 92 the column's outputs are
equal under any inputs, so the core is too. For 31 the mutant's one extra
result lands in a buffer before the original writes any, and
``core_schedule`` shows that the buffer is overwritten before it is read,
with ``column_tree_valid`` relying on the first-chunk order that
``core_schedule`` proves. For 9 a differing bias reaches a result only when
column 6's tree stage falls in the cycle of a bias write, which needs the
engine drained, and ``core_schedule`` shows that such a result is never
read. A reset in the same cycle clears the pipeline before the requantizer
uses the bias. That last step, and the link from each module-level claim to
the core, are argued from the RTL and not proved.

Each proof also has a cover task, which reaches the cases it is about: a
result from accumulator B, the extra result of mutant 31, a write and a read
of bias 30, and in ``core_schedule`` reads of H1 and H2, a latent write, a
filled score and a result whose tree stage was in a drained cycle (step 41).
The target runs two mutations that are not equivalent, and their proofs
must fail. Inverting the select only at the requantizer fails
``column_select`` at step 3, and issuing layer 2 for empty events fails
``core_schedule`` at step 63. A bounded run of the first with the output
checks alone found the outputs apart at step 11 (``result_data`` 0x4a
against 0x7f).

::

   prove bias_clock: sby says PASS in 66 s
   prove column_select_requant: sby says FAIL in 1 s
   prove column_select_requant: PASS
   prove core_schedule_empty: sby says FAIL in 1 s
   prove core_schedule_empty: PASS
   prove core_schedule: sby says PASS in 70 s
   prove column_select: sby says PASS in 166 s
   prove column_tree_valid: sby says PASS in 499 s

``make -j 4 proofs`` took 8 minutes 19 seconds.

Testbench and sign-off
----------------------

The three testbenches now take the top's ports and instance from
``tb/majuro_adt_ports.svh``, and the main testbench has one polling loop and
no unused twin of its ring tasks. The ring server stays, because Verilator
inlines a task at every call, and calling the ring tasks from each test grew
the C++ to 110 MB. A probe that hashes every port at every edge of both
clocks gave the same value before and after the change in all ten runs.
Coverage and the mutant check ran again with
``--only coverage,mutants -j 4``, and every mutant kept its verdict.

::

   PASS  bench        14 of 14 items passed, 43 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 592 s
   all pass 93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 2 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 4 set aside)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-3)
     - After (mutants-1)
   * - Mutants caught, all modules
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Survivors 9, 31 and 92
     - equivalent by reasoning
     - 92 proved equivalent, 31 and 9 proved harmless as above
   * - Line coverage
     - 421 of 421
     - 421 of 421
   * - Branch coverage
     - 152 of 152
     - 152 of 152
   * - Simulation time of the ten runs
     - 28.0 s
     - 25.2 s

The simulation time before is that of the old testbench, measured in this
run on the same machine while other jobs ran, so the difference says little
about the change. ``scripts/reset_x.sh`` and ``scripts/scan_shift.sh``
pass with the new include on the RTL and on rebuild-1's final database.

Not checked
-----------

- Gate-level simulation was not run with the changed testbench.
- The proofs start from zeros. From a power-up state the accumulators
  differ between the original and mutant 92 until a first chunk loads them,
  which ``core_schedule`` shows always happens before use, but that case was
  not proved on its own.
- ``bias_clock`` takes ``rst`` from a flop, as in the functional mode. In
  test mode ``rst`` follows ``rst_n`` at once, and that case is argued only.
- Sign-off's mutant check does not read these proofs, so the three mutants
  still count as survivors there.
