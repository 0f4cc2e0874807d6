x1: scan chains ordered by clock leaf after the tree (experiment)
=================================================================

The chains are stitched by place after global placement, before the clock
tree exists, so about half the shift hops join flops on different leaves of
the tree, and hold repair pays for those hops at about twice the rate of a
same-leaf hop. This experiment reordered every chain after the tree was
built and measured the hold buffers that the clock-tree stage's own repair
then added. It ran the clock-tree stage of r08 (commit 99172c7) from r08's
placed databases, once as it stands and once with the reorder step, with 4
threads. The flow does not contain the step: it was tried while run r09 was
building, and goes into the flow only after a full run shows its routed and
extracted figures.

Step
----

- Each chain keeps its flops, its scan input and output and its first and
  last flop (the partition's scan port budgets and the top's rule that no
  chain ends on a synchronizer's first stage rest on them).
- The other flops are grouped by the cell that drives their clock pin (a
  leaf buffer, or a clock gate where no buffer follows it). A leaf's flops
  are consecutive, walked nearest-neighbour by place. The next leaf is the
  nearest one, with a penalty of 2 um for each ps that it is clocked later
  than the current leaf at FF, so that a hop between leaves launches late
  and captures early.
- Each SI is reconnected to the QN net of the flop before it, as the stitch
  stage does, so every chain keeps its length and its inversion.
- repair_design follows with the placement stage's margins, since rewired
  hops that placement had buffered broke slew at the top (24 violations, up
  to 471 ps, without it).

A chain check compared each database's chains with those of the placed
database (every flop on one chain, same ends, lengths, flop sets, no fork or
loop). It passed on every variant, and failed on two damaged copies (one
flop swapped between chains, a loop of six flops).

Figures
-------

Clock-tree stage, estimated wires:

.. list-table::
   :header-rows: 1

   * - figure
     - partition, r08
     - partition, reordered
     - top, r08
     - top, reordered
   * - hold buffers
     - 6,407
     - 4,874
     - 2,881
     - 1,839
   * - of them on scan hops
     - 5,729
     - 4,151
     - 1,626
     - 466
   * - same-leaf hops (their hold buffers)
     - 2,567 (2,097)
     - 4,340 (3,451)
     - 2,705 (77)
     - 4,076 (105)
   * - hops between leaves (their hold buffers)
     - 2,378 (3,632)
     - 605 (700)
     - 2,033 (1,549)
     - 662 (361)
   * - placed cells after the stage
     - 33,152
     - 31,685
     - 25,751
     - 24,709
   * - setup WNS at SS, hold WNS at FF (ps)
     - 0.9, 4.1
     - 5.9, 2.6
     - 11.1, 11.7
     - 11.1, 11.9
   * - QN to SI hop length (um)
     - 9,058
     - 10,441
     - 10,767
     - 11,169

TNS stayed 0 at both corners, and slew, capacitance and fanout violations
were as in r08's stage. Over the whole design (eight partitions and the top)
the step would remove about 13,300 placed cells.

In the partition the gain is capped by the same-leaf hops. Their hold slack
without a buffer (about 13.5 ps at FF) lies under the partition's 25 ps
repair margin, so each still takes about 0.8 buffers whatever the order.

Not run and open
----------------

- Nothing ran past the clock-tree stage: routing, hold repair at global
  route, extraction and sign-off of a reordered design are not measured.
- repair_design crashed (signal 11) in the same session after nets had been
  destroyed (the reorder's removal of idle buffers, the top's port-register
  lift). The trial avoided it by ordering the steps: the reorder before the
  lift at the top, and the removal of idle buffers after repair_design.
- The gate-level scan shift check traces the chains from the routed netlist,
  so it needs no change; the chain file that the stitch stage writes would
  no longer show the final order.
