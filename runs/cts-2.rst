cts-2: port registers held to the mean clock arrival
=====================================================

Sign-off requires every register on a port path of a clock to lie within
5% of its period of the clock's mean arrival at every corner, which is
44.55 ps for ``clk`` in the functional mode. In cts-1 the west capture
registers (``u_capture/beat_data``) and a few normalizer registers on scan
chain ends came out 32 to 45 ps early at the slow corner, because their
clock gates hang on the shallow branches of the tree.

``post_cts.tcl`` now finds the flops that the west and scan inputs reach,
and those that drive the east and scan outputs, by walking the netlist
through logic. Every one of them more than 25 ps early at the slow corner
gets a BUFx4 of its own on its leaf net (``insert_buffer -load_pins``),
before the SDC is read again and timing is repaired.

::

   Port registers delayed: 124 on 20 leaf nets, mean arrival 404.8 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 2659 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3530 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-2
   * - Farthest port register from the mean, slow (ps)
     - -44.8
     - +26.0
   * - Farthest port register from the mean, fast (ps)
     - -22.7
     - +11.8
   * - ``clk`` skew at the flops, slow (ps)
     - 96.3
     - 96.3
   * - Hold buffers in the database (on SRAM inputs)
     - 3239 (50)
     - 3352 (50)
   * - Setup WNS at slow, functional view (ps)
     - +10.8
     - +10.8
   * - Hold WNS at fast, functional view (ps)
     - +9.9
     - +8.7

The timing figures use placement parasitics with ``scan_en`` and
``scan_mode`` held at 0, as sign-off's functional mode does. The worst
setup path runs from a column's ``result_shift`` register to the first
hidden-layer bank, whose clock arrives 86 ps before the launching one. The
delayed registers cost about 110 more hold buffers on the west inputs. The
port skew is an estimate until sign-off measures it on the routed layout.
