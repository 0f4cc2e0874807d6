r10: make signoff of commit 8630d71 from a clean checkout
=========================================================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_RECORD=--record`` ran on a
fresh clone of commit 8630d71 with an empty build folder, started at 11:43
(UTC). The flow is that of r09 after its two ECO fixes (r09 resumed on
bb76c45, and 8630d71 changes only the cell-breakdown script and documents
since), so r10 is r09 in one run. Every stage came out with r09's figures.

At 13:41 the top's detailed route was killed by the kernel for want of
memory (20 GB resident, with a CI run and a second partition sign-off run
started beside it on the same machine). Nothing else had failed. The run was
stopped and ``make signoff`` started again at 13:45 in the same folder with
the same command. The stages are stamped by the content of their inputs, so
the partition's stages were kept, the partition's sign-off run started
again from the beginning, and the top went on from its global route. No
file of the clone was changed, and nothing was built or copied by hand.

Partition
---------

Same as r09. The ECO stage repaired the one slew pin (``_34296_/Y``,
320.25 ps against 320) and routed the partition again, with 0 router
markers:

::

    routed, extracted, before the ECO: {SS setup} 13.1 {SS hold} 54.1 {FF setup} 125.0 {FF hold} 17.6 slew 1 capacitance 0 fanout 0
    over: slew
    routed, extracted, after the ECO: {SS setup} 20.8 {SS hold} 54.0 {FF setup} 124.7 {FF hold} 17.7 slew 0 capacitance 0 fanout 0

Global route, worst layer usage M3 at 41.3% (M2 25.2%, M5 18.3%), no
overflow.

The partition's whole sign-off run gave SIGNOFF PASS, recorded in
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
     - ``u_vote.write_data[15]``
     - ``g_column[15].u_column.u_ram`` (``wdata_in[63]``)
     - +20.8 ps
     - a chain of six BUFx6f repeaters (68 to 105 ps each) that carries the
       write data to all 16 column memories, and the memory's write clock,
       which arrives at 250 ps against the launching flop's 353 ps
   * - func, hold, FF
     - ``u_vote.upper3[2]``
     - ``u_vote.write_address[2]``
     - +17.7 ps
     - a register-to-register hop of the vote pipeline on one leaf, clock to
       QN 28.4 ps
   * - shift, setup, SS
     - ``word[49]``
     - ``scan_out[2]``
     - +3,988 ps
     - the 10 ns shift clock, against an output budget of 4.5 ns
   * - shift, hold, FF
     - ``u_vote.upper3[2]``
     - ``u_vote.write_address[2]``
     - +17.7 ps
     - the functional hop above, also timed in shift mode

Top
---

The top was built on that partition with r09's figures. Global route,
worst layer usage M2 at 15.8% (M4 10.3%, M3 7.9%), no overflow. After the
detailed route and extraction the ECO stage found the same hold miss at SS
as in r09, on the stub input ``stub_in_data[63]`` into
``u_stub_in.in_end``, repaired it with 13 hold buffers and routed the top
again (64 minutes on 8 threads, 0 router markers):

::

    routed, extracted, before the ECO: {SS setup} 33.2 {SS hold} -11.4 {FF setup} 312.6 {FF hold} 0.6 slew 0 capacitance 0 fanout 0
    over: SS hold
    routed, extracted, after the ECO: {SS setup} 31.6 {SS hold} 22.0 {FF setup} 299.8 {FF hold} 9.9 slew 0 capacitance 0 fanout 0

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
     - +31.6 ps
     - the merge's ranking logic in one cycle (1,457 ps arrival with the
       clock), clock to QN 87.5 ps and an XNOR2 compare of 63 ps among its
       stages
   * - func, hold, FF
     - ``u_stub_buffer.write_address[4]``
     - ``u_stub_buffer.g_memory[3].u_sram.u_macro``
     - +9.9 ps
     - the write address into a stub-buffer memory through one hold buffer;
       the memory hangs on the same hub tree (``clk_tap_hub``) as the
       launching flop, and its clock pin is reached later
   * - shift, setup, SS
     - ``rst_n``
     - ``u_regs.g_counter[3].u_gate.u_icg``
     - +4,187 ps
     - the reset pin straight to a counter's clock gate in test mode, with
       the 10 ns shift clock
   * - shift, hold, FF
     - ``rst_n``
     - ``u_reset_sync_core.sync_stage1``
     - +9.5 ps
     - the reset pin's input delay (351 ps from the mean clock arrival)
       against the synchronizer's first stage, through one hold buffer

The top's whole sign-off run gave SIGNOFF PASS, recorded in
``runs/signoff.csv``:

::

    PASS  clocks       16 of 16 items passed, 219 s
    PASS  drc          3 of 3 items passed
            note: 307454 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed
    PASS  goals
    SIGNOFF PASS htf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - partition
     - top
   * - setup slack, SS
     - +20.8 ps
     - +31.6 ps
   * - hold slack, FF
     - +17.7 ps
     - +9.5 ps (shift), +9.9 ps (func)
   * - port skew at SS (limit 47.15 ps)
     - 35.4 ps
     - 38.4 ps
   * - clock slew (ps)
     - 18.6
     - 17.2
   * - static IR drop
     - 0.47%
     - 1.75%
   * - power at the workload (estimate)
     - 76.1 mW
     - 658 mW
   * - lines and branches covered
     - 100%, 100%
     - 99.6%, 99.5%
   * - mutants killed
     - 90.0%
     - 93.3%
   * - placed cells
     - 33,411
     - 25,680

Project checks
--------------

All passed in the same run, beside the top's sign-off run, and every bad
case failed as it should:

- Flat timing of both levels' routed netlists, every copy by its path:

  ::

      func SS: setup WNS 20.8 ps, TNS 0.0 ps, hold WNS 22.0 ps, TNS 0.0 ps
      func FF: setup WNS 300.0 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
      shift SS: setup WNS 4173.8 ps, TNS 0.0 ps, hold WNS 22.0 ps, TNS 0.0 ps
      shift FF: setup WNS 4520.2 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps

- Partition budgets in all eight copies: every port fits, least margin
  14.5 ps (func ``cand_data`` hold).
- Bus plan: every station in the layout, longest hop 628 um (reset, reset
  synchronizer to the first station), worst hop slack 232 ps.
- Scan shift: partition 4 chains (4,949 flops), top 9 chains (4,747),
  assembled top 9 chains (44,339 flops).
- Lockstep of the eight partitions in the assembled routed netlists.
- Targets (utilization, channels, spine, ports, abstract layers, SLVT
  share), the four-state simulation, and the cell breakdown (33,411 placed
  in the partition, 25,680 at the top, 292,968 over the design).

The run took 5 hours 12 minutes of wall time over its two starts (11:43 to
13:41 and 13:45 to 16:59 UTC), the top's sign-off run about an hour of it
on 8 threads.

Hand-off views
--------------

The hand-off views were built from r10's final databases with the
hand-off target of commit b5d7236, which r10's own commit does not have
(``make handoff handoff-check handoff-check-bad`` with
``SLICE_BUILD`` and ``TOP_BUILD`` set to r10's build folders,
``RUN_NAME="run r10"``, 2 threads, about 20 minutes). The manifest lists
26 files with their checksums and commit b5d7236:

::

    htf_slice.gds          GDS                       -         -             42082460
    htf_top.gds            GDS                       -         -            102881046
    htf_slice.lef          abstract                  -         -                19364
    htf_top.lef            abstract                  -         -                57186
    htf_slice_SS.lib       timing view               SS        func             83944
    htf_slice_TT.lib       timing view               TT        func             83795
    htf_slice_FF.lib       timing view               FF        func             83670
    htf_top_SS.lib         timing view               SS        func            229348
    htf_top_TT.lib         timing view               TT        func            228773
    htf_top_FF.lib         timing view               FF        func            228381
    htf_slice.v            netlist                   -         -              5607972
    htf_slice_pg.v         netlist with supply pins  -         -              7497816
    htf_top.v              netlist                   -         -              9971396
    htf_top_pg.v           netlist with supply pins  -         -             14387378
    htf_slice.spef         parasitics                SS,TT,FF  -             49008284
    htf_top.spef           parasitics                SS,TT,FF  -             49643733
    htf_slice_func.sdc     constraints               -         func             47759
    htf_slice_shift.sdc    constraints               -         shift            43804
    htf_top_func.sdc       constraints               -         func            132090
    htf_top_shift.sdc      constraints               -         shift           123969
    partition_budgets.rst  port budgets              SS,FF     func,shift        5483
    bus_plan.rst           bus plan                  SS        func              9657

The read-back check passed. The LEF, the GDS labels and both netlists
agree on 299 signal pins and 2 supplies, and the top's Liberty views lie
within the check's tolerance of the flat run at each corner. Both bad
cases failed as they should:

::

    PASS: 299 signal pins and 2 supplies agree in the LEF, GDS and netlists
    PASS: func mode, the view's port slacks lie within the tolerance of the flat run (SS 88 ps, TT 68 ps, FF 57 ps)
    names check failed as expected: FAIL: 1 of the LEF signal pins missing in the netlist ports: track_out_data_5
    timing check failed as expected: FAIL: 425 port slacks of the view disagree with the flat run (tolerance FF 57 ps)

The tolerance is wide because the view is optimistic for hold (up to
72 ps at SS, 37 ps at FF): ``write_timing_model`` leaves the OCV derate out
and gives each clocked output one table, from its late paths. The
integration notes say how the chip should time the block for that reason.
