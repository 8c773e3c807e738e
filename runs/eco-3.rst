eco-3: threshold-voltage swaps for hold margin, trial on route-2
=================================================================

Route-2 signed off with +0.9 ps of hold slack at FF. Flat timing at the top
can read hold inside a block some 4 to 6 ps worse than the block alone, so
the ECO stage (``flow/scripts/eco.tcl``) now raises hold slack under
``ECO_HOLD_MARGIN`` without new wiring: each cell that drives a short path,
launching flops included but no clock-tree cell, moves to a slower threshold
voltage of the same footprint (SLVT to RVT or LVT, LVT to RVT) where every
path through it keeps 20 ps of setup slack, worst setup slack stays at 20 ps
or more and worst hold slack does not fall. Negative hold slack still goes
to hold buffers and a new route, a path that has not routed clean (eco-1).

Trials ran on route-2's routed database (``base/6_final.odb``) in a scratch
folder, with the flow's SPEF at both corners, as the stage runs in the flow.

Two faults in the first drafts, found on these trials and fixed before the
commit:

- Clock buffers appeared among the candidates, because a path's pins
  include its launch clock. Swapping a tree buffer took setup to -898 ps.
  Cells that drive a clock net are now left out.
- After a flop was swapped and swapped back, the timer's incremental update
  left worst setup slack stale by some 900 ps, while ``report_checks`` gave
  the right figure. The stage now times in full after each swap
  (``sta::delays_invalid``), and times the result again on freshly read
  parasitics; it stops with FLW-951 if setup then falls under the guard.

::

   ECO before: setup WNS 28.2 ps, setup TNS 0.0 ps, hold WNS 1.7 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   ECO round 1: 9 endpoints under 6 ps, 9 cells swapped
   ECO left under the margin: u_capture/beat_data[78]$_DFF_P_/D, 4.2 ps
   ECO after the swaps: setup WNS 28.2 ps, setup TNS 0.0 ps, hold WNS 4.2 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations

At a margin of 6 ps the stage swapped five input buffers and four flops.
The result went through the final report and GDS, and ``signoff run
--only parasitics,electrical,slack`` on it gave hold +3.5 ps at FF in both
modes, with setup unchanged at +28.2 ps at SS. Every path left under 6 ps
starts at a ``west_data`` port and ends in ``u_capture/beat_data``; the
worst path between registers is +9.0 ps (``u_ring/hold_word[65]`` to
``u_ring/frame[65]``), where route-2 had +4.8 ps. Sign-off read the port
paths 0.7 to 0.8 ps worse than the flow did.

At a margin of 8 ps, the value the flow now uses, the stage swapped 48
cells (input buffers and flops) in about six minutes, and only four port
paths stayed under 8 ps (4.2, 6.8, 7.3 and 7.9 ps in the flow's view);
setup stayed at +28.2 ps. That trial was not run through sign-off; the
full rebuild signs off with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - margin 6 ps
     - margin 8 ps
   * - Cells swapped
     - none
     - 9
     - 48
   * - Flow's setup WNS at SS (ps)
     - +28.2
     - +28.2
     - +28.2
   * - Flow's hold WNS at FF (ps)
     - +1.7
     - +4.2
     - +4.2
   * - Sign-off hold at FF (ps)
     - +0.9
     - +3.5
     - not run
   * - Sign-off setup at SS (ps)
     - +28.2
     - +28.2
     - not run

The last port path, ``west_data[84]`` to ``u_capture/beat_data[78]``,
already runs through three RVT buffers, so no swap is left for it; its
slack is against the port budget for hold, a minimum input delay of 0 ps
at the mean clock arrival (Majuro-ADT interface, section Timing at the
ports).
