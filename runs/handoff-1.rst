handoff-1: hand-off views of rebuild-1 and their check
=======================================================

``make handoff`` ran on rebuild-1's signed-off database
(``eco/6_final.odb``, signed off as signoff-3) and wrote the views into
``build/handoff``. Each corner took three OpenROAD sessions with only that
corner's libraries loaded: one for parasitics and the timing model, and one
for each mode's SDC. The views took about 7 minutes, the check that follows
them 135 s, and the target ended with ``check_views: PASS`` and exit status
0 after 9 min 19 s. ``make check-views`` ran once more after a small change
to the check's probe constraints and gave the same 33 passes in 132 s; the
lines below are from that run.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``majuro_adt.gds``
     - copy of ``eco/6_final.gds``
   * - ``majuro_adt.lef``
     - abstract: outline, 213 signal pins on M4 (west, east) and M5 (north),
       ``VDD`` and ``VSS`` on the M9 straps, M1 to M7 obstructed in full,
       M8 obstructed only where the grid has shapes
   * - ``majuro_adt_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the functional mode, derated as signed off
   * - ``majuro_adt.v``
     - netlist without tap and fill cells, the same as ``eco/6_final.v``
   * - ``majuro_adt_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics, the same as the flow's ``eco/6_final.spef`` apart from the
       date in the header
   * - ``majuro_adt_func_CORNER.sdc``, ``majuro_adt_shift_CORNER.sdc``
     - each mode's constraints as the timer resolved them at that corner

The ASAP7 extraction rules hold one process corner, so the three SPEF files
are one extraction. The fakeram_256x64 has a typical view only, which
sign-off and these models use unchanged at every corner with the SDC's 10%
derate on its arcs.

Timing models
-------------

``write_timing_model`` gave wrong models in three ways, and the hand-off
session works around each. The SDC's ``set_driving_cell`` on every input,
the clock included, would enter every arc, so the SDC is read with that
command and the port delays turned into no-ops, and the written constraints
(``work/model_constraints_CORNER.sdc``) are checked to hold none of them.

The timer also leaves out ``set_timing_derate``. Its models are nominal,
whereas sign-off derates cells and wires by 5% and the SRAM by 10%. The
session therefore times every port of the model from an ideal edge of its
clock, with the derates and without uncertainty, and replaces the model's
constraints with those figures. Each clock-to-output table is shifted so
that it gives the timed figure at the SDC's load of 5 fF plus the model's
own pin capacitance, which the timer adds to the load. 670 values were
replaced at each corner. The timer's own models are kept in ``work/`` as
``majuro_adt_CORNER_nominal.lib``.

Liberty holds one delay for each arc, and the timer writes the late one.
The fast model carries the early clock-to-output instead, for hold at the
top, and the slow and typical models the late one. Use the slow model for
setup and the fast model for hold. The library's ``comment`` names the
edge.

The reset inputs carry a recovery arc against the tree (``rst_n`` -294.3,
-218.5 and -174.2 ps at slow, typical and fast), timed without the SDC's
891 ps bound, which ignores clock latency and can't be written into the
model. The insertion delays (``min_clock_tree_path`` and
``max_clock_tree_path``, for ``clk`` 274.6 and 379.7 ps at slow, 170.0 and
227.5 ps at fast) are the timer's nominal figures.

Abstract and SDC
----------------

``write_abstract_lef -bloat_occupied_layers`` covers every used layer in
full, M8 and M9 included, which would close the top's routing over the
macro. The session takes M8 and M9 from a second abstract written with
``-bloat_factor 1`` and drops the shapes that are supply pins. M8 then keeps
9,408 rectangles (the ring and the via pads under the M9 straps, 1.9% of the
outline) and M9 none beyond its 52 pin shapes.

The port budgets refer to the register nearest the mean clock arrival, which
differs by corner, so each mode has one SDC for each corner. In all six the
reference pins are those of sign-off's own ``effective.sdc`` for the same
mode and corner (``u_capture/beat_data[97]$_DFF_P_/CLK`` for ``clk`` at
fast, for instance). In shift mode that holds only because the sequential
libraries are read from copies without the clock gates' ``when`` condition
(``work/asap7sc7p5t_SEQ_*``). With the kit's files, OpenSTA passes no clock
through an ICG cell whose SE is held at 1, and a development run picked
``u_config/sticky[3]$_SDFF_PP0_/CLK`` at slow where sign-off has
``gen_column[0].u_column/gen_row[0].weight[3]$_DFF_P_/CLK``.

The check
---------

``scripts/check_views.sh`` runs after the views and reads them as an
integrator would. It prints a PASS or FAIL line for each item and exits
non-zero on any failure, including a session that stops before its last
line.

.. list-table::
   :header-rows: 1

   * - Item
     - Read against
   * - ``gds``
     - the signed-off GDS, byte for byte
   * - ``sdc MODE CORNER text``
     - no ``source``, environment variable, installed path or helper call
   * - ``lef``
     - the database, read with the LEF in one OpenROAD session: size, pin
       names, directions and use, every pin rectangle and layer, sides
       (``west_*`` W, ``east_*`` E, the rest N), M1 to M7 covering the
       block's content, M8 and M9 at most 50% obstructed, supply pins on M9
   * - ``netlist``
     - the database's ports, directions and instance count of each cell
   * - ``spef CORNER``
     - ``report_parasitic_annotation`` in OpenSTA; each driver without
       parasitics must drive no load
   * - ``sdc MODE CORNER read``
     - OpenSTA with the netlist: read, written back, and the same commands
   * - ``liberty CORNER``
     - the model as ``u_macro`` in ``tests/cases/handoff_top.v``, against
       the flat netlist with that corner's SPEF

For the model, both the flat netlist and the top are timed with the SDC's
clocks, uncertainty, case analysis and loads, and every clocked port is
given a zero delay against its own clock at the port, without driver. The
flat timing also takes the SDC's derates. The SDC's own port budgets can't
be used, because they refer to registers inside the macro and would bring
clock reconvergence into the flat timing only. The check compares setup and
hold slack on the rising and the falling edge of each input, and for the
outputs setup at slow and typical and hold at fast, as each view serves.
The tolerance is 1 ps: both sides are OpenSTA and the model is written to
10 fs, so any larger difference is a fault of the view. The two scan
controls (held by case analysis) and the 12 unread ``west_data`` bits are
left out, as are the resets, whose SDC delay names no clock.

::

   check_views: lef size: PASS, 234.792 x 119.88 um, database 234.792 x 119.88 um
   check_views: lef pin names: PASS, 215 pins, database 215
   check_views: lef pin shapes: PASS, every signal pin's layer and rectangle as in the database
   check_views: lef pin sides: PASS, west_* W, east_* E, the rest N
   check_views: lef pin layers: PASS, 42 on M5 N, 39 on M4 E, 132 on M4 W
   check_views: lef obstructions M1-M7: PASS, each layer covered in full
   check_views: lef obstructions M8-M9: PASS, obstructed share M8 1.9%, M9 0.0%, at most 50%
   check_views: lef supply pins: PASS, VDD 26 shapes on M9, VSS 26 shapes on M9, as in the database
   check_views: netlist ports: PASS, 213 ports, names and directions as in the database
   check_views: netlist instances: PASS, 75092 instances of 165 cells, each count as in the database
   check_views: spef slow: PASS, 75287 nets, 494 drivers without parasitics (494 drive no load), 0 partly annotated
   check_views: sdc func slow read: PASS, 654 commands, written back unchanged
   check_views: liberty slow ports: PASS, 668 port figures in 24 groups, worst difference 0.00 ps, tolerance 1.0 ps
   check_views: liberty typical ports: PASS, 668 port figures in 24 groups, worst difference 0.00 ps, tolerance 1.0 ps
   check_views: liberty fast ports: PASS, 668 port figures in 24 groups, worst difference 0.00 ps, tolerance 1.0 ps
   check_views: 33 items passed, 0 failed, in 132 s
   check_views: PASS

The 494 drivers without parasitics are the open outputs of 466 clock-tree
dummy loads, 16 unused tie cells and the 12 unread inputs.

Model against flat timing
-------------------------

The timer's own models were timed in the same top with the check's top step
(``MODEL_FILE=build/handoff/work/majuro_adt_CORNER_nominal.lib``). Every
difference is in the top's favour, so those models would have hidden slack
losses at the top.

.. list-table::
   :header-rows: 1

   * - Corner
     - Timer's model, worst
     - Timer's model, input hold
     - Hand-off model, worst
   * - slow
     - +33.98 ps (``ring_shift`` setup)
     - +24.58 ps (``scan_in``)
     - 0.00 ps
   * - typical
     - +25.36 ps (``ring_shift`` setup)
     - +17.76 ps (``scan_in``)
     - 0.00 ps
   * - fast
     - +39.01 ps (``scan_out`` hold)
     - +13.92 ps (``west_data``)
     - 0.00 ps

At fast, the ``west_data`` hold slack that sign-off measured at +3.5 ps
would have read about 13.9 ps better at the top, and the outputs' hold 23 to
39 ps better, from the missing derates and the late clock-to-output.

Spoiled views
-------------

``make check-views-spoiled`` copied the views to ``build/handoff-spoiled``,
renamed the abstract's pin ``ring_in`` and stretched ``east_valid``, dropped
the first net from the slow SPEF, put the timer's nominal model in place of
the slow one, eased one hold constraint of ``west_strobe`` in the fast model
by 20 ps, removed one instance from the netlist and made the typical shift
SDC source ``/opt/signoff/sdc.tcl``. The check failed on each:

::

   check_views: sdc shift typical text: FAIL, 1:source /opt/signoff/sdc.tcl
   check_views: lef pin names: FAIL, 215 pins, database 215, missing ring_in, not in the database ring_in_spoiled
   check_views: lef pin shapes: FAIL, differ from the database: east_valid
   check_views: netlist instances: FAIL, 75091 instances of 165 cells, differ: BUFx2_ASAP7_75t_R 3650 (database 3651)
   check_views: spef slow: FAIL, 75287 nets, 495 drivers without parasitics (494 drive no load), 0 partly annotated, loaded nets without parasitics: u_config\/_13501__17/L
   check_views: liberty slow ports: FAIL, 668 port figures in 24 groups, worst difference 33.98 ps, tolerance 1.0 ps, over in east_algo, east_crossing, east_score, east_valid, ring_in, and 19 more
   check_views: sdc shift typical read: FAIL, 655 commands, written back otherwise
   check_views: liberty fast ports: FAIL, 668 port figures in 24 groups, worst difference 20.00 ps, tolerance 1.0 ps, over in west_strobe
   check_views: 25 items passed, 8 failed, in 132 s
   check_views: every spoiled view failed

Not checked
-----------

- The GDS is compared with the signed-off file only. No DRC or LVS ran on
  the abstract against it.
- The models are compared at the SDC's load and with an ideal input edge.
  Their setup and hold constraints are scalars, so a slow driver at the top
  adds delay in the macro's first stage that the model doesn't show. In a
  development run with the SDC's BUFx2 driver on both sides, the flat setup
  slack of some scan and ring inputs was 11 to 14 ps worse than the top's.
- Hold against the slow and typical models and setup against the fast model
  at the outputs are not valid uses of the views and were not compared.
- The reset recovery arcs and the insertion-delay arcs are not compared,
  and the insertion delays are not derated.
- Shift mode has no timing model. Time it flat with the netlist, SPEF and
  shift SDC, reading the sequential libraries without the clock gates'
  ``when`` condition as described above.
- The models declare ``VDD`` and ``VSS`` as plain inputs, without
  ``pg_pin`` groups.
- The abstract carries no antenna values, so nets into the macro are not
  covered by the top's antenna check.
- The fakeram_256x64 figures at slow and fast rest on its typical view.
