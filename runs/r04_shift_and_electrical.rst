r04: shift-mode timing and electrical checks
============================================

Commit 782e48d, ``make final clock-skew NUM_CORES=8`` from a clean checkout, then
``signoff run --only slack,electrical,clocks,sdc,constrained,exceptions -j 8`` and ``--only crossings,structure`` (both pass, after the shift-mode reset crossing entry was dropped).
This is not a whole run: the layout and deck checks of r03 were not repeated.

The r03 misses had three causes. In shift the four trees run from scan_clk with different insertion, and the timer
checked the scan flip-flops' D pins and the SRAM input pins, which carry nothing there (every SCE sits on scan_en,
which the scan enable check confirms, and the SRAM wrappers deselect both ports in test mode). The flow repaired
only the functional mode, and it had no port buffers and no repair after routing.

The fix holds the resets inactive in shift by case analysis, cuts hold from registers to the D pins and to the SRAM
inputs in shift with those reasons, repairs both modes after the tree and after routing, buffers every port, pads
the scan_clk inputs of the HCLK and clk_fe test muxes with delay cells (used only in shift) and adds a repeater to
the long clk_bp and clk_fe_out wires.

.. list-table::
   :header-rows: 1

   * - Item
     - r03
     - r04
   * - hold, shift, ss
     - −0.933 ns
     - met (worst hold over both modes +0.118 ns, at ff)
   * - removal, shift, ss
     - −0.688 ns
     - no such path (resets held)
   * - port skew, shift, ss
     - 1.487 ns
     - within 1.2 ns
   * - slew over 0.5 ns at ss
     - 264 pins
     - 0
   * - ports without a buffer
     - 95
     - 0
   * - func setup at ss
     - +0.838 ns
     - +0.570 ns

``r04_timing.txt`` holds the run's summary. Every timing, electrical and clock check passes. The extra buffers cost
0.27 ns of functional setup at ss and 0.24 ns of clk_bp insertion, so the project's insertion and skew report is
further over its limits at ss (``r04_clock_skew.txt``: clk_bp 4.46 ns, clk_mem 5.31 ns, cross skew up to 1.44 ns)
and still fails at tt, and passes at ff. That row stays in signoff/pending.

Not run here: drc, lvs, routing, antenna, IR, power, gate simulation and equivalence of the new layout, and the
record.
