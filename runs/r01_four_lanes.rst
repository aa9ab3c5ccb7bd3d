r01: first full-size placement at four lanes
============================================

Commit 2e84bf9, ``make grt NUM_CORES=4`` from a clean checkout, with the RTL at its first default of four lanes.

Synthesis gave 30,509 cells and 6,127 registers (2.776 mm² with the macros, 0.31 mm² of standard cells). The
filter and the beamformer took about 14,000 and 12,800 cells, and each lane close to 2,700. The specification plans
about 38,000 cells, so the lane count was chosen from this run: each lane pair adds about 6,300 cells, which puts
five lanes near 37,000 and six near 43,000. Five lanes came nearest and became the default (run r02).

The outline follows the macros. The northeast arm holds the sector block and the merge buffer side by side, so it
sets the width (1,885.08 µm a quadrant), and the southwest stack of two history banks, their read channel and the
ingest strip sets the height. The die came out at 3,770.16 × 2,219.52 µm with an L core of 6.215 mm² and 45.6%
utilization.

.. code-block:: text

   route_check: overflow 0
   route_check: clk_bp       WNS    0.209 ns  TNS      0.000 ns  endpoints 11097
   route_check: clk_mem      WNS    3.349 ns  TNS      0.000 ns  endpoints 1231
   route_check: clk_fe       WNS    1.839 ns  TNS      0.000 ns  endpoints 267
   route_check: HCLK         WNS    5.177 ns  TNS      0.000 ns  endpoints 239

Global route had no overflow after three rounds (7,845 tracks over at the first routes, then 324, 7 and 2). The
worst clk_bp paths are the single-stage 16×8 products of the filter and beam lanes. Hold, the clock tree and
detailed routing were not run.
