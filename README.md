# Boracay-HTF

Boracay-HTF is the displaced-track Hough track finder of a Level-1
track-trigger ASIC, in ASAP7 at 1.06 GHz (943 ps). It takes one stub per cycle
from one tracker sector, votes each stub into eight hardened slice partitions
(`htf_slice`, one per impact-parameter slice, 16 curvature columns of 64 phi0
rows each), scans the Hough arrays once per event, merges the candidates
across slices and sends up to eight track records per event, each with one
stub per layer attached. The top (`htf_top`) is an L of 640 x 320 um with the
output-link block in the notch.

![Top level of run r14 (also r15's layout) after the ECO stage's route, supply grid hidden: the eight partitions (lilac), the hub's stub-buffer memories (blue), the bus stations (red), signal routes on M4 and M5 (blue) and M6 and M7 (brown), the notch hatched](runs/r14_top_final.png)

## Targets and results

Run r15 (record `runs/r15_signoff.rst`) is `make signoff` of commit
058cfc9 beside the locked limits, on a copy of r14's build folder. No input
of a flow stage had changed since r14's commit af5e41e, so `make` ran no
stage again (each stage's stamp holds its inputs' checksums) and r15's
layout is r14's (`runs/r14_signoff.rst`: `make signoff` of af5e41e from an
empty build, the first with the flow timing `scan_en` against its shift
budgets); every sign-off check and every project check ran afresh on it.
Both levels: SIGNOFF PASS (partition 28 checks, top 29), and every
project check passes. Rows that name r12 (`runs/r12_signoff.rst`, `make signoff` of a0c6b5a
with the release bars: the partition passed, the top failed one slew item by
0.1 ps) come from that run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 943 ps, setup and hold slack not negative | setup +9.2 ps (SS), hold +14.2 ps (FF), sign-off's timing in both modes at SS, TT and FF | r15 |
| scan enable in shift mode (10 ns), partition | setup and hold slack not negative | every one of 4,949 `SE` pins timed from `scan_en`: setup +2,319 ps (SS), hold +30.4 ps (FF) | r15 |
| scan enable in shift mode (10 ns), top | setup and hold slack not negative | 4,827 endpoints timed from `scan_en`, the eight partitions' pins among them: setup +2,679 ps (SS, `u_slice2/scan_en`, which the enable reaches about 735 ps after the port), hold +35.2 ps (FF); r13 missed setup by 1,234 ps through a string of repeaters | r15 |
| core clock, top | 943 ps | setup +35.7 ps (SS), hold +10.4 ps (FF), sign-off's timing in both modes at SS, TT and FF | r15 |
| port skew at SS | within 47 ps of the mean clock arrival | partition 28.8 ps, top 34.7 ps (sign-off, functional mode) | r15 |
| slew | at most 320 ps on every pin | both levels pass | r15 |
| flat timing across both levels | no negative slack | func setup +9.2 ps (SS), hold +10.4 ps (FF) | r15 |
| flat timing, shift mode with `scan_en` timed | no negative slack | setup +2,538.1 ps (SS), +3,507.7 ps (FF); hold +32.0 ps (SS), +10.4 ps (FF); `scan_en` reaches the `SE` pins 145.8 to 2,355.2 ps after the port at SS (r13: up to 6,261 ps, setup -1,376 ps) | r15 |
| partition port budgets in all eight placements | hold in every copy | every port fits, least margin 6.7 ps (vote word hold) | r15 |
| partition port budgets, shift mode with `scan_en` timed | every copy within the partition's budget | `scan_en` 5,289 to 5,788 ps on the top's side against 6,000 ps (least margin 212 ps); every other port fits (r13: 7,560 to 9,687 ps) | r15 |
| event throughput (testbench workload) | at most 477 cycles per event | 477 | r15 |
| latency, first stub to last record | at most 1431 cycles | 776 | r15 |
| partition size | about 31,900 cells placed (plan corrected from 24,000), 16 SRAMs | 25,803 synthesized, 31,929 placed, 16 SRAMs | r15 |
| top size | about 25,700 cells placed (plan corrected from 18,000), 6 SRAMs | 26,303 placed, 6 SRAMs | r15 |
| whole design | about 281,000 cells placed (plan corrected from 210,000), 134 SRAMs | 227,590 synthesized, 281,735 placed, 134 SRAMs | r15 |
| die area | partition at most 16,700 um2, top at most 204,800 um2 | 16,658 um2 and 204,800 um2 | r15 |
| partition utilization | 52% | 52.5% placed, 56.4% after the tree and repair | r15 |
| channels between partitions | at most 12 um | 7.96 um | r15 |
| SLVT share | at most 32% | 0% | r15 |
| static IR drop, partition | its 1% share | 0.47% on the worse rail (estimate: memories typical-only) | r15 |
| static IR drop, top | its 2% share | 1.64% on the worse rail (estimate: memories typical-only) | r15 |
| power at the workload | | partition 76.1 mW, whole block 658.0 mW (estimates) | r15 |
| DRC, LVS | no error beyond a stock block's | pass at both levels | r15 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | r15 |

## Status

Release 1.0 is not made yet: no run has applied the release bars since r12.

Run r15 (`runs/r15_signoff.rst`): `make signoff` of 058cfc9 on a copy of
r14's build folder, with `SIGNOFF_RECORD=--record`, passed at both levels
(SIGNOFF PASS; the partition's sign-off 10:24 to 13:46, the top's 13:46 to
15:30), and every project check passed with its bad cases failing. The
record (`runs/signoff.csv`) holds r15's figures. A build of the partition
alone from an empty folder (r16) gave r14's databases by checksum at every
stage, its views and its GDS (but for the dates): the partition's flow
repeats exactly at the pinned thread count. The top was not built again
from an empty folder.

Sign-off, the flat run and the hand-off SDC time `scan_en` in shift mode
against the 10 ns shift clocks at SS, TT and FF, at both levels; functional
mode holds it at 0. The flow frees the enable and bounds its paths by a
maximum delay derived from the shift budgets (the partition's tree 3,750 ps
from the edge; the top's 1,000 ps to each partition's pin), so that repair
builds its trees to them. Before, the flow put a setup false path on it,
and r13's top strung it through about 40 repeaters (4.66 ns).

The layout of r14 and r15 (`runs/r14_signoff.rst`): the partition has
31,929 placed cells, its detailed route left 0 markers and its ECO stage
found nothing to mend; the top's placement met the enable's bound, its
detailed route left 0 markers, and its ECO stage mended three hold misses
(worst -12.2 ps on `rst_n` at SS), routed the whole level again with 0
markers and ended at setup +35.6 ps (SS), hold +22.4 ps (SS) and +10.4 ps
(FF) on the extracted wires. In shift mode all 4,949 `SE` pins of the
partition are timed from `scan_en` (setup +2,319 ps at SS, hold +30.4 ps at
FF), and at the top the enable passes setup by 2,679 ps at SS (to
`u_slice2/scan_en`) and hold by 35.2 ps at FF, on 4,827 endpoints.

RTL freeze: the RTL is frozen at commit bec9714, the last commit that
changed `rtl/`. Every run from r04 on is built from it. A later change to
`rtl/` needs a reason from a report, a review or a failing test, stated in
its commit.

Closed:

- Specification, interface, review table, bus plan and partition budgets;
  the whole RTL at full size (16 columns, 134 memories); a reference model
  and a self-checking testbench of twelve runs written from the
  specification.
- SIGNOFF PASS at both levels in r15 (058cfc9 on r14's stage databases,
  with every project check passing), in r10 (8630d71, from a clean
  checkout, with every project check passing) and in r11 (resumed on d2e05a7, flat
  timing short by 1.3 ps). In r12 the partition passed with the release
  bars and the top failed one slew item by 0.1 ps, with every project
  check passing.
- Hand-off: every view of both levels with a manifest (`make handoff`,
  built in r12 and r15), read back by `make handoff-check` (passed on
  r10's, r11's, r12's and r15's views); the integration notes (`doc/integration.rst`, figures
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

- No `make signoff` has passed from an empty build folder since r10: r15
  ran on r14's stage databases, which af5e41e's flow built from an empty
  folder (r14). No flow input has changed since; r16 built the partition
  again from an empty folder and matched r14's, but the top was not built
  again. The last commit's documents, record and the probe under
  `tests/probes` came after r15.
- The ECO stage's marker rounds route a marked net again along the same
  guides, which did not clear r13's marker against a supply shape (M3
  spacing, `net8064` against VSS). Taking out the wires of the nets on the
  cells within 2 um of the marker as well (181 nets, tried on r13's top)
  left 975 violations after the router's first pass, and was stopped; the
  rounds stay as they were.
- The record (`runs/signoff.csv`) was written by r15's `--record`, which
  compares nothing. An early sign-off of the top's r15 layout in a folder
  of its own (t15 in `runs/r15_signoff.rst`) passed its record against the
  file committed before (17 of 17 items); the partition's moved figures
  (cell area, wire length, power) are each within 2% of that file's.
- The partition's `scan_en` runs from its pin through a string of
  repeaters laid by `repair_design`, 1.59 ns at SS to the farthest flop in
  r14. It meets the 10 ns shift clock with 2.3 ns to spare and the flow's
  bound by about 1.9 ns, so repair does not shorten it; a tree would be
  shorter.
- Chain 8's 52 flops run on `pclk`, and `scan_en` is timed against `clk`,
  so their `SE` pins get only the crossing's 10 ns bound and no hold check.
  The integration notes ask the tester to change `scan_en` clear of both
  clocks' edges.
- Sign-off's shift-mode timing of the partition times the registers behind
  its clock gates, whose `SE` `test_mode` holds at 1, but a plain OpenSTA
  or OpenROAD session with the same netlist and SDC leaves 4,642 of the
  4,949 `SE` pins without a check. The cause is OpenSTA's: with a clock
  gate's `SE` held at 1 by case analysis, no clock reaches the registers
  behind the gate. `tests/probes/icg_test_enable.tcl` shows it on one
  `ICGx1` and one scan flop in `sta` (no setup or hold path to the flop's
  `SE` with `test_mode` at 1; both found with it at 0). The flat run holds
  the gates' `SE` at 0 so as not to depend on it.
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
  for the top on 8 threads in r12, about 95 in r13 and about 110 in r14
  beside other runs), since the router's incremental mode stops on pins
  that have lost their access points. Routing only the changed nets again
  over r13's routed top stopped twice on such pins (DRT-1231) and stood at
  711 violations after two passes, so it was not taken up.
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
| `make signoff` | the partition from the sources to GDS; the top's build beside the partition's sign-off; once the top is built, the project's own checks and the hand-off views below beside the partition's sign-off; the top's sign-off when the partition's has ended, since its levels check reads the partition's verdict; about four hours on this machine with `THREADS=4 ROUTE_THREADS=8` in r12; in r14, beside CI and other runs, the top's GDS was ready after 5 h 20 min, and its sign-off runs after that; with every stage current (r15) the sign-offs and checks took 5 h 5 min; `SIGNOFF_RECORD=--record` writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars against them |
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
