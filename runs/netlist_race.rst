Netlist simulation and the divided clocks
=========================================

The bench was run on the synthesized netlist of commit 7671fd5 (four lanes) with the sign-off command's gate
simulation (``signoff run --only gatesim``, cells from Liberty with no delay). All eleven runs failed from all four
starts: the data runs with wrong beam data from the first beam, and page_switch, bus_errors and coeff_in_reset with
wrong coefficient reads. The RTL simulation of the same commit passed every run.

The cause is in the clocking. clk_mem and clk_fe are flip-flop outputs of dividers on the clk_bp port. In a
zero-delay netlist a divider's output changes in the same update as every clk_bp flip-flop, so a macro or a clk_fe
register sampled the new value of a clk_bp signal that changed at a shared edge. The RTL divider, written with
blocking assignments, and the silicon both take the old value. The first mutant run, on commit 2e84bf9, failed
the same way on the RTL as Yosys reads it, since that drops the blocking order too.

The fix, in commit 2d82613, is one rule that the specification states in its clock section. A clk_bp signal
sampled on clk_mem changes only at clk_mem falling edges, a clk_bp signal sampled on clk_fe changes only away from
clk_fe edges, and history writes from ingest use a window register that is stable at both clk_mem edges of a
clk_fe cycle. The beamformer and merger already followed the rule.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs passed, synthesized netlist, four starts each
   * - 7671fd5 (before)
     - 0 of 11
   * - 2d82613 (after)
     - 11 of 11

The final-netlist half of the gate simulation waits for a routed layout and was not run. The same hold check that
this rule sidesteps in simulation stays in the timing: the divided trees must still be balanced to clk_bp.
