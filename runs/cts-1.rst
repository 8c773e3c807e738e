cts-1: clock tree with the SRAM clocks on the register tree
============================================================

The first tree was built on the placed database (place-2) with the
platform's clock wire estimate replaced by M5 (``set_wire_rc -clock -layer
M5``) and with every SLVT cell held back, so that the tree builder's net
repair and dummy loads stay on LVT. Before the tree is built, each SRAM's
clock gate (``u_gate``, ICGx4 in the RTL) is disconnected from ``clk``, so
that the tree builder does not put it on its macro tree. After the tree,
``post_cts.tcl`` joins each gate to the tree net that clocks most of its
column's weight register gates, or to one of the two nets above it, and
sizes it up only where its SRAM is still late. A column's operand gates
hang on four to eight leaf nets. Column 1 stayed on the one that clocks most
of them, the other seven columns moved to a net one or two buffers above,
and no gate needed more than ICGx4.

A trial tree showed that the clock port's own driver (BUFx2 in the SDC)
spent 125 ps at the slow corner charging the wire to the root buffer in the
middle of the core (``clk (in)``, 232 ps slew). A BUFx12 at each clock
port's pin now drives that wire, which took about 65 ps off every arrival.

::

   Clock gates taken off the tree: 8
   [INFO CTS-0011]  Clock net "clk" for macros has 347 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 81 sinks.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2635 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3417 hold buffers.

``scripts/clock_report.tcl`` on the result, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial tree, port undriven
     - cts-1
   * - ``clk`` insertion at the flops, slow, late (min / mean / max, ps)
     - 420 / 474 / 536
     - 355 / 405 / 451
   * - ``clk`` insertion at the flops, fast, early (mean, ps)
     - not measured
     - 215
   * - SRAM clock minus its column's weight registers, slow (ps)
     - not measured
     - -32 to -1
   * - SRAM clock minus its column's weight registers, fast (ps)
     - not measured
     - -13 to -4
   * - Hold buffers in the database (on SRAM inputs)
     - not measured
     - 3239 (50)
   * - Farthest register on a core port path from the mean, slow (ps)
     - not measured
     - -44.8

Most hold buffers sit on scan chain paths (``SI``), which the flow times with
``scan_en`` free and a hold margin of 10 ps. Only 50 drive SRAM inputs, so
the weak, late SRAM clock gate of row R13 of the design review no longer
costs thousands of them.

The west capture registers and a few others on core port paths came out
32 to 45 ps early at the slow corner, against a sign-off bound of 5% of the
period (44.55 ps). cts-2 delays them. Insertion delay is still about 400 ps,
mostly because the ``clk`` pin sits at the east end of the north edge, far
from the tree's root. Moving the pin needs a new placement and was not
tried.
