.. ----------------------------------------------------------------------------
.. syn-01-ways.rst   First synthesis counts and the choice of WAYS
.. ----------------------------------------------------------------------------

======================================
syn-01 and syn-02: cell count and WAYS
======================================

1 Runs
======

The full RTL was synthesized at the slow corner with ``make synth`` settings (LVT, RVT and SLVT Liberty, registers kept
by name, derates counted in the layout estimate) at each accepted number of ways. syn-01 is the RTL before the
model-checked commit rules, syn-02 the RTL after them.

2 Figures
=========

The table gives the synthesized cells, registers and the area of cells and macros together.

.. list-table::
   :header-rows: 1

   * - Run
     - WAYS
     - Cells
     - Registers
     - Area (um2)
   * - syn-01
     - 3
     - 56,530
     - 17,368
     - 19,672
   * - syn-01
     - 4
     - 57,189
     - 17,367
     - 21,806
   * - syn-01
     - 5
     - 58,146
     - 17,368
     - 24,001
   * - syn-02
     - 3
     - 60,493
     - 18,498
     - 20,354
   * - syn-02
     - 4
     - 61,131
     - 18,497
     - 22,478
   * - syn-02
     - 5
     - 61,855
     - 18,498
     - 24,636

3 Decision
==========

A way adds one flow-cache and one counter SRAM but only about 700 cells, because the per-way logic is the digest
compare and the counter port. The count is set by the 512-bit data path (about 10,400 registers), the shifter's result
table and the table side's pending-insert and slot-B storage. WAYS = 3 comes nearest the 50,000 placed cells of the
estimate and is the default. Placement then adds repair and hold buffers (the pd runs give 79,000 to 87,000 logic cells
after routing), so the estimate is missed by a wide margin at every WAYS; the cell ceiling of the limits (100,000
synthesized) holds.

4 Not checked
=============

The counts are synthesis figures; per-unit counts come from synthesis of each unit alone and include port buffers.
