Design review
=============

The architecture plan was reviewed before design work by working concrete
cases through it: ordinary operation, limits and mode changes, and the area,
timing, clock and power budgets. Each fault below was shown with a failing
case and the plan was changed. The last column names the test or run that
covers the fix. A second reading of the plan added the rows marked R2, and
the first floorplan runs the row marked R3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The column memories are never cleared after power-up or a core reset.
       Random bits pass a 6-of-8 threshold in about one cell in seven, so the
       first events after reset report noise tracks, and a reset in
       mid-traffic leaves partial votes in both banks.
     - high
     - After every core reset each partition writes zeros to all 128 addresses
       of every column before it takes a vote, and the stub input opens only
       after that sweep (``OPEN_DELAY``).
     - Bench runs ``test=core_reset`` and ``test=both_resets`` (reset in
       mid-traffic, then clean events against the model); gate-level runs from
       random memory contents; the four-state simulation; RTL assertion on a
       vote during the sweep.
   * - DR-2
     - Clearing a bank only after its scan ends runs out of write cycles. A
       legal event with its idle cycles first and 384 stubs packed at the end
       leaves 26 clear slots, so rows 26 to 63 are still set when the bank is
       filled again.
     - high
     - The scan starts within eight cycles of the end-of-event word. Row r is
       cleared in the first vote-free cycle after the scan has read it, so the
       clear pointer trails the read pointer. At least 85 vote-free cycles
       follow the scan's start, for 64 clears.
     - Bench run ``test=packed``; RTL assertion that a bank is never filled
       with a row still uncleared.
   * - DR-3
     - A framing breach (a 385th stub, or an end-of-event word 10 cycles after
       the last) reopens a bank that is still being scanned and lets event
       k + 3 overwrite event k's stub-buffer pair before its readback.
     - medium
     - ``htf_stub_in`` enforces the contract: stubs after the 384th are
       dropped and counted, and an early end-of-event word is absorbed,
       counted and flagged in the merged event's last record.
     - Bench run ``test=breach`` (385 stubs, windows of 1, 10 and 476
       cycles, counters read over APB).
   * - DR-4
     - The flops have synchronous resets only, so a flop behind a clock gate
       whose enable is low keeps its power-up state through any reset.
     - medium
     - ``htf_clock_gate`` holds its gate open while its domain's reset is
       asserted.
     - Four-state simulation with all gates closed and memories unknown;
       gate-level bench runs from random starts.
   * - DR-5
     - An APB request in flight when a short core reset starts is served after
       the core leaves reset, while the slave has already answered
       ``pslverr``.
     - medium
     - The core reset lasts at least 48 ``clk`` cycles, more than four
       ``pclk`` periods. The slave sees the reset through a synchronizer, drops
       the request and refuses the transfer before the core leaves reset.
     - Bench runs ``test=core_reset``, ``test=apb_reset`` and
       ``test=both_resets`` (resets at their minimum length in each cycle of
       a transfer, an access in the first cycle after each reset).
   * - DR-6
     - Sixteen column memories side by side are 134 um wide, more than the
       109 um partition; 20 columns need 167 um.
     - high
     - Two tiers of eight along the north edge, back to back in pairs (MY and
       R0) around 8 um pin channels; the partition's width follows
       ``NUM_COLUMNS``.
     - Partition floorplan and placement run, the floorplan check script, and
       the committed layout picture.
   * - DR-7
     - The readback needs each stub's slope and impact terms, but the stub
       buffer held raw stubs, which would need two more copies of the radius
       tables in the hub.
     - medium
     - The stub buffer stores the vote word with the stub's index, and the
       vote word runs on from the spine to the hub.
     - Bench checks every attached stub against the model; cell count of the
       top at first synthesis.
   * - DR-8
     - The candidate hop from pair 0 to the hub entry is about 410 um, not
       250 um, and the stub stream to the hub had no station.
     - medium
     - Pairs 0 and 1 take their second candidate station at the middle of the
       spine; the vote word runs to the stub buffer through stations at most
       250 um apart; the bus plan gives true hop lengths.
     - Bus plan with its hop table generated from the routed top
       (``make bus-plan``); flat timing of every hop; gate-level lockstep
       simulation of the routed netlists (``make lockstep``), run r07.
   * - DR-9
     - Four 109 um partitions and three 10 um channels need 466 um, more than
       three quarters of a 620 um die, so a partition enters the notch.
     - medium
     - Die of 640 x 320 um, with 480 um west of the notch.
     - Top floorplan run and the floorplan check script (channels at most
       12 um, partitions clear of the notch).
   * - R2-1
     - The source has no back-pressure and keeps sending through a core reset.
       The input opens after the clear sweep in the middle of an event, and
       that event's tail is reported as a complete event with missing tracks.
     - high
     - After the sweep the input discards every word up to and including the
       first end-of-event word and counts them. The input contract says that
       a source starting from idle sends one end-of-event word first.
     - Bench run ``test=core_reset`` (source resumes in mid-event; no record
       for the cut event).
   * - R2-2
     - The top's IR-drop analysis has a power figure only for its six stub
       buffer memories, not for the eight partitions that it feeds, so the
       top can meet its 2% while carrying a small part of the real current.
     - medium
     - The top's power table gets a figure for ``htf_slice`` from the
       partition's power at the sustained workload.
     - Top IR-drop run with the partition figure: 76.1 mW for each partition
       at the sustained workload (measured in run r04), in the top's sign-off
       power and IR checks of runs r08 (1.45% on VDD, 1.73% on VSS) and r09.
   * - R2-3
     - The plan does not say which tracks are kept when more than eight
       candidates survive; a table that fills in arrival order drops a strong
       late track and always favours low phi0.
     - medium
     - The table keeps the eight highest counts, ties by row, slice and slot.
       An overflow is flagged in the event's last record and counted.
     - Bench run ``test=overflow``.
   * - R3-1
     - The plan's partition outline (109 x 143 um) assumed cells of 0.33 um2.
       At the measured 0.15 um2 and 52% utilization the first placed
       partition was 112 x 149 um, so two rows and a 24 um spine needed
       323 um of the 320 um die.
     - high
     - The partition is 113 um wide, from four partitions and three 8 um
       channels in the 480 um west of the notch, and its height follows from
       utilization (about 147 um); the spine is 22 um.
     - Partition and top floorplan runs and the floorplan check script
       (channels at most 12 um, every partition inside the L).

Findings left open by the plan and settled in the specification: the bit
fields of the stub, vote, candidate and record words, the register map and the
number of scan chains.
