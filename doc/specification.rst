Boracay-HTF specification
=========================

Boracay-HTF is the displaced-track Hough track finder of a Level-1 track-trigger
ASIC. Each chip serves one tracker sector in one of 18 time slices. Stubs enter
on the west edge, one per cycle. A precompute unit turns each stub into a vote
word and sends it to eight identical slice partitions (``htf_slice``), one per
impact-parameter slice. Each partition fills a Hough array of curvature columns
and phi0 rows, scans it once per event, and returns up to two candidates per
row. The top (``htf_top``) merges the eight candidate streams, reads the event's
stubs back once to attach one stub per layer to each track, and sends up to
eight track records per event to the output-link block in the notch.

The process is ASAP7. The core clock ``clk`` runs at 1.06 GHz (943 ps) and the
APB clock ``pclk`` at 100 MHz, asynchronous to it. Ports, registers and resets
are in the interface description. The physical plan is in the floorplan
section below and in the bus plan.

All numbers in this document are given for ``NUM_COLUMNS`` = 16, the value set
in the package ``htf_pkg``. Where a figure depends on it, the formula is given.

Events and framing
------------------

An event window is 450 ns (477 cycles) and carries up to 384 stubs, one per
cycle. Every event is closed by an end-of-event word (bit 63 set) on the same
input. An empty event is therefore one word. The source must keep the framing
contract:

- at most 384 stubs between two end-of-event words,
- at least 477 cycles from one end-of-event word to the next,
- after reset, or whenever it starts from idle, one end-of-event word before the
  first stub of the first event.

``htf_stub_in`` enforces the contract, so every later unit sees legal framing
and all eight partitions get the same stream:

- A stub after the 384th of an event is dropped and counted
  (``DROPPED_STUBS``). The event's last record has ``stubs_dropped`` set.
- An end-of-event word that arrives less than 477 cycles after the last one
  passed on is absorbed and counted (``MERGED_EVENTS``). Its event continues,
  and the next end-of-event word that is passed on closes both windows as one
  event, whose last record has ``merged`` set and carries that word's tag.
  The 384-stub limit then applies to the merged event.
- After every core reset the input takes no word for ``OPEN_DELAY`` (192)
  cycles after the core's reset synchronizer releases, while the partitions
  clear their memories. Counting the first ``clk`` edge that samples ``rst_n``
  high as edge 1, the first word taken is the one sampled at edge 194 (edge
  192 in test mode, which bypasses the synchronizer). It then discards every
  word up to and including the first end-of-event word, and counts them
  (``DISCARDED_WORDS``). The first event reported after a reset is therefore
  always one whose every stub was seen. The 477-cycle spacing is counted from
  that discarded end-of-event word.

Every event passed on leaves at least one record.

Stub word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63
     - end_of_event
     - 0 for a stub
   * - 62:60
     - layer
     - detector layer, 0 to 7
   * - 59:54
     - radius
     - radius code ``r``, 0 to 63, the module radius ``R = 24 + 2r`` (cm)
   * - 53:38
     - phi
     - unsigned, in units of 1/1024 of a phi0 row of the sector
   * - 37:26
     - z
     - signed (two's complement)
   * - 25
     - two_strip
     - 1 for a 2S module, which measures no z
   * - 24:0
     - reserved
     - ignored

End-of-event word: bit 63 is 1, bits 11:0 carry the event tag, and bits 62:12
are ignored.

Precompute and vote word
------------------------

``htf_precompute`` turns each stub into a 52-bit vote word in three stages,
the last of which is the launch register. It uses two tables of the radius
code:

- ``slope(r) = 12 * R``
- ``impact(r) = (51200 + R / 2) / R`` (integer division, ``R / 2`` rounded
  down)

with ``R = 24 + 2r``. Both are held as constant tables in the precompute. The
z-bin is ``zbin = (z + 2048) >> 9``, 0 to 7.

.. list-table:: Vote word of a stub
   :header-rows: 1

   * - bits
     - field
   * - 51
     - end_of_event = 0
   * - 50:35
     - phi, copied from the stub
   * - 34:21
     - slope(r)
   * - 20:7
     - impact(r)
   * - 6:4
     - zbin
   * - 3:1
     - layer
   * - 0
     - two_strip

An end-of-event word becomes a vote word that carries the event's scan
settings, sampled from ``SCAN_CONFIG`` as the word passes the precompute, so
every partition scans an event with the same settings. A write to ``SCAN_CONFIG`` takes effect as a whole: an event gets
either the old or the new threshold and seed mask, never a mix.

.. list-table:: Vote word of an end-of-event word
   :header-rows: 1

   * - bits
     - field
   * - 51
     - end_of_event = 1
   * - 50:47
     - threshold (layer count)
   * - 46:39
     - seed mask (one bit per layer)
   * - 38:27
     - event tag
   * - 26
     - merged: an early end-of-event word was absorbed into this event
   * - 25
     - stubs_dropped: stubs of this event were dropped
   * - 24:0
     - zero

Hough transform in the slice
----------------------------

Partition ``s`` (``slice_id``, 0 to 7) has ``NUM_COLUMNS`` curvature columns
``c`` and 64 phi0 rows. The signed column and slice offsets are odd numbers
centred on zero:

- ``cs = 2c - (NUM_COLUMNS - 1)``, from -15 to 15
- ``ss = 2s - 7``, from -7 to 7

For a stub with vote-word fields phi, slope and impact, the sum

``a = phi + cs * slope + ss * impact``

is formed exactly. The tables keep slope at most 1800 and impact at most 2133,
so ``a`` lies between -49131 and 114666 and fits in 18 signed bits, in the
slices and in the readback alike. The stub votes in column ``c``
when ``0 <= a < 65536``, at row ``a >> 10``. Otherwise the vote in that column
is dropped.

A vote sets one bit of the column memory word at that row: bit
``8 * zbin + layer``. A stub with ``two_strip`` set has no z and sets its layer
bit in all eight z-bins (bits ``8k + layer``, k = 0 to 7). A Hough cell is the
8-bit layer mask of one (column, row, z-bin). Its count is the number of bits
set, 0 to 8.

Column memories
~~~~~~~~~~~~~~~

Each column is one 128 x 64 two-port memory (``fakeregfile_128x64``) behind
``htf_column_ram``. Address bit 6 selects the bank and bits 5:0 the row. A
vote is a masked write of ones. Bank selection:

- After reset the fill bank is 0.
- Each end-of-event vote word closes the fill bank. The closed bank is scanned
  and the other bank becomes the fill bank.

Clearing. Row ``r`` of the closed bank is cleared (a write of zeros with a
full mask) in the first cycle after the scan has read it in which no vote is
made, that is, the slice input register holds no stub. An end-of-event cycle
counts as vote-free. The clear pointer therefore trails the scan's read
pointer and never passes it. A vote and a clear never meet in one cycle: the
vote takes the write port and the clear waits.

Sizing of the clears. Between two end-of-event words there are at least 476
cycles and at most 384 stubs, so at least 92 vote-free cycles, of which at most
7 come before the scan starts. That leaves 85 for 64 clears wherever the stubs
fall in the window, so every row of the closed bank is clear before the bank
is filled again. The testbench asserts that no vote lands in a row that is not
clear.

After every core reset the slice writes zeros to all 128 addresses of every
column, one address per cycle, before it accepts a vote (the clear sweep).
Every word that arrives during the sweep is ignored, and the stub input stays
closed until well after it (``OPEN_DELAY``).

Scan
~~~~

The scan of a closed bank reads row 0 in the cycle after the event's last vote
has been written, within eight cycles of its end-of-event word entering the
slice input register, and then one row of every column per cycle, rows 0 to 63
in order. A row of all columns holds ``8 * NUM_COLUMNS`` (128) Hough
cells. The scan settings come from the end-of-event vote word.

A cell (c, r, z) with count ``n`` and layer mask ``m`` is a candidate when all
of these hold:

- ``n >= threshold``,
- ``(m & seed_mask) == seed_mask``: every seed layer is hit,
- it is a local maximum over its 3 x 3 neighbourhood of columns c-1 to c+1 and
  rows r-1 to r+1 in the same z-bin: ``n`` is greater than the count of every
  neighbour that comes earlier (lower row, or same row and lower column) and
  at least the count of every neighbour that comes later. A neighbour outside
  the array counts as 0. A plateau therefore keeps only its earliest cell.

Two candidates per row. Of the candidates of one row, the two with the highest
count are kept, and among equal counts the lower column, then the lower z-bin.
Slot 0 holds the better one. When a row has more than two candidates, both
kept slots have ``truncated`` set.

Candidate word
~~~~~~~~~~~~~~

``cand_data[19:0]`` is slot 0 and ``cand_data[39:20]`` slot 1.

.. list-table:: Candidate slot (20 bits)
   :header-rows: 1

   * - bits
     - field
   * - 19
     - valid
   * - 18
     - truncated
   * - 17:13
     - column
   * - 12:7
     - row
   * - 6:4
     - zbin
   * - 3:0
     - count

The slice presents row ``r`` of an event at its output register exactly
``SCAN_DELAY + r`` cycles after that event's end-of-event word enters its input
register, with ``SCAN_DELAY`` = 16. In every other cycle ``cand_data`` is zero.
All eight partitions therefore deliver each row in the same cycle.

Merge and track table
---------------------

The candidate streams reach the merge input register three cycles after the
slice output registers, aligned by row. Each cycle then holds up to 16
candidates (8 slices x 2 slots) of one row.

Cross-slice suppression. A valid candidate of slice ``s`` is suppressed when a
valid candidate of slice ``s - 1`` or ``s + 1`` in the same row, in the same
z-bin and with a column that differs by at most one, has a higher count, or the
same count and a lower slice number. Suppression is decided on the unsuppressed
candidates of the row, so a suppressed candidate still suppresses others.

Track table. Of all candidates of an event that survive suppression, the table
keeps the eight with the highest count. Equal counts are ordered by row, then
slice, then slot (lower first). When more than eight survive, the event's last
record has ``overflow`` set and ``TABLE_OVERFLOWS`` counts the event. A row
with ``truncated`` set in any slice sets ``truncated`` in the event's last
record and adds one to ``TRUNCATED_ROWS`` for each slice that truncated.

Readback
--------

Stub buffer. Every stub passed on is stored with its index in the event (0 to
383), in the order received, in one of three pairs of 256 x 64 single-port
memories (``fakeram_256x64``), event ``k`` in pair ``k mod 3``. Even indices go
to the first memory of the pair and odd to the second, at address
``index >> 1``.

When the track table of an event is final, the readback engine reads the
event's stubs once, two per cycle (indices 2j and 2j + 1), and tests each
against every track of the table in its own lane. A stub matches a track of
slice s, column c, row r and z-bin z when

- ``0 <= a < 65536`` and ``a >> 10 == r``, with ``a`` formed from the stub's
  vote word as in the slice, with ``cs`` from c and ``ss`` from s,
- and the stub's zbin equals z, or the stub has ``two_strip`` set.

For each track and layer, the matching stub with the lowest index is attached.
A layer with no matching stub is left empty.

Track records
-------------

An event's records leave on ``track_out_data`` with ``track_out_valid`` high
in consecutive cycles, one per cycle, in table order: count descending, then
row, slice and slot ascending. An event with tracks sends one record per
track. An event with none sends one record with ``empty`` set and all track
fields zero.
The event's last record has ``last`` set and carries the event flags (bits 125
to 122), which are zero in its other records. The tag and the stub count are in
every record, the empty one included.

.. list-table:: Track record (128 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127
     - last
     - last record of the event
   * - 126
     - empty
     - the event found no track
   * - 125
     - merged
     - two windows were merged (last record only)
   * - 124
     - stubs_dropped
     - stubs over 384 were dropped (last record only)
   * - 123
     - overflow
     - more than eight tracks survived (last record only)
   * - 122
     - truncated
     - a slice truncated a row of this event (last record only)
   * - 121:110
     - tag
     - event tag from the end-of-event word
   * - 109:107
     - slice
     -
   * - 106:102
     - column
     -
   * - 101:96
     - row
     -
   * - 95:93
     - zbin
     -
   * - 92:89
     - count
     - layer count of the Hough cell
   * - 88:81
     - layer_hit
     - bit L set when a stub of layer L is attached
   * - 80:9
     - stub_index
     - 9 bits per layer, layer L at bits ``9L + 17`` to ``9L + 9``; zero when
       the layer is empty
   * - 8:0
     - stub_count
     - stubs accepted for the event

Latency and throughput
----------------------

The design takes one stub per cycle without stalls and sustains one event per
477 cycles. The latency chain is fixed:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - stub input register, framing, precompute to launch register
     - 5
   * - launch register to slice input register (two vote stations)
     - 3
   * - slice input register to row 0 at the slice output register
     - 16
   * - 64 rows
     - 63
   * - slice output register to merge input register (two candidate stations)
     - 3
   * - suppression and track table, readback start
     - at most 10
   * - readback of 384 stubs at two per cycle, with its pipeline
     - at most 200
   * - records out
     - at most 8

The last record of an event leaves at most 320 cycles after the cycle in which
its end-of-event word is on the stub input pins, so within 800 cycles of its first stub in a legal
477-cycle window. The requirement is three windows (1431 cycles). The stub
buffer keeps three events, so event ``k + 3`` overwrites the pair of event
``k`` at least 954 cycles after event ``k``'s end-of-event word, well after
its readback.

Clocks, resets and test
-----------------------

``clk`` drives everything except the APB slave, which runs on ``pclk``. A
transfer reaches the register file in ``clk`` through a four-phase request and
acknowledge handshake, with two-flop synchronizers on the request and the
acknowledge and the address and data held stable while the request is high.

The function holds for ``clk`` from 943 ps to 10 ns with ``pclk`` at 10 ns, at
any phase between the two. Outside reset either clock may stop and restart,
provided it does so without a glitch. The design then resumes where it
stopped, and a transfer that is waiting completes once both clocks run.

Each reset is synchronized in its own domain by ``htf_reset_sync`` and is
synchronous inside it. The flip-flops are ASAP7 scan flops without a reset
pin. The reset reaches the partitions as a data bit through the two vote
stations, so all eight leave reset in the same cycle. ``htf_clock_gate`` holds
its gate open while its domain's reset is asserted, so a synchronous reset
reaches every flop behind it. Minimum reset lengths and what each reset does
are given in the interface description.

Full scan: every flop is a scan flop. No chain mixes ``clk`` and ``pclk``.
Clock gates are ASAP7 ICG cells. At the top their ``SE`` is driven by
``scan_en``. In the partitions it is ``scan_en`` or ``test_mode``, so test
mode holds the partitions' gates open in capture as well. ``test_mode`` also
bypasses the reset synchronizers. With ``test_mode`` high and ``scan_en`` low
(capture) the design runs its normal function, except that ``rst_n`` and
``presetn`` reach the flops directly, so the tester must change them only
away from the clock edges. Functional operation holds ``test_mode`` low.

Floorplan
---------

The die is an L of 640 x 320 um. The northeast corner, 160 um wide by 107 um
high, belongs to the output-link block.

Partition size. The partition's width is set by the array: four partitions and
three 8 um channels must fit the 480 um west of the notch with about 2 um to
the die edge and to the notch, so a partition is (480 - 4 - 3 x 8) / 4 = 113 um
wide. Its height follows from 52% utilization. At 16 columns the scan netlist
has about 25,800 cells of 0.15 um2 on average (3,870 um2) and 16 column
memories of 8.36 x 33.6 um (4,494 um2), so the core needs
(3,870 + 4,494) / 0.52 = 16,085 um2, about 111 x 145 um inside a 113 x 147 um
outline.

Column memories are 8.36 um wide, so 16 side by side need 134 um, more than
the partition's width. They stand in two tiers of eight along the north edge,
even columns in one and odd in the other, back to back in pairs (MY and R0)
around an 8 um pin channel. A pair is 2 x 8.36 + 8 = 24.7 um wide, and four
pairs fill 99 um of the 111 um core. Each tier is 33.6 um high, so both tiers
take about 71 um. The logic lies in the band of about 74 um between the tiers
and the south edge, where every port is placed (the spine edge).

Array of partitions. Four columns of two partitions, 113 um wide with 8 um
channels, need 4 x 113 + 3 x 8 = 476 um of the 480 um west of the notch. Two
rows of 147 um leave a spine of 320 - 4 - 2 x 147 = 22 um. North copies are R0
and south copies MX, so both rows face the spine with the same abstract.
Column pair p (0 at the west) holds slice 2p in the north row and slice 2p + 1
in the south row.

Hub. The region below the notch, 160 x 213 um, holds the six stub-buffer
memories with the merge among them where the spine enters, the readback lanes
north of them, the track output register against the notch's south edge and
the APB logic against the south edge.

Pins. ``stub_in_*`` are on the west edge at the spine, ``track_out_*`` on the
notch's south edge, ``p*`` and ``scan_*`` on the south edge under the hub, and
``clk`` and ``rst_n`` on the south edge at the central channel.

Routing. Partitions route on M1 to M6 with their supply pins on M6. The top
routes to M7, and M8 and M9 carry power. Over a partition the top has only M7,
so top signals never cross a partition horizontally. The clock and reset run
up the central channel on M7.

Placed size
-----------

The statement of work plans about 210,000 cells as placed. That figure counts
the synthesized logic and flops (about 217,000 in the scan netlists of the
eight partitions and the top) but none of the cells that the flow adds. The
planned size is therefore about 281,000 placed cells, taps, fill and decaps
aside: about 31,900 in each partition and 25,700 in the top. The breakdown
below is that of run r11. The generated
tables "Placed cells by class" give every class for each level.

.. list-table::
   :header-rows: 1

   * - class
     - partition
     - top
     - whole design
   * - combinational logic from synthesis
     - 19,774
     - 14,645
     - 172,837
   * - scan flops
     - 4,949
     - 4,747
     - 44,339
   * - clock gates and tie cells
     - 57
     - 197
     - 653
   * - clock-tree buffers
     - 790
     - 869
     - 7,189
   * - hold buffers on scan shift hops and scan inputs (shift mode)
     - 3,850
     - 1,400
     - 32,200
   * - hold buffers on memory and other functional paths
     - 1,074
     - 1,305
     - 9,897
   * - other repair cells (slew, capacitance, setup, ports, ECO)
     - 1,396
     - 2,521
     - 13,689
   * - placed cells
     - 31,890
     - 25,684
     - 280,804

Hold buffers are the largest added class. The partition orders its scan
chains by clock-tree leaf after the tree is built, which took its scan-hop
buffers from 5,284 (run r10) to 3,826. Most of the rest sit on hops between
flops of the same leaf, whose hold slack without a buffer (about 13 ps at FF)
is under the partition's 25 ps repair margin. That margin covers the loss from
the router's estimate to extracted parasitics and the loss of hold inside a
partition in flat timing, so the buffers are kept. The top's chains keep
their stitched order, and the same step there removed about 1,000 hold
buffers at the clock-tree stage (run x1).

Stations
--------

The vote word leaves the launch register at the spine's west end and passes
two station registers (``htf_vote_station``): the first at the middle of the
spine, the second as one bank for each column pair, at that pair's pins. The
candidate buses return the same way (``htf_cand_station``): the first station
at each pair's pins, the second at the middle of the spine for pairs 0 and 1
and at the hub's entry for pairs 2 and 3. The vote word also runs on to the
stub buffer through stations no more than 250 um apart. Station registers
carry ``keep`` so that synthesis cannot merge the equal copies. The bus plan
lists every station with its place, layer and hop length.

Reset and test coverage
-----------------------

The tables below map each rule of this specification and of the interface
description on resets, test mode, framing, the track table's overflow, the
second candidate of a row and the workload figures to the run or check that
covers it. Bench runs are named by their plusargs (``test=core_reset``),
project checks by their make target and sign-off checks by their own names.
Sign-off runs every bench run on the RTL and, in its ``gatesim`` check, on the
synthesized and final netlists of both levels from three random start states
and from all ones. That is the only random start the bench gets, since on
RTL it starts from zeros.

A rule counts as covered only where a run does what the rule says in full. We
judged this from the testbench code and from RTL runs of the bench with extra
monitors, kept outside the repository, that printed the APB handshake, the
resets and the framing state. Every run named here passed in run r09: the
bench and ``gatesim`` at both levels, ``make fourstate``, ``make scan-shift``
and ``make lockstep``. The resets from an unset start, the reset sweeps in
``clk`` and ``pclk`` steps and the exact opening edge came into the bench
after run r10. With them every bench run passed on the RTL and in
``gatesim`` on run r10's synthesized and final netlists of both levels, and
the rows on them rest on counts that the bench checks itself. The row pairs
of ``test=overflow`` and the core resets alone during an event's scan, merge,
readback and records came in after run r11. Every bench run passes with them
on the RTL and in ``gatesim`` on run r12's synthesized and final netlists of
both levels. A partial row or a miss says what is left out.

Resets in traffic
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - rule
     - run or check
     - what it asserts
     - status
   * - A core reset alone in mid-traffic resets every ``clk`` unit, and a
       record in progress is lost (interface description, Resets).
     - ``test=core_reset``, ``test=dense +seed=1``,
       ``test=dense +seed=2 +test_mode=1``
     - ``rst_n`` is held for 48 cycles, 150 and 400 cycles into the first of
       a series of 384-stub events, while the source drives on through the
       reset and the clear sweep. The cut event must leave no record, and every
       later event and counter must match the model. ``test=core_reset`` then
       resets 40, 95 and 150 cycles after a 384-stub event's end-of-event word
       is on the pins (while the slices scan it, while the merge builds its
       table and during its readback) and in the cycle after its first
       record. The bench fails if a record comes before the first three or if
       the event ends before any of them. The dense runs reset once, about 200
       cycles into the window of a sparse event.
     - Covered.
   * - An APB reset alone resets the slave only, and the register file keeps
       its contents (interface description, Resets).
     - ``test=apb_reset``
     - ``presetn`` is held for 4 ``pclk`` cycles, placed so that the slave is
       reset at each edge of a ``SCAN_CONFIG`` write from the one that would
       raise the request to four after the write completes, while four full
       events run. Every record must match the model under the settings in
       force, and ``SCAN_CONFIG`` must read the old or the cut value, whole
       and stable.
     - Covered.
   * - An APB access in the first cycle after ``presetn`` ends.
     - ``test=apb_reset``, ``test=core_reset``
     - After each placement of the row above a transfer is set up in the
       ``pclk`` cycle in which ``presetn`` rises, a read once and a write
       once. The write must be served and hold, and the read must return the
       old or the cut value. In ``test=core_reset`` a read of ``ID`` follows
       ``presetn`` alone from an unset start and must be served.
     - Covered.
   * - An APB access in the first cycle after ``rst_n`` ends. It may be
       refused, with no effect, within eight ``pclk`` cycles of ``rst_n``
       rising, and is served later (interface description, Resets).
     - ``test=core_reset``
     - After each core reset of the ``clk`` cycle sweep below, the first
       access starts in ``pclk`` cycle 0 to 9 after ``rst_n`` rises, in turn
       in every fourth reset (a read, or a write in every other round of
       ten), and in cycle 2 in the others. A refused access must have no
       effect and a refused read must return zero. A served read must return
       0x306, a served write must hold, and an access from cycle 8 on must be
       served. The run fails unless every cycle from 0 to 9 was used and
       both outcomes were seen.
     - Covered. In the RTL run the access was refused in cycles 0 and 1 and
       served from cycle 2 on.
   * - After a core reset the stub input takes no word before edge 194
       (edge 192 in test mode), counting the first ``clk`` edge that samples
       ``rst_n`` high as edge 1, then discards and counts every word up to
       the first end-of-event word (Events and framing). ``STATUS[0]`` shows the open input.
     - every bench run, ``test=core_reset``, ``test=registers``,
       ``test=dense +seed=2 +test_mode=1``
     - The bench's model takes words from edge 194 (192 in test mode) on. When
       the source restarts after a reset before that edge, it sends a word in
       every cycle up to the edge before, the last of them an end-of-event
       word, and then the end-of-event word to be discarded at the edge
       itself. An early or a late opening fails the records and counters. In
       ``test=core_reset`` the words run from the start of ``rst_n`` alone,
       the first stub comes at edge 195 and that event's end-of-event word at
       edge 671. ``DISCARDED_WORDS`` must read 1, and ``STATUS[0]`` must read
       0 before the opening and 1 after it. The run fails unless the stimulus
       hit those edges.
     - Covered.

Minimum reset length and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - rule
     - run or check
     - what it asserts
     - status
   * - ``rst_n`` alone at its minimum (48 ``clk`` cycles, at least four
       ``pclk`` periods) from a random start (interface description, Resets).
     - ``test=core_reset`` in ``gatesim``
     - Random stub and APB inputs come first, then ``presetn`` alone (next
       row), then ``rst_n`` alone for exactly 48 cycles with ``presetn`` high
       and a word on the stub input in every cycle. A read in the first
       ``pclk`` cycle after must be refused with zero data or return 0x306.
       ``STATUS`` must read 0 before the opening and 1 after it,
       ``SCAN_CONFIG`` 0x306 and every counter its reset value
       (``DISCARDED_WORDS`` 1), and two events must match the model.
     - Covered.
   * - ``presetn`` alone at its minimum (4 ``pclk`` cycles at ``clk``
       943 ps) from a random start.
     - ``test=core_reset`` in ``gatesim``
     - After the random inputs ``presetn`` is held for exactly 4 ``pclk``
       cycles, before the core has been reset. ``pready`` must be low after
       the third edge, and a read of ``ID`` set up in the first cycle after
       must be served and return 0x48544601.
     - Covered. The register file has no known contents before its first
       reset, so only ``ID`` is read. That it keeps its contents through an
       APB reset is shown by ``test=apb_reset``.
   * - Both resets at their minimums, together, from a random start.
     - ``test=both_resets`` in ``gatesim``, ``make fourstate``
     - Random stub and APB inputs come before any reset. After both resets a
       read in the first cycle is refused or returns 0x306, then ``STATUS``,
       ``SCAN_CONFIG`` and every counter read their reset values and three
       events match the model. The four-state run starts with every flop,
       memory word and clock-gate latch unknown.
     - Covered.
   * - ``rst_n`` at its minimum in each cycle of an APB transfer (interface
       description, Resets, and Design review, DR-5).
     - ``test=core_reset``
     - ``rst_n`` is held for 48 cycles, started in each ``clk`` cycle from 12
       before the setup phase of a ``SCAN_CONFIG`` write until a start at
       least three ``pclk`` cycles after the write completed (103 placements
       in the RTL run). The cut write must never hold after the reset. The
       bench sorts the placements by what the ports show and fails unless
       some resets started before the setup phase, some writes were refused
       after wait states, some were served before the reset started, and
       some resets started after the write completed and after its return
       to zero.
     - Covered. The bench cannot see the cycles in which the request crosses
       the synchronizer, is first seen and is written, but one placement in
       every ``clk`` cycle of the transfer crosses each of them.
   * - ``presetn`` at its minimum in each cycle of an APB transfer.
     - ``test=apb_reset``
     - ``presetn`` reaches the slave at the third ``pclk`` edge after it
       falls, so it starts up to two cycles before the write. The slave is
       then reset at each edge from the one that would raise the request to
       four after the write completes, twice at each, with the checks of the
       APB reset rows above. The bench's master drops its transfer at the
       edge at which the slave is reset, as a master behind its own two-flop
       synchronizer would. The run fails unless some cut writes had no
       effect, some took effect, some were cut in the access phase and some
       resets fell in the return to zero.
     - Covered. In the RTL run only the reset at the request edge left the
       write without effect.
   * - Both resets at their minimums in each cycle of an APB transfer.
     - ``test=both_resets``
     - Both resets start together (``rst_n`` at the first ``clk`` falling
       edge after ``presetn`` falls), so that the slave is reset at each edge
       of a ``SCAN_CONFIG`` write from the one that would raise the request
       to four after the write completes, and once more two ``pclk`` cycles
       into a write during traffic. The cut write must not hold, and a write
       set up in the first cycle after them must hold if it is served. The
       run fails unless some writes were cut, some completed and some resets
       fell in the return to zero.
     - Covered. The slave leaves reset before it sees the core ready, so the
       RTL refused the first write after every placement of the sweep. Only
       the placement during traffic served it.

Workload
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - rule
     - run or check
     - what it asserts
     - status
   * - One event every 477 cycles with 384 stubs each (Latency and
       throughput).
     - ``test=workload``, sign-off ``goals`` of the top
     - Six back-to-back windows of 477 cycles and 384 stubs, each record
       against the model. ``FIGURE event_cycles``, the mean spacing of the
       events' first records, must be at most 477.
     - Covered (477 in run r09).
   * - The last record leaves at most 320 cycles after the end-of-event word
       is on the stub input pins (Latency and throughput).
     - every bench run
     - The bench fails any event whose last record comes later.
     - Covered (300 cycles at most in run r09).
   * - The last record leaves within three windows (1431 cycles) of the
       event's first stub.
     - ``test=workload``, sign-off ``goals`` of the top
     - ``FIGURE latency_cycles``, the longest time from an event's first word
       to its last record, must be at most 1431.
     - Covered (776 in run r09).

Framing breaches and the track table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - rule
     - run or check
     - what it asserts
     - status
   * - A stub after the 384th of an event is dropped, counted in
       ``DROPPED_STUBS`` and flagged in the last record (Events and framing).
     - ``test=breach``, ``test=random``, ``test=registers``
     - 385 stubs in one window and 455 in one merged event, with the legal
       events around them. Records, flags and counters must match the model,
       and the breach run must produce exactly 72 drops, 3 merges and 7 events.
     - Covered.
   * - An end-of-event word less than 477 cycles after the last one passed on
       is absorbed and counted in ``MERGED_EVENTS``. The merged event carries
       the closing word's tag and the ``merged`` flag, and the 384-stub limit
       applies to it.
     - ``test=breach``, ``test=random +seed=2``
     - Windows of 1, 10 and 476 cycles are absorbed and one of 477 is passed
       on. The 455-stub merged event loses 71 stubs. ``test=random +seed=2``
       absorbs one word 161 cycles after the last.
     - Covered.
   * - After a core reset the words up to and including the first
       end-of-event word are discarded and counted, so the first event
       reported is complete.
     - ``test=core_reset``
     - The source resumes in mid-event after each reset. Its tail must be
       counted in ``DISCARDED_WORDS``, and the cut event must leave no record.
     - Covered.
   * - The 477-cycle spacing after a reset is counted from the discarded
       end-of-event word.
     - every bench run
     - The first end-of-event word passed on after a reset must close its
       event.
     - Partial. Every run places that word exactly 477 cycles or more after
       the discarded one, so an early word there is never sent.
   * - More than eight candidates survive in an event. The eight best are
       kept, the last record has ``overflow`` set and ``TABLE_OVERFLOWS``
       counts the event (Merge and track table).
     - ``test=overflow``, ``test=registers``
     - Two events with twelve tracks in separate row bands, an event of ties
       and an event with a truncated row. The run fails unless at least two
       events overflow, and the kept tracks, their order, the flags and the
       counter must match the model.
     - Covered.
   * - Of the candidates of one slice row the two with the highest count
       are kept, among equal counts the lower column and then the lower
       z-bin, slot 0 the better (Scan).
     - ``test=overflow``
     - At threshold 2 and no seed mask, every column of slice 0 holds in turn
       a pair of candidates in one row at the z-bins 2k and 2k + 1, the first
       at count 2 or 3 and the second at count 2, for each k. The 64 pairs
       take events of up to four pairs in consecutive rows (16 events in the
       RTL run), and each event is built until the model shows all its
       candidates in the table. Both candidates of every pair must appear in
       the records.
     - Covered for slice 0, the copy whose own sign-off the bench serves. The
       other copies get such pairs only by chance in ``test=dense``.

The source's duty to send an end-of-event word when it starts from idle has
no behaviour of its own in the design beyond the discard after a reset, so it
has no row.

Mutants that no port can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant check judges the partition's mutants through the top bench,
with the mutant in ``u_slice0``. The mutants below survive it, and none of
them changes what a port of ``htf_top`` shows, in function or in test mode.
Each was reproduced as a patched copy of the RTL (in ``u_slice0``, or in
``u_slice7`` for the top's mutant 3) and run through all twelve bench runs.
In every run the values of all ``htf_top`` ports at every ``clk`` and ``pclk``
edge were the same as with the RTL. Numbers are those of sign-off's draw.

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - mutant
     - change
     - why no port shows it
     - ``u_slice0.cand_data`` in the runs
   * - partition 1, 97, 99
     - ``open_gate`` of ``u_scan.g_column[c].u_gate`` (c = 4, 13, 0) loses
       its ``~rst_n`` term.
     - The column's scan registers (``data``, ``next_count_q``,
       ``center_count_q`` and the qualified flags) are not clocked in reset,
       so a reset that cuts a scan leaves the last row's counts in them, and
       ``u_tree_gate``, open in reset, loads the tree and pad registers from
       them. That candidate leaves the partition in the cycles after the next
       scan starts, ahead of its row 0, since the column registers load zero
       counts in the scan's first two cycles. The merge reads ``cand_data``
       only in its own row window, from the timer started by the same
       end-of-event word, so the record never shows it. It breaks the
       partition's rule that ``cand_data`` is zero outside rows 0 to 63.
     - Same as the RTL. No run happens to leave a candidate in those
       columns when a reset cuts a scan.
   * - partition 94
     - ``~rst_n`` inverted in ``open_gate`` of ``u_scan.g_column[15].u_gate``.
     - Out of reset the gate is open in every cycle, and between scans
       ``data_valid`` is low, so the registers load the zeros that they hold.
       In reset it is closed, as for mutant 1.
     - Same as the RTL.
   * - partition 24, 95
     - ``open_gate`` of ``g_column[c].u_column.u_read_gate`` (c = 0, 2) stuck
       at 1.
     - The macro's read clock runs in every cycle, but the macro reads only
       with ``ren_in`` (``read_enable``) high, which is when the gate opens
       anyway. ``read_data`` and every register keep their values, so only
       power changes.
     - Same as the RTL.
   * - partition 110
     - ``~rst_n`` inverted in ``open_gate`` of
       ``g_column[4].u_column.u_write_gate``.
     - Out of reset the write clock runs in every cycle, and in reset it runs
       only with ``write_enable`` high. The macro writes only with ``wen_in``
       (``write_enable``) high, so it sees the same writes. Only power
       changes.
     - Same as the RTL.
   * - partition 107
     - ``scan_cycle == BUSY_CYCLES`` stuck at 0 in ``u_scan``, so ``busy``
       never falls after the first scan until a reset.
     - The column, tree and output gates stay open. Between scans
       ``data_valid`` is low, so the pipeline loads zeros, which it holds
       anyway when the true ``busy`` falls after row 63 has left the output
       register. ``scan_cycle`` runs on, but it restarts at each scan and
       feeds only the candidates' row field. Only power changes.
     - Same as the RTL.
   * - partition 26
     - ``u_scan.root_row[2]`` stuck at 0.
     - Candidates of rows with bit 2 set leave with the wrong row. The merge
       takes the row from its own timer (``input_row``) and reads only valid,
       truncated, column, z-bin and count from ``cand_data``, so the records
       and counters are unchanged.
     - Differs in every run.
   * - top 3
     - ``SE`` of ``u_slice7.u_scan.g_column[12].u_gate.u_icg`` stuck at 1.
     - The gate is open in every cycle, with the effect of mutant 94 out of
       reset. Only power changes.
     - Same as the RTL.
   * - top 5
     - ``!hub_vote_word[51]`` stuck at 1 in ``u_stub_buffer.write_valid``.
     - The end-of-event word is also written to the stub buffer, in its
       event's pair at the index of the stub count, one past the last stub.
       The readback reads indices 0 to count - 1 only. With an odd count the
       word is read as the odd half of the last pair and dropped as absent.
       The next event in that pair writes its stubs over it before its
       readback, or reads fewer stubs. No stub read as present changes.
     - Same as the RTL.

The partition's ``cand_data`` is its own port, so mutants 1, 94, 97, 99 and
26 could be caught by a bench of ``htf_slice`` alone, which the project does
not have.

Scan and lockstep
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - rule
     - run or check
     - what it asserts
     - status
   * - Every flop of both levels is on a chain, no chain mixes ``clk`` and
       ``pclk``, and every chain shifts (Clocks, resets and test, and
       interface description, Scan).
     - ``make scan-shift``, ``make scan-shift-bad``
     - On the routed netlists of the partition, of the top with the
       partitions as ports, and of the assembled top, with ``scan_en`` and
       ``test_mode`` high and the functional inputs random in every cycle,
       each chain must return its random pattern after exactly its length,
       from two start states. Every flop must be on a chain with one clock.
       The check must fail on an open chain, a plain flop, ``scan_en`` tied
       low and a rewired scan input.
     - Covered (4, 9 and 9 chains, 44,339 flops in the assembled top in run
       r09).
   * - Chain ``i`` runs through the top's own ``clk`` flops and then the four
       chains of partition ``i``, and chain 8 holds the ``pclk`` flops
       (interface description, Top-level ports).
     - ``make scan-shift``
     - The assembled level prints each chain's segments.
     - Partial. The order is printed but not checked (it matched in run r09).
   * - In shift both clocks run at 10 ns and the clock gates pass the clock
       with ``SE`` driven by ``scan_en``.
     - ``make scan-shift``, sign-off ``slack`` in shift mode
     - The shift simulation runs at 10 ns, and a chain behind a closed gate
       would fail it (the case with ``scan_en`` tied low).
     - Covered.
   * - The eight partitions run in lockstep, and the reset reaches them as a
       data bit through the two vote stations, so all leave reset in the same
       cycle (Stations, and Clocks, resets and test).
     - ``make lockstep``, ``make lockstep-bad``
     - On the routed netlists of both levels, 300 events at 477-cycle windows
       from two random starts. Every vote word must reach all eight input
       registers three cycles after the launch register, with the same reset
       bit in all eight. Every candidate row must leave at ``SCAN_DELAY`` plus
       its row and reach the merge three cycles later, and the records must
       equal the RTL's.
     - Covered. The run releases the reset once, after 64 cycles.

Other reset and test rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 16 34 26

   * - rule
     - run or check
     - what it asserts
     - status
   * - No control output is unknown after reset (four-state reset run).
     - ``make fourstate``, ``make fourstate-cases``
     - The RTL and its elaborated netlist run in Icarus with both resets at
       their minimums from an all-unknown start and every clock gate closed.
       ``track_out_valid``, every record, each partition's ``cand_data``,
       ``pready``, ``pslverr``, ``prdata`` with ``pready`` and every clock-gate
       enable must be known, every event must report its track, and every
       register must read a known value. The check must fail without the
       clear sweep and with a gate that stays closed in reset.
     - Covered.
   * - After every core reset each partition writes zeros to all 128
       addresses of every column before it takes a vote (Column memories).
     - ``make fourstate``, ``gatesim`` of every run, ``test=core_reset``
     - Memories start unknown (four-state), random or all ones (``gatesim``),
       or hold the partial votes of a cut event, and the following events
       must match the model. An assertion in the vote unit fails any vote
       written during the sweep.
     - Covered.
   * - ``htf_clock_gate`` holds its gate open while its domain's reset is
       asserted (Clocks, resets and test).
     - ``make fourstate``, ``make fourstate-cases``
     - The gate cells start closed, and the case whose gate ignores the reset
       must fail.
     - Covered.
   * - Each reset is synchronized in its own domain (Clocks, resets and
       test).
     - sign-off ``crossings``
     - ``rst_n`` and ``presetn`` must each enter a two-flop reset synchronizer
       in functional mode.
     - Covered.
   * - While the slave sees the core in reset it refuses every transfer in
       its first access cycle with zero data (interface description, Resets
       and APB timing).
     - ``test=core_reset``
     - A read during a 200-cycle core reset must end after two ``pclk``
       cycles with ``pslverr`` and zero data.
     - Covered.
   * - ``pready`` is low from the third ``pclk`` edge after ``presetn`` falls
       until the reset ends.
     - every bench run, ``test=apb_reset``
     - The bench judges ``pready`` at every ``pclk`` edge of an APB reset from
       the fourth on, which sees the value left by the third.
     - Covered. At the 4-cycle minimum only the value after the third edge
       falls in that window.
   * - ``track_out_valid`` is low from the fifth ``clk`` edge after ``rst_n``
       falls until the first record after the reset.
     - ``test=core_reset``, ``test=both_resets``, ``test=dense``
     - Any record after that edge that no event accounts for fails.
     - Covered.
   * - After an APB reset the slave waits for the core's acknowledge to fall
       before it starts the next transfer.
     - ``test=apb_reset``
     - The write set up in the first cycle after the reset must be served and
       hold.
     - Partial. Every run has ``clk`` at 943 ps, where the acknowledge of a
       cut request has fallen within four ``clk`` cycles (3.8 ns), well
       before the slave leaves a 4-cycle ``presetn``. No run therefore makes
       the slave wait after an APB reset, and none holds ``presetn`` at its
       ``clk`` term, which sets the length only with ``clk`` slower than about
       6.7 ns.
   * - At the two ``pclk`` edges before ``presetn`` reaches the slave, the
       slave may still complete the transfer in progress, even if the master
       has dropped ``psel`` (interface description, Resets).
     - ``test=apb_reset``
     - A write that completes before the reset reaches the slave must hold.
     - Partial. The bench's master keeps ``psel`` up to the edge at which the
       slave is reset, so such a completion is an ordinary one. No run drops
       ``psel`` earlier.
   * - A transfer that the master holds through ``presetn`` is served after
       the reset ends (interface description, Resets).
     - none
     -
     - Miss. The bench's master always drops its transfer at the edge at
       which the slave is reset.
   * - A reset may be asserted again at any time after it ends (interface
       description, Resets).
     - none
     -
     - Miss. In every run APB accesses or events come between two assertions
       of the same reset.
   * - With ``test_mode`` high and ``scan_en`` low the design runs its normal
       function (Clocks, resets and test).
     - ``test=dense +seed=2 +test_mode=1``
     - 150 sparse events with their own settings and a core reset in mid-run,
       each record against the model.
     - Covered.
   * - ``test_mode`` passes ``rst_n`` and ``presetn`` around their
       synchronizers.
     - ``test=dense +seed=2 +test_mode=1``
     - The run resets through the bypass, and the stub input must take its
       first word after a core reset at edge 192, two edges earlier than
       through the synchronizer.
     - Partial. The ``rst_n`` bypass shows in the opening edge. No figure
       depends on the ``presetn`` bypass, so no run can tell it is there.
   * - ``test_mode`` forces the partition's clock gates open (interface
       description, Partition ports). The partition drives the gates' ``SE``
       from ``scan_en`` or ``test_mode``.
     - none
     -
     - Miss. It shows at no port, and shift has ``scan_en`` high anyway.
