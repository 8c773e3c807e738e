Trial synthesis and column count
================================

The first synthesis of the full RTL, with ``COLUMNS`` = 8, was run with the
flow settings of ``flow/config.mk`` (hierarchical, LVT, RVT and SLVT, no adder
map, ``-noabc``) at the RTL and flow of commit ff92966.

.. code-block:: text

   69764 1.42E+04 cells
   Chip area for top module '\majuro_adt': 14176.695580
     of which used for sequential elements: 2148.567120 (15.16%)

Of the 14,177 um2, 5,617 um2 are the eight SRAMs, so the standard cells take
about 8,560 um2. The estimate in the plan was about 47,000 cells and 7,500 um2.
The difference is mostly the scan-ready flops (about 7,500 against 6,400) and
the small cells that the delay-oriented mapping uses for the multipliers and
adder trees.

Decision
--------

.. list-table::
   :header-rows: 1

   * - Columns
     - Cells (synthesis)
     - Distance from 50,000
   * - 8
     - 69,764 (measured)
     - +19,764
   * - 12
     - about 95,000 (a column is 5,936 cells at this synthesis; four more columns
       and their biases and enable copies add about 25,000)
     - about +45,000

Eight columns come nearest, so ``COLUMNS`` stays at 8, one ``fakeram_256x64``
each. Twelve columns would also miss the locked size ceiling of 100,000 cells
once placement adds buffers. The cell count stays within the ceiling with 30%
to spare.
