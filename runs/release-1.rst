release-1: release 1.0 from a clean checkout
=============================================

release-1 ran in a fresh clone of the repository, with ``build/`` an empty
folder and eight threads for the flow. The clone moved forward twice while
the run went on, and each step ran at the commit named here:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
   * - ``make flow-all`` to the routed database (``base/6_final.odb``)
     - 5ecc891
     - 2 h 5 min, 1 h 44 min of it in detailed routing (25.8 GB)
   * - ``make flow-eco``, the ECO stage, its report and GDS
     - 5d860f5
     - 13 min
   * - ``make signoff-run SIGNOFF_FLAGS="--record -j 7"``
     - c590148
     - 29 min
   * - ``signoff run signoff/majuro_adt.toml --release``
     - c590148
     - 29 min
   * - ``make measure``, ``make handoff``
     - c590148, 5d860f5
     - 15 min, 11 min

The flow's inputs ahead of the ECO stage are the same at all three commits
(``git diff --stat 5ecc891 c590148`` lists no change in ``flow/config.mk``,
the flow hooks other than ``eco.tcl``, the constraints, the RTL or its file
list). The ECO script changed because the routed database missed setup on
two clock-gate enables and slew on eight scan-enable pins, and the ECO's
repair path through the router did not converge (eco-5). ``make measure``
stopped once at 5d860f5, because the clock-gate model pattern missed the
``ICGx8DC`` that the SRAM gates were sized to, and passed at c590148. The
sign-off with ``--record`` and the one with ``--release`` ran side by side on
the same results, so that the release run's record check read the figures
that the other had written.

::

   Clock balance round 1: flops at 296.4 to 422.1 ps, 274 delay buffers added
   Clock balance round 2: flops at 403.3 to 443.3 ps, 14 delay buffers added
   Scan neighbours on one leaf net: 2662 before, 5973 after ordering
   [INFO RSZ-0046] Found 386 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 722 hold buffers.
   [INFO GRT-0018] Total wirelength: 481761 um
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 369470 um.
   ECO after the swaps: setup WNS 5.5 ps, setup TNS 0.0 ps, hold WNS 2.5 ps, hold TNS 0.0 ps, 0 slew and 0 capacitance violations
   signoff run signoff/majuro_adt.toml --record -j 7 --out build/signoff/majuro_adt
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/majuro_adt.toml --release -j 7 --out build/signoff/release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS majuro_adt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clock tree
----------

``scripts/clock_report.tcl`` on the final layout, with the final SPEF at both
corners, against rebuild-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - rebuild-1
     - release-1
   * - ``clk`` insertion at SS, mean (ps)
     - 364.1
     - 377.4
   * - ``clk`` skew at SS (ps)
     - 98.0
     - 53.3
   * - ``clk`` skew at FF (ps)
     - 47.9
     - 31.3
   * - ``ring_clk`` skew at SS (ps)
     - 23.9
     - 106.0
   * - Port registers, farthest from the mean at SS (ps)
     - +25.5
     - +16.6
   * - SRAM clocks ahead of their weight registers at SS (ps)
     - 3.4 to 31.3
     - 38.5 to 61.1
   * - Clock tree buffers, gates and loads
     - 1,842
     - 2,079
   * - Clock network power, full workload (mW)
     - 4.798 (power-1)
     - 5.626

The skew stays over the 44.55 ps aimed for. The tree read 39.3 ps on
placement parasitics after balancing (cts-4) and 53.3 ps once routed and
extracted: the balancing buffers and the branches below the gates are
judged on the placement estimate of M5 wires, while the router puts the
clock on M4 to M7. What holds the figure up is the spread between the
balanced branches after routing, not the tree builder's upper tree, which
now reaches every gate within about 20 ps. The next attempt would balance
again on the global route's parasitics. ``ring_clk`` lost its balance
because its ungated flops are no longer delayed by the tree builder (the
earliest, ``u_ring/request`` and the reset synchronizers, at 106 ps behind
three buffers); at a 20 ns period this costs nothing at sign-off.

Hold buffers
------------

By the endpoint of each chain of hold buffers (``scripts/clock_report.tcl``;
a scan path counts by where the two flops' clock paths part):

.. list-table::
   :header-rows: 1

   * - Class
     - rebuild-1
     - release-1
     - Cause and fix
   * - scan, under different gates
     - 2,954
     - 188
     - the 5% derate on clock paths that part near the root; chains ordered
       along the tree (cts-4)
   * - scan, under one gate
     - 24
     - 1
     - as above
   * - scan, from a port or buffer
     - 16
     - 13
     - scan inputs against the 0 ps port budget
   * - flop data
     - 123
     - 117
     - short functional paths, west capture registers among them
   * - logic
     - 264
     - 340
     - short paths through logic into flops and clock gates
   * - SRAM inputs
     - 50
     - 0
     - SRAM clocks now 38 to 61 ps ahead of their weight registers
   * - all
     - 3,431
     - 659
     -

The full workload's cell power rose from 20.844 mW (rebuild-1, measured
again in power-1) to 21.604 mW: 0.83 mW more in the clock network from the
288 balancing buffers, against fewer hold buffers in the logic.

Sign-off figures
----------------

From the ``--release`` run; both sign-off runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (rebuild-1)
     - release-1
   * - Setup WNS at SS (ps)
     - +28.2
     - +5.5, ``u_config/address[1]`` into a clock-gate enable
   * - Hold WNS at FF (ps)
     - +3.5, ``west_data``
     - +2.8, ``scan_in[4]`` into a scan input; +8.0 between registers
   * - Clock pin slew (ps)
     - 40.3
     - 42.6
   * - ``clk`` port register skew at SS (ps)
     - 23.9
     - 18.0
   * - IR drop VSS / VDD
     - 1.20% / 0.98%
     - 1.20% / 0.93%
   * - Power in the IR analysis (mW)
     - 72.5
     - 73.3
   * - Cell area (um2)
     - 9,855.7
     - 9,679.6
   * - Wire length (um)
     - 352,220
     - 369,470
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC windows, markers outside stock rules
     - 58 of 288, 0
     - 58 of 288, 0

Setup lost 23 ps: the balanced branches clock the enable flops of the
clock gates later while the gates' own clock stays early, so the gating
checks are now the worst paths. The west capture registers no longer set
the worst hold; the worst is a scan input from its port at the ports' 0 ps
budget, which the swaps could not slow.

Workload power
--------------

``scripts/power_workloads.sh`` at the typical corner, final SPEF:

::

   power_workloads: workload  cells mW  switching  internal  leakage  clock
   power_workloads: full     21.604      39.7%     59.1%     1.1%  26.0%
   power_workloads: fill     16.645      39.3%     59.1%     1.5%  29.1%
   power_workloads: idle      3.169      33.2%     55.5%    11.4%  83.0%
   power_workloads: idle is 14.7% of full (at most 15%), fill is 77.0% of full (at most 80%)

The SRAMs' own power from their typical-only view is 23.673 mW in the full
workload, 17.784 mW in fill and 1.031 mW (leakage) in idle. Idle rose from
11.2% to 14.7% of full, because the clock network, which runs in idle too,
grew by the balancing buffers while the full load's logic power stayed.

Hand-off
--------

``make handoff`` wrote every view from the final database and its check
passed (``check_views: PASS``; LEF size, pins, layers and obstructions as in
the database, 72,560 instances in the netlist, every loaded net annotated in
each SPEF, each Liberty model within 0.00 ps of flat timing at its corner).

Not run or not met
------------------

The ``clk`` skew target is not met (above). The ECO hold-buffer path was
not run to a clean route (eco-5). ``make proofs`` was run at a1ee408, not
in this clone.
