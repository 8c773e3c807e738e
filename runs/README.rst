Majuro-ADT runs
===============

Every run below is a flow run of the full design (``majuro_adt``, eight
SRAMs, ``clk`` at 0.891 ns) under ``build/flow``. WNS and TNS are setup at
the slow corner and hold is the worst hold slack at the fast corner, all in
ps. Up to global routing they are the flow's own estimate, and from detailed
routing on they come from extracted parasitics. The view is named where it
matters: the flow times ``scan_en`` and ``scan_mode`` free, and sign-off's
functional mode holds both at 0. Area is the standard-cell area without
taps and fill. DRC counts the router's markers, and at sign-off the
markers of the kit deck in rules that stock blocks do not break. A run that
decided something has a record of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - place-1
     - detailed placement
     - +88.2
     - 0
     - -3.3
     - not run
     - not run
     - 9278.8
   * - place-2
     - detailed placement
     - +78.4
     - 0
     - -2.3
     - not run
     - not run
     - 9278.9
   * - :doc:`cts-1 <cts-1>`
     - clock tree and repair
     - +10.8
     - 0
     - +9.9
     - not run
     - not run
     - 9837.7
   * - :doc:`cts-2 <cts-2>`
     - clock tree and repair
     - +10.8
     - 0
     - +8.7
     - not run
     - not run
     - 9848.0
   * - :doc:`grt-1 <grt-1>`
     - global route and repair
     - +1.6
     - 0
     - +10.0
     - 0
     - not run
     - 9857.3
   * - :doc:`route-1 <route-1>`
     - detailed route, fill, GDS
     - +19.9
     - 0
     - +4.4
     - 0
     - 0
     - 9857.3
   * - :doc:`eco-1 <eco-1>`
     - ECO stage, nothing to repair
     - +19.9
     - 0
     - +4.4
     - 0
     - 0
     - 9857.3
   * - :doc:`signoff-1 <signoff-1>`
     - sign-off of eco-1
     - +19.9
     - 0
     - +4.5
     - 0
     - 111
     - 9857.3

place-1 and place-2 are the same flow from synthesis: place-2 ran again
because the functional SDC changed (a flow-only setup exception from the
scan controls into ``ring_clk``), and the placer's timing-driven passes gave
a slightly different result. The clock tree runs were timed in sign-off's
functional view, and grt-1 in the flow's view, as the repair log reports
it.
