# Boracay-HTF

Boracay-HTF is the displaced-track Hough track finder of a Level-1
track-trigger ASIC, in ASAP7 at 1.06 GHz (943 ps). It takes one stub per cycle
from one tracker sector, votes each stub into eight hardened slice partitions
(`htf_slice`, one per impact-parameter slice, 16 curvature columns of 64 phi0
rows each), scans the Hough arrays once per event, merges the candidates
across slices and sends up to eight track records per event, each with one
stub per layer attached. The top (`htf_top`) is an L of 640 x 320 um with the
output-link block in the notch.

![Top level of run r12 after the ECO stage's route, supply grid hidden: the eight partitions (lilac), the hub's stub-buffer memories (blue), the bus stations (red), signal routes on M4 and M5 (blue) and M6 and M7 (brown), the notch hatched](runs/r12_top_final.png)

## Targets and results

Run r12 is `make signoff` with the release bars (`SIGNOFF_RELEASE=1`) on a
clean checkout of commit a0c6b5a, beside the locked limits (record
`runs/r12_signoff.rst`). The partition passed; the top failed sign-off on
one pin's slew, 0.1 ps over the limit, and passed every other check. Every
project check passed. Run r13 (`runs/r13_signoff.rst`) times `scan_en` in
shift mode; its partition gave r12's figures, and the rows below that name
r13 come from it. The other figures are r12's.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 943 ps, setup and hold slack not negative | setup +29.8 ps (SS), hold +14.2 ps (FF), sign-off's timing in both modes at SS, TT and FF | r13 |
| scan enable in shift mode (10 ns), partition | setup and hold slack not negative | every one of 4,949 `SE` pins timed from `scan_en`: setup +2,291 ps (SS), hold +29.0 ps (FF) | r13 |
| scan enable in shift mode (10 ns), top | setup and hold slack not negative | **miss**: setup -1,234 ps at SS on 93 endpoints (`u_slice0/scan_en` and the west branch), the top's enable net strung through about 40 repeaters (4.66 ns); FF and TT pass | r13 |
| core clock, top | 943 ps | setup +28.4 ps (SS), hold +11.1 ps (FF), sign-off's timing at SS, TT and FF | r13 |
| port skew at SS | within 47 ps of the mean clock arrival | partition 32.5 ps, top 44.4 ps (sign-off) | r12 |
| slew | at most 320 ps on every pin | both levels pass (r12's top missed on `wire8436/A` at 320.1 ps; the ECO stage's split cleared it) | r13 |
| flat timing across both levels | no negative slack | func setup +29.8 ps (SS), hold +7.9 ps (FF); shift hold +7.9 ps (FF) | r12 |
| flat timing, shift mode with `scan_en` timed | no negative slack | **miss** at SS: setup -1,376 ps (the enable's string of repeaters); FF passes (setup +1,439 ps, hold +10.1 ps); `scan_en` reaches the `SE` pins 224 to 6,261 ps after the port at SS | r13 |
| partition port budgets in all eight placements | hold in every copy | every port fits, least margin 14.9 ps (vote word hold) | r12 |
| partition port budgets, shift mode with `scan_en` timed | every copy within the partition's budget | **miss**: `scan_en` 7,560 to 9,687 ps on the top's side against 6,000 ps in all eight copies; every other port fits | r13 |
| event throughput (testbench workload) | at most 477 cycles per event | 477 | r12 |
| latency, first stub to last record | at most 1431 cycles | 776 | r12 |
| partition size | about 31,900 cells placed (plan corrected from 24,000), 16 SRAMs | 25,803 synthesized, 31,890 placed, 16 SRAMs | r12 |
| top size | about 25,700 cells placed (plan corrected from 18,000), 6 SRAMs | 21,166 synthesized, 26,495 placed, 6 SRAMs (r11: 25,684) | r12 |
| whole design | about 281,000 cells placed (plan corrected from 210,000), 134 SRAMs | 227,590 synthesized, 281,615 placed, 134 SRAMs | r12 |
| die area | partition at most 16,700 um2, top at most 204,800 um2 | 16,658 um2 and 204,800 um2 | r12 |
| partition utilization | 52% | 52.5% placed, 56.3% after the tree and repair | r12 |
| channels between partitions | at most 12 um | 7.96 um | r12 |
| SLVT share | at most 32% | 0% | r12 |
| static IR drop, partition | its 1% share | 0.52% (estimate: memories typical-only) | r12 |
| static IR drop, top | its 2% share | 1.48% on the worse rail (estimate: memories typical-only) | r12 |
| power at the workload | | partition 76.0 mW, whole block 658 mW (estimates) | r12 |
| DRC, LVS | no error beyond a stock block's | pass at both levels | r12 |
| coverage, lines and branches | 90% | 100% and 100% (partition), 99.6% and 99.5% (top) | r12 |

## Status

Release 1.0 is not made yet. No commit has passed `make signoff` from a
clean checkout at both levels with every project check passing since r10
(commit 8630d71, which had neither the partition's scan order nor the
hand-off steps).

Run r13 (`make signoff` of c2e99a4 from a clean clone, record
`runs/r13_signoff.rst`) is the first with `scan_en` timed in shift mode.
Shift mode no longer holds the enable by case analysis at either level, so
sign-off, the flat run and the hand-off SDC time its paths to the `SE` pins
of every scan flop and of the top's clock gates against the 10 ns shift
clocks at SS, TT and FF. Before, functional mode held it at 0 and shift
mode at 1, and no mode timed it.

- The partition passed 28 of its 29 checks, the enable's paths among them
  (setup +2,291 ps at SS, hold +29.0 ps at FF, all 4,949 `SE` pins
  checked). It failed the record check on the two figures that the change
  moves: one exception fewer (the case analysis) and 29,539 timed
  endpoints against 24,590. Both were renewed in `runs/signoff.csv`
  (e3bbb8b) with `signoff run --only sdc,constrained,exceptions --record`,
  and the record check then passed in a run of its own. No whole run has
  been made with the renewed record.
- The top's layout repeated r12's up to its ECO stage. The ECO stage's
  route left x5's M3 spacing marker again (`net8064` against VSS), and its
  first marker round, which routed that net again along the same guides,
  ended on the same marker, and so did the second. Rounds of this kind do
  not clear a marker against a supply shape.
- The make run was stopped at 21:40, when its last step had not yet
  started the top's sign-off, and the top's sign-off and the project's
  checks were started by hand in the same clone. The top's sign-off fails
  setup in shift mode at SS by 1,234 ps on 93 endpoints: `scan_en` reaches
  `u_slice0/scan_en` 4.66 ns after the pin through a string of about 40
  `BUFx5` repeaters that placement repair laid, since the flow puts a setup
  false path on the enable and nothing timed it before. This is listed in
  `signoff/pending`; the fix is to time the enable's setup in the flow
  against its shift budget so that repair builds a tree. The session
  ended before the top's DRC, levels, record, power and function checks
  reported (`runs/r13_signoff.rst` lists what had).

In r12 (commit a0c6b5a) the partition gave SIGNOFF PASS with the release
bars (29 checks, the lock and the record among them). The top passed 29
checks, DRC, the record and the levels among them, and failed the
electrical check on one pin: `wire8436/A`, a repeater on the scan input
`scan_in[1]`, at 320.1 ps of slew against 320 ps. Its net runs 136 um but
carries 55 fF of routed wire, a detour that `repair_design` does not see,
since it buffers by the Steiner estimate; the ECO stage reported the pin
and left it. Every project check passed in the same run.

What r12 found and fixed:

- The partition's timing view gave its inputs no slew limit, so neither
  the top's repair nor its sign-off judged the slew into a partition, and
  r11's top drove four partition scan inputs at 351 to 421 ps. From
  a0c6b5a both timing views give every input `max_transition` of 320 ps;
  in r12 the top buffered those nets and the flat run lists no partition
  pin.
- From 937ddbd and da8ce37 the ECO stage puts a buffer halfway between
  driver and load on each load within its 5% slew margin of the limit after
  `repair_design`. Run x5 took that ECO stage over r12's routed top:
  sign-off's slack, electrical, parasitics, corners and clocks checks pass
  (setup +29.2 ps, hold +11.1 ps, `wire8436/A` at 242 ps), but its route
  left one router marker (M3 spacing to VSS), and DRC was not run on it.
  From bc14a5d and c2e99a4 the ECO stage takes out the wires of the nets of
  any marker that a route leaves and routes again, two rounds at most.

RTL freeze: the RTL is frozen at commit bec9714, the last commit that
changed `rtl/`. Every run from r04 on is built from it. A later change to
`rtl/` needs a reason from a report, a review or a failing test, stated in
its commit.

Closed:

- Specification, interface, review table, bus plan and partition budgets;
  the whole RTL at full size (16 columns, 134 memories); a reference model
  and a self-checking testbench of twelve runs written from the
  specification.
- SIGNOFF PASS at both levels in r10 (8630d71, from a clean checkout, with
  every project check passing) and in r11 (resumed on d2e05a7, flat
  timing short by 1.3 ps). In r12 the partition passed with the release
  bars and the top failed one slew item by 0.1 ps, with every project
  check passing.
- Hand-off: every view of both levels with a manifest (`make handoff`,
  built in r12), read back by `make handoff-check` (passed on r10's, r11's
  and r12's views); the integration notes (`doc/integration.rst`, figures
  of r09 and r10) with the pin table generated from the layout; the reset
  and test coverage table in the specification.
- Scan shift through every chain of the partition (4 chains, 4,949 flops),
  the top (9 chains, 4,747 flops) and the assembled top (9 chains, 44,339
  flops) on the routed netlists; lockstep of the eight partitions in a
  gate-level simulation of the assembled routed netlists. Each check fails
  on its bad netlists.
- Flat timing of both levels' routed netlists and parasitics, each copy by
  its path, in both modes at SS and FF; the partition budgets checked on it;
  the bus plan's hop table from the routed top; the targets that sign-off
  does not measure (utilization, channels, spine, ports facing the spine,
  abstract layers, SLVT share).
- Coverage in CI on both levels; the four-state reset simulation; the
  floorplan, scan and constraint checks of CI. Each project check is seen to
  fail on its bad inputs under `tests/cases`.
- The bench runs for the reset rules (each reset alone at its minimum from
  an unset start, `rst_n` in every `clk` cycle of an APB transfer, `presetn`
  and both resets at every `pclk` edge, the first access after `rst_n` in
  cycles 0 to 9, the stub input's exact opening edge, core resets during an
  event's scan, merge and readback) and the row pairs of `test=overflow`,
  merged after r12 (commit 56bc12b). With them, in sign-off runs of their
  own after r12, the partition's mutant check gives 90% (27 of 30), its
  coverage 100% of lines and branches, and gatesim passes at both levels on
  r12's synthesized and final netlists (24 of 24 runs each). In CI the
  top's coverage is 100% of lines and branches with them (r12: 99.6% and
  99.5%), and CI took 72 minutes beside other runs (41 on 52fc46a, before
  the longer bench).

Open:

- The top's slew on `wire8436/A` (r12): the ECO stage's split ran in r13,
  and its whole-level route left x5's marker (`net8064` against VSS on M3),
  which the marker rounds do not clear. Next: take out the wires of the
  marker's neighbours too, or route the net globally again, in the rounds.
  The top's DRC in r13 did not report before the session ended.
- The top's `scan_en` tree (see Status): shift-mode setup at SS misses by
  1,234 ps in r13's sign-off and 1,376 ps in its flat run, and the enable
  is over the partition's 6,000 ps budget in all eight copies (7,560 to
  9,687 ps); listed in `signoff/pending`.
- The record (`runs/signoff.csv`) was renewed for the partition's
  exceptions and timed endpoints after r13; the top's two figures move in
  the same way. No whole run has been made
  with the renewed record, so neither level has a SIGNOFF PASS with the
  scan enable timed.
- The partition's `scan_en` runs from its pin through a string of 25
  `BUFx16f` repeaters laid by `repair_design`, 1.6 ns at SS to the
  farthest flop. It meets the 10 ns shift clock with 2.3 ns to spare, but
  a tree would be shorter.
- Chain 8's 52 flops run on `pclk`, and `scan_en` is timed against `clk`,
  so their `SE` pins get only the crossing's 10 ns bound and no hold check.
  The integration notes ask the tester to change `scan_en` clear of both
  clocks' edges.
- Sign-off's shift-mode timing of the partition times the registers behind
  its clock gates, whose `SE` `test_mode` holds at 1, but a plain OpenSTA
  or OpenROAD session with the same netlist and SDC leaves 4,642 of the
  4,949 `SE` pins without a check. The cause was not isolated; the flat run
  holds those `SE` pins at 0 so as not to depend on it.
- The interface's APB wait, `presetn`'s `clk` term and the eight behaviours
  added to the documents were derived from the RTL and checked in
  simulations that are not committed. No committed run uses a `clk` period
  other than 943 ps, holds `presetn` at its `clk` term, holds a transfer
  through `presetn` or asserts a reset again at once; the specification's
  coverage table lists these as partial or missed. Five `clk` cycles
  sufficed in those zero-delay simulations, and the sixth is margin.
- Release 1.0: a clean `make signoff SIGNOFF_RELEASE=1` of one commit with
  every check passing at both levels, then the tag. The hand-off manifest
  names its commit as modified, because the run's own generated tables
  differ from the commit.
- Partition mutants 1, 94, 97, 99 and 26 change the partition's own
  `cand_data` but no port of `htf_top`, and sign-off judges the partition's
  mutants through the top's bench. The specification lists every surviving
  mutant with the reason that no port shows it.
- The top's hold slack at FF is 7.9 ps and its port skew 44.4 ps against
  47.15 ps in r12, both closer to their limits than in r11 (10.1 and
  39.0 ps). The top's hold repair after the tree inserted 3,455 buffers in
  r12 against 2,658 in r11, after a small change in placement; the cause
  was not isolated.
- Placed size: 281,615 cells against the plan's 210,000, which counted no
  cell that the flow adds (the specification's "Placed size" gives r11's
  breakdown). The top's own scan chains keep their stitched order (x1
  measured about 1,000 fewer hold buffers with the order by clock leaf).
- The top's Liberty views are optimistic for hold by up to 77 ps at SS
  against flat timing, since `write_timing_model` drops the OCV derate, so
  the read-back check holds them only to 88, 68 and 57 ps at SS, TT and FF.
  The integration notes ask the chip to time hold at the ports on the
  netlists and SPEF.
- Reset and test coverage: the rows that stay partial or missed in the
  specification's table, each with its reason.
- The ECO stage routes the whole level again after any edit (64 minutes
  for the top on 8 threads in r12, about 95 in r13 beside other runs),
  since the router's incremental mode stopped on pins that had lost their
  access points.
- The flat run measures the top's input budgets from a reference about
  50 ps later than the top's own sign-off does (r11), which narrows those
  inputs' window there.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, and KLayout's Python module. The ASAP7
kit is read where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make -j4 -O ci` | the test command: sign-off's function checks with coverage and mutants on both levels, the partition flow through placement with its floorplan, scan and constraint checks, early sign-off of both levels, and the four-state reset runs |
| `make signoff` | the partition from the sources to GDS; the top's build beside the partition's sign-off; the top's sign-off beside the project's own checks and the hand-off views below; about four hours on this machine with `THREADS=4 ROUTE_THREADS=8` (r12); `SIGNOFF_RECORD=--record` writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars against them |
| `make slice-gds slice-views`, `make top-gds` | one level to GDS (the top needs the partition's views) |
| `make flat-timing`, `make partition-budgets`, `make bus-plan` | flat timing of both levels, the port budgets of every copy, the bus plan's hop table |
| `make scan-shift`, `make lockstep` | gate-level scan shift through every chain, lockstep of the eight partitions |
| `make targets` | utilization, channels, spine, SLVT share and the partition's ports on the final layouts |
| `make fourstate` | the four-state simulation after reset |
| `make cell-breakdown` | the placed cells of both levels by class, from the final databases, into `doc/cell_breakdown_table.rst` (`RUN_NAME` names the run) |
| `make handoff` | every hand-off view into `build/handoff`: GDS, abstracts, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF and SDC by mode of both levels, the budgets and the bus plan, with `MANIFEST.tsv` (level, view, corner, mode, size, checksum, commit, run) |
| `make handoff-check` | reads the top's views back: LEF pins, GDS labels and netlist ports agree, and the Liberty view's port slacks at each corner against the flat run |
| `make pin-table` | the top's pins by edge and its supply straps, from the final database, into `doc/integration_pins_table.rst` |

Each project check has a target with the suffix `-bad` (or `-cases`) that
runs it on its bad inputs and passes only when the check fails there.

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets
- `doc/design_review.rst`: the review table
- `doc/bus_plan.rst`, `doc/partition_budgets.rst`: the buses across the top
  and the partition's port budgets, with tables generated from the layout
- `doc/integration.rst`: what chip integration needs to place, power, clock,
  time and test the block, with the pin table generated from the layout
- `doc/cell_breakdown_table.rst`: the placed cells of both levels by class
- `runs/`: the run table and a record of each run that decided something
