Boracay-HTF interface
=====================

This note gives what is seen at the ports and registers of ``htf_top`` and
``htf_slice``. Word formats are in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``stub_in_valid``
     - in
     - 1
     - clk
     - a stub or end-of-event word is on ``stub_in_data`` (no back-pressure)
   * - ``stub_in_data``
     - in
     - 64
     - clk
     - stub or end-of-event word
   * - ``track_out_valid``
     - out
     - 1
     - clk
     - a track record is on ``track_out_data``
   * - ``track_out_data``
     - out
     - 128
     - clk
     - track record, zero when not valid
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, zero outside a read's completing cycle
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer completes
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer refused, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - held high in every test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - chain inputs; 0 to 7 in ``clk``, 8 in ``pclk``
   * - ``scan_out``
     - out
     - 9
     -
     - chain outputs

Chain ``i`` (0 to 7) runs through the top's own ``clk`` flops of its share and
then through the four chains of partition ``i`` in order. Chain 8 holds the
``pclk`` flops.

Partition ports
---------------

All ports of ``htf_slice`` lie on its south (spine) edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the vote stations, active low
   * - ``vote_valid``
     - in
     - 1
     - a vote word is on ``vote_word``
   * - ``vote_word``
     - in
     - 52
     - vote word
   * - ``cand_data``
     - out
     - 40
     - two candidate slots, zero outside the scan
   * - ``slice_id``
     - in
     - 3
     - copy index, tied at the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode forces the clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain inputs and outputs

``rst_n``, ``vote_valid`` and ``vote_word`` are captured by the input register
and ``cand_data`` leaves the output register, so every partition port path is
one register to the boundary.

Registers
---------

APB transfers are 32 bits wide. Addresses are byte addresses and bits 1:0 are
ignored. Bits outside a register's fields read 0. A transfer to an address
not in the table completes with ``pslverr`` and has no effect, and a read then
returns zero. A write to a read-only register completes with ``pslverr`` and
has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48544601
     - identification
   * - 0x004
     - ``SCAN_CONFIG``
     - RW
     - 0x00000306
     - [3:0] threshold, [15:8] seed mask
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] input open: the clear sweep has ended and the first end-of-event
       word has been seen
   * - 0x010
     - ``EVENT_COUNT``
     - RC
     - 0
     - [15:0] events passed on
   * - 0x014
     - ``DROPPED_STUBS``
     - RC
     - 0
     - [15:0] stubs dropped over 384 in an event
   * - 0x018
     - ``MERGED_EVENTS``
     - RC
     - 0
     - [15:0] end-of-event words absorbed
   * - 0x01C
     - ``TRUNCATED_ROWS``
     - RC
     - 0
     - [15:0] slice rows with more than two candidates
   * - 0x020
     - ``TABLE_OVERFLOWS``
     - RC
     - 0
     - [15:0] events with more than eight surviving candidates
   * - 0x024
     - ``DISCARDED_WORDS``
     - RC
     - 0
     - [15:0] words discarded after a reset up to the first end-of-event word
   * - 0x028
     - ``TRACK_COUNT``
     - RC
     - 0
     - [15:0] records that carry a track

RC: read-only counter. Counters are 16 bits wide and wrap. A write of any
value to a counter clears it and completes without error. When an increment
and a clear meet in one cycle, the clear wins and that increment is lost.
``TRUNCATED_ROWS`` can grow by up to eight in one cycle.

``EVENT_COUNT``, ``DROPPED_STUBS``, ``MERGED_EVENTS`` and ``DISCARDED_WORDS``
count a word at the fourth ``clk`` edge after the edge at which the stub input
samples it. ``TRUNCATED_ROWS`` and ``TABLE_OVERFLOWS`` count an event before
its first record leaves, and ``TRACK_COUNT`` counts a record at the edge that
puts it on ``track_out_data``. A read set up after an event's last record has
left therefore returns every count of that event.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a write to ``SCAN_CONFIG`` while an end-of-event word is being formed
     - the event gets either the old or the new settings, whole; the order is
       free because the crossing is asynchronous
   * - a stub during the clear sweep after reset
     - not taken, and not counted
   * - a vote and a clear on one column in one cycle
     - the vote writes; the clear waits for the next vote-free cycle
   * - more than two candidates in one slice row
     - the two best are kept, both marked truncated
   * - more than eight surviving candidates in an event
     - the eight best are kept, the last record has ``overflow`` set
   * - a counter increment and a write to that counter
     - the clear wins
   * - an end-of-event word less than 477 cycles after the last one passed on
     - absorbed, counted, events merged
   * - a stub after the 384th of an event
     - dropped and counted

APB timing
----------

Every transfer that reaches the core has wait states, including transfers to
unmapped addresses and writes to read-only registers, which the register file
answers with an error. The request crosses two flops into ``clk``, the
register file takes it at the next ``clk`` edge and answers at the edge after,
the acknowledge crosses two flops back into ``pclk``, and ``pready`` is
registered. The slave raises a new request only from idle, once it has seen
the previous acknowledge fall through its synchronizer, so a transfer set up
soon after another also waits for that return to zero.

The table gives the access cycle in which ``pready`` is high, counting the
cycle after the setup phase as the first. Idle cycles are those with ``psel``
low between the previous transfer's completing cycle and the setup phase.

.. list-table::
   :header-rows: 1

   * - idle cycles before the setup phase
     - ``clk`` 943 ps, ``pclk`` 10 ns
     - both clocks at 10 ns
   * - 0 (back to back)
     - 6
     - 11
   * - 1
     - 5
     - 10
   * - 2
     - 4
     - 9
   * - 3
     - 4
     - 8
   * - 4 or more
     - 4
     - 7

With both clocks at 10 ns each synchronizer can take one cycle more where the
edges of the two clocks nearly meet. A transfer that the slave refuses because
it sees the core in reset completes in its first access cycle.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does
   * - ``rst_n``
     - 48 ``clk`` cycles and at least four ``pclk`` periods
     - Resets the control state of every ``clk`` unit, and the data
       pipelines flush while it lasts because every clock gate is open:
       register file to its reset values, counters
       to zero, the stub input closed, the partitions' fill bank to 0 and
       their clear sweep started, the stub buffer and readback idle, and
       ``track_out_valid`` low. A record in progress is lost. The APB slave
       refuses every transfer with ``pslverr`` while it sees the core in
       reset, and a transfer that was waiting for the core is refused too and
       has no effect, now or after the reset.
   * - ``presetn``
     - 4 ``pclk`` cycles and at least 6 ``clk`` cycles
     - Resets the APB slave alone. In the functional mode the reset reaches
       the slave at the third ``pclk`` edge after ``presetn`` falls. At the
       two edges before, the slave may still complete the transfer in
       progress, with ``pready``, ``pslverr`` and ``prdata`` as for that
       completion, even if the master has dropped ``psel``. ``pready`` is low
       from the third edge until the reset ends. A transfer cut by it may or
       may not take effect in the register file, which keeps its contents. A
       transfer that the master holds through the reset is served after the
       reset ends, and it may also have taken effect when it was cut. After
       the reset the slave waits for the core's acknowledge to fall before it
       starts the next transfer.
   * - both
     - both minimums
     - as each alone

A reset may be asserted again at any time after it ends.

The ``clk`` term of ``presetn``'s minimum covers a request that the reset
cuts. The core can still raise its acknowledge up to three ``clk`` cycles after
the request falls and holds it for one more. A slave that leaves reset while
that acknowledge can still come takes it, with its data and error, as the
answer to its next transfer, so the slave must stay in reset for longer than
four ``clk`` cycles. This needs a term of its own when ``pclk`` is faster than
``clk``. An asynchronous ``presetn`` can then lose up to one ``pclk`` period at
its ends, less than one ``clk`` cycle, and one more ``clk`` cycle covers the
flop delays where the edges of the two clocks nearly meet, which gives 6
``clk`` cycles. With ``pclk`` at 10 ns the term is the longer one only with
``clk`` slower than about 6.7 ns, as in test-mode capture with a slow ``clk``.

The core reset is seen in the ``pclk`` domain through a synchronizer, so a
transfer that starts within eight ``pclk`` cycles of ``rst_n`` rising may
still be refused. Such a transfer has no effect. A transfer that starts later
is served.

While ``rst_n`` or the clear sweep holds the stub input closed, no word is
taken. ``track_out_valid`` is low from the fifth ``clk`` edge after ``rst_n``
falls until the first record after the reset.

Scan
----

In shift (``scan_en`` high, ``test_mode`` high) both clocks run at 10 ns. The
chains are listed in the port table above. Every flop of both levels is on a
chain.
