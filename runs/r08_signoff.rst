r08: both levels from a clean checkout by make signoff
=======================================================

``make signoff THREADS=4`` ran on a fresh clone of commit 99172c7, its build
folder empty at the start. It built the partition from the RTL to GDS and its
timing views, then the top to GDS beside the partition's whole sign-off run,
then the top's whole sign-off run beside the project's own checks. Nothing
was built by hand or copied in. The RTL is that of the freeze (bec9714).

Changes since r06 (partition) and r07 (top):

- Partition port budgets raised to what the routed top of r07 gave its hops
  in all eight placements, with margin (``doc/partition_budgets.rst``).
- Top grid: M7 pitch a twelfth of the partition column pitch, so that a VDD
  and VSS pair of straps stands over the middle of each partition; M8 and
  M9 four times as dense; the M2-to-M7 stacks with a 78 nm cut pitch for the
  kit's V6 spacing rule. Sign-off's drop analysis of r07 had read 5.2%; with
  the top's layers made ideal one at a time, M8 held 1.8 points and the
  partitions' M6 pins between the M7 straps 3.2. The drop of each column
  pair followed the distance from the partitions' middle to the nearest M7
  strap (0.9 um in the west pair, up to 4.3 um further east), which points
  to the solver feeding a partition's pins near their middle; that is read
  from these figures, not from the solver's source. The same analysis of the
  new grid at the floorplan read 1.43% on each net.
- Top flow constraints: the reset inputs get shift mode's arrival, so that
  hold repair covers them (r07: presetn, -2.6 ps at FF in shift mode).
- Top global route: repair aims 30% under the slew limit (r07: 362 ps
  against 320 after extraction on long hub nets; r08 repaired 56 nets with
  81 buffers there).
- Top clock tree: the readback capture gate, whose 297 registers lagged the
  hub's median gate by 83 ps, takes its clock three levels further up.
- Top sign-off configuration: each partition's ``scan_in[0]``, which the
  layout feeds from the end of a top chain, is held at 0 in the comparison
  with the RTL, as ``scan_en`` is.

.. image:: r08_top_final.png
   :width: 480

The top after detailed routing (M9 straps drawn over the partitions).

.. image:: r08_slice_final.png
   :width: 240

The partition after detailed routing.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - router markers
     - cells
     - cell area (um2)
   * - partition, detailed route, extracted
     - +28.6 / 0
     - +52.2 / +14.5
     - 0
     - 33,503
     - 4,651
   * - top, clock tree
     - +11.1 / 0
     - +28.2 / +11.7
     -
     - 25,751
     - 3,982
   * - top, global route
     - +12.5 / 0
     - +35.4 / +15.0
     - overflow 0
     - 25,860
     - 3,999
   * - top, detailed route, extracted
     - +25.6 / 0
     - +20.2 / +6.2
     - 0
     - 25,860
     - 3,999

The partition's detailed route took 25 minutes on 8 threads, the top's 60
minutes on 8 threads (peak 22.4 GB).
The top's ECO stage found no negative hold slack and made no edit.

Sign-off
--------

Both runs are ``signoff`` 1.6d, whole, from ``make signoff``.

Partition: SIGNOFF FAIL, 26 checks passed, one failed. The failure is port
skew at SS: 33 of 99 port registers, the vote word's input registers, 56 ps
after the mean clock arrival of 312 ps, against 47 ps (TT 41 ps and FF 33 ps
pass). Every other check passed, among them slack (setup +27.7 ps, hold
+15.8 ps), DRC, LVS, IR drop (0.48% VDD, 0.47% VSS), gatesim, coverage
(100% of lines and branches), mutants (90%, control 70%) and the recorded
figures (within 2% of r06's).

Top: SIGNOFF FAIL, 25 checks passed. Open on the pending list: port skew at
SS (``u_regs.g_counter[0].count[14]``, 52 ps against 47 ps, 1 of 178 port
registers) and the recorded figures (no row yet). Failed: the check of the
levels, since the partition's run failed; and the pending row for routing,
which had nothing left to hold (no router marker). Passed, among others: DRC
(258 rules, no marker), LVS, equivalence and RTL (with each partition's
``scan_in[0]`` held at 0), slack in both modes at SS, TT and FF (setup
+25.6 ps, hold +2.2 ps), electrical (no slew over the limit), IR drop (1.45%
VDD at a hub clock buffer, 1.73% VSS), power 658 mW at TT, gatesim, bench,
coverage (99.6% of lines, 99.5% of branches) and mutants (93%, control
100%).

Own checks (``make signoff-checks``): flat timing passes in both modes at SS
and FF (func setup +25.6 ps, hold +6.2 ps at FF; shift hold +6.2 ps at FF);
scan shift passes through every chain of the partition (4 chains, 4,949
flops), the top (9, 4,747) and the assembled top (9, 44,339); lockstep
passes (81,835 vote words and 8,982 candidate rows at every copy in the same
cycle, records as the RTL's); the bus plan's stations are all in the layout
(longest hop 602 um routed, worst hop slack 264 ps); the targets pass
(utilization 52.5% placed, channels 7.96 um, spine 21.06 um, SLVT 0%); the
four-state runs pass. Each ``-bad`` case failed as it should. The budget
check failed before checking a port: its SDC reader took the new minimum
delay of -20 ps for an option. With that fixed (commit 36b2474) it passes
on this run's flat timing, least margin 14.1 ps, and still fails on the
tightened vote word case in all eight copies.

The whole of ``make signoff`` took about 4 hours 15 minutes on 15 cores
(the partition 40 minutes, the top's build 100 minutes beside the
partition's sign-off of 89 minutes, the top's sign-off 2 hours beside the
own checks), with CI running beside it for its first hour.

After r08
---------

A first fix of the partition's port skew hung a port register that lags the
mean clock arrival on a net higher up the tree (commit 85c9f3d). Built with
it in the working tree (not a clean checkout), the partition read no port
register more than 40 ps off the mean after extraction (own sta script),
setup +19.2 ps and hold +16.8 ps in the flow; its whole sign-off run passed
port skew, but failed the clock slew at TT (the 33 registers at 118 ps,
against 60) and the slew limit on two data pins at SS (place2247/A 356.7 ps,
place2250/Y 354.6 ps, against 320).

The flow now lifts the leaf buffer of such registers instead (commit
ca60fce), so that a buffer still drives them. On the same placement, at the
clock tree with estimated wires, five leaf buffers with the 33 registers
took their input three levels up. The partition built with it in the working
tree (not a clean checkout) routed with no marker, setup +6.2 ps and hold
+16.6 ps (FF) in the flow. Its whole sign-off run (signoff 1.6d, 84
minutes) passed 26 checks, clocks among them (port skew and clock slew at
every corner), and slack, DRC, LVS, IR drop, equivalence, gatesim, bench,
coverage, mutants and the recorded figures. Electrical failed on two data
pins over the slew limit at SS (_34342_/Y 327.9 ps, _34296_/Y 326.4 ps,
against 320 ps), now a row of the pending list; the run also flagged the
pending row of the port skew it no longer missed, which has been removed.
With the pending list as it stands the run's verdict would be OPEN, not
PASS. The top has not been built on that partition.
