e1: the ECO stage on the routed partition of run s5
===================================================

The ECO stage (``flow/slice/eco.tcl`` with ``flow/common/eco.tcl``, commit
2b868fc) ran on the routed partition of run s5, the working-tree build of
commit ca60fce, whose sign-off run failed electrical on two data pins. The
database was copied from that build, extracted by
``flow/common/route_extract.tcl`` and edited with 4 threads (8 for the
router). This run was made to see the stage repair a real miss; the flow
of commit 2b868fc also repairs at global route further under the slew
limit, so a new build should not need the edit.

Cause
-----

Both pins are single ``INVx1`` cells that drive a memory's write-address pin
about 37 um away (the memories' pins stand on their west edge, above the
logic band). The router's estimate at global route gave 252 and 301 ps,
which the 20% slew margin of repair passed; extraction gave 328 and 326 ps
against Liberty's 320 ps at SS.

::

    max slew
    Pin                                    Limit    Slew   Slack
    _34342_/Y                             320.00  327.90   -7.90 (VIOLATED)
    _34296_/Y                             320.00  326.43   -6.43 (VIOLATED)

The edit
--------

The stage found the two misses and repaired slew 5% under the limit, which
took 33 buffers on 18 nets. Setup and hold repair found nothing to do.

::

    [INFO RSZ-0034] Found 18 slew violations.
    [INFO RSZ-0038] Inserted 33 buffers in 18 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0033] No hold violations found.

Repair places new buffers on the line between their pins, some of them over
a memory. A first trial cleared fill only within 3 um of each edit, and the
legalizer could not place 22 of the 34 cells (DPL-0036). The stage now takes
all fill out, legalizes the edit with every other cell locked (largest move
68.6 um), and places fill again, which comes out as before wherever a gap is
unchanged. A trial that put the old fill back by name and then closed the
gaps failed, since ``filler_placement`` does not see fill that is already
placed (DPL-0033). The router then took five iterations (about 17 minutes on
8 threads) to route 51 nets again and clear the markers that the new fill
and wires made:

::

    [INFO DRT-0199]   Number of violations = 1022.
    [INFO DRT-0199]   Number of violations = 200.
    [INFO DRT-0199]   Number of violations = 193.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

Figures
-------

From ``reports/eco_summary.txt``, extracted before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup WNS, SS (ps)
     - 6.2
     - 5.3
   * - hold WNS, SS (ps)
     - 54.0
     - 54.0
   * - setup WNS, FF (ps)
     - 124.2
     - 124.7
   * - hold WNS, FF (ps)
     - 18.0
     - 18.2
   * - slew violations
     - 2
     - 0
   * - capacitance violations
     - 0
     - 0
   * - fanout violations
     - 0
     - 0
   * - router markers
     - 0
     - 0

Later change: in run r09 the same stage, routing only the changed nets,
stopped twice in the router's second iteration on pins of untouched nets
without an access point (DRT-1231). Since commit bb76c45 the stage routes
every signal net again along its guides after an edit, as the route stage
does, so e1's incremental route is no longer what the stage runs.

Not run: the sign-off command on the edited database. The figures are the
flow's own, from the flow's extraction with each corner's parasitics read
on its own.
