r13: make signoff with scan_en timed in shift mode
===================================================

``make signoff THREADS=4 ROUTE_THREADS=8 RUN_NAME="run r13"`` ran on a
fresh clone of commit bc14a5d with an empty build folder, beside the locked
limits, from 15:39 (UTC). The release bars were not applied. The clone was
moved forward twice while the run went on, each time by ``git pull`` before
the stage that the change touches had started:

- at 16:35, during the top's clock tree, to b30c874, which corrects how
  the ECO stage reads the router's marker report (the nets are named
  ``net:NAME``);
- at 18:25, after the top's detailed route and before its ECO stage, to
  c2e99a4, which lets the ECO stage route again the nets of markers that
  the level's detailed route left. ``make`` was held (SIGSTOP) from 18:17
  to 18:25 so that the top's ECO stage would not start on the older file.

Both changes touch only ``flow/common/eco.tcl``. The content stamps redo
the partition's ECO stage in the last step of ``make signoff``; run by hand
on r13's partition database with each new file, that stage wrote a database
byte for byte equal to r13's, so nothing after it changes. Every other
file that the run reads is that of bc14a5d, and c2e99a4 is the commit whose
``make signoff`` this record gives. Its ``signoff/pending`` still held two
'tool:' rows for the partition's shift mode, which the run showed to be
wrong (below); sign-off printed a note for each and judged nothing by them,
and b08cd4d drops them.

What changed for r13
--------------------

- Shift mode no longer holds ``scan_en`` by case analysis at either level,
  so its paths to the ``SE`` pins are timed for setup and hold at 10 ns in
  sign-off, in the flat run and in the hand-off SDC. Before, the enable was
  held at 0 in functional mode and at 1 in shift mode, and timed in
  neither. The partition takes ``scan_en`` at 6,000 ps in shift mode (the
  top's 5,000 ps port budget and 1,000 ps for the top's tree).
- The flat run holds at 0 only the clock gates' ``SE`` pins that the mode
  holds at 1, and has a new shift-mode section on ``scan_en``.
- The constraint checks of CI include a check that some mode times
  ``scan_en``, seen to fail on a shift SDC that holds it.
- The early partition model (``flow/top/slice_budget_lib.tcl``) is gone.
- The ECO stage routes again the nets of any marker that a route leaves.

Partition
---------

The partition's stages gave r12's database exactly (31,890 placed cells,
the same figures). Detailed route 27 minutes beside CI, 0 router markers;
the ECO stage found nothing over its limits. Sign-off passed 28 of its 29
checks and failed the record:

::

    PASS  slack        36 of 36 items passed, 7807 s
    PASS  constrained  19 of 19 items passed, 7986 s
    PASS  sdc          20 of 20 items passed, 7986 s
    PASS  drc          3 of 3 items passed, 11597 s
    PASS  gatesim      24 of 24 items passed, 11688 s
    PASS  mutants      2 of 2 items passed, 11966 s
    FAIL  record       14 of 16 items passed, 0 s
            fail exceptions: 3, recorded as 4 (within 0.02)
            fail timed_endpoints: 29539, recorded as 24590 (within 492)
    SIGNOFF FAIL htf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Both figures move with the change itself: the case analysis on ``scan_en``
was one of the four exceptions, and with the enable free the shift mode
times the ``SE`` pins and the functional ``D`` pins as well. They were
renewed in ``runs/signoff.csv`` (e3bbb8b) by ``signoff run
signoff/htf_slice.toml --only sdc,constrained,exceptions --record`` on r13's
partition, and a run of ``--only sdc,constrained,exceptions,record`` then
passed (record 4 of 4 items). A whole run with the renewed record has not
been made. The figures should have been renewed before the run.

Setup +29.8 ps at SS and hold +14.2 ps at FF are r12's paths. In shift
mode sign-off now times every one of the partition's 4,949 ``SE`` pins from
``scan_en`` for setup and hold. The worst are setup +2,291 ps at SS (to
``u_scan.g_column[0].data[5]``) and hold +29.0 ps at FF (to ``rst_n_q``).
The enable takes 1.6 ns at SS from the partition's pin to its farthest
flop, through a string of 25 ``BUFx16f`` repeaters that ``repair_design``
laid along the columns rather than a tree:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_scan.g_column[0].data[5]$_DFF_P_
                                  6.0000    6.3364 v input external delay
         1    0.6385    0.0150    0.0014    6.3377 v scan_en (in)
         1    0.5289    0.0104    0.0296    6.3673 v hold2772/Y (BUFx2_ASAP7_75t_R)
        ...
        27   32.3342    0.0373    0.0518    7.9184 v load_slew685/Y (BUFx16f_ASAP7_75t_R)
                        0.0563    0.0147    7.9332 v u_scan.g_column[0].data[5]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                                           10.2244   data required time
                                            2.2913   slack (MET)

The registers behind the partition's clock gates
------------------------------------------------

The integration notes had said that OpenSTA passes no clock through an ICG
cell whose ``SE`` is held at 1, so that in shift mode, where ``test_mode``
holds the ``SE`` of every partition gate at 1, the registers behind them
went untimed. bc14a5d listed that as two 'tool:' rows. r13's reports show
that sign-off's shift-mode timing does time them: 17,202 setup endpoints
in shift mode against 12,253 in functional mode, and the ``D``, ``SI`` and
``SE`` pins of ``u_scan.g_column[5].data[44]``, a register behind
``u_scan.g_column[5].u_gate``, at +9.73, +9.85 and +2.66 ns at SS. A plain
``sta`` session on ``final.v``, and a plain ``openroad`` session on
``final.odb``, with the same shift SDC, SPEF and libraries, leave 4,642 of
the 4,949 ``SE`` pins without a check. The cause of the difference was not
isolated. The rows are dropped, the flat run keeps holding those ``SE``
pins at 0, and the integration notes ask a chip-level run to check that
these registers are timed.

Top
---

The top's stages up to the detailed route gave r12's database (26,493
cells after global route; global route: setup +11.2 ps at SS, hold +14.9 ps
at FF). Detailed route 95 minutes beside the partition's sign-off, 0
router markers. The ECO stage found r12's slew item and routed the whole
level again after its edit; that route left exactly x5's marker:

::

    violation type: Metal Spacing
        srcs: net:VSS net:net8064
        bbox = (491.5440, 139.8770) - (491.5620, 139.8910) on Layer M3

The stage's first marker round took out ``net8064``'s wires and ran the
router again (36 minutes, 8 threads). The router began with 19 violations
around the net and ended, after 64 iterations, on the same marker at the
same place; the second round began at 20:48. The net lies far from the
split (``net8435`` at 427.9, 64.4 um), and r12's ECO route of the same
level without the split left no marker, so the marker probably follows from the
changed order of the whole route, not from the new buffer's own wires. A
round that routes the same net along the same guides gives the router the
same problem again, so the rounds as written do not clear a marker against
a supply shape. Taking out the neighbouring nets' wires as well, or
routing the net globally again before the detailed route, would give the
router room; neither has been tried.
The second round ended on the same marker. The stage's summary:

::

    routed, extracted, before the ECO: {SS setup} 28.8 {SS hold} 17.9 {FF setup} 303.7 {FF hold} 9.5 slew 1 capacitance 0 fanout 0
    over: slew
    edit: 3 cells added or resized
    6 nets changed and routed globally again; wires of 27254 nets taken out
    detailed route: 1 router markers
    marker round 1: wires of 1 nets taken out (net8064)
    marker round 1: 1 router markers
    marker round 2: wires of 1 nets taken out (net8064)
    marker round 2: 1 router markers
    routed, extracted, after the ECO: {SS setup} 28.4 {SS hold} 20.0 {FF setup} 308.8 {FF hold} 11.1 slew 0 capacitance 0 fanout 0

The ECO stage took 187 minutes in all (whole-level route 95, rounds 36
and 47). The final top has 26,496 cells.

The top's sign-off
------------------

``make``'s last step runs the top's sign-off beside the project's checks
under ``-j2``. At 21:40 the checks' own make held both job slots and the
top's sign-off had not started, so the run was stopped and the two were
started by hand in the same clone: ``signoff run signoff/htf_top.toml
--out build/signoff/htf_top -j 8`` and ``make -k signoff-checks THREADS=4
RUN_NAME="run r13"``.

The top fails setup in shift mode at SS:

::

    FAIL  slack        35 of 36 items passed, 98 s
            fail setup/shift/SS: -1.2339 ns (at least 0), scan_en to u_slice0/scan_en; 93 of 15197 endpoints miss, by 18.21 ns in all

Its other timing items pass: functional setup +28.4 ps at SS and hold
+11.1 ps at FF, shift hold +11.1 ps at FF, and the enable's hold into the
top's 4,775 ``SE`` pins from ``scan_en`` at FF at +60.1 ps at least. The
electrical check passes (13 of 13 items), so the split of the ECO stage
cleared r12's slew item on ``wire8436/A``; clocks, corners, parasitics,
sdc, constrained, exceptions, lvs, equiv, structure and crossings pass as
well.

The enable enters at 5,000 ps after the mean clock arrival and reaches
``u_slice0/scan_en`` 4.66 ns later, through a string of about 40 ``BUFx5``
and ``BUFx6f`` repeaters (``place8105`` to ``place8019``, 40 to 60 loads
each) that repair laid at placement:

::

                                  5.0000    5.6490 ^ input external delay
         1    3.4190    0.0233    0.0083    5.6572 ^ scan_en (in)
         1    2.8590    0.0273    0.0375    5.6948 ^ hold8758/Y (BUFx2_ASAP7_75t_R)
        45   54.3928    0.1831    0.1435    6.0738 ^ place8105/Y (BUFx5_ASAP7_75t_R)
        ...
        33   40.4735    0.1437    0.1503   10.2733 ^ place8019/Y (BUFx5_ASAP7_75t_R)
                        0.1832    0.0415   10.3148 ^ u_slice0/scan_en (htf_slice)
                                 -1.2081    9.0809   library setup time
                                           -1.2339   slack (VIOLATED)

The 93 endpoints are the ``scan_en`` pins of partitions 0 to 3 (-1,234 to
-779 ps) and the ``SE`` pins of top flops on the same branch (52 candidate
station registers, 37 of the stub input); partitions 4 to 7 pass with
+319 to +892 ps. TT and FF pass. The flow reads the functional SDC with a
setup false path on ``scan_en`` ("left to the shift mode"), so neither
placement nor repair ever saw the enable's delay, and nothing timed it
until this run. The miss is listed in ``signoff/pending``. The fix is to
time the enable's setup in the flow against its shift budget (for example
a maximum delay from ``scan_en`` in place of the false path), so that
repair builds a tree.

Flat timing
-----------

The flat run of both levels' routed netlists, each copy by its path:

::

    func SS: setup WNS 28.4 ps, TNS 0.0 ps, hold WNS 21.8 ps, TNS 0.0 ps              PASS
    func FF: setup WNS 291.7 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps             PASS
    shift SS: setup WNS -1376.1 ps, TNS -10208822.5 ps, hold WNS 21.8 ps, TNS 0.0 ps    FAIL: negative slack
    shift FF: setup WNS 1438.8 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps           PASS

Its new scan enable section, shift mode:

::

    SS: SE pins with setup and hold checks: 44359 of 44411 (424 clock gates held, left out)
        insertion delay from the port: earliest 224.0 ps, latest 6260.7 ps
        SE pins on pclk with the crossing's bound and no hold check: 52
    FF: SE pins with setup and hold checks: 44359 of 44411 (424 clock gates held, left out)
        insertion delay from the port: earliest 117.9 ps, latest 3472.4 ps
        SE pins on pclk with the crossing's bound and no hold check: 52

The shift-mode miss at SS is the top's miss above carried into the
partitions: every ``SE`` pin of partitions 0 to 3 lies behind the top's
string of repeaters and the partition's own, hence the large total. Before
r13 the flat run held ``scan_en`` in shift mode and timed none of these
paths.

Partition budgets
-----------------

The budget check of all eight copies fails on ``scan_en`` in shift mode
alone: the top side of the enable takes 7,560 to 9,687 ps after the mean
clock arrival against the partition's 6,000 ps budget (least margin
-3,687 ps, ``u_slice0``). Every copy is over, partitions 4 to 7 as well,
although the top's sign-off passes those four, because their own string of
repeaters is shorter than the budget allows for. The check's bad case
still fails as expected. The regenerated budget table is not committed.

Other project checks
--------------------

The bus plan and its bad case, scan shift through the partition (4
chains, 4,949 flops), the top (9 chains, 4,747 flops) and the assembled top
(9 chains, 44,339 flops) with its bad cases, and lockstep of the eight
partitions passed. The hand-off views were being built and read back when
the session ended (the SDC files of both levels and modes had read back
unchanged).

Not finished
------------

The session ended at 23:21 with the top's sign-off and the project's
checks still running. At 22:55 the top's sign-off had given 17 results:
PASS for lock, size, structure, design, parasitics, electrical, corners,
equiv, placement, crossings, constrained, clocks, exceptions, sdc, lvs and
grid, and FAIL for slack (shift setup at SS, above). Its DRC, routing,
power, IR, bench, coverage, mutants, gatesim, rtl, levels, goals and record
checks had not reported. Expected from what is known: DRC fails on the ECO
stage's marker, levels fails because the partition's whole run failed on
its record, and the record fails on the top's exceptions and timed
endpoints, which move as the partition's did. The targets, four-state,
cell breakdown and read-back checks had not run either.

CI
--

``.ci/run`` with an empty HOME passed on dd3272c in 91 minutes beside the
runs above. Later commits change documents, the record and
``signoff/pending``.
