r12: make signoff of commit a0c6b5a with the release bars
=========================================================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_RELEASE=1 RUN_NAME="run
r12"`` ran on a fresh clone of commit a0c6b5a with an empty build folder,
started at 01:08 (UTC) and ended at 05:15. The clone stood beside the
locked limits, so sign-off compared them at both levels (``LOCK PASS``).
The partition passed sign-off with the release bars. The top failed one
item of the electrical check, by 0.1 ps of slew on one pin, and passed
everything else. Every project check passed. Release 1.0 therefore waits
for another run.

Starts
------

A first start of 57a1dec at 00:58 was stopped by hand at 01:07, in the
partition's placement, when a probe of r11's routed top (below) showed that
the partition's timing view carried no slew limit on its inputs. Commit
a0c6b5a adds the limit, and the run began again from an empty folder.

The partition's inputs
----------------------

``write_timing_model`` gives a view's pins no ``max_transition``. The top
is built and signed off with the partition's view, so no repair and no
check at the top ever judged the slew into a partition. r11's flat run had
shown ``u_slice3/hold7387/A``, the buffer behind that partition's
``scan_in[0]``, at 421 ps against the 320 ps limit. Read in the top's own
session, r11's routed top has the same slew at the pin, on a 400 um wire
from ``wire8374`` (a ``BUFx24`` beside ``u_track_out``) with 63 fF of wire
and no repeater. With a copy of the views whose inputs carry the limit,
OpenSTA lists four partition pins over it:

::

    u_slice3/scan_in[0]                   320.0  421.1 -101.1 (VIOLATED)
    u_slice2/scan_in[0]                   320.0  353.3  -33.3 (VIOLATED)
    u_slice5/scan_in[0]                   320.0  353.0  -33.0 (VIOLATED)
    u_slice4/scan_in[0]                   320.0  351.5  -31.5 (VIOLATED)

From a0c6b5a both views, the partition's and the top's hand-off view, give
every input ``max_transition : 320``. In r12 the top's placement repair
buffered those nets (24 cells more than r11 after placement), and the flat
run's electrical section no longer lists a partition pin.

Partition
---------

The partition's stages gave r11's database exactly (31,890 placed cells,
same figures, same picture). Detailed route 19 minutes, 0 router markers;
the ECO stage found nothing over its limits. Sign-off with the release
bars:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS htf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its worst paths are those of r11 (``runs/r11_signoff.rst``): setup +29.8 ps
at SS (``u_vote.base2[4]`` to ``u_vote.upper3[153]``), hold +14.2 ps at FF
(``u_vote.write_address[88]`` into ``g_column[12].u_column.u_ram``), in both
modes.

Top
---

The clock tree came out differently from r11's after the small change in
placement (one level fewer on some leaves), and hold repair after the tree
inserted 3,455 buffers for 2,126 endpoints, against r11's 2,658 for 2,167.
The top has 26,495 placed cells (r11: 25,684); the cause of the larger
hold repair was not isolated. Global route, worst layer usage M2 at 16.2%
(M4 10.3%, M3 8.1%), no overflow. Detailed route 63 minutes, 0 router
markers. The ECO stage:

::

    routed, extracted, before the ECO: {SS setup} 28.8 {SS hold} 17.9 {FF setup} 303.7 {FF hold} 9.5 slew 1 capacitance 0 fanout 0
    over: slew
    edit: 2 cells added or resized
    4 nets changed and routed globally again; wires of 27255 nets taken out
    detailed route: 0 router markers
    routed, extracted, after the ECO: {SS setup} 30.8 {SS hold} 18.0 {FF setup} 305.3 {FF hold} 7.9 slew 1 capacitance 0 fanout 0
    still over: slew

The pin over the limit is ``wire8436/A``, a repeater on the scan input
``scan_in[1]``: 320.1 ps behind 55 fF of wire that runs 136 um from
``wire8437`` (``BUFx16f``). ``repair_design`` reported the violation and
made no edit, since it buffers a net by its Steiner estimate, on which this
net is short; the slew comes from the routed detour. The two cells of the
edit were hold buffers. Sign-off failed on that pin alone:

::

    FAIL  electrical   11 of 13 items passed, 60 s
            fail slew/func/SS: 1 pins over; worst wire8436/A 0.3201 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst wire8436/A 0.3201 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 62 s
    PASS  drc          3 of 3 items passed
    PASS  record       (cell area 4046.5 um2, recorded as 3989.3, within 79.8)
    SIGNOFF FAIL htf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Worst paths in sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - start
     - end
     - slack
     - what sets it
   * - func, setup, SS
     - ``u_merge.alive[0]``
     - ``u_merge.rank[14]``
     - +30.8 ps
     - the merge's ranking logic in one cycle, clock to QN 77.8 ps and an
       XNOR2 compare of 62.4 ps among its stages
   * - func, hold, FF
     - ``g_slice[3].u_cand_first.cand_q[13]``
     - ``g_slice[3].u_cand_second.cand_q[13]``
     - +7.9 ps
     - a station-to-station hop of the candidate bus, the two stations on
       the west and spine branches of the register tree
   * - shift, setup, SS
     - ``rst_n``
     - ``u_regs.g_counter[1].u_gate.u_icg``
     - +4,214 ps
     - the reset pin to a counter's clock gate in test mode, with the 10 ns
       shift clock
   * - shift, hold, FF
     - ``g_slice[3].u_cand_first.cand_q[13]``
     - ``g_slice[3].u_cand_second.cand_q[13]``
     - +7.9 ps
     - the functional path above, also timed in shift mode

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top
     - top in r11
   * - setup slack, SS
     - +29.8 ps
     - +30.8 ps
     - +29.1 ps
   * - hold slack, FF
     - +14.2 ps
     - +7.9 ps
     - +10.1 ps
   * - port skew at SS (limit 47.15 ps)
     - 32.5 ps
     - 44.4 ps (``u_regs.core_ready``)
     - 39.0 ps
   * - clock slew
     - 19.0 ps
     - 33.7 ps
     - 19.0 ps
   * - static IR drop
     - 0.52%
     - 1.48%
     - 1.94%
   * - power at the workload (estimate)
     - 76.0 mW
     - 658 mW
     - 658 mW
   * - lines and branches covered
     - 100%, 100%
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - mutants killed
     - 90.0%
     - 93.3%
     - 93.3%
   * - placed cells
     - 31,890
     - 26,495
     - 25,684

Project checks
--------------

Every project check and every bad case passed.

- Flat timing of both levels' routed netlists, every copy by its path:

  ::

      func SS: setup WNS 29.8 ps, TNS 0.0 ps, hold WNS 22.2 ps, TNS 0.0 ps
      func FF: setup WNS 290.6 ps, TNS 0.0 ps, hold WNS 7.9 ps, TNS 0.0 ps
      shift SS: setup WNS 4201.5 ps, TNS 0.0 ps, hold WNS 22.2 ps, TNS 0.0 ps
      shift FF: setup WNS 4478.3 ps, TNS 0.0 ps, hold WNS 7.9 ps, TNS 0.0 ps

  Its electrical section, which it prints without judging, lists only
  ``wire8436/A`` at 320.11 ps, the pin that the top's sign-off failed.
- Partition budgets in all eight copies: every port fits, least margin
  14.9 ps (func vote word hold).
- Bus plan: every station in the layout, longest hop 553 um (reset, reset
  synchronizer to the first station), worst hop slack 281 ps.
- Scan shift: partition 4 chains (4,949 flops), top 9 chains, assembled top
  9 chains (44,339 flops); lockstep of the eight partitions.
- Targets, the four-state simulation and its bad cases, and the cell
  breakdown (31,890 and 26,495 placed, 281,615 over the design).
- Hand-off: ``make handoff`` built all 26 files with the manifest (commit
  named ``a0c6b5a...-modified``, since the run rewrites the generated tables
  in its clone), and the read-back passed after it:

  ::

      PASS: 299 signal pins and 2 supplies agree in the LEF, GDS and netlists
      PASS: func mode, the view's port slacks lie within the tolerance of the flat run (SS 88 ps, TT 68 ps, FF 57 ps)

  The largest differences were 77.0 ps at SS, 54.8 at TT and 41.8 at FF,
  each on the hold of ``stub_in_valid``, where the view is optimistic.

The regenerated tables of r12 (cell breakdown, budgets, bus plan) are not
committed; the committed ones remain those of r11.

The fix
-------

Commits 937ddbd and da8ce37 add a step to the ECO stage: after
``repair_design``, each load within the stage's slew margin of the limit
(5%, so 304 ps) gets a ``BUFx12f`` halfway between its driver and itself.
On r12's final top only ``wire8436/A`` is in that range; the step split
``net8435`` at (427.9, 64.4) um, and the two halves read 65 and 69 ps on
their estimates. A run of that ECO stage on r12's routed top was started
after r12; a first attempt was killed for memory beside r12's sign-off.

Observations not followed up
----------------------------

- The top's hand-off timing view states a clock latency of 534.7 to
  689.9 ps at SS (rise), where r11's view, written by the same script with
  the input limit added (a trial on r11's routed top), states 329.9 to
  336.9 ps, the arrival at the partitions' clock pins. The read-back check
  passed on r12's views, but the cause of the change was not looked into,
  and the integration notes still give r10's figure.
- The top's port skew (44.4 ps, limit 47.15 ps) and FF hold slack (7.9 ps)
  are closer to their limits than in r11, with the tree that came out of
  the changed placement.

After the run
-------------

The bench runs for the reset rules and the row pairs of ``test=overflow``
were merged after r12 (56bc12b). Sign-off's checks of that bench, each in a
run of its own on r12's netlists:

::

    htf_slice  bench, mutants   PASS  90 % (at least 85), 27 of 30 caught; control 70 %, 14 of 20
    htf_slice  coverage         PASS  100 % of 189 lines, 100 % of 67 branches
    htf_slice  gatesim          PASS  24 of 24 items (synthesized and final netlists, seeds 1 to 3 and all ones)
    htf_top    gatesim          PASS  24 of 24 items

The top's bench, coverage and mutant checks with that bench ran in CI
(``.ci/run`` on 56bc12b with an empty HOME, 72 minutes beside the runs
above): bench 16 of 16, lines and branches 100% (r12: 99.6% and 99.5%),
mutants 93.3% (28 of 30), control 100%; the partition's figures there equal
those above.

Run x5: the ECO stage of da8ce37 on r12's routed top
----------------------------------------------------

x5 ran the ECO stage of da8ce37 and the final stage on r12's
``9_detail_route.odb`` with r12's partition views, in a folder of its own,
on 8 routing threads (two earlier attempts were killed for memory beside
other runs):

::

    routed, extracted, before the ECO: {SS setup} 28.8 {SS hold} 17.9 {FF setup} 303.7 {FF hold} 9.5 slew 1 capacitance 0 fanout 0
    over: slew
    edit: 3 cells added or resized
    6 nets changed and routed globally again; wires of 27254 nets taken out
    detailed route: 1 router markers
    routed, extracted, after the ECO: {SS setup} 29.2 {SS hold} 20.0 {FF setup} 308.8 {FF hold} 11.1 slew 0 capacitance 0 fanout 0

Sign-off's timing checks of that top, in a run of their own (``--only
slack,electrical,parasitics,corners,clocks``), all passed: setup +29.2 ps,
hold +11.1 ps, port skew 44.1 ps, and ``wire8436/A`` at 242.3 ps (the worst
slew is now 283.2 ps, at ``u_vote_hub.vote_word_q[49]``).

The detailed route left one marker, which r12's ECO route (the same
database, edit and thread count, less the split) did not:

::

    violation type: Metal Spacing
        srcs: net:VSS net:net8064
        bbox = (491.5440, 139.8770) - (491.5620, 139.8910) on Layer M3

Sign-off's DRC was not run on x5. The ECO stage reports markers but does
not repair them, so a whole run can end on one; this is open.
