r03: top through placement
==========================

The top was placed on its L-shaped floorplan with the eight partitions as
macros from the r02 abstract (111.6 x 149.3 um), four pairs R0/MX, and the
hub below the notch. The partitions were timed by a budget model built from
their port budgets, not by a view of their layout.

.. image:: r03_top_placed.png
   :width: 480

Result at SS with ideal clocks: setup WNS -0.8 ps, TNS -3.4 ps, hold
+19.5 ps, 22,043 cells, 73.6% RVT and 26.4% LVT. Channels measured 9.83 um.
The partition's height left a spine of only 19.2 um.

Before repair the worst paths were -85 to -118 ps: the scan-enable tree, which
the flow times, and the extra load that scan stitching put on the station
outputs. The worst path after repair runs from the ``rst_n`` pin through the
test-mode bypass of the reset synchronizer to the register file's counters::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_regs.g_counter[2].count[13]
    ... _26049_/Y (AOI21x1)  196.1
    ... _26471_/Y (OA21x2)   851.5
    slack (MET) 2.0

The bypass also shows in the crossing check as the raw reset reaching flops
in functional mode; that is open.
