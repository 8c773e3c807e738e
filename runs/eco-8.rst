eco-8: the router's read-back markers, and a route of the changed nets alone
============================================================================

Release 1.3's comparison is a functional ECO on release 1.2's final
database (release-5, ``eco/6_final.odb``). Its route must keep every wire
that the change does not touch, which the timing ECO could not do: read
back into a new session, the router had marked wires that it had finished
clean (eco-5, eco-6), and the timing ECO routes the whole design again
instead. The trials below ran in folders of their own on release-5's
databases, on eight threads unless the text says four.

Markers of the router's checker
-------------------------------

The 813 markers that ``drt::check_drc`` gave on a finished route come from
the checker's tiles, not from the database. The checker cuts the die into
tiles of 7 GCells (3,990 nm here). On the ORFS example ``gcd``, routed with
the flow's settings to ``Number of violations = 0``, it gave the same 5
markers in the router's own session and after ``read_db`` in a new one. One
of them is an 8 nm gap between the M3 pads of VIA34 and VIA23 on one net,
which the decoded wire covers (``M3 3960 1491 3978 1548``). The design has
181 such pad pairs, and only the one 12 nm from a tile line is marked.
Moving the GCell grid 36 nm moves the markers to other pairs, and 48 or
285 nm clears them. Three windows of release-5's routed database gave 105
markers, every one 4 to 36 nm from a 3,990 nm line. The database round trip
changes no shape, and sign-off's routing check leaves these markers out.

Markers of the router's ECO
---------------------------

The markers that the ECO's route met (1,774 to 3,380 in eco-5 and eco-6,
M1 and M2 spacing) have another cause. After ``read_db`` the router loses
the taper of the clock nets' pin vias, whose wires carry the tree's
non-default rule (double spacing), and holds those vias to the rule. This
was shown on a scratch test design outside the repository, a 10,000-cell
multiply-accumulate block routed on M2 to M7 with seed 7, with the rule on
all 31 of its clock nets. A second ``detailed_route`` in the same session
found nothing, while after ``read_db`` its first pass found 280 markers,
278 of them within 60 nm of a ``TAPER`` pin via, all 36 to 37 nm wide, the
rule's spacing:

.. list-table::
   :header-rows: 1

   * - Test design, 3 nets changed
     - Passes (markers)
     - Route time
     - Untouched nets rewired
   * - as read back
     - 280, 280, 280, 12, 0
     - 385 s
     - 79
   * - rule taken off the kept nets for the route
     - 0
     - 82 s
     - 0

Release 1.2 has 1,398 nets under the rule and 3,332 tapered pin vias.

On release-5's database the same route, with the rule taken off the 1,398
kept nets, stopped in its first pass on a pin of a net that the ECO did
not touch::

   [ERROR DRT-1231] Pin gen_column\[1\].u_column/gen_row\[7\].product\[0\]$_DFF_P_/SE does not have access point

The pin is 84 um from the nearest new cell, on ``net5551`` (a scan-enable
branch of 41 pins), and ``pin_access`` alone gives every one of the 260,549
pins an access point, this one included. The route without the rule change
stopped on the same pin, and so did one with the guides of all kept nets
cleared, which cut track assignment to the 7,000 changed wires but still
sent every tile through the first pass. Why the router finds no access for
that pin was not found. A first pass that works through every tile of the
die took 17 minutes or more in eco-6, so this route would not fit the 30
minutes that the stage is given even without the stop.

The route of the changed nets alone
-----------------------------------

``eco/threshold_eco.tcl`` edits the database and destroys the wires of the
nets whose pins changed. ``eco/special_nets.py`` then copies every other
routed net's shapes into special wiring in a scratch DEF, where the router
takes them as fixed and routes only the nets left without a wire.
``eco/splice_wires.py`` copies the routed wires into the edited database,
opcode by opcode, and every kept wire stays as it was.

The first scratch route (four threads, seven passes) ended with 14 shorts,
every one at a new cell's pin under a held M2 wire::

   violation type: Short
   	srcs: net:net3723 net:u_score/eco_4054_
   	bbox = (127.7770, 96.2280) - (127.8230, 96.2460) on Layer M2

A held wire can't make way for an access via, so the script now also
routes again the 149 kept nets with a shape on M1 or M2 over a new cell.
With them the route ended clean in 38 passes, 8 minutes of detailed routing
at a peak of 8.3 GB. One of those nets, a scan-enable branch, came out
0.1 to 0.7 ps over its 320 ps slew limit at three pins, and
``eco/threshold_finish.tcl`` moved its driver to the SLVT twin
(``place5412``, BUFx10), which keeps every wire.

Sign-off's routing check on that database still found 110 markers
between new and kept wires, and the kit's deck 18 (threshold-1): the
router's checks against special wiring leave out corner spacing and
end-of-line rules. Routing the nets of those markers again in further
rounds, with or without the kept nets around them, and routing the new
nets with double spacing did not clear them (threshold-1).
