release-3: trial of release 1.2 from a clean clone
==================================================

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in a clean clone of
95d7ffe with ``build/`` empty, on eight threads, from 12:49. It was stopped
in the ECO stage's second pass to land the work, so it gave no sign-off
verdict. Its flow inputs are those of the release candidate. The proofs of
the same commit were run beside it, and ``bias_clock`` failed there (see
below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min 35 s
     - 71,048 cells before placement
   * - floorplan and placement
     - 4 min 27 s
     - as cts-5
   * - clock tree
     - 3 min 44 s
     - as cts-5 B2d: 1,291 balancing buffers, 783 hold buffers, setup
       +7.8 ps after repair
   * - global route
     - 3 min 42 s
     - no overflow; 10 buffers on 5 nets for slew; setup +0.9 ps (a
       column's unit-gate enable), hold +10.1 ps
   * - detailed route
     - 1 h 36 min
     - 21,538 markers after the first pass, 0 after the last; 371,006 um
   * - final report (flow's extraction)
     - 2 min 29 s
     - setup +3.0 ps, hold -7.2 ps (TNS -15.7 ps), 11 slew violations
   * - ECO pass 1 (``eco_route``)
     - about 1 h 34 min
     - 61 threshold-voltage swaps, 23 hold buffers, the design routed again
       from its guides: 21,057 markers after the first pass, 0 after the
       last; hold +8.0 ps on its own figures
   * - ECO pass 2 (``eco``)
     - stopped
     - see below

What the flow's hold repair leaves
----------------------------------

The hook's repair after the tree and the global route's repair held every
path to the flow's 10 ps margin on placement and global-route parasitics.
On the routed and extracted database the worst hold slack was -7.2 ps.
After ECO pass 1's swaps, 33 endpoints stayed under the 8 ps margin::

  ECO left under the margin: u_capture/beat_data[42]$_DFF_P_/D, -1.8 ps
  ...
  ECO left under the margin: u_config/gen_bias[40].value[13]$_DFF_P_/SI, 1.5 ps
  ECO left under the margin: u_score/latent[59]$_DFF_P_/SI, 6.2 ps

29 of them are capture registers of the ``west_*`` ports (24
``beat_data`` bits, ``beat_valid``, ``filled``, ``orbit``, ``strobe``),
which the flow already asks 10 ps more hold of, and came out up to 17 ps
short of its target. The other four are scan shift paths inside the core
(1.5 to 7.2 ps). So the ECO needed hold buffers and a new route, as in
release-2 (10 buffers there). A flow margin of 18 ps in place of 10 was
tried on cts-5's placement and took 3,364 hold buffers against 783 at the
clock tree stage, and was not taken.

ECO pass 2
----------

Pass 2 read pass 1's final report and found setup at -9.0 ps, where pass 1
had closed at +3.0 ps on its own figures (the same disagreement as in
release-2), hold at +6.5 ps and 32 slew violations::

  Pin                                   Limit   Slew  Slack
  u_config/_08300_/A2                   320.0  331.7  -11.7 (VIOLATED)
  u_config/_12887_/B                    320.0  331.5  -11.5 (VIOLATED)
  ...
  u_config/_10243_/A2                   320.0  321.6   -1.6 (VIOLATED)

All are loads of configuration decode nets, up to 3.7% over the limit. The
clock trim made five swaps and took the ``clk`` spread from 49.8 to 43.9 ps
on the flow's extraction, and two setup swaps took setup to +3.9 ps. One
slew swap left 31 violations, whose drivers the swaps may not touch, so the
stage ran the flow's slew repair, which added a buffer, and began to route
the whole design again. The run was stopped there.

The flow repaired slew without a margin (a listed weakness since release
1.0). The failing loads all hang on one net of 89 loads,
``u_config/net3955``, driven by a BUFx10 across the band where the
configuration registers sit, which the global route's estimate kept under
the limit. On cts-5's placement the global route's repair was run again
with a margin: at 10% it buffered 8 nets (16 buffers) but not this one, and
at 25% it buffered 35 nets (69 buffers, +0.1% area), this one among them
(61 loads left on a BUFx16f), with setup and hold unchanged (+0.9 and
+10.1 ps). e08f321 sets ``SLEW_MARGIN = 25`` for the placement and global
route repairs, and the ECO stage's own slew repair, which works on
extracted figures, runs without it.

Proofs at 95d7ffe
-----------------

``make proofs`` in the clone passed ``column_select`` and
``column_tree_valid``, and ``bias_clock`` failed in its base case: the
unit gate shuts the configuration's clock between commands, which the
proof of the mutant's inverted bias clock did not allow for. 697f8a9
reworked that proof (a reset that finds the unit gate shut, the clock gates
as flip-flops from zero, a new control), and ``make proofs`` passed all ten
items on main after it.

Not reached: sign-off, the own measurements on the final layout, the
hand-off views.
