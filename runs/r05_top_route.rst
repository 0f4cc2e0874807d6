r05: top to detailed route
==========================

The top was placed on the routed partition's abstract (113.00 x 147.42 um):
channels 7.96 um, spine 21.06 um. Its clock tree runs from the south pin up
the central channel to the middle of the spine; the top's registers were
balanced to the partitions' view latency. Setup and hold were repaired at SS
and FF after the tree and after global route.

.. image:: r05_top_routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - router markers
     - cells
     - cell area (um2)
   * - placed, ideal clock
     - +3.9 / 0
     - +18.9 (SS)
     -
     - 21,995
     - 3,961
   * - clock tree
     - +6.2 / 0
     - +11.2
     -
     - 25,947
     - 4,002
   * - global route
     - +9.3 / 0
     - +15.0
     - overflow 0
     - 26,378
     - 4,037
   * - detailed route
     -
     -
     - 0
     -
     -

Detailed route took 61 minutes on 8 threads and peaked at 32.8 GB; the first
iteration left 6,564 violations and the last none. Extraction, GDS, the
whole sign-off run of the top, the flat timing across both levels and the
generated hop table of the bus plan had not run when this record was
written.
