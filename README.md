# Boracay-HTF

Boracay-HTF is the displaced-track Hough track finder of a Level-1
track-trigger ASIC, in ASAP7 at 1.06 GHz (943 ps). It takes one stub per cycle
from one tracker sector, votes each stub into eight hardened slice partitions
(`htf_slice`, one per impact-parameter slice, 16 curvature columns of 64 phi0
rows each), scans the Hough arrays once per event, merges the candidates
across slices and sends up to eight track records per event, each with one
stub per layer attached. The top (`htf_top`) is an L of 640 x 320 um with the
output-link block in the notch.

![Top level after detailed route and extraction, run r07](runs/r07_top_final.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 943 ps, setup and hold slack not negative | setup +18.5 ps (SS), hold +19.9 ps (FF), sign-off's timing | r06 |
| core clock at SS, top | 943 ps | setup +28.8 ps (SS), hold +23.6 ps (SS) and +4.0 ps (FF), flow's extraction; sign-off: every mode and corner met but one shift-mode hold path at FF, -2.6 ps | r07 |
| flat timing across both levels | no negative slack | func: setup +18.5 ps, hold +4.0 ps; shift: hold -2.6 ps at FF | r07 |
| event throughput (testbench workload) | at most 477 cycles per event | 477 | r06, r07 |
| latency, first stub to last record | at most 1431 cycles | 776 | r06, r07 |
| partition size | about 24,000 cells, 16 SRAMs | 25,803 synthesized, 33,522 placed, 16 SRAMs | r06 |
| top size | about 18,000 cells, 6 SRAMs | 21,132 synthesized, 26,812 placed, 6 SRAMs | r01, r07 |
| whole design | about 210,000 cells, 134 SRAMs | 227,548 synthesized, 294,988 placed, 134 SRAMs | r01, r07 |
| partition utilization | 52% | 52.5% placed, 56.9% after the tree and repair | r06 |
| channels between partitions | at most 12 um | 7.96 um | r07 |
| SLVT share | at most 32% | 0% | r07 |
| static IR drop, partition | its 1% share | 0.50% (estimate: memories typical-only) | r06 |
| static IR drop, top | its 2% share | 5.2% VDD, 5.3% VSS: missed | r07 |
| partition power at the workload | | 76.1 mW (estimate) | r06 |
| DRC, LVS | no error beyond a stock block's | partition: pass; top: LVS pass, DRC open | r06, r07 |
| coverage, lines and branches | 90% | 100% and 100% at both levels | r06, r07 |

## Status

The design is not signed off. The partition's whole sign-off run ends in
SIGNOFF PASS (r06). The top's whole run (r07) fails on the items in
`signoff/pending`. Figures above come from the runs named, on the commits
that `runs/README.rst` lists.

RTL freeze: the RTL is frozen at commit bec9714, the last commit that
changed `rtl/`. Every run from r04 on is built from it. A later change to
`rtl/` needs a reason from a report, a review or a failing test, stated in
its commit.

Closed:

- Specification, interface, review table, bus plan and partition budgets;
  the whole RTL at full size (16 columns, 134 memories); a reference model
  and a self-checking testbench of twelve runs written from the
  specification.
- Both levels to GDS with the flow in `flow/` (partition r04, top r07), the
  partition's abstract and its timing views written one corner at a time.
- The partition's sign-off: every check passes, with gatesim from zeros,
  ones and random start states, DRC, LVS, IR drop and the recorded figures
  (r06).
- At the top: lock, design, size, placement, grid, bench, coverage, gatesim,
  crossings, power, corners, parasitics, constraints, SDC, exceptions and
  macros pass (r07).
- Scan shift through every chain of the partition (4 chains, 4,949 flops),
  the top (9 chains, 4,747 flops) and the assembled top (9 chains, 44,339
  flops) on the routed netlists; lockstep of the eight partitions in a
  gate-level simulation of the assembled routed netlists (81,835 vote words
  and 8,982 candidate rows, each in the same cycle at every copy, with the
  track records equal to the RTL's). Each check fails on its bad netlists.
- Flat timing of both levels' routed netlists and parasitics, each copy by
  its path, in both modes at SS and FF; the bus plan's hop table from the
  routed top; the targets that sign-off does not measure (utilization,
  channels, spine, ports facing the spine, abstract layers, SLVT share).
- Coverage in CI on both levels; the four-state reset simulation; the
  floorplan, scan and constraint checks of CI. Each project check is seen to
  fail on its bad inputs under `tests/cases`.

Open (each is a row of `signoff/pending`):

- Top: static IR drop 5.2% against 2% (the M7 straps into the partitions are
  too sparse), five hub pins over the slew limit (up to 362 ps against
  320), one shift-mode hold path at -2.6 ps (also in the flat run), port
  skew of two readback registers (113 ps against 47), three M3 spacing
  markers left by the router, and the eight partition scan inputs that the
  equivalence checks compare with the RTL's direct wiring.
- Top DRC: 43,209 V6 spacing markers in the grid's M2-to-M7 via stacks,
  and markers of the flipped partitions that the r07 GDS put below the die.
  The stream script is fixed and sign-off's LVS of the top passes on the new
  GDS; DRC has not run on it. The partition's GDS was written again by the
  same fix, so the top's check of the levels waits for the partition's next
  run.
- The partition's port budgets do not hold on the routed top (vote word
  setup up to 192 ps against 150, candidate hold down to -13.6 ps); the flat
  run closes on the partition's own slack.
- `make signoff` has not run from a clean checkout.
- The locked planned sizes are twice the specification's cell counts.
- The top's ECO stage edits only on a negative hold slack: its one trial
  edit did not route clean.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, and KLayout's Python module. The ASAP7
kit is read where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make -j4 -O ci` | the test command: sign-off's function checks with coverage and mutants on both levels, the partition flow through placement with its floorplan, scan and constraint checks, early sign-off of both levels, and the four-state reset runs |
| `make signoff` | both levels from the sources to GDS, sign-off of the partition and then the top, and the project's own checks below; hours |
| `make slice-gds slice-views`, `make top-gds` | one level to GDS (the top needs the partition's views) |
| `make flat-timing`, `make partition-budgets`, `make bus-plan` | flat timing of both levels, the port budgets of every copy, the bus plan's hop table |
| `make scan-shift`, `make lockstep` | gate-level scan shift through every chain, lockstep of the eight partitions |
| `make targets` | utilization, channels, spine, SLVT share and the partition's ports on the final layouts |
| `make fourstate` | the four-state simulation after reset |

Each project check has a target with the suffix `-bad` (or `-cases`) that
runs it on its bad inputs and passes only when the check fails there.

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets
- `doc/design_review.rst`: the review table
- `doc/bus_plan.rst`, `doc/partition_budgets.rst`: the buses across the top
  and the partition's port budgets, with tables generated from the layout
- `runs/`: the run table and a record of each run that decided something
