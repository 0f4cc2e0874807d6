Integration notes
=================

``htf_top`` is a hard block for the chip, an L of 640 x 320 um. The
output-link block sits in the notch at the northeast corner, 160 um wide
and 107 um high. Stubs enter on the west edge, track records leave on the
notch's south edge, and the clocks, resets, APB and test ports are on the
south edge. The block holds eight hardened partitions (``htf_slice``) and
six stub-buffer memories, routes its signals on M2 to M7 and carries its
supply on M8 and M9.

Every measured figure comes from run r09 or run r10, which built the same
layout (``make signoff`` on clean checkouts; r10 of commit 8630d71 passed
sign-off at both levels with every project check). Times are at SS (0.63 V, 100 C), TT (0.70 V, 25 C)
and FF (0.77 V, 0 C) as named.

Outline and pins
----------------

The die is a 640 x 320 um rectangle for the tools, and the notch from
(480, 213) to (640, 320) carries a hard placement blockage and an
obstruction on every routing and cut layer, so the block places and routes
nothing there. Over the rest of the L the block routes its signals on M2 to
M7 and fills M8 and M9 with its supply straps, so the chip should route no
signal across it. The core is inset 1.08 um from the die edge.

Signal pins are 0.3 um long on the routing tracks: M4 on the west edge, M5
on the south and notch edges. The east, north and notch-west edges have no
pins. The supply pins are the M9 straps described under Supply below.

The tables are generated from the top's final database by ``make
pin-table`` (``scripts/pin_table.tcl``). The script finds the notch from
the blockage at the die's northeast corner and fails on a pin that lies on
no edge, on a pin without shapes, on a missing database, and on a track
output pin anywhere but the notch's south edge. It was seen to fail on each
of these (``make pin-table-bad``, from the cases ``tests/cases/pin_table_*``).
A bus whose bits share edge, layer and direction and follow each other in
order is one row. Its first position is that of its most significant bit.

.. include:: integration_pins_table.rst

Supply
------

The grid is built by the top's power grid script (``flow/top/pdn.tcl``):

- M8 straps run east to west, 1.6 um wide, a VDD and VSS pair every 5.4 um
  (1.0 um apart, offset 1.35 um in the script).
- M9 straps run north to south, 1.6 um wide, a pair every 10.8 um (1.6 um
  apart, offset 2.7 um). They are the block's supply pins. Those under the
  notch end at y = 212.0 um, the others near the north edge.
- M7 straps (0.544 um, a pair every 10.08 um) take the supply from M8 down
  to the M1 and M2 rails, to the partitions' M6 pins and to the M5 and M6
  straps over the memories.

The chip's grid connects to the M9 straps only. The table of supply
straps above gives their positions as built. Sign-off's drop analysis
holds every M9 strap at the supply over its whole length, so the drops below
are the block's own, and the drop of the chip's grid down to M9 comes on top
of them. In that analysis most current enters through the M9 straps over the
middle of each partition column (up to 166 mA on the VDD strap at
x = 179.8 um), where the M7 straps feed the partitions' pins. The chip's
connections should therefore lie close to those straps.

.. list-table:: Supply at the workload, run r09 (sign-off's power and IR reports of the top)
   :header-rows: 1

   * - net
     - current (A)
     - worst static drop, top
     - with the partition's own 0.47%
     - limit
   * - VDD
     - 0.940
     - 10.0 mV (1.43%)
     - 1.90%
     - top 2%, both levels 3%
   * - VSS
     - 0.940
     - 12.2 mV (1.75%)
     - 2.22%
     - top 2%, both levels 3%

The current is the power of the whole block (658 mW, below) at 0.70 V, and
the currents through the M8 to M9 vias in the IR run add up to the same
0.940 A on each net. The kit has no current-density rules, so
electromigration is not judged (the largest segment current was 3.5 mA).
The power rests on estimates, so the current does too.

Clocks
------

``clk`` enters on M5 at x = 239.6 um on the south edge, at the foot of the
central channel, and its tree runs up the channel on M7 to the middle of the
spine and along the spine to the partitions and the hub. ``pclk`` enters at
x = 484.0 um under the hub and clocks only the APB slave and its reset
synchronizer (52 flops). The two clocks are asynchronous. ``clk`` runs at
943 ps and ``pclk`` at 10 ns in the functional mode, and both at 10 ns in
shift.

The port budgets count from the mean ``clk`` arrival at the top's registers
(L below), taken at each corner. The table gives it with the spread of the
registers behind the stub and track pins, from the clock arrivals that
sign-off's timing run of r09 wrote (functional mode, the same in shift).

.. list-table:: Clock latency from the pin, run r09 (ps)
   :header-rows: 1

   * - corner
     - ``clk``, mean (L)
     - stub input register (43 flops)
     - track output register (128 flops)
     - ``pclk``, mean
   * - SS
     - 611.1
     - 599.3 to 649.0
     - 578.3 to 588.9
     - 70.4
   * - TT
     - 459.9
     - 450.1 to 480.4
     - 439.0 to 446.8
     - 51.2
   * - FF
     - 372.6
     - 362.3 to 381.7
     - 358.7 to 364.9
     - 40.8

The spread of the port registers around L (at most 38 ps at SS against
sign-off's 47 ps) is inside the block's budgets, so the chip needs only L.
Let S be the arrival of the chip's clock at one of its own registers,
counted from the same edge at the block's ``clk`` pin, at the same corner.
The budgets then ask:

- stub source, with d the chip's delay from the source's clock pin to the
  stub pin: ``L - d_min <= S <= L + 425 ps - d_max``
- track sink, with w the chip's delay from the track pin to the sink's D
  pin: ``L - 330 ps + w_max + t_setup <= S <= L + w_min - t_hold``

The block's sign-off has already spent its 28 ps of setup and 8 ps of hold
uncertainty on its side of these paths, so the chip's own jitter and
variation come out of the windows above. The simplest way to meet both is to
balance the stub source and the track sink with the block's registers, that
is, to clock them about L after the edge at the block's pin at every corner.
The stub path then has 425 ps from the source's clock edge to the pin, and
the track path 330 ps from the pin to the sink's capture edge.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a
two-flop synchronizer in its own domain and is synchronous behind it, since
the scan flops have no reset pin. The clocks must therefore run while a
reset is asserted.

.. list-table:: Resets (interface description, Resets)
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 48 ``clk`` cycles and at least four ``pclk`` periods
     - core domain to its reset state, partitions' clear sweep started
   * - ``presetn``
     - 4 ``pclk`` cycles and at least 6 ``clk`` cycles
     - APB slave alone, register file kept

No order is required. Either reset may come alone, in mid-traffic, or
together with the other, each held for its own minimum. After ``rst_n``
rises the stub input takes no word for 192 cycles, counted from the first
``clk`` edge that samples it high, while the partitions clear their memories, and then discards every word up to and including the first
end-of-event word. The chip should therefore send an end-of-event word
before the first event, and can poll ``STATUS[0]`` to see the input open.
While the core is in reset the APB slave refuses every transfer with
``pslverr`` in its first access cycle, and a transfer that starts within
eight ``pclk`` cycles of ``rst_n`` rising may still be refused without
effect. ``track_out_valid`` is low from the fifth ``clk`` edge after
``rst_n`` falls until the first record after the reset.

In test mode the synchronizers are bypassed, so the tester must change the
resets away from the clock edges.

Port budgets and APB
--------------------

The block was signed off with these budgets. Each input was driven by a
``BUFx4_ASAP7_75t_R`` and each output loaded with 8 fF, so the chip's
drivers must be no weaker and its loads no larger.

.. list-table:: Port budgets at the top (constraints by mode)
   :header-rows: 1

   * - mode
     - ports
     - input delay (ps)
     - output delay (ps)
     - against
   * - func
     - ``stub_in_valid``, ``stub_in_data``
     - 0 to 425
     -
     - ``clk``, mean arrival
   * - func
     - ``track_out_valid``, ``track_out_data``
     -
     - 0 to 330
     - ``clk``, mean arrival
   * - func
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata`` in, ``prdata``, ``pready``, ``pslverr`` out
     - 0 to 5000
     - 0 to 5000
     - ``pclk``, mean arrival
   * - func
     - ``scan_in[7:0]``, ``scan_en``, ``scan_out[7:0]``
     - 0 to 100
     - 0 to 100
     - ``clk``, mean arrival
   * - func
     - ``scan_in[8]``, ``scan_out[8]``
     - 0 to 100
     - 0 to 100
     - ``pclk``, mean arrival
   * - func
     - ``rst_n``, ``presetn``
     - at most 943 from the pin to the synchronizer, no hold
     -
     - asynchronous
   * - shift
     - every port but the clocks
     - 0 to 5000
     - 0 to 5000
     - ``pclk`` for APB, ``presetn`` and chain 8, else ``clk``

The stub and track budgets ask for the clock windows given above. The APB
budgets give each side half the ``pclk`` period. The slave's ``pclk`` tree is
short (70 ps at SS), so the chip can count both halves from ``pclk`` at the
pin less that latency. In the functional mode ``scan_en`` and ``test_mode``
must be held low, and the scan inputs have only 100 ps, so the chip should
hold them static.

Every APB transfer that reaches the core has wait states. At ``clk`` 943 ps
and ``pclk`` 10 ns ``pready`` is high in the fourth access cycle when two or
more idle cycles come before the setup phase, in the fifth after one idle
cycle and in the sixth back to back, because a new request waits for the
previous acknowledge to fall (interface description, APB timing). The transfer
crosses to ``clk`` by a four-phase request and acknowledge with two-flop
synchronizers, and the address, write data, read data and error are held
stable while the synchronized qualifier passes.
These crossings are bounded at 943 ps without clock latency and have no hold
check, so the chip need not relate the phases of ``clk`` and ``pclk``.

Scan
----

Every flop of both levels is a scan flop on one of nine chains. Chains 0 to
7 run in ``clk`` through a share of the top's flops and then through the
four chains of partition i in order. Chain 8 holds the 52 ``pclk`` flops of
the APB slave and its reset synchronizer. The lengths come from the scan
chain lists of both levels in r09, and the polarity from r09's scan shift
simulation of the assembled routed netlists, which passed on every chain.

.. list-table:: Scan chains, run r09
   :header-rows: 1

   * - chain
     - ports
     - clock
     - top flops
     - partition flops
     - length
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 586
     - 4,949 (``u_slice0``: 1,237, 1,237, 1,237, 1,238)
     - 5,535
     - inverted
   * - 1 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``clk``
     - 587
     - 4,949 (``u_slice1`` to ``u_slice7``)
     - 5,536
     - true
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 52
     -
     - 52
     - true

The chains hold 44,339 flops. The tester holds ``test_mode`` high in every
test mode, which passes the resets straight to the flops. ``scan_en`` high
shifts and opens every clock gate, and ``scan_en`` low captures with the
design's normal function. In capture the partitions' clock gates stay open
through ``test_mode``, and the top's follow their enables. Both clocks shift
at 100 MHz, so the longest chain takes 55.4 us to load.

In shift mode ``scan_en`` is timed against ``clk`` under its port budget of
0 to 5,000 ps, to the ``SE`` pins of every scan flop and of the top's clock
gates. It runs through the top's buffer tree to the top's flops and the
eight partitions, and then through each partition's own, which takes it
1.6 ns at SS from the partition's pin to its farthest flop. The top's
tree is built to reach each partition within 1,000 ps of the port; on
run r14's routed top (before its ECO stage, in a timing session of its own)
it takes 735 ps at SS, with the worst setup slack of the enable at
+2,680.6 ps. In r14's flat run the enable reaches the ``SE`` pins 145.8
to 2,355.2 ps after the port at SS and 77.9 to 1,414.9 ps at FF, and
arrives at the partitions' pins 5,289 to 5,788 ps after the mean clock
arrival at SS, within their 6,000 ps budget.
The 52 flops of chain 8 run on ``pclk``, so their ``SE`` pins get only the
crossing's bound and no hold check. The tester must therefore change
``scan_en`` clear of the ``pclk`` edges as well as the ``clk`` edges.

Power at the workload
---------------------

Sign-off's power run of r09 gives the functional mode at TT with extracted
parasitics, running the testbench's sustained workload on the final netlist
for 3,964 ``clk`` cycles at 943 ps. No figure exists for shift or capture,
which sign-off does not run.

.. list-table:: Power at the workload, functional mode, run r09
   :header-rows: 1

   * - part
     - power (mW)
     - basis
   * - top's standard cells
     - 13.3
     - the top's power run
   * - stub-buffer memories, 6
     - 36.0 (estimate)
     - 18.0 from the memory's typical-only model, plus the specification's
       3.0 per memory
   * - partitions, 8
     - 608.8 (estimate)
     - 76.1 each from the partition's own power run of r09, of which
       68.9 are its memories on typical-only models
   * - whole block
     - 658 (estimate)
     -

Hand-off views
--------------

``make handoff`` writes every view of both levels into ``build/handoff``
from the final databases, with ``MANIFEST.tsv`` listing each file's level,
view, corner, mode, size, checksum, commit and run. The kit has one set of
extraction rules, so each level has one SPEF, which serves SS, TT and FF. The
top's abstract is a 640 x 320 um macro whose M1 to M7 obstructions cover
the L only. The kit's technology LEF does not define the OVERLAP layer, so
the L is given by those obstructions and not by an OVERLAP shape. The top's
GDS carries the L on the boundary layer (100/0), and the notch holds no
shape.

``make handoff-check`` reads the views back. The top's LEF pins, the GDS
labels and the netlist ports must agree one to one, and each label must lie
on its pin. The top's Liberty view at each corner is then timed in ``sta``
under a chip-level SDC that puts the ports at the budgets above, and its
port slacks are compared with a flat run of both levels' netlists and SPEF
under the same SDC (functional mode only). Run on r09's views, the check
passed, but only with a wide tolerance (88, 68 and 57 ps at SS, TT and FF).
The view's hold slacks are optimistic by up to 72 ps at SS and 37 ps at FF,
and its input setup slacks by up to 50 ps at SS. ``write_timing_model``
leaves the 5% OCV derate out of the view, and it gives each clocked output
one table, from the late paths, for hold as well as setup. The chip should
therefore time hold at the block's ports on the netlists and SPEF of the
hand-off, and use the Liberty view for placement and setup only, with
propagated clocks. The clock latency that the view states (325 to 334 ps
at SS) leaves out the partitions' own tree, and the table of clock latency
above gives the real arrival.

Every input pin of the top's Liberty view, and of the partition's view
that the top is built with, carries ``max_transition`` of 320 ps, the
cells' own limit. ``write_timing_model`` writes no limit, and before the
limit was added the top's repair left four scan links into the partitions
unbuffered (up to 421 ps at a partition's ``scan_in[0]`` at SS in r11).
The chip's repair should honour the limit at the block's inputs.

The SDC files of the hand-off are the block's own constraints by mode,
written as plain SDC. Their port budgets count from a register inside the
block (``-reference_pin``), so the chip-level budgets are the ones stated
under Port budgets and APB. In shift mode ``test_mode`` is 1, which holds
the ``SE`` pins of the partitions' clock gates at 1. Sign-off's shift-mode
timing of the partition times the registers behind those gates: in r13 it
has 17,202 setup endpoints in shift mode against 12,253 in functional mode,
and all 4,949 ``SE`` pins among them. A plain OpenSTA or OpenROAD session
that reads the same netlist and shift SDC, however, leaves 4,642 of those
``SE`` pins, and the registers' other pins, without a check: with a clock
gate's ``SE`` held at 1 by case analysis, OpenSTA passes no clock through
the gate (shown on one ``ICGx1_ASAP7_75t_R`` and one scan flop by the
probe ``tests/probes/icg_test_enable.tcl``). A chip-level run should
therefore check that the registers behind the partitions' gates are timed
in shift mode. The
project's flat timing holds those ``SE`` pins at 0, which times them in
either case. The top's gates take ``scan_en`` alone, which the shift SDC
leaves free under its port budget.
The partition's GDS holds its placement blockages on layer 31/0, a layer
number that the kit's layer map does not use, which the kit's stream-out
gives them.

Open items
----------

Sign-off's list of open items is empty for run r10. The top's figures in
these notes are those of its sign-off run. The hand-off views of r10 were
built and read back with the hand-off target of a later commit.

Known limitations:

- The kit's memories (``fakeram_256x64`` at the top, ``fakeregfile_128x64``
  in the partitions) have no layout, so their cells in the GDS are empty, and
  their timing and power are typical-only. Timing derates them by 10% and
  every figure that rests on them is an estimate.
- The partitions' power at the top is the partition's own figure, not a
  measurement of each copy.
- The IR figures assume that the chip holds every M9 strap at the supply.
  Electromigration is not judged.
- The block has 292,968 placed cells against the plan's 210,000, which
  counted no cell that the flow adds. Hold buffers on scan hops are the
  largest added class. The partition now orders its chains by clock-tree
  leaf after the tree, which removes about 12,200 cells over the eight
  copies; no top has been built on that partition yet.
- The ECO stage routes the whole level again after any edit (64 minutes for
  the top on 8 threads), since the router's incremental mode stopped on pins
  that had lost their access points.
