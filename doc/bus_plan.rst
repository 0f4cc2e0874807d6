Bus plan
========

Three buses cross the top between the precompute at the west end of the
spine, the eight partitions and the hub: the vote word with the core reset,
the vote word on its way to the stub buffer, and the eight candidate buses.
Every hop is one register stage, and every copy of a bus passes the same
number of stages, so all eight partitions capture each vote word in the same
cycle and deliver each candidate row to the merge in the same cycle. The
stations are placed by the top's global placement script before the rest of
the logic, in the spine rows at the points given below.

Stations
--------

Vote word and reset. The launch register is the last stage of the
precompute, at the west end of the spine next to the stub input pins. The
first station (``u_vote_first``) stands at the middle of the spine, where the
central channel meets it. The second station is one bank for each partition
(``g_slice[i].u_vote_second``), laid in the spine rows under that
partition's pins, so its last hop to the partition's pins is less than 60 um
of wire. The core reset leaves its synchronizer and enters the same banks as
a data bit (``rst_n_q``), so it reaches every partition with the vote word,
three cycles after the launch register. The synchronizer sits beside the
first station, but its output also feeds the reset tree of the whole core,
and the routed path to the first station runs through a gate of that tree at
the hub's entry and back, about 500 um of wire with over 200 ps of slack.

Stub buffer. The hub station (``u_vote_hub``) takes the vote word from the
first station at the hub's entry, with the stub index and the event fields
as side-band bits and its own copy of the reset for the hub units. The stub
buffer's write register follows it, beside the memories, one cycle ahead of
the write. The longest hop on this path, from the first station to the hub
station, is about 250 um between the stations and about 300 um of routed
wire.

Candidates. The first candidate station (``g_slice[i].u_cand_first``) is one
bank for each partition under its pins. The second station
(``g_slice[i].u_cand_second``) stands at the middle of the spine for slices 0
to 3 and at the hub's entry for slices 4 to 7, so the longest hop of the
west pairs is split at the middle. The merge input register
(``u_merge.input_slot``) is at the hub's entry. Every candidate bus takes
three cycles from the partition's output register to the merge. The hops
from the middle of the spine to the merge are the longest of the design,
about 250 um between the stations and up to about 320 um of routed wire.

Layers and feedthroughs
-----------------------

The top routes on M2 to M7 and keeps M8 and M9 for power. Over a partition
only M7 is free, but no bus needs it: every partition port lies on the spine
edge, so every hop runs along the spine or in the hub, and no top signal
crosses a partition horizontally. No feedthrough is needed, and no wire of
a hop passes over a partition. The spine runs east to west, so the hops
along it are routed on the horizontal layers M2 and M4, with M3 for the
short vertical steps to the station rows. M5 and M6 carry only short pieces
of a few hops.

The clock and the core reset come up the central channel from their pins on
the south edge. The clock's trunk and spine are described with the clock
tree in the top's flow.

Hops
----

The table below is generated from the routed top by ``make bus-plan``
(``scripts/bus_plan.tcl``), here from run r14's, which fails when a station that the plan
expects is missing from the layout. It was seen to fail on a layout without
the hub station (``make bus-plan-bad``).

For each hop the script finds the worst setup path at SS into every bit of
the receiving station and follows it through the routed wire of each net,
stage by stage from driver to load. The place is the centroid of the
receiving station's flops or pins, and the distance is the Manhattan
distance from the sending station's centroid. The routed length is that of
the longest bit, counted along the wire from each driver to the next load
only, so that the other branches of a shared net are left out. The layers
are those that carry at least a tenth of the wire of all bits of the hop,
a feedthrough would be a partition pin on the way, and the slack is the
worst bit's setup slack with extracted parasitics. Slacks into and out of a
partition rest on the partition's timing view, and slacks into the stub
buffer on the memory's typical-only view, so both are estimates. Bits tied
to a constant have no path and are left out.

.. include:: bus_plan_table.rst

Lockstep
--------

A gate-level simulation of the assembled routed netlists (``make
lockstep``) runs 300 events through the top's ports and watches the eight
partitions' input registers, the launch register, each partition's output
register and the merge's input slots. On the route of r07 every one of
81,835 vote words reached all eight copies in the same cycle, three cycles
after the launch register, and each of 8,982 candidate rows reached the
merge three cycles after its partition's output register, from two random
start states. The track records equalled those of the RTL. The check fails
on a netlist with an extra register in one copy's candidate path (``make
lockstep-bad``).

Hold slack of the hops is not listed here. The top's sign-off judges it at
FF, and the flat timing run times the hops into and out of each partition
with the partition's own netlist.
