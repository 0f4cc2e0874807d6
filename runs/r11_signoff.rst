r11: make signoff of commit 648ea79, resumed on d2e05a7
======================================================

``make signoff THREADS=4 ROUTE_THREADS=8`` ran on a fresh clone of commit
648ea79 with an empty build folder, started at 17:50 (UTC). 648ea79 adds
the partition's scan order by clock leaf and the hand-off steps to r10's
flow, so r11 is the first run of both in one ``make signoff``. The top
failed sign-off on two hold misses that its ECO stage had not seen. The
cause was fixed in d2e05a7, and the run was resumed on that commit in the
same folder. r11 is therefore not a run of one commit from a clean
checkout, and the release waits for one.

Starts
------

The same folder was started four times. No file of the clone was changed
by hand, and the stages are stamped by the content of their inputs, so each
start kept what the one before had built.

.. list-table::
   :header-rows: 1

   * - start (UTC)
     - commit
     - why it stopped
   * - 17:50
     - 648ea79
     - Stopped by hand in the partition's detailed route at 18:14, because
       the run had been started with a raised OOM score, meant for side
       jobs, and would have been the first process killed for memory.
   * - 18:14
     - 648ea79
     - Started with ``SIGNOFF_RECORD="--record --release"``, which sign-off
       refuses ("CI and releases compare figures with the record; write it
       in a run of your own"). Stopped at 18:41, with the top in placement.
   * - 18:41
     - 648ea79
     - ``SIGNOFF_RECORD=--record``. The partition passed; the top's sign-off
       failed hold (below). Stopped at 20:15 during the top's sign-off.
   * - 20:15
     - d2e05a7
     - Ran to the end. The partition's ECO and final stages ran again (their
       scripts changed) and gave the same database; the top went on from
       its ECO stage.

Partition
---------

The clock-tree stage ordered the four scan chains by clock leaf (each chain
keeps its flops, ends and length). Detailed route 18 minutes, 0 router
markers. The ECO stage found nothing over its limits:

::

    routed, extracted, before the ECO: {SS setup} 29.8 {SS hold} 52.2 {FF setup} 126.9 {FF hold} 14.2 slew 0 capacitance 0 fanout 0
    nothing over its limit: no edit

Global route, worst layer usage M3 at 41.2% (M2 25.0%, M5 19.3%), no
overflow. Placed cells 31,890 (r10: 33,411).

The partition's whole sign-off run gave SIGNOFF PASS twice (at the third
start, and again at the fourth with the same figures), recorded in
``runs/signoff.csv``:

::

    SIGNOFF PASS htf_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst paths in sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - start
     - end
     - slack
     - what sets it
   * - func, setup, SS
     - ``u_vote.base2[4]``
     - ``u_vote.upper3[153]``
     - +29.8 ps
     - the vote's bin arithmetic in one cycle, clock to QN 85.2 ps, a
       placement buffer of 57.2 ps and a MAJ of 52.4 ps among its stages
   * - func, hold, FF
     - ``u_vote.write_address[88]``
     - ``g_column[12].u_column.u_ram``
     - +14.2 ps
     - the write address into a column memory, clock to QN 34.7 ps, with
       the memory's clock pin reached from the same leaf branch
   * - shift, setup, SS
     - ``word[49]``
     - ``scan_out[2]``
     - +3,995 ps
     - the 10 ns shift clock, against an output budget of 4.5 ns
   * - shift, hold, FF
     - ``u_vote.write_address[88]``
     - ``g_column[12].u_column.u_ram``
     - +14.2 ps
     - the functional path above, also timed in shift mode

Top, on 648ea79
---------------

The top was built on that partition. Detailed route 59 minutes, 0 router
markers. The ECO stage read the top as clean and made no edit:

::

    routed, extracted, before the ECO: {SS setup} 27.5 {SS hold} 11.9 {FF setup} 307.8 {FF hold} 4.6 slew 0 capacitance 0 fanout 0
    nothing over its limit: no edit

Sign-off's slack check failed on three items:

::

    FAIL  slack        33 of 36 items passed
            fail hold/func/SS: -0.003213 ns (at least 0), stub_in_valid to u_stub_in.in_valid$_DFF_P_/D
            fail hold/shift/SS: -0.003213 ns (at least 0), stub_in_valid to u_stub_in.in_valid$_DFF_P_/D
            fail hold/shift/FF: -6.8e-05 ns (at least 0), rst_n to u_reset_sync_core.sync_stage1$_DFF_P_/D

The port budgets count from the mean clock arrival at the registers, which
the SDC measures when it is read and fixes as a reference register. The ECO
and final stages read the SDC before the extracted parasitics, so the mean
came from estimated clock wires, and the stub inputs were timed from
``u_regs.g_counter[5].count[0]`` (early clock arrival 588.0 ps at SS), where
sign-off, reading the SDC after its parasitics, takes
``u_stub_in.in_tag[0]`` (572.8 ps). The input was thus 15.2 ps later in the
flow than in sign-off. Loaded in sign-off's order, SS alone, the same routed
top gives sign-off's figures exactly (-3.21 ps and, at FF alone, -0.07 ps).
With both corners loaded, as the ECO stage loads them, it gives -2.86 and
-0.38 ps, since one reference serves both corners there; the stage's 10 ps
hold margin covers that difference.

Commit d2e05a7 reads the SDC after the parasitics in both levels' ECO and
final stages. r10 had passed with the same order because its reference pick
happened to fall close to sign-off's.

Top, resumed on d2e05a7
-----------------------

The ECO stage then saw both misses, added 20 hold buffers and one slew
buffer, and routed the top again (0 router markers):

::

    routed, extracted, before the ECO: {SS setup} 27.5 {SS hold} -2.9 {FF setup} 326.2 {FF hold} -0.4 slew 0 capacitance 0 fanout 0
    over: SS hold, FF hold
    edit: 21 cells added or resized
    36 nets changed and routed globally again; wires of 26412 nets taken out
    detailed route: 0 router markers
    routed, extracted, after the ECO: {SS setup} 29.1 {SS hold} 22.2 {FF setup} 257.6 {FF hold} 8.1 slew 0 capacitance 0 fanout 0

Global route, worst layer usage M2 at 15.9% (M4 10.4%, M3 7.9%), no
overflow.

Worst paths in sign-off's timing reports:

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - start
     - end
     - slack
     - what sets it
   * - func, setup, SS
     - ``u_merge.alive[5]``
     - ``u_merge.rank[22]``
     - +29.1 ps
     - the merge's ranking logic in one cycle, clock to QN 81.5 ps and an
       XNOR2 compare of 64.4 ps among its stages
   * - func, hold, FF
     - ``u_stub_buffer.write_data[48]``
     - ``u_stub_buffer.g_memory[2].u_sram.u_macro``
     - +10.1 ps
     - the write data into a stub-buffer memory; the memory's clock pin is
       reached after the launching flop's on the hub tree
   * - shift, setup, SS
     - ``rst_n``
     - ``u_regs.g_counter[3].u_gate.u_icg``
     - +4,157 ps
     - the reset pin to a counter's clock gate in test mode, with the 10 ns
       shift clock
   * - shift, hold, FF
     - ``u_stub_buffer.write_data[48]``
     - ``u_stub_buffer.g_memory[2].u_sram.u_macro``
     - +10.1 ps
     - the functional path above, also timed in shift mode

Of the two misses on 648ea79, ``rst_n`` into the reset synchronizer now
reads +23.5 ps in shift mode at SS, and no hold path of the top is under
+30.1 ps at SS in functional mode.

The top's whole sign-off run gave SIGNOFF PASS, recorded in
``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 134 s
    PASS  drc          3 of 3 items passed, 3246 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS htf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top
   * - setup slack, SS
     - +29.8 ps
     - +29.1 ps
   * - hold slack, FF
     - +14.2 ps
     - +10.1 ps (func and shift)
   * - port skew at SS (limit 47.15 ps)
     - 32.5 ps
     - 39.0 ps
   * - clock slew (ps)
     - 19.0
     - 19.0
   * - static IR drop
     - 0.52%
     - 1.94%
   * - power at the workload (estimate)
     - 76.0 mW
     - 658 mW
   * - lines and branches covered
     - 100%, 100%
     - 99.6%, 99.5%
   * - mutants killed
     - 90.0%
     - 93.3%
   * - placed cells
     - 31,890
     - 25,684

The locked limits are not beside the clone, so sign-off's lock check was not
applicable at either level. ``signoff lock`` on the working checkout of
648ea79 gave ``LOCK PASS``.

Project checks
--------------

Every project check and bad case of the resumed run passed except flat
timing, which failed on one path, and the hand-off read-back, which ran
before its views existed and passed when run again after them.

- Flat timing of both levels' routed netlists, every copy by its path:

  ::

      func SS: setup WNS -1.3 ps, TNS -1.3 ps, hold WNS 30.1 ps, TNS 0.0 ps
      FAIL: negative slack
      func FF: setup WNS 234.5 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
      shift SS: setup WNS 4140.9 ps, TNS 0.0 ps, hold WNS 30.1 ps, TNS 0.0 ps
      shift FF: setup WNS 4509.0 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps

  The failing path is ``stub_in_valid`` into ``u_stub_in.in_valid``, the
  path whose hold the ECO stage mended. The ECO put five hold buffers on it
  (``hold11223``, ``hold11224``, ``hold11237`` to ``hold11239``, about
  300 ps at SS) for a miss of 2.9 ps. In the flat run the input delay counts
  from ``g_slice[3].u_cand_first.cand_q[26]`` (late clock arrival 684.9 ps),
  the reference that the SDC's mean-arrival measurement takes in the flat
  netlist, where the partitions' registers count too. The top's sign-off
  and its flow see the partitions through their timing view, so the mean
  covers the top's own registers only, and the reference is
  ``u_stub_in.in_tag[0]`` (early arrival 572.8 ps, about 633 ps late). The
  stub input thus has about 50 ps less setup room in the flat run than in
  any timing that the flow repairs against:

  ::

      684.9 ^ g_slice[3].u_cand_first.cand_q[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1109.9 ^ input external delay
     1169.6 ^ hold11237/Y (BUFx2_ASAP7_75t_R)
     1231.8 ^ hold11223/Y (BUFx2_ASAP7_75t_R)
     1295.4 ^ hold11238/Y (BUFx2_ASAP7_75t_R)
     1340.4 ^ wire6024/Y (BUFx12f_ASAP7_75t_R)
     1392.1 ^ hold11239/Y (BUFx2_ASAP7_75t_R)
     1463.9 ^ hold11224/Y (BUFx2_ASAP7_75t_R)
     1483.0 ^ u_stub_in.in_valid$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1481.7   data required time
       -1.3   slack (VIOLATED)

  The repair in the ECO stage timed its new nets by wire-load models (its
  log warns ``EST-0027 no estimated parasitics. Using wire load models``), so
  each new buffer counted for little more than its own delay, and it went
  on to five where the routed ones give 50 to 72 ps each. No fix has been
  made or run. The ECO stage's repair needs wire estimates for the nets that
  it makes, and either the top's budgets must count from one reference in
  every view or the repair on the top's inputs must keep the flat run's
  setup room.

- The flat run's electrical section, which the check prints and does not
  judge, shows ``u_slice3/hold7387/A`` at 421 ps of slew against the 320 ps
  limit. That buffer takes the partition's ``scan_in[0]`` from its pin (r10
  showed the same on ``u_slice2``, at 456 ps). Each level passes its own
  electrical check, the partition with the input transition of its SDC.
- Partition budgets in all eight copies: every port fits, least margin
  14.0 ps (func vote word hold).
- Bus plan: every station in the layout, longest hop 627 um (reset, reset
  synchronizer to the first station), worst hop slack 251 ps.
- Scan shift: partition 4 chains (4,949 flops), top 9 chains (4,747),
  assembled top 9 chains (44,339 flops). Every bad case failed as it should,
  the rewired scan input with ``FAIL chain 2: forks after 592 flops``.
- Lockstep of the eight partitions in the assembled routed netlists.
- Targets (utilization, channels, spine, ports, abstract layers, SLVT
  share), the four-state simulation and its bad cases, and the cell
  breakdown (31,890 placed in the partition, 25,684 at the top, 280,804 over
  the design, table regenerated in ``doc/cell_breakdown_table.rst``).
- Hand-off views: ``make handoff`` built all 26 files with the manifest
  (commit named ``d2e05a7...-modified``, since the run had already
  rewritten the record and the generated tables in its clone). The
  read-back check started beside it under make signoff's two jobs, found
  the views missing and failed. Commit a4f8a12 runs it after the other
  checks. Run by hand in the same folder afterwards (``make
  handoff-check handoff-check-bad``), it passed on r11's views, and both bad
  cases failed as they should:

  ::

      PASS: 299 signal pins and 2 supplies agree in the LEF, GDS and netlists
      PASS: func mode, the view's port slacks lie within the tolerance of the flat run (SS 87 ps, TT 68 ps, FF 57 ps)
      names check failed as expected: FAIL: 1 of the LEF signal pins missing in the netlist ports: track_out_data_5
      timing check failed as expected: FAIL: 425 port slacks of the view disagree with the flat run (tolerance FF 57 ps)

The run took about 4 hours 40 minutes of wall time over its four starts
(17:50 to 22:30 UTC).
