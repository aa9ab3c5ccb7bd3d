r02: placement at five lanes
============================

Commit 39f193e, ``make grt NUM_CORES=4`` from a clean checkout, with LANES = 5 and the netlist-race rule in the RTL.

Synthesis gave 37,174 cells and 7,262 registers, against the plan's 38,000. After scan replacement the cells take
0.415 mm². The floorplan grew only in height (2,257.60 µm, from 2,219.52) to keep 46% utilization of the L, whose
core is now 6.322 mm². The clock unit is held at the centroid of the free area (2,442.9, 878.8 µm), which is the
centroid of the placed sinks within 25 µm, about 560 µm east and 250 µm south of the inner corner, and the clk_bp
and scan_clk pins are below it on the south edge. Scan stitching made eight chains of 907 or 908 flops with three
lockup latches.

.. code-block:: text

   route_check: overflow 0
   route_check: clk_bp       WNS    0.419 ns  TNS      0.000 ns  endpoints 13333
   route_check: clk_mem      WNS    3.021 ns  TNS      0.000 ns  endpoints 1231
   route_check: clk_fe       WNS    2.377 ns  TNS      0.000 ns  endpoints 267
   route_check: HCLK         WNS    5.491 ns  TNS      0.000 ns  endpoints 274
   route_check: asynchronous WNS    8.134 ns  TNS      0.000 ns  endpoints 1140

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (four lanes)
     - r02 (five lanes)
   * - Cells after synthesis
     - 30,509
     - 37,174
   * - clk_bp WNS at global route (ns)
     - +0.209
     - +0.419
   * - Overflow
     - 0
     - 0
   * - Utilization of the L
     - 45.6%
     - 46.0%

The slack is within the 5% of the period (0.61 ns) that the plan allows before routing, with margin. The worst
clk_bp path is a single-stage 16×8 product in a filter lane (10.85 ns of data arrival against 11.76 ns required);
the worst recovery path is the clk_bp reset fanning out to the filter's tap address registers (4.02 ns). The picture
``r02_placed.png`` is the detailed placement drawn by ``make picture`` with the supply nets hidden, scaled to
1,000 pixels. The filter lanes sit between the history block and the coefficient macro, and the beam lanes east of
the sector block by the output pins.

Not run: the clock tree, hold at either corner, detailed routing, DRC, IR drop and sign-off.
