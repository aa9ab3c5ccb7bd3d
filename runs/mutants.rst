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
   * - b98269f
     - 26 of 30
     - 17 of 20
     - PASS
   * - 9b8b22c (run r08)
     - 27 of 30
     - 16 of 20
     - PASS

The first run failed before any mutant, for the reason that ``netlist_race.rst`` records. At 2d82613 one survivor
held bit 2 of the ping count at 0, which no case could show because none had more than three pings. The workload
now runs five pings of two samples, and that mutant is caught.

The last row comes from ``signoff run signoff/swath_bp.toml --only lock,design,bench,coverage,mutants -j 3`` on the
sources of b98269f, in which the bench, coverage (99.0% of lines, 98.3% of branches) and mutant checks passed. In
that run a proof showed that the host grant loaded at every clk_bp edge (``ping_sequencer.sv:392``) changes no
output, and its place was drawn again as ``'switch_target == page[0]' stuck at 0`` in the page busy flags
(``ping_sequencer.sv:215``). That mutant lets you write page 0 while a switch to it is pending. The page_switch
case now writes page 0 right after the switch back to it is requested and expects ERROR, which catches it.

Output rate and random starts
-----------------------------

The testbench now checks the output rate that the specification gives (section Bandwidth, merge port 1). A swath
sample that leaves with ``beam_ready`` high from its first beam to its last must take at most 2 × 255 = 510 clk_bp
cycles between them, one beam per clk_mem cycle. Every sample of the workload run must be sent that way. The check
fails a copy of the RTL in which the merger's read request ignores ``reading`` after the first read (590 cycles a
sample), but not the drawn mutant ``reading`` inverted, for the reason given below.

Two runs start from a random state: ``+test=clock_pulses`` with Verilator seed 7 and a second ``+test=core_reset``
with seed 3. They pass ``+verilator+rand+reset+2`` and ``+verilator+seed+N``, which ``make bench`` turns into the
simulator's two-state random start of ``swath_bp``. The mutant check starts its runs from all ones, and the
unmutated runs once more from zeros, with its own start options ahead of the run's. Both of these runs therefore
start from the random state there too, as the command lines that it keeps beside the bench logs show. With
``tools/bench.py``, a copy of the RTL in which the ping count has no reset passes ``+test=bus_errors`` from zeros and
fails it from random seed 3 in Verilator.

From a random state a domain reset can start low. It then sees no falling edge, and the divided clocks stop while
the core reset is low, so the clk_fe and clk_mem registers stay unreset until their clocks restart, while the clk_bp
registers already run. In Verilator this sent garbage beams from 5 of 40 random seeds of ``+test=bus_errors`` on
the RTL, and from seed 3 of ``+test=core_reset`` on the RTL as Yosys reads it. Silicon holds those registers by the
reset level, so the testbench now gives the core reset twice at power-on, the second pulse once every domain has
left reset. All 40 seeds of ``+test=bus_errors`` then pass on the RTL as Yosys reads it.

One weakness remains. Verilator runs the RTL's assertions from time 0, and from 7 of the 40 seeds the ingest's clk_fe
phase assertion fires at time 0, before any reset, on a clock edge that the random start makes up. Seeds 3 and 7
are not among them, and the mutant check runs without assertions.

Survivors
---------

The draws at b98269f and at 9b8b22c (run r08) leave the mutants below. Each is listed with the reason no run
catches it. The first row was drawn at b98269f only, the last at 9b8b22c only, and the others in both.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``clock_reset.sv``: write_window stuck at 1
     - Every history write is then also sampled at the clk_fe edge, where it repeats the same word. Only power shows it.
   * - ``sram_256x32.sv``: port 0 chip select of one sector bank stuck active
     - The port's clock gate stops its clock while it is idle, so the macro never sees the extra select.
   * - ``ping_sequencer.sv:155``: ``beam_started == beam_finished`` stuck at 1
     - No output changes. Without that term the sequencer can start the beamformer while it reports done, one clk_bp
       cycle early, when the next sample is already filtered and the merger has released its half. The beamformer's
       pipeline runs from its request edges, so its done is high only in cycles that end on a clk_mem rising edge.
       The early start is therefore seen in a cycle that ends on a falling edge, where the beamformer, still idle,
       loads no request, and its first request goes out at the same clk_mem falling edge as without the mutant. A
       second start in the next cycle is blocked in both, because the filter cannot be two samples ahead, so no
       start is lost.
   * - ``stave_ingest.sv``: slot never reset
     - No output changes from any start state. The filter reads history relative to the newest slot, and the valid
       bits, which are reset and cleared at every ping, mask every slot that was not written since the reset.
   * - ``swath_merger.sv:94``: ``reading`` inverted
     - The inversion also feeds back into the register, so after the first read of a sample it reads 1 in every
       cycle in which a read can be requested, as without the mutant. It can only skip the wait for pending writes
       before the first read. That wait is never needed, because the merger starts a sample at least three clk_bp
       cycles after the beamformer's last result of it, and that result reaches the macro at least one clk_mem edge
       before the first read. The first beam may then leave one clk_mem cycle early, which no limit forbids.
   * - ``sram_512x32.sv``: test_mode stuck at 0 in a read flag
     - It changes the read flag only with test_mode high and scan_en low, which neither mode (func or shift) has.
       The scan shift simulation checks instead that both chip selects of every macro stay high while test_mode is
       high, on the placed netlist.
   * - ``sram_512x32.sv``: read_pending0 never reset
     - No output changes from any start state. The read data register is held in reset while the flag could hold a
       stale value, and the flag reloads from the port enable, which is low after a core reset, at the first two
       clk_mem edges after the release, before the memory domain leaves reset.
   * - ``ping_sequencer.sv:392``: ``~bp_phase[0]`` stuck at 1 in the host grant
     - At b98269f the mutant check's own proof showed that it changes no output, and the place was drawn again.
       The host grant and the offer that feeds it have not changed since, but at 9b8b22c the proof did not finish
       within its minute, so the mutant counts as a survivor. No better test was written for it.

Clock unit
----------

The clock unit changed in commit 0de6435: the dividers take their run signal from a synchronizer on the port clock,
and the clk_bp domain recovers the divider phase from a flip-flop that toggles on clk_fe. The sign-off's draw of 50
mutants reaches few places in one module, so five more draws were made with
``signoff run signoff/swath_bp.toml --only mutants --seed N -j 4`` for N = 1 to 5, on the sources of 0de6435 (the
RTL of the layout) with the bench of that commit. Such a draw is a review and not the sign-off's bar. Draws 2 and 5
met the bar and draws 1, 3 and 4 did not (24, 24 and 22 of 30 over all modules). Only the mutants in the clock
unit (``clock_reset``, ``synchronizer``, ``reset_synchronizer``, ``clock_mux`` and the clock gates) were analysed.
The survivors of the other modules in these draws (40 in all, some of them drawn more than once) are not analysed here, and stay open.

.. list-table::
   :header-rows: 1

   * - Draws
     - Clock unit mutants
     - Caught
     - Set aside or proved equal
     - Survived
   * - 1 to 5
     - 31
     - 20
     - 3 set aside (clock gate enables and test enables), 1 proved equal (an acknowledge synchronizer never reset)
     - 7 (6 distinct): one now caught by a better test (below), five listed with their reasons

The survivor ``reset_synchronizer.sv:13``: ``u_clock_reset.u_bp_reset.second_stage`` is never reset (draw 1) kept the whole clk_bp domain
out of reset while ``rst_bp_n`` was low, which no run showed because no core reset fell while a beam was on the
port. Commit a5e525a now counts each mid-traffic core reset from a beam on the port, and the bench then fails on
``beam_valid`` high in the reset (coeff_in_reset and clock_pulses, checked on a copy of the RTL with that mutant
and with the RTL's assertions taken out, as the mutant check takes them out). Commit af3821c adds a tap write at
the first HCLK edge that the core serves after a core reset, read back at once.

.. list-table::
   :header-rows: 1

   * - Surviving clock unit mutant (draw)
     - Why it survives
   * - ``clock_reset.sv:126``: ``write_window`` inverted (1)
     - The window then opens in the two cycles around each clk_fe edge instead of the two between them, and the
       history write is sampled one clk_mem edge later, at the clk_fe edge, with the same address and data, since
       RTL simulation takes the values from before that edge. No output changes. Only a netlist simulation
       without delays would show it, as the specification's section Clocks explains, and the gate simulation of
       the sign-off runs on the real netlist.
   * - ``clock_reset.sv:104``: ``bp_phase[1]`` stuck at 1 (2)
     - ``bp_phase[1]`` only keeps registers that clk_fe samples from loading at a clk_fe edge and shapes the write
       window. Stuck at 1 they load at that edge as well, and the window stays open, but RTL simulation takes the
       values from before the edge, so every sample and write is the same. No output changes.
   * - ``clock_reset.sv:104``: ``fe_seen`` never reset, and ``fe_seen`` inverted (4)
     - Both make the phase counter lock in the first clk_bp cycle after a core reset on a phase that may be wrong,
       until the first real clk_fe edge relocks it about ten cycles later. Nothing in the core acts on the phase
       in that window: the filter and merger are idle after a reset, and a coefficient access cannot reach the core
       before about the tenth clk_bp cycle (HCLK edge 5 and the synchronizer). Such an access stands until it is
       granted, which is then on the relocked phase. The tap write at HCLK edge 5 (af3821c) takes effect with both
       mutants, run on copies of the RTL with the RTL's assertions taken out. The assertions in ``clock_reset``,
       which every RTL simulation carries, catch both, since the recovered phase then differs from the dividers.
   * - ``clock_mux.sv:10``: scan_clk input of the clk_bp test mux stuck at 1 (1 and 3)
     - It changes only test mode, which no bench run enters. The scan shift simulation shifts through every chain
       on the placed netlist instead.
