eco-5: the ECO stage of release-1, and its hold-buffer path
=============================================================

The routed database of release-1 (``base/6_final.odb``) missed sign-off in
two places, which ``signoff run --only slack,electrical,clocks`` on it
showed before the ECO stage ran:

::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 8 pins over; worst u_config/gen_norm[21].u_gate/gen_x1.u_icg/SE 0.3209 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
         fail setup/func/SS: -0.004491 ns (at least 0), u_config/address[1]$_DFF_P_/QN
              to u_config/gen_algo[4].u_gate_prescale/gen_x1.u_icg/ENA; 2 of 15919 endpoints miss
   PASS  clocks       16 of 16 items passed

The setup misses are clock-gate enables. With the branches below the gates
balanced (cts-4), the enable flops are clocked later while the gates' own
clock stays where the tree builder put it, so the gating checks lost the
time that the flops gained. The slew misses are the scan-enable pins of
eight clock gates, 0.9 ps over the Liberty limit, on the net of one BUFx6f.

The hold-buffer path
--------------------

The ECO stage, as it stood, sent any setup or slew miss to repair and a new
route. It repaired the database as expected (one buffer for slew, one cell
sized up, 29 hold buffers, 31 cells in all, 64 nets changed, 34 wires
destroyed), but the router's ECO then worked through the whole die and left
the same kind of markers as eco-1:

::

   ECO: 31 cells added or resized, 64 nets changed, 34 wires destroyed
       Completing 30% with 797 violations.
       Completing 80% with 1646 violations.

A trial on rebuild-1's routed database with the buffer path forced (hold
under 8 ps sent to buffers, 4 buffers on the ``west_data`` paths) gave the
same picture in full: 1,774 markers after the first pass, all M1 and M2
spacing (637 and 1,136) and a few M2 shorts, and 1,774 again after the
first optimization pass, 17 minutes each on eight threads and 27 GB. The
router's original run on the same database ended with none, and sign-off's
routing check of that database finds none, so the markers come from the
router's ECO session itself. Their cause was not found. Both runs were
stopped, so the hold-buffer path has still not been taken to a clean route
or to sign-off.

Fix
---

The ECO stage now mends setup and slew by faster threshold voltages first,
which keep every metal shape. For setup, each combinational cell on the
failing paths moves to its fastest twin, and the swap stands if worst setup
slack rises and hold does not fall under zero. A cell that drives pins over
their slew limit moves to its fastest twin. Flops, clock gates and the
tree's buffers keep their threshold voltage. The hold swaps to the 8 ps
margin follow as before.

::

   ECO before: setup WNS -4.5 ps, setup TNS -8.5 ps, hold WNS -0.1 ps, hold TNS -0.1 ps, 8 slew and 0 capacitance violations
   ECO setup swap: u_config/_13038_ AO21x1_ASAP7_75t_R -> AO21x1_ASAP7_75t_SL
   ECO setup swap: u_config/rebuffer5737 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   ECO slew swap: place5414 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   ECO after the speed-up swaps (2 for setup, 1 for slew): setup WNS 5.5 ps, setup TNS 0.0 ps, hold WNS -0.1 ps, hold TNS -0.1 ps, 0 slew and 0 capacitance violations
   ECO round 1: 29 endpoints under 8 ps, 29 cells swapped
   ECO round 2: 11 endpoints under 8 ps, 0 cells swapped
   ECO after the swaps: setup WNS 5.5 ps, setup TNS 0.0 ps, hold WNS 2.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations

These are the flow's figures, with ``scan_en`` and ``scan_mode`` free and
the west inputs' hold budget 10 ps tighter than sign-off's. Ten of the
eleven endpoints left under the margin are ``u_capture/beat_data`` inputs at
2.9 to 7.7 ps in this view, which is 12.9 to 17.7 ps against sign-off's
budget. The eleventh is a scan input (``u_config/gen_norm[33].offset[3]``,
2.5 ps).
