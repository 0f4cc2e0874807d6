# Boracay-HTF

Boracay-HTF is the displaced-track Hough track finder of a Level-1
track-trigger ASIC, in ASAP7 at 1.06 GHz (943 ps). It takes one stub per cycle
from one tracker sector, votes each stub into eight hardened slice partitions
(`htf_slice`, one per impact-parameter slice, 16 curvature columns of 64 phi0
rows each), scans the Hough arrays once per event, merges the candidates
across slices and sends up to eight track records per event, each with one
stub per layer attached. The top (`htf_top`) is an L of 640 x 320 um with the
output-link block in the notch.

![Top level of run r11 after the ECO stage's route, supply grid hidden: the eight partitions (lilac), the hub's stub-buffer memories (blue), the bus stations (red), signal routes on M4 and M5 (blue) and M6 and M7 (brown), the notch hatched](runs/r11_top_final.png)

## Targets and results

Run r11 is `make signoff` on a clean checkout of commit 648ea79, resumed in
the same folder on commit d2e05a7 from the ECO stages after the top's
sign-off had failed hold (record `runs/r11_signoff.rst`). Its figures are
those of the resumed run, and they are recorded in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 943 ps, setup and hold slack not negative | setup +29.8 ps (SS), hold +14.2 ps (FF), sign-off's timing in both modes at SS, TT and FF | r11 |
| core clock, top | 943 ps | setup +29.1 ps (SS), hold +10.1 ps (FF) in both modes, sign-off's timing at SS, TT and FF | r11 |
| port skew at SS | within 47 ps of the mean clock arrival | partition 32.5 ps, top 39.0 ps (sign-off) | r11 |
| flat timing across both levels | no negative slack | **miss**: func setup -1.3 ps at SS (`stub_in_valid`); func hold +10.1 ps (FF); shift hold +10.1 ps (FF) | r11 |
| partition port budgets in all eight placements | hold in every copy | every port fits, least margin 14.0 ps (vote word hold) | r11 |
| event throughput (testbench workload) | at most 477 cycles per event | 477 | r11 |
| latency, first stub to last record | at most 1431 cycles | 776 | r11 |
| partition size | about 31,900 cells placed (plan corrected from 24,000), 16 SRAMs | 25,803 synthesized, 31,890 placed, 16 SRAMs | r11 |
| top size | about 25,700 cells placed (plan corrected from 18,000), 6 SRAMs | 21,166 synthesized, 25,684 placed, 6 SRAMs | r11 |
| whole design | about 281,000 cells placed (plan corrected from 210,000), 134 SRAMs | 227,590 synthesized, 280,804 placed, 134 SRAMs | r11 |
| die area | partition at most 16,700 um2, top at most 204,800 um2 | 16,658 um2 and 204,800 um2 | r11 |
| partition utilization | 52% | 52.5% placed, 56.3% after the tree and repair | r11 |
| channels between partitions | at most 12 um | 7.96 um | r11 |
| SLVT share | at most 32% | 0% | r11 |
| static IR drop, partition | its 1% share | 0.52% (estimate: memories typical-only) | r11 |
| static IR drop, top | its 2% share | 1.94% on the worse rail (estimate: memories typical-only) | r11 |
| power at the workload | | partition 76.0 mW, whole block 658 mW (estimates) | r11 |
| DRC, LVS | no error beyond a stock block's | pass at both levels | r11 |
| coverage, lines and branches | 90% | 100% and 100% (partition), 99.6% and 99.5% (top) | r11 |

## Status

Release 1.0 is not made yet: no commit has passed `make signoff` from a
clean checkout with every project check passing since r10 (commit 8630d71,
which had neither the partition's scan order nor the hand-off steps).

In r11 both levels passed sign-off: SIGNOFF PASS at `htf_slice` (27
checks) and `htf_top` (28 checks). Every project check passed in the same
run except two:

- Flat timing misses setup by 1.3 ps at SS on `stub_in_valid` into
  `u_stub_in.in_valid`, a path that the top's ECO stage gave five hold
  buffers for a hold miss of -2.9 ps. The flat run measures the stub
  input's budget from the mean clock arrival over every register, the
  partitions' included, which lies later than the mean over the top's own
  registers that the top's sign-off sees through the partition's timing
  view. The stub input path thus has less setup room in the flat run than
  anywhere the flow times it, and the ECO stage's hold repair, which
  protects only the setup that it sees, spent that room.
- The hand-off read-back ran beside the hand-off target under make
  signoff's two jobs and failed on views not yet written. From a4f8a12 it
  runs after the other checks. Run by hand on r11's views afterwards, it
  passed, and its bad cases failed as they should.

What r11 found and fixed:

- The ECO and final stages read the SDC before the extracted parasitics,
  so the port budgets counted from a reference register picked over
  estimated clock wires, 15 ps later than sign-off's for the stub inputs.
  The ECO stage saw no miss and made no edit on 648ea79, and sign-off failed
  hold at -3.2 ps (SS) and -0.07 ps (shift, FF). From d2e05a7 both levels
  read the SDC after the parasitics, the ECO stage saw both misses and
  repaired them (top hold +10.1 ps at FF in sign-off).
- The partition's scan order by clock leaf (74198bf) held in the full run:
  31,890 placed cells against r10's 33,411, scan shift through every chain
  at three levels, and the rewired-input bad case now expects any failure
  of chain 2 (the damaged flop's data net is a scan hop in the new order,
  so the chain forks rather than breaks).
- Sign-off refuses `--record` with `--release`. `SIGNOFF_RELEASE=1` gives
  a release run against the committed record.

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
  timing short by 1.3 ps).
- Hand-off: every view of both levels with a manifest (`make handoff`,
  built in r11), read back by `make handoff-check` (passed on r10's and r11's views);
  the integration notes (`doc/integration.rst`, figures of r09 and r10)
  with the pin table generated from the layout; the reset and test
  coverage table in the specification.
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

Open:

- Flat timing: the stub input's setup in the flat run (-1.3 ps in r11).
  The ECO stage's repair timed its new nets by wire-load models (no wire),
  so it put five hold buffers (about 300 ps at SS) on a miss of 2.9 ps.
  From the commit after 0075b52 it estimates new nets from the placement.
  Run x3 (`runs/x3_eco_estimate.rst`) took that ECO stage over r11's
  routed top: one buffer on that input, 8 hold buffers in all, flat timing
  passes in both modes (setup +27.9 ps at SS, hold +10.4 ps at FF), and
  sign-off's timing checks of the top pass. No whole `make signoff` has
  run with it. The flat run still measures the top's input budgets from a
  reference about 50 ps later than the top's own sign-off does, which
  narrows those inputs' window.
- Release 1.0: a clean `make signoff` of one commit with every check
  passing, then `make signoff SIGNOFF_RELEASE=1` (or `signoff run
  --release` at both levels) against the committed record, and the tag.
  The hand-off manifest of r11 names its commit as modified, because the
  run's own generated tables and record differ from the commit.
- In the flat run, a partition's `scan_in[0]` input buffer sees a slew of
  421 ps against the 320 ps limit (r10: 456 ps on another copy). Each level
  passes its own electrical check, with the partition's input transition
  from its SDC, but the top's scan hop into that pin is slower. The flat
  check reports electrical figures without judging them.
- Placed size: 280,804 cells against the plan's 210,000, which counted no
  cell that the flow adds (the specification's "Placed size" gives the
  breakdown). The top's own scan chains keep their stitched order (x1
  measured about 1,000 fewer hold buffers with the order by clock leaf).
- The top's Liberty views are optimistic for hold by up to 72 ps at SS
  against flat timing, since `write_timing_model` drops the OCV derate, so
  the read-back check holds them only to 88, 68 and 57 ps at SS, TT and FF.
  The integration notes ask the chip to time hold at the ports on the
  netlists and SPEF.
- Reset and test coverage: 10 rules of the specification are covered only
  in part and 4 not at all (the table in the specification gives each
  reason), among them each reset alone at its minimum length from a random
  start and a core reset in every `clk` cycle of an APB transfer.
- The ECO stage routes the whole level again after any edit (64 minutes
  for the top on 8 threads in r11), since the router's incremental mode
  stopped on pins that had lost their access points.
- The locked limits are not beside the clean clones that run `make
  signoff`, so sign-off's lock check was not applicable there; `signoff
  lock` passes on the working checkout.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, and KLayout's Python module. The ASAP7
kit is read where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make -j4 -O ci` | the test command: sign-off's function checks with coverage and mutants on both levels, the partition flow through placement with its floorplan, scan and constraint checks, early sign-off of both levels, and the four-state reset runs |
| `make signoff` | the partition from the sources to GDS; the top's build beside the partition's sign-off; the top's sign-off beside the project's own checks and the hand-off views below; about five hours on this machine with `THREADS=4 ROUTE_THREADS=8` (r09); `SIGNOFF_RECORD=--record` writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_RELEASE=1` applies the release bars against them |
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
