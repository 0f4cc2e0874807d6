r14: make signoff with the scan enable timed in the flow
=========================================================

``make signoff THREADS=4 ROUTE_THREADS=8 RUN_NAME="run r14"`` ran on a
fresh clone of commit af5e41e with an empty build folder, beside the locked
limits, from 00:45 (UTC). The release bars were not applied. At 00:55,
while the partition was in synthesis, the clone was moved forward by
``git pull`` to dba2c14, which changes only ``runs/signoff.csv`` (the top's
exceptions, timed endpoints and excepted endpoints, renewed for the shift
constraints of r13 on r13's top); no stage reads that file.

What changed for r14
--------------------

- The flow no longer puts a setup false path on ``scan_en``. It frees the
  port and bounds its paths by a maximum delay that stands for the shift
  mode's budgets: 3,750 ps from the edge in the partition (the partition's
  shift constraints leave its tree 4,000 ps, less 500 ps for the gap
  between the flow's estimates and sign-off) and, at the top, 1,000 ps of
  tree to each partition's pin plus the partition view's setup and
  earliest clock tree delay at SS (2,613 ps on r13's view). Run over r13's
  scanned top before the run, placement repair met the bound (worst
  -4.6 ps at ideal clocks) where the false path had left a string that
  missed it by 3,093 ps.
- ``make signoff`` runs the top's sign-off beside the project's checks, no
  longer under the checks' two job slots.

Partition
---------

Synthesis to the timing views took 55 minutes. Detailed route 37 minutes,
0 router markers; the ECO stage found nothing over its limits (SS setup
+9.2 ps, hold +50.9 ps; FF setup +116.4 ps, hold +14.2 ps). The
partition has 31,929 placed cells (r13: 31,890); the new bound changed its
placement a little. Sign-off passed 28 of its 29 checks and failed the
record on one figure:

::

    PASS  slack        36 of 36 items passed, 2540 s
    PASS  drc          3 of 3 items passed, 13346 s
    PASS  gatesim      24 of 24 items passed, 13480 s
    PASS  mutants      2 of 2 items passed, 13773 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: 0.00918, recorded as 0.029783 (within 0.0189)
    SIGNOFF FAIL htf_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The functional setup slack at SS is +9.2 ps (``u_vote.write_data[11]``
into ``g_column[11].u_column.u_ram``), 20.6 ps less than r13's and just
outside the record's 2% of the period. The record's setup and hold slack
were renewed from this layout (37629fc) by ``signoff run
signoff/htf_slice.toml --only slack --record``, and a run of ``--only
slack,record`` then passed. Hold +14.2 ps at FF.

In shift mode all 4,949 ``SE`` pins are timed from ``scan_en``: setup
+2,319 ps at SS (``u_scan.g_column[0].data[5]``), +2,751 ps at TT and
+2,995 ps at FF, hold +30.4 ps at FF (``rst_n_q``). The enable still takes
1.59 ns at SS from the pin to its farthest flop, through a string of
repeaters: the bound leaves the partition's tree 3.5 ns, so repair had no
reason to shorten it.

Top
---

Placement repair met the enable's bound without effort: before repair the
worst stage was ``rst_n`` into the stub input (-34.7 ps) and ``scan_en``
was not among the failing ones; after repair setup +8.5 ps (ideal
clocks). Clock tree: SS setup +9.9 ps, hold +13.1 ps; FF hold +13.5 ps.
Global route, repaired: SS setup +11.5 ps, hold +30.2 ps; FF hold
+15.0 ps; 26,284 cells. Detailed route 102 minutes beside the partition's
sign-off, 0 router markers.

Shift-mode timing of the routed, extracted top before the ECO stage, in a
session of its own (``read_sdc constraints/htf_top_shift.sdc`` over
``9_detail_route.odb`` and its SPEF, the partition's SS view; not
sign-off): ``scan_en`` has setup slack +2,680.6 ps at SS at worst, to
``u_slice2/scan_en``, which it reaches 735 ps after the port (6,353.4 ps
against the port's 5,618.3 ps, the mean clock arrival plus 5,000 ps). In
r13 the same path missed by 1,234 ps. The partition's budget allows the
top 1,000 ps.

The ECO stage found three hold misses on the extracted wires (at SS
``rst_n`` into ``u_reset_sync_core.sync_stage1`` -12.2 ps and
``stub_in_data[63]`` into ``u_stub_in.in_end`` -4.0 ps, at FF
``u_precompute.stage2_word[2]`` into ``launch_word[2]`` -2.0 ps; the
stage's FF figure, over all paths, is -5.5 ps). ``repair_design`` found
three pins within its 5% slew margin on nets near (420.5, 59.4) um, which
the stage split; hold repair, aiming 10 ps past the limit, added 16
buffers for 15 endpoints. The stage then routed the whole level again
(about 110 minutes beside the partition's sign-off and CI, 0 router
markers):

::

    routed, extracted, before the ECO: {SS setup} 33.1 {SS hold} -12.2 {FF setup} 331.2 {FF hold} -5.5 slew 0 capacitance 0 fanout 0
    over: SS hold, FF hold
    edit: 19 cells added or resized
    38 nets changed and routed globally again; wires of 27029 nets taken out
    detailed route: 0 router markers
    routed, extracted, after the ECO: {SS setup} 35.6 {SS hold} 22.4 {FF setup} 330.4 {FF hold} 10.4 slew 0 capacitance 0 fanout 0

The ECO stage took 131 minutes in all; the top's GDS was written at 06:03
and its sign-off and the project's checks started then.

The top's sign-off
------------------

``make``'s last step started the top's sign-off and the project's checks
together at 06:03. Results as they stood at 08:15:

::

    PASS  size         2 of 2 items passed, 32 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  crossings    11 of 11 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  grid         7 of 7 items passed, 237 s
    PASS  corners      11 of 11 items passed, 276 s
    PASS  electrical   13 of 13 items passed, 277 s
    FAIL  slack        36 of 37 items passed, 287 s
            fail pending/setup/shift/SS: nothing fails under the pending row htf_top:slack:setup/shift/SS: remove the row
    PASS  lvs          7 of 7 items passed, 489 s
    PASS  power        4 of 4 items passed, 4508 s
    PASS  clocks       16 of 16 items passed, 4584 s
    PASS  constrained  19 of 19 items passed, 4584 s
    PASS  exceptions   3 of 3 items passed, 4584 s
    PASS  sdc          21 of 21 items passed, 4584 s
    PASS  bench        16 of 16 items passed, 5890 s
    PASS  ir           2 of 2 items passed, 6049 s
    PASS  coverage     3 of 3 items passed, 6205 s
    PASS  rtl          6 of 6 items passed, 6242 s
    PASS  macros       11 of 11 items passed, 6250 s
    PASS  gatesim      24 of 24 items passed, 6630 s
    PASS  routing      6 of 6 items passed, 6841 s
    PASS  mutants      2 of 2 items passed, 7645 s

(power to sdc by 07:20, bench to mutants by 08:15). DRC, levels, goals and
record had not reported at 08:15. Every timing item passes. The one that fails is the ``signoff/pending`` row
that listed r13's shift-mode miss: with nothing failing under it, sign-off
fails the row itself. The row was removed (a15f0ee), and ``signoff run
signoff/htf_top.toml --only slack`` on r14's top with the empty file then
passed (36 of 36 items).

Worst slacks in sign-off's timing reports (``sta.tsv`` of each mode and
corner):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - +35.7 (``u_merge.alive[3]`` to ``u_merge.rank[50]``)
     - +21.0 (``stub_in_data[47]`` to ``u_stub_in.in_phi[9]``)
   * - func, FF
     - +328.9
     - +10.4 (``u_readback.match_pair_index[5]`` to ``index_value[6]``)
   * - shift, SS
     - +2,679.0 (``scan_en`` to ``u_slice2/scan_en``)
     - +21.0
   * - shift, FF
     - +3,590.5 (``scan_en`` to ``u_slice2/scan_en``)
     - +10.4

In shift mode 4,827 setup endpoints are timed from ``scan_en`` at each
corner: the ``SE`` pins of the top's flops and clock gates and the eight
partitions' ``scan_en`` pins (setup +2,679 to +3,147 ps at SS, partitions
2, 1, 0 and 3 worst). The enable's worst hold is +93.9 ps at SS and
+35.2 ps at FF (``u_merge.truncated_rows_inc[0]``).

Flat timing
-----------

The flat run of both levels' routed netlists, each copy by its path:

::

    func SS: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 32.0 ps, TNS 0.0 ps
    func FF: setup WNS 307.8 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
    shift SS: setup WNS 2538.1 ps, TNS 0.0 ps, hold WNS 32.0 ps, TNS 0.0 ps
    shift FF: setup WNS 3507.7 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps

All four pass. The scan enable section, shift mode:

::

    SS: SE pins with setup and hold checks: 44359 of 44411 (424 clock gates held, left out)
        insertion delay from the port: earliest 145.8 ps, latest 2355.2 ps
        SE pins on pclk with the crossing's bound and no hold check: 52
    FF: SE pins with setup and hold checks: 44359 of 44411 (424 clock gates held, left out)
        insertion delay from the port: earliest 77.9 ps, latest 1414.9 ps
        SE pins on pclk with the crossing's bound and no hold check: 52

In r13 the latest arrival was 6,260.7 ps at SS and shift setup missed by
1,376 ps.

Partition budgets and the other project checks
----------------------------------------------

Every port of every copy fits its budget; least margin 6.7 ps (functional
vote word hold; r12: 14.9 ps). ``scan_en`` reaches the eight copies 5,289
to 5,788 ps after the mean clock arrival at SS, against 6,000 ps (least
margin 212 ps); in r13 it took 7,560 to 9,687 ps. The bus plan (every
station in the layout), scan shift through the partition (4 chains, 4,949
flops), the top (9 chains, 4,747 flops) and the assembled top (9 chains,
44,339 flops), lockstep of the eight partitions, the targets and the
four-state runs passed, and each of their bad cases failed as expected.
The budget and bus plan tables of r14 are committed.

The cell breakdown failed on the top:

::

    Error: cell_breakdown.tcl, 439 instances in no class: 3
    eco_split111826 (BUFx12f_ASAP7_75t_R, first in stage eco)

The ECO stage's split buffers (named ``eco_split``) had no class, since no
run before r14 had kept one in its final database through the breakdown.
3109aa0 counts them as ECO repair cells; ``make cell-breakdown
RUN_NAME="run r14"`` on r14's databases with that script then passed
(31,929 partition and 26,303 top cells placed), and its table is
committed.

x14: trials on r13's databases
------------------------------

Three trials ran on copies of r13's top databases before and beside r14,
with uncommitted changes; none of them is part of r14.

- Placement with the new bound, over r13's scanned top
  (``5_scan_stitch.odb``) and r13's partition views: before repair the
  worst stage was ``scan_en`` to ``u_slice0/scan_en`` at -3,092.6 ps (the
  setup false path's string, now timed); after repair -4.6 ps (``scan_en``
  to ``u_slice2/scan_en``, ideal clocks), with 35 cells more. This decided
  the change.
- The ECO stage with only the changed nets' wires taken out (every other
  wire kept), over r13's routed top with r13's flow files: the router
  stopped in its first pass on ``u_stub_in.word_pair[1]/SE`` without an
  access point (DRT-1231); the stage unrouted that net and began again,
  stood at 754 violations after the first pass and 711 after the second,
  and stopped again on ``u_readback...index_value[4]/SI`` (DRT-1231) in the
  third. It was stopped there (45 minutes); the stage keeps routing the
  whole level again after an edit.
- Marker rounds that also take out the wires of the nets on the cells
  within 2 um of each marker (6 um in a second round), over r13's ECO
  database with its marker (``net8064`` against VSS on M3): 181 nets
  within 2 um, 913 within 6 um. The router stood at 975 violations after
  its first pass and 877 at 40% of the second; the trial was ended by the
  memory guard when r14's detailed route of the top started. The rounds
  stay as they were.

CI
--

``.ci/run`` with an empty HOME passed on 0ddd17e in 117 minutes, at the
lowest priority beside r14's sign-off. Later commits change the record,
``signoff/pending`` (emptied), the cell breakdown's classes, documents and
pictures.
