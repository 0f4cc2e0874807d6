r01: first synthesis at full size
=================================

Both levels were synthesized from the complete RTL with the WC (slow)
libraries, flops mapped to DFFHQN and swapped to SDFH scan flops afterwards.
The partition was synthesized alone; the top with the eight partitions as
black boxes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - area (um2)
     - memories
   * - htf_slice (16 columns)
     - 25,802
     - 4,934
     - 53
     - 7,915 (4,494 memory)
     - 16
   * - htf_top (partitions aside)
     - 21,132
     - 4,746
     - 72
     - 7,264 (4,130 memory)
     - 6
   * - whole design
     - 227,548
     -
     -
     -
     - 134

The top's count holds 1,747 buffers and 125 tie cells. The hub alone (merge,
stub buffer, readback, track output) is about 18,500 cells, so the top is
about 3,000 cells over the plan's 18,000.

Sizing. The partition was counted at three column counts on the same RTL:
14 columns gave 22,349 cells, 16 gave 25,447 and 18 gave 28,767. Sixteen is
nearest the planned 24,000 cells, so ``NUM_COLUMNS`` stays at 16.
