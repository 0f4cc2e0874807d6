r04: partition to GDS and its first whole sign-off run
======================================================

htf_slice on the 113 um outline (113.00 x 147.42 um) went through clock tree,
setup and hold repair at SS and FF, global and detailed route on M1 to M6,
extraction, GDS, the abstract and one Liberty view per corner.

.. image:: r04_slice_final.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
     - overflow
     - cells
     - cell area (um2)
     - utilization
   * - placed, ideal clock
     - +17.3 / 0
     - +18.6 (SS)
     -
     - 25,925
     - 3,960
     - 52.7%
   * - clock tree
     - +13.7 / 0
     - +1.8
     -
     - 33,261
     - 4,609
     - 56.8%
   * - global route
     - +10.5 / 0
     - +24.5
     - 0 (M3 at 41%)
     - 33,522
     - 4,659
     - 57.1%
   * - final, extracted
     - +18.5 / 0
     - +16.7
     - 0, no router marker
     - 33,522
     - 4,659
     - 57.1%

Hold repair after the tree added about 4,000 buffers (5.5% of cell area).
The flow first held ``scan_en`` at 0 and so never buffered it: 4,951 loads on
one port buffer. It now leaves ``scan_en`` free, so the enable gets a tree and
the shift paths get hold repair. The long wires from each memory's clock gate
to its clock pin (up to 90 um) broke the slew limit on seven gates and are now
buffered after the tree.

The views give a mean clock arrival at the registers of 309 ps at SS, 227 ps
at TT and 180 ps at FF.

Sign-off (``signoff run signoff/htf_slice.toml``) passed lock, design, size,
equiv, rtl, crossings, coverage, placement, macros, grid, routing, drc, lvs,
parasitics, slack (func SS setup +18.5 ps, FF hold +19.9 ps), electrical,
clocks (latency 317 ps, skew 89 ps, port skew 46 ps), corners, sdc,
constrained and exceptions. It failed:

- bench, mutants, power and ir: the working bench did not build at that
  moment (a comment read as a Verilator directive). With the committed bench
  the partition's power at the workload is 76.1 mW and its supply drop 0.47%
  against its 1% share;
- gatesim: every run from an all-ones start fails at cycle 5 with
  ``track_out_valid`` high during the core reset. The output register takes
  the reset on the fifth edge, which the specification allows, and the
  bench's grace was four cycles;
- structure: bit 4 of each candidate slot's column field is constant with 16
  columns; it is listed under ``[[allow]]`` with that reason;
- record: no recorded figures yet.
