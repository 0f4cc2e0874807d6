r09: make signoff from a clean checkout, with the ECO stage at both levels
=========================================================================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_RECORD=--record`` ran on a
fresh clone of commit 07ca855, its build folder empty at the start. The RTL
is that of the freeze (bec9714).

The partition's ECO stage found one slew miss and stopped twice in the
router (DRT-1231, below). Each time the stage was fixed, the clone was moved
to the fix (e1b8cc0, then bb76c45; both change only ``flow/common/eco.tcl``)
and ``make signoff`` was started again in the same folder. Every stage is
stamped by the content of its inputs, so the stages before the partition's
ECO were kept and everything from there on ran on bb76c45. Nothing was built
by hand or copied in.

Changes since r08:

- Partition global route: repair aims 30% under the slew limit and 20%
  under the capacitance limit (r08's working-tree partition s5 had two data
  pins at 328 and 326 ps against 320 at SS).
- Top clock tree: port registers whose leaf lags the mean clock arrival by a
  tree level (25 ps) or more take their clock from higher up (r08: the
  register-file counters 52 ps after the mean against 47).
- Both levels end with the ECO stage on the routed, extracted database.

.. image:: r09_slice_final.png
   :width: 240

The partition after the ECO stage's route, supply straps hidden: the column
memories in two tiers (grey), logic cells (blue), scan flops (green), the
port registers (orange) and the pins along the south edge (red).

Partition
---------

The partition's extracted slew still had one pin over the limit after the
route, ``_34296_/Y`` at 320.25 ps against 320 (s5: 326.4): the same memory
write-address inverter, whose net repair at global route did not take up
even with the wider margin. The ECO stage repaired it:

::

    routed, extracted, before the ECO: {SS setup} 13.1 {SS hold} 54.1 {FF setup} 125.0 {FF hold} 17.6 slew 1 capacitance 0 fanout 0
    over: slew
    edit: 38 cells added or resized
    57 nets changed and routed globally again; wires of 34442 nets taken out
    detailed route: 0 router markers
    routed, extracted, after the ECO: {SS setup} 20.8 {SS hold} 54.0 {FF setup} 124.7 {FF hold} 17.7 slew 0 capacitance 0 fanout 0

The first two versions of the stage routed only the changed nets. Both
stopped in the router's second iteration on a pin of an untouched net that
had no access point, first ``u_scan.g_level[2].node[278]$_DFF_P_/SI``, then,
after that net was unrouted and the route run again,
``u_scan.g_column[1].next_qualified_q[2]$_SDFF_PN0_/D``. Neither pin lay
next to an edited cell. The stage now routes every signal net again along
its guides after an edit (21 minutes for the partition on 8 threads).

The partition's whole sign-off run gave SIGNOFF PASS, with its figures
recorded in ``runs/signoff.csv``:

::

    SIGNOFF PASS htf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - setup slack, func, SS (ps)
     - +27.7
     - +20.8
   * - hold slack, func, FF (ps)
     - +15.8
     - +17.7
   * - port skew, func, SS (ps, limit 47.15)
     - 56 (fail)
     - 35.4
   * - clock slew at TT (ps, limit 60)
     - pass
     - 18.6
   * - worst data slew at SS (ps, limit 320)
     - pass
     - 266.2
   * - static IR drop (%)
     - 0.48
     - 0.47
   * - placed cells
     - 33,503
     - 33,411
   * - power at the workload (mW, estimate)
     - 76.1
     - 76.1

``lock`` is not applicable in the clone, whose folder has no copy of the
locked limits beside it; the limits themselves equal the locked ones.

Top
---

.. image:: r09_top_final.png
   :width: 480

The top after the ECO stage's route, supply grid hidden: the partitions
(lilac), the hub's stub-buffer memories (blue), the vote and candidate
stations (red), signal routes on M4 and M5 (blue) and on M6 and M7 (brown),
and the notch (hatched).

The clock-tree stage lifted 14 leaves of port registers (the register-file
counters and one readback capture register, 61 to 70 ps after the mean
arrival on estimated wires). On the routed, extracted top, a measurement
of the port registers' clock arrivals at SS with the functional SDC (the
same measurement on r08's routed top gives 54.16 ps for
``u_regs.g_counter[5].count[0]``, which is sign-off's figure there) found
the latest at 38.7 ps after the mean (``u_stub_in.in_end``) and the earliest
35.2 ps before it, against 47.

Extraction showed one hold miss at SS, which the router's estimate had not:
the stub input ``stub_in_data[63]`` into ``u_stub_in.in_end``, -11.4 ps. The
input's delay counts from the mean clock arrival at the registers, which
fell from 668 ps on estimated clock wires to 610 ps extracted, so the input
arrives earlier against a register that lags the mean. The ECO stage
repaired it with 13 hold buffers and routed the top again (64 minutes on
8 threads):

::

    routed, extracted, before the ECO: {SS setup} 33.2 {SS hold} -11.4 {FF setup} 312.6 {FF hold} 0.6 slew 0 capacitance 0 fanout 0
    over: SS hold
    edit: 13 cells added or resized
    24 nets changed and routed globally again; wires of 26420 nets taken out
    detailed route: 0 router markers
    routed, extracted, after the ECO: {SS setup} 31.6 {SS hold} 22.0 {FF setup} 299.8 {FF hold} 9.9 slew 0 capacitance 0 fanout 0

.. list-table::
   :header-rows: 1

   * - top, flow figure
     - r08
     - r09
   * - setup WNS at SS (ps)
     - +25.6
     - +31.6
   * - hold WNS at SS / FF (ps)
     - +20.2 / +6.2
     - +22.0 / +9.9
   * - router markers
     - 0
     - 0
   * - placed cells
     - 25,860
     - 25,680
   * - cell area (um2)
     - 3,999
     - 3,988

The top's whole sign-off run started at 09:47 (UTC) with 8 cores, beside the
project's own checks, and was cut off by the end of the session before drc,
routing, rtl, levels, goals and record had ended. Those checks were run
again on the same databases in a run of their own (``signoff run
signoff/htf_top.toml --only drc,routing,rtl,levels,goals -j 4``):

::

    PASS  rtl          6 of 6 items passed, 253 s
    PASS  routing      6 of 6 items passed, 544 s
    PASS  drc          3 of 3 items passed, 2854 s
            note: 307454 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        0 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...

The goals read figures that the size and bench checks measure, which that
partial run left out, so it could not judge them, and the top's figures
were not recorded. Every other check of the top passed on r09.

Project checks
--------------

Run beside the top's sign-off run; those that had ended when this was
written:

- Scan shift through every chain: partition (4 chains, 4,949 flops), top
  (9 chains, 4,747 flops), assembled top (9 chains, 44,339 flops), pass.
- Lockstep of the eight partitions in the assembled routed netlists, pass.
- Bus plan: every station in the layout; longest hop 628 um routed (reset
  synchronizer to the first station), worst hop slack 232 ps.
- Targets (utilization, channels, spine, ports, abstract layers, SLVT
  share), four-state reset simulation, pass.
- Every bad case of these checks failed as it should.
- Cell breakdown: failed on the top, ``instances in no class: 1``
  (``clone8425``, an AND2x2 that setup repair cloned at placement). The
  script counted only buffers as repair cells. It now counts gate clones as
  repair cells too, and run by hand on r09's final databases it wrote
  ``doc/cell_breakdown_table.rst`` (292,968 placed cells over the design).
  The r09 run's own cell-breakdown step stays a failure.
- Flat timing of both levels' routed netlists, every partition copy by its
  path: func setup +20.8 ps at SS, hold +9.9 ps at FF; shift hold +22.0 ps
  at SS and +9.9 ps at FF; pass.
- Partition budgets on the flat run: every port of every copy fits, least
  margin 14.5 ps (func cand_data hold). Tables ``doc/bus_plan_table.rst`` and
  ``doc/partition_budgets_table.rst`` regenerated from r09.

Top sign-off checks passed by the time of this record: size, placement,
structure, design, equiv, grid, crossings, parasitics, electrical, slack,
corners, lvs, clocks, constrained, exceptions, sdc, bench, macros, coverage,
gatesim, power, ir, mutants. Still running: drc, routing, rtl; the check of
the levels, the goals and the record follow them.
