r15: make signoff of 058cfc9 on r14's stage databases
=====================================================

``make signoff THREADS=4 ROUTE_THREADS=8 RUN_NAME="run r15"
SIGNOFF_RECORD=--record`` ran on a fresh clone of commit 058cfc9 beside the
locked limits, from 10:24 (UTC). The release bars were not applied.

What the run started from
-------------------------

The build folder was not empty: it was a copy of r14's (``make signoff`` of
af5e41e from an empty build), without r14's sign-off folders. Between
af5e41e and 058cfc9 no input of a flow stage changed (the commits change the
record, ``signoff/pending``, the cell breakdown's classes, the order of the
steps in ``make signoff``, documents and pictures), so every stage stamp,
which holds the checksums of the stage's inputs, matched, and ``make`` ran
no stage from synthesis to the ECO stage again. It did redo the steps whose
rules depend on a script's date rather than a stamp: both levels' GDS were
streamed again from the same final DEF (the files equal r14's record for
record but for the library's and structures' dates, 111 and 154 records),
and the partition's abstract and its SS, TT and FF views were written again
(checksums equal to r14's). Every sign-off check and every project check
ran afresh on these. The layout of r15 is therefore r14's, whose stages
are described in ``r14_signoff.rst``.

A run from an empty build took about eight hours on this machine in r14
(5 h 20 min to the top's GDS beside CI, then both sign-offs); this run took
5 h 5 min (10:24 to 15:30), all of it sign-off and checks.

The flow repeats exactly at a pinned thread count: a build of the partition
alone from an empty folder (r16: ``make slice-gds slice-views THREADS=4
ROUTE_THREADS=8`` on a clone of 95127b5, whose flow inputs equal af5e41e's,
14:42 to 15:15, beside r15's top sign-off) gave databases equal to r14's by
checksum at every stage from synthesis to ``final.odb``, the same
``final.def``, abstract and SS, TT and FF views, and a GDS equal to r14's
record for record but for the dates. The top was not built again.

``make signoff`` of 058cfc9 runs the project's checks beside the
partition's sign-off once the top is built, and the top's sign-off after
the partition's, since the top's levels check reads the partition's
verdict. An earlier start at 10:18 with the order of af5e41e (the top's
sign-off after the partition's and beside the checks) was stopped after
five minutes, since in that order the checks would have waited for the
partition's sign-off to end; it had passed the partition's first checks.

Partition
---------

Sign-off passed every check (10:24 to 13:46):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 22 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  lvs          7 of 7 items passed, 95 s
    PASS  routing      6 of 6 items passed, 2331 s
    PASS  macros       7 of 7 items passed, 2332 s
    PASS  equiv        6 of 6 items passed, 2376 s
    PASS  parasitics   3 of 3 items passed, 2396 s
    PASS  electrical   13 of 13 items passed, 2396 s
    PASS  slack        36 of 36 items passed, 2397 s
    PASS  corners      11 of 11 items passed, 2397 s
    PASS  rtl          6 of 6 items passed, 5996 s
    PASS  crossings    4 of 4 items passed, 6014 s
    PASS  exceptions   3 of 3 items passed, 6093 s
    PASS  constrained  19 of 19 items passed, 6093 s
    PASS  clocks       10 of 10 items passed, 6093 s
    PASS  sdc          20 of 20 items passed, 6093 s
    PASS  power        3 of 3 items passed, 9757 s
    PASS  coverage     3 of 3 items passed, 11392 s
    PASS  ir           2 of 2 items passed, 11432 s
    PASS  bench        15 of 15 items passed, 11443 s
    PASS  gatesim      24 of 24 items passed, 11783 s
    PASS  drc          3 of 3 items passed, 11787 s
    PASS  mutants      2 of 2 items passed, 12085 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS htf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--record`` the run wrote its figures to ``runs/signoff.csv`` and
compared none. Of the partition's 14 figures, three moved from the
committed record: cell area 4,544.57 um2 (recorded 4,538.84, from r13),
wire length 228,016 um (226,321) and power 76.07 mW (76.02); each is within
2% of the recorded figure. The slacks equal those renewed from r14.

Figures: functional setup +9.2 ps at SS, hold +50.9 ps at SS and +14.2 ps at
FF; shift-mode setup +2,318.9 ps at SS (``scan_en``), +2,751.0 ps at TT,
+2,994.6 ps at FF; port skew 28.8 ps at SS (at most 47.15); IR drop 0.47%
(VSS) and 0.43% (VDD) against 1%; coverage 100% of lines and branches;
mutants 90% (27 of 30) over all and 70% (14 of 20, the bar) of the control
logic; 31,929 placed cells, 56.4% utilization.

Top
---

The top's sign-off ran from 13:46, when the partition's had ended, to
15:30, and passed every check:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  crossings    11 of 11 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        36 of 36 items passed, 262 s
    PASS  corners      11 of 11 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 457 s
    PASS  constrained  19 of 19 items passed, 2188 s
    PASS  clocks       16 of 16 items passed, 2188 s
    PASS  exceptions   3 of 3 items passed, 2188 s
    PASS  sdc          21 of 21 items passed, 2188 s
    PASS  rtl          6 of 6 items passed, 4723 s
    PASS  bench        16 of 16 items passed, 4765 s
    PASS  macros       11 of 11 items passed, 4847 s
    PASS  coverage     3 of 3 items passed, 4853 s
    PASS  power        4 of 4 items passed, 4874 s
    PASS  gatesim      24 of 24 items passed, 5110 s
    PASS  ir           2 of 2 items passed, 5163 s
    PASS  routing      6 of 6 items passed, 5208 s
    PASS  mutants      2 of 2 items passed, 5748 s
    PASS  drc          3 of 3 items passed, 6205 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS htf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slacks in sign-off's timing reports (``sta.tsv`` of each mode and
corner), equal to r14's:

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

In shift mode 4,827 setup endpoints are timed from ``scan_en``; its worst
hold is +35.2 ps at FF (``u_merge.truncated_rows_inc[0]``). Port skew at SS
34.7 ps (at most 47.15); IR drop 1.64% (VSS) and 1.43% (VDD) against 2%;
coverage 100% of lines and branches; mutants 93.3% over all; power
658.0 mW (an estimate). The top's record figures that moved from the file
committed before r15 (cell area 4,031.6 um2 against 3,989.3, wire length
331,993 um against 329,853, power, setup and hold slack) are each within
the record's tolerance, as t15 showed.

t15: an early sign-off of the top
---------------------------------

While the partition's sign-off ran, ``signoff run signoff/htf_top.toml
--out`` a folder of its own ``-j 6`` ran at low priority from 11:09 to
13:35 over the same build (a clone at 058cfc9 outside the checkout's
parent, so the lock was not compared, and without ``--record``, so the
record was compared with the file committed before r15). It passed 28
checks, the record among them (17 of 17 items), and failed levels alone,
since the partition's sign-off had not yet ended when it was judged:

::

    PASS  drc          3 of 3 items passed, 8755 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail htf_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL htf_top (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

It is not part of ``make signoff``; it showed the top's figures early and
that they lie within the committed record.

The project's checks
--------------------

The project's checks ran beside the partition's sign-off from 10:25 and had
all ended by about 12:00, each passing and each bad case failing as
expected:

::

    func SS: setup WNS 9.2 ps, TNS 0.0 ps, hold WNS 32.0 ps, TNS 0.0 ps
    func FF: setup WNS 307.8 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
    shift SS: setup WNS 2538.1 ps, TNS 0.0 ps, hold WNS 32.0 ps, TNS 0.0 ps
    shift FF: setup WNS 3507.7 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
    least margin: 6.7 ps (func vote_word hold)
    PASS: every port of every copy fits its budget
    PASS: every station of the bus plan is in the layout
    SCAN SHIFT PASS htf_slice: 4 of 4 chains, 4949 of 4949 flops
    SCAN SHIFT PASS htf_top: 9 of 9 chains, 4747 of 4747 flops
    SCAN SHIFT PASS htf_top_assembled: 9 of 9 chains, 44339 of 44339 flops
    LOCKSTEP PASS: 2 runs
    count placed 31929
    count placed 26303
    PASS: 299 signal pins and 2 supplies agree in the LEF, GDS and netlists
    PASS: func mode, the view's port slacks lie within the tolerance of the flat run (SS 84 ps, TT 66 ps, FF 55 ps)

The targets (``TARGETS: PASS``), the four-state runs and the hand-off's own
read-backs (notch, abstract, SDC by mode) passed too; the hand-off manifest
holds 26 files and names its commit as 058cfc9-modified, since the cell
breakdown's table is regenerated in the clone. These figures equal r14's. The
generated tables (bus plan, partition budgets) came out equal to those
committed from r14; the cell breakdown's table differs only in the run it
names.

CI
--

``.ci/run`` with an empty HOME passed on 058cfc9 in 104 minutes, at the
lowest priority beside the partition's sign-off.
