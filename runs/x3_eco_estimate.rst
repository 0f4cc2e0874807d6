x3: ECO stage with estimated new nets, on r11's routed top
==========================================================

The ECO stage of commit 0075b52 gave one stub input five hold buffers for a
miss of 2.9 ps, and the flat run of r11 then missed setup on it by 1.3 ps
(record ``r11_signoff.rst``). Its repair ran with only the extracted
parasitics loaded, so it timed every net that it made by wire-load models
(``EST-0027``), without wire. Two trial repairs on r11's routed top, with
and without a placement estimate laid under the extracted file, showed the
difference before any routing:

.. list-table::
   :header-rows: 1

   * - repair on r11's routed top
     - hold buffers in all
     - on ``stub_in_valid``
     - estimated hold of that path at FF after repair
   * - extracted parasitics only (the ECO stage of 0075b52)
     - 20
     - 5, each timed at 11 to 15 ps
     - +12.2 ps
   * - placement estimate, then the extracted file read over it
     - 8
     - 1, timed at 29.7 ps
     - +42.7 ps

The ECO stage now lays the placement estimate down and reads the extracted
file over it before repair, so that only new nets are estimated. x3 ran that
ECO stage and the final stage on r11's routed top (``9_detail_route.odb`` of
the resumed run, same partition views), in a folder of its own:

::

    routed, extracted, before the ECO: {SS setup} 27.5 {SS hold} -2.9 {FF setup} 326.2 {FF hold} -0.4 slew 0 capacitance 0 fanout 0
    over: SS hold, FF hold
    edit: 13 cells added or resized
    26 nets changed and routed globally again; wires of 26413 nets taken out
    detailed route: 0 router markers
    routed, extracted, after the ECO: {SS setup} 27.9 {SS hold} 24.3 {FF setup} 323.3 {FF hold} 10.1 slew 0 capacitance 0 fanout 0

Flat timing of that top with r11's partition (the project's flat script,
run directly on the four mode and corner pairs):

::

    func SS: setup WNS 27.9 ps, TNS 0.0 ps, hold WNS 30.6 ps, TNS 0.0 ps
    func FF: setup WNS 302.6 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps
    shift SS: setup WNS 4140.9 ps, TNS 0.0 ps, hold WNS 30.6 ps, TNS 0.0 ps
    shift FF: setup WNS 4518.4 ps, TNS 0.0 ps, hold WNS 10.4 ps, TNS 0.0 ps

Sign-off's timing checks of the top on the same database, in a run of their
own (``--only slack,electrical,parasitics,corners,clocks``):

::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.943 setup_slack_ns=0.0279 hold_slack_ns=0.010235

Not run on x3: the rest of the top's sign-off (DRC, LVS, power, IR,
function), the partition budgets, the bus plan, scan shift, lockstep and
the hand-off views. The partition is r11's, whose ECO stage makes no edit,
so the change does not reach it. The flat run's electrical section still
shows ``u_slice3/hold7387/A`` at 425 ps of slew against 320 ps, as in r11.
