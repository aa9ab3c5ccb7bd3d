Mutants
=======

``signoff run signoff/swath_bp.toml --only mutants -j 3``, about seven minutes a run. The bar is 26 of 30 mutants
drawn over all modules and 14 of 20 more in control logic.

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Verdict
   * - 2e84bf9
     - not drawn: the unmutated RTL, as Yosys reads it, failed the workload run
     -
     - FAIL
   * - 2d82613
     - 25 of 30
     - 16 of 20
     - FAIL
   * - 79f7305
     - 26 of 30
     - 16 of 20
     - PASS

The first run failed before any mutant, for the reason that ``netlist_race.rst`` records. At 2d82613 one survivor
held bit 2 of the ping count at 0, which no case could show because none had more than three pings. The workload
now runs five pings of two samples, and that mutant is caught.

Eight mutants still survive. Each is listed with the reason no run catches it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``clock_reset.sv``: write_window stuck at 1
     - Every history write is then also sampled at the clk_fe edge, where it repeats the same word. Only power shows it.
   * - ``sram_256x32.sv``: port 0 chip select of one sector bank stuck active
     - The port's clock gate stops its clock while it is idle, so the macro never sees the extra select.
   * - ``ping_sequencer.sv:155``: beamformer taken as idle while it runs
     - A start while busy is ignored by the beamformer. A run where the sequencer would start it early is not in the
       bench. This needs a better test.
   * - ``stave_ingest.sv``: slot never reset
     - History is addressed relative to the newest slot and masked by the valid bits, so the slot's start value
       changes no output. The simulator also starts registers at 0.
   * - ``swath_merger.sv:94``: reading inverted
     - Not analysed yet. This needs a better test.
   * - ``sram_512x32.sv``: test_mode stuck at 0 in a read flag
     - Shows only in test mode, which the functional bench never enters.
   * - ``sram_512x32.sv``: read_pending0 never reset
     - The simulator starts registers at 0, the reset value.
   * - ``ping_sequencer.sv:392``: host grant loaded at every clk_bp edge
     - It breaks the rule of ``netlist_race.rst`` only in timing: in RTL simulation the grant still takes effect at
       the same clk_mem edge. A netlist simulation would show it.
