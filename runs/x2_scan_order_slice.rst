x2: the partition with its scan chains ordered by clock leaf, to sign-off
========================================================================

Experiment x1 showed at the clock-tree stage that ordering the chains by
clock leaf after the tree removes about a quarter of the partition's hold
buffers. x2 takes that step through the whole partition flow and the
partition's sign-off run. It ran on a clone of commit bb24a86 with the
partition's part of the x1 step applied (the change that this record's
commit puts into the flow), from an empty build folder: ``make
slice-global-route``, then ``make slice-gds slice-views`` with
``THREADS=4 ROUTE_THREADS=4``, then ``signoff run signoff/htf_slice.toml
-j 2`` and the partition's scan shift simulation. The top is not ordered
by leaf in this step, since its route and sign-off have not been run with
it.

The step, after the tree is built and the SDC read again on it:

::

    scan chains by clock leaf: 3949 scan inputs moved
    buffers left idle by the scan order: 0

Every chain keeps its flops, both ends and its length, and the stage traces
the chains again after the reconnection and stops if they differ from the
planned order.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (flow as it was)
     - x2 (ordered by leaf)
   * - hold buffers after the tree (``hold*``, final)
     - 6,447
     - 4,924
   * - of them on scan shift hops
     - 5,284
     - 3,826
   * - placed cells
     - 33,411
     - 31,890
   * - cell area (um2)
     - 4,654.8
     - 4,538.8
   * - setup slack, func, SS (sign-off)
     - +20.8 ps
     - +29.8 ps
   * - hold slack, FF (sign-off)
     - +17.7 ps
     - +14.2 ps
   * - worst global-route layer usage
     - M3 41.3%
     - M3 41.2%
   * - ECO stage
     - one slew pin repaired, level routed again
     - nothing over its limit, no edit
   * - wire length (um, sign-off)
     - 225,994
     - 226,320
   * - power at the workload (mW, estimate)
     - 76.10
     - 76.03

The r10 column is run r10's partition, which is the same as r09's (same
commit for the flow, same stage figures).

Sign-off on x2: 27 checks passed, among them slack, electrical, clocks
(port skew), DRC, LVS, gatesim and mutants. The ``record`` check failed on
the cell area, which fell by 2.5% against the figure recorded from r09:

::

    FAIL  record       15 of 16 items passed, 0 s
            fail cell_area_um2: 4538.8, recorded as 4654.8 (within 93.1)

That is the gain of the step. The next run with ``--record`` records the
new figure. The partition's scan shift simulation passed on x2's routed
netlist:

::

    SCAN SHIFT PASS htf_slice: 4 of 4 chains, 4949 of 4949 flops, 38 s

Hold slack at FF fell from 17.7 to 14.2 ps. The hold repair works to a
25 ps margin and same-leaf hops stop at about 13.5 ps without a buffer, so
the margin left inside the partition is now set by scan hops. The top has
not been built on this partition, so flat timing, the budgets and the
assembled scan shift have not been run with it.

Over the eight partitions the step removes 12,168 placed cells (1,521
each).
