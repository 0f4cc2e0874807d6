r07: top clock tree rebuilt, routed, extracted and signed off in full
=====================================================================

The top was taken from placement to GDS on the partition of r04 (commit
bec9714 for the RTL). Two changes from r05 went in first.

The clock tree builder had taken the hub's 72 clock gates for macros and
balanced their subtrees, which are two buffers deep, with 64 delay buffers.
That set the hub's registers about 730 ps after the ``clk`` pin at SS, and
the balancing of the taps then delayed every other tap and the partition
branch to match: a mean register arrival of 895 ps at SS, almost a whole
period of insertion delay. The builder now runs with
``-no_insertion_delay``. The gated registers of the hub then arrive within
about 15 ps of the ungated ones, and the mean arrival fell to 648 ps at SS
and 402 ps at FF. The trunk's nets were also named apart from their buffers,
since a net named like an instance broke the SPEF name map and the netlist
for Verilator.

The routed top of r05 read up to 33 ps of hold miss once extracted (SS at
the stub input, FF in the hub), where global route had estimated +15 ps. Most
of that came from the long tap delay chains, whose two ends see opposite
derates. A hold ECO stage was added behind detailed route. Its first trial
inserted eight buffers, but the route of the edit left about 440 router
markers after two iterations, against three before it: the database had been
extracted in the same session, and extraction drops the router's patches.
Extraction now runs in a session of its own. The stage edits only on a
negative hold slack until an edit has been routed clean; in this run it
found none and made no edit.

.. image:: r07_top_final.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - router markers
     - cells
     - cell area (um2)
   * - clock tree (r05)
     - +6.2 / 0
     - +28.1 / +11.2
     -
     - 25,947
     - 4,002
   * - clock tree
     - +10.4 / 0
     - +23.8 / +13.5
     -
     - 26,745
     - 4,053
   * - global route
     - +10.5 / 0
     - +37.8 / +15.0
     - overflow 0
     - 26,812
     - 4,060
   * - detailed route, extracted (r05)
     - +25.4 / 0
     - -33.3 / -23.6
     - 0
     - 26,378
     - 4,037
   * - detailed route, extracted
     - +28.8 / 0
     - +23.6 / +4.0
     - 3
     - 26,812
     - 4,060

Detailed route took 71 minutes on 8 threads and peaked at 23.2 GB. Three
markers stayed through its 60 iterations, each a signal wire on M3 too close
to a VSS via stack of the grid in the spine (at x = 3.8 and 489.7 um). The
flow's own final report shows five pins over the 320 ps slew limit, up to
362 ps, on long buffered nets of the hub. Neither was repaired in this run.
