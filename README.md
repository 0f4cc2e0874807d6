# Boracay-HTF

Boracay-HTF is the displaced-track Hough track finder of a Level-1
track-trigger ASIC, in ASAP7 at 1.06 GHz (943 ps). It takes one stub per cycle
from one tracker sector, votes each stub into eight hardened slice partitions
(`htf_slice`, one per impact-parameter slice, 16 curvature columns of 64 phi0
rows each), scans the Hough arrays once per event, merges the candidates
across slices and sends up to eight track records per event, each with one
stub per layer attached. The top (`htf_top`) is an L of 640 x 320 um with the
output-link block in the notch.

![Top level after detailed route, run r05](runs/r05_top_routed.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, partition | 943 ps, setup and hold slack not negative | setup +18.5 ps (SS), hold +19.9 ps (FF), extracted, sign-off's timing | r04 |
| core clock at SS, top | 943 ps | setup +9.3 ps (SS), hold +15.0 ps (FF) at global route; not yet extracted | r05 |
| event throughput (testbench workload) | at most 477 cycles per event | 477 | bench, commit 0d25372 |
| latency, first stub to last record | at most 1431 cycles | 776 | bench, commit 0d25372 |
| partition size | about 24,000 cells, 16 SRAMs | 25,802 cells, 16 SRAMs | r01 |
| top size | about 18,000 cells, 6 SRAMs | 21,132 cells, 6 SRAMs | r01 |
| whole design | about 210,000 cells, 134 SRAMs | 227,548 cells, 134 SRAMs | r01 |
| partition utilization | 52% | 52.7% placed, 57.1% after the tree and repair | r04 |
| channels between partitions | at most 12 um | 7.96 um | r05 |
| SLVT share | at most 32% | 0% | r04, r05 |
| partition static IR drop | its 1% share | 0.47% (estimate: memories typical-only) | r04 |
| partition power at the workload | | 76.1 mW (estimate) | r04 |
| partition DRC, LVS | no error beyond a stock block's | pass | r04 |

## Status

The design is not signed off. Figures above come from the runs named, on
the commits that `runs/README.rst` lists; the README's own text is as of the
commit that last changed it.

Closed:

- Specification, interface and review table; the whole RTL at full size
  (16 columns, 134 memories); a reference model and a self-checking testbench
  of twelve runs written from the specification, which pass on the RTL.
- Both levels synthesized and placed on the designed floorplan, with placed
  setup slack within the target at both levels (r02, r03).
- The partition taken to GDS with its abstract and per-corner views; its
  whole sign-off run passes layout, timing, DRC, LVS and equivalence (r04).
- The top routed with no router marker (r05).
- Mutants: the bench catches 28 of 30 at the top (20 of 20 in control
  logic) and 27 of 30 at the partition (14 of 20 in control logic). The
  survivors change only clock-gate enables, a store that no read reaches, or
  the candidate's row field, which the merge does not read.
- The four-state reset simulation, the floorplan and scan check and the CI
  flow checks, each seen to fail on its bad inputs under `tests/cases`.

Open (each is a row of `signoff/pending`):

- Gate-level runs from an all-ones start: the bench allowed four cycles for
  the reset to reach the track output, where the specification allows five.
- The raw core reset reaches flops through the test-mode bypass in the
  crossing check at the top.
- The top's extraction, GDS and whole sign-off run, the flat timing across
  both levels, the bus plan's hop table with a gate-level lockstep
  simulation, and the scan shift simulation have not run.
- The locked planned sizes are twice the specification's cell counts.

## Using it

The project needs these installed tools: `signoff` (the project's sign-off
command, configured in `signoff/`), Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus Verilog, and KLayout's Python module. The ASAP7
kit is read where it lies, under `$FLOW_HOME/platforms/asap7`.

| command | what it does |
|---|---|
| `make -j4 -O ci` | the test command: sign-off's function checks with mutants on both levels, the partition flow through placement with its floorplan, scan and constraint checks, early sign-off of both levels, and the four-state reset runs |
| `make slice-place`, `make top-place` | one level through placement |
| `make fourstate` | the four-state simulation after reset |

`build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the specification, with its floorplan and clocking
- `doc/interface.rst`: ports, registers, resets
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something
