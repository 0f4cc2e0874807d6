r02: partition through global route
===================================

The first partition run took htf_slice (16 columns) through floorplan, grid,
timing-driven placement, scan stitching and global route, with ideal clocks.

.. image:: r02_slice_placed.png
   :width: 320

Placement met timing: setup WNS +34.7 ps, TNS 0, hold +34.7 ps, 25,746 cells,
52.4% utilization, 76% RVT and 24% LVT. Global route had no overflow (M3 at
39%) but lost 275 ps::

    global route: WNS -240.6 ps, TNS -27.9 ns
    worst endpoints: u_column.wdata_in[*] of all 16 memories
    startpoint: u_vote.write_data

Cause. One register drove the data input of every column memory, 1,024 pins
spread over 100 um. Every other path had at least 12 ps of slack.

Fix. The vote unit keeps one write-data register per column (commit a6bc5b6),
so each register drives the 64 pins of one memory.

The die came out 111.6 x 149.3 um. Two rows of it and a 24 um spine need
323 um, more than the 320 um die, which the review table records as R3-1;
the partition is now 113 um wide with its height set by utilization.
