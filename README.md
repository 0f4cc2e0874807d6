# Boracay-HTF

Boracay-HTF is the displaced-track Hough track finder of a Level-1
track-trigger ASIC, in ASAP7 at 1.06 GHz (943 ps). It takes one stub per cycle
from one tracker sector, votes each stub into eight hardened slice partitions
(`htf_slice`, one per impact-parameter slice, 16 curvature columns of 64 phi0
rows each), scans the Hough arrays once per event, merges the candidates
across slices and sends up to eight track records per event, each with one
stub per layer attached. The top (`htf_top`) is an L of 640 x 320 um with the
output-link block in the notch.

![Top level of run r09 after the ECO stage's route, supply grid hidden: the eight partitions (lilac), the hub's stub-buffer memories (blue), the bus stations (red), signal routes on M4 and M5 (blue) and M6 and M7 (brown), the notch hatched](runs/r09_top_final.png)

## Targets and results

Run r10 is `make signoff` on a clean checkout of commit 8630d71: both
levels from the RTL (frozen at bec9714) to GDS, both whole sign-off runs and
the project's own checks (record `runs/r10_signoff.rst`). It repeats run r09
(`runs/r09_signoff.rst`) in one run, and every stage gave r09's figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 943 ps, setup and hold slack not negative | setup +20.8 ps (SS), hold +17.7 ps (FF), sign-off's timing in both modes at SS, TT and FF | r10 |
| core clock, top | 943 ps | setup +31.6 ps (SS), hold +9.9 ps (func, FF) and +9.5 ps (shift, FF), sign-off's timing in both modes at SS, TT and FF | r10 |
| port skew at SS | within 47 ps of the mean clock arrival | partition 35.4 ps, top 38.4 ps (sign-off) | r10 |
| flat timing across both levels | no negative slack | func: setup +20.8 ps (SS), hold +9.9 ps (FF); shift: hold +9.9 ps (FF) | r10 |
| partition port budgets in all eight placements | hold in every copy | every port fits, least margin 14.5 ps (cand_data hold) | r10 |
| event throughput (testbench workload) | at most 477 cycles per event | 477 | r10 |
| latency, first stub to last record | at most 1431 cycles | 776 | r10 |
| partition size | about 33,400 cells placed (plan corrected from 24,000), 16 SRAMs | 25,803 synthesized, 33,411 placed, 16 SRAMs | r10 |
| top size | about 25,700 cells placed (plan corrected from 18,000), 6 SRAMs | 21,166 synthesized, 25,680 placed, 6 SRAMs | r10 |
| whole design | about 293,000 cells placed (plan corrected from 210,000), 134 SRAMs | 227,590 synthesized, 292,968 placed, 134 SRAMs | r10 |
| die area | partition at most 16,700 um2, top at most 204,800 um2 | 16,658 um2 and 204,800 um2 | r10 |
| partition utilization | 52% | 52.7% placed, 57.0% after the tree and repair | r10 |
| channels between partitions | at most 12 um | 7.96 um | r10 |
| SLVT share | at most 32% | 0% | r10 |
| static IR drop, partition | its 1% share | 0.47% (estimate: memories typical-only) | r10 |
| static IR drop, top | its 2% share | 1.75% on the worse rail (estimate: memories typical-only) | r10 |
| power at the workload | | partition 76.1 mW, whole block 658 mW (estimates) | r10 |
| DRC, LVS | no error beyond a stock block's | pass at both levels | r10 |
| coverage, lines and branches | 90% | 100% and 100% (partition), 99.6% and 99.5% (top) | r10 |

## Status

The design passed sign-off in run r10: `make signoff` on a clean checkout
of commit 8630d71 gave SIGNOFF PASS at `htf_slice` (27 checks) and at
`htf_top` (28 checks), and every project check passed in the same run
(flat timing, budgets, bus plan, scan shift, lockstep, targets, four-state,
cell breakdown, and each check's bad cases). Both levels' figures are
recorded in `runs/signoff.csv`. `signoff/pending` is empty. The run was
stopped once, when the kernel killed the top's detailed route for want of
memory (a CI run had been started beside it), and `make signoff` was
started again in the same folder with no file changed. The stages are
stamped by content, so it went on from the top's global route.

Later commits, which r10 did not run:

- The hand-off target (`make handoff`), its read-back check and the pin
  table. Run on r10's databases they built all 26 files and passed, with
  the Liberty view's limits written in the integration notes.
- The partition orders its scan chains by clock leaf after the tree
  (74198bf). Run x2 took that partition through its flow and sign-off (27
  checks pass, 1,521 fewer placed cells), but no top has been built on it.
- `make signoff` also builds the hand-off views and runs their check. The
  four-state check now fails when Icarus rejects the RTL.

The next `make signoff` from a clean checkout runs all of these together.

What changed from r08 to r09:

- The partition's repair at global route aims 30% under the slew limit and
  20% under the capacitance limit. It still left one memory write-address
  pin at 320.25 ps, which the ECO stage repaired.
- The top's clock tree lifts the clock of port registers that lag the mean
  clock arrival by a tree level or more (the register-file counters, 52 ps
  after the mean in r08). On the routed r09 top, a measurement that gives
  sign-off's figure on r08 puts the latest port register at 38.7 ps.
- Both levels end with an ECO stage on the routed, extracted database. It
  repairs slew, capacitance, fanout, setup and hold at SS and FF where
  anything is over, legalizes only the edit, routes every signal net again
  along its guides and extracts again. In r09 it mended the partition's
  slew pin and a top hold miss of -11.4 ps at SS on a stub input.

RTL freeze: the RTL is frozen at commit bec9714, the last commit that
changed `rtl/`. Every run from r04 on is built from it. A later change to
`rtl/` needs a reason from a report, a review or a failing test, stated in
its commit.

Closed:

- Specification, interface, review table, bus plan and partition budgets;
  the whole RTL at full size (16 columns, 134 memories); a reference model
  and a self-checking testbench of twelve runs written from the
  specification.
- `make signoff` from a clean checkout (r10): both levels to GDS, the
  partition's abstract and its timing views written one corner at a time,
  SIGNOFF PASS at both levels, every project check passing.
- Hand-off: every view of both levels with a manifest (`make handoff`), read
  back by `make handoff-check`, built and passed on r10's databases; the
  integration notes (`doc/integration.rst`) with the pin table generated
  from the layout; the reset and test coverage table in the specification.
- Top, r08: static IR drop within its share after the grid was rebuilt
  (1.73%; r07: 5.2%), DRC clean (r07: 43,209 V6 spacing markers), no router
  marker, no slew over the limit, hold met in shift
  mode, LVS, equivalence with the RTL (each partition's first scan input,
  rewired by the layout, held at 0 in the comparison as the scan enable
  is), gatesim, bench, coverage, mutants.
- Scan shift through every chain of the partition (4 chains, 4,949 flops),
  the top (9 chains, 4,747 flops) and the assembled top (9 chains, 44,339
  flops) on the routed netlists; lockstep of the eight partitions in a
  gate-level simulation of the assembled routed netlists (81,835 vote words
  and 8,982 candidate rows, each in the same cycle at every copy, with the
  track records equal to the RTL's). Each check fails on its bad netlists.
- Flat timing of both levels' routed netlists and parasitics, each copy by
  its path, in both modes at SS and FF; the partition budgets checked on it;
  the bus plan's hop table from the routed top; the targets that sign-off
  does not measure (utilization, channels, spine, ports facing the spine,
  abstract layers, SLVT share).
- Coverage in CI on both levels; the four-state reset simulation; the
  floorplan, scan and constraint checks of CI. Each project check is seen to
  fail on its bad inputs under `tests/cases`.

Open:

- Release 1.0: a clean `make signoff` of the final commit (with the
  partition's scan order and the hand-off steps), `signoff run --release`
  at both levels and the tag.
- Placed size: 292,968 cells in r10 against the plan's 210,000, which
  counted no cell that the flow adds. The specification's "Placed size"
  gives the breakdown and the corrected plan. Hold buffers on scan hops are
  the largest added class (43,907). From commit 74198bf the partition
  orders its chains by clock leaf after the tree: run x2
  (`runs/x2_scan_order_slice.rst`) took that through the partition's flow
  and sign-off (31,890 placed cells against 33,411, 12,168 fewer over the
  eight partitions, setup +29.8 ps, hold +14.2 ps at FF). The top's own
  chains keep their stitched order (x1 measured 1,042 fewer hold buffers
  there at the clock-tree stage).
- The top's Liberty views are optimistic for hold by up to 72 ps at SS
  against flat timing, since `write_timing_model` drops the OCV derate, so
  the read-back check holds them only to 88, 68 and 57 ps at SS, TT and FF.
  The integration notes ask the chip to time hold at the ports on the
  netlists and SPEF.
- Reset and test coverage: 10 rules of the specification are covered only
  in part and 4 not at all (the table in the specification gives each
  reason), among them each reset alone at its minimum length from a random
  start and a core reset in every `clk` cycle of an APB transfer.
- The ECO stage routes the whole level again after any edit (21 minutes
  for the partition, 64 for the top on 8 threads), since the router's
  incremental mode stopped on pins that had lost their access points.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, and KLayout's Python module. The ASAP7
kit is read where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make -j4 -O ci` | the test command: sign-off's function checks with coverage and mutants on both levels, the partition flow through placement with its floorplan, scan and constraint checks, early sign-off of both levels, and the four-state reset runs |
| `make signoff` | the partition from the sources to GDS; the top's build beside the partition's sign-off; the top's sign-off beside the project's own checks and the hand-off views below; about five hours on this machine with `THREADS=4 ROUTE_THREADS=8` (r09); `SIGNOFF_RECORD=--record` writes both runs' figures to `runs/signoff.csv` |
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
