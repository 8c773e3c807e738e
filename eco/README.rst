Threshold ECO
=============

These files make the inclusive algorithm thresholds (``score >=
THRESHOLD[i]``) as a functional ECO on release 1.2's routed database. They
are not part of the build or of CI. They run at commit 37339c5, where the
Makefile includes ``eco/eco.mk`` and has the ``threshold-*`` targets, on the
database of a ``make flow-all`` of release 1.2 (commit bc994b7).

* ``threshold.patch``, written by ``make_patch.sh``: the RTL, model, cases
  and testbench of release 1.2 with the inclusive comparison;
  ``relocate_copy.py`` points a patched copy at itself.
* ``eco.mk``: synthesis of the patched copy, the cone, the edit, the route,
  the check and the finish, and the sign-off and measurement targets of the
  copy (``signoff/majuro_adt_threshold.toml``).
* ``threshold_cone.tcl``, ``threshold_eco.tcl``, ``special_nets.py``,
  ``threshold_route.tcl``, ``splice_wires.py``, ``threshold_check.tcl``,
  ``threshold_finish.tcl``, ``apply_swaps.py`` and ``threshold_util.tcl``:
  the stages, in that order.

Their one trial on release 1.2's database, threshold-1, is recorded in
``runs/threshold-1.rst`` and ``runs/eco-8.rst``. It left 110 routing markers
and 18 markers of the kit's deck between wires that the ECO routed and kept
ones, which stand in ``signoff/pending`` as items of the ECO's configuration.
The layout built from the current RTL is a new run of the whole flow, and the
patch and the ECO have not been applied to it.
