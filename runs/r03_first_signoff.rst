r03: first routed layout and first whole sign-off run
=====================================================

Commit fb3a047, ``make final clock-skew NUM_CORES=6`` from a clean checkout (about 11 minutes of CPU), then one
whole ``signoff run signoff/swath_bp.toml -j 8``, which took 61 minutes, most of it the KLayout deck. Five lanes.

The flow reached a routed, filled and merged GDS with the stock tree builder behind each test mux. The sign-off
run failed 4 of 29 checks that ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - func met at ss, tt and ff (worst setup +0.84 ns); shift misses hold by 0.93 ns, removal by 0.69 ns and
       output hold by 0.64 ns at ss
     - In shift the four trees run from scan_clk with different insertion. The timer checks the functional D
       pins and the SRAM data pins, which carry nothing in shift, and the divided trees skip their dividers there.
   * - clocks
     - 15 of 16; port skew in shift 1.49 ns against 1.2
     - The HCLK tree is the shortest of the four on scan_clk.
   * - electrical
     - 8 of 19; 264 pins over 0.5 ns of slew at ss, one SRAM output over its capacitance, 95 ports without a
       buffer
     - No repair after routing and no port buffering in the flow.
   * - record
     - error
     - runs/signoff.csv is not written yet.

Every other check passed, among them drc and lvs (no marker, every pin on its net), routing, antenna, grid,
IR drop, power (105.25 mW on the workload), gate simulation of both netlists from four starts, equivalence, the RTL
comparison, crossings, coverage and mutants. ``r03_signoff.txt`` holds the run's summary lines.

The four-state reset check (``make xcheck``, added at a3768cb and run on this netlist) found every control output
known in all 160 sampled cycles after reset. The scan shift simulation and the floorplan check passed on the
stitched database.

The project's insertion and skew report fails at ss and tt (``r03_clock_skew.txt``):

.. code-block:: text

   clock       sinks   min (ns)   max (ns)  skew (ns) limit (ns)
   clk_bp       6637      3.951      4.218      0.267        3.5
   clk_mem       386      4.783      5.107      0.324        4.0
   clk_fe        134      3.534      3.613      0.079        4.0
   MISS clk_fe to clk_mem skew 1.408 ns over 0.600 ns

The clk_bp tree takes 3.06 ns behind its test mux, so the root cannot be padded to meet clk_mem without going over
3.5 ns, and the SRAM clock gates sit up to 1.4 mm from their macros, which makes clk_mem the latest tree. Hold slack
is positive on every crossing pair at every corner, and the ff corner passes the report whole.

The layout tool's own router log shows 42 markers at the ingest pins on the notch's edge, where the tool adds its
own obstruction over the notch of a polygon die. The sign-off routing check, which reads the DEF afresh, finds none,
and an inset of the pins that clears the tool's markers would leave them short of the block's edge, where the front
end connects. The pins stay on the edge.

``r03_routed.png`` is the final DEF drawn with the supply nets hidden, scaled to 1,000 pixels.

Each miss stands in signoff/pending with this run's figure. The next work is the tree (SRAM gates beside their
macros, stronger divider outputs, a short clk_bp trunk), shift-mode constraints with their reasons, port buffers
and repair after routing.
