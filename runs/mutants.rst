Mutants
=======

``signoff run signoff/swath_bp.toml --only mutants -j 3``, about seven minutes a run. The bar is 26 of 30 mutants
drawn over all modules and 14 of 20 more in control logic.

Line numbers in this record are those of the sources since release 1.2 (98566b2). The SAMPLE_SENT interrupt and the
SAMPLES_SENT count of that release moved the lines of ``ping_sequencer.sv`` after line 82 down by one to seven, so a
draw before it named a line up to seven lower. ``ahb_regs.sv`` kept its line numbers.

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
   * - 98566b2 (release 1.2 registers)
     - 27 of 30
     - 16 of 20
     - PASS

The first run failed before any mutant, for the reason that ``netlist_race.rst`` records. At 2d82613 one survivor
held bit 2 of the ping count at 0, which no case could show because none had more than three pings. The workload
now runs five pings of two samples, and that mutant is caught.

The row of b98269f comes from ``signoff run signoff/swath_bp.toml --only lock,design,bench,coverage,mutants -j 3``
on its sources, in which the bench, coverage (99.0% of lines, 98.3% of branches) and mutant checks passed. In
that run a proof showed that the host grant loaded at every clk_bp edge (``ping_sequencer.sv:399``) changes no
output, and its place was drawn again as ``'switch_target == page[0]' stuck at 0`` in the page busy flags
(``ping_sequencer.sv:216``). That mutant lets you write page 0 while a switch to it is pending. The page_switch
case now writes page 0 right after the switch back to it is requested and expects ERROR, which catches it.

The row of 98566b2 comes from ``signoff run signoff/swath_bp.toml --only lock,design,bench,coverage,mutants -j 4``
on the sources of 98566b2. The bench (twelve runs in 13.9 s of RTL simulation), coverage (99.4% of lines, 98.8% of
branches) and mutant checks passed. The default draw left the same seven survivors as at 9b8b22c, listed in section
Survivors. One drawn mutant lies in the new logic, a constant bit of the count's increment
(``ping_sequencer.sv:362``), and the runs catch it.

No run sends more than 47 swath samples (ping_history), so bits 6 to 15 of SAMPLES_SENT are never set in the
bench. A mutant that holds one of them at 0 would survive every run, like the ping tag bit of section Other
modules. The sample count proof (``tests/formal/samples_sent_proof.py``) covers those bits and the wrap.

ECO 2
-----

The sources of release 2.1 are revision B's with ``eco/eco2.patch`` applied (``make eco-sources``). The ECO's
level is judged by ``signoff run signoff/swath_bp_eco2.toml --only lock,design,bench,coverage,mutants -j 3`` on the
patched copy, at the same bars.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Mutants in the new logic
   * - Default draw, final bench of the patch
     - 28 of 30
     - 16 of 20
     - ``output_wait[2]`` stuck at 1, caught
   * - Review draw 1 (``--seed 1``)
     - 26 of 30
     - 18 of 20
     - none drawn
   * - Review draw 2
     - 27 of 30
     - 17 of 20
     - bit 3 of ``irq_status & irq_enable`` stuck at 1, caught
   * - Review draw 3
     - 26 of 30
     - 16 of 20
     - none drawn

The review draws ran on the bench before its last two holds were added. The six survivors of the default draw are
those of section Survivors, at new line numbers, none in the new logic. Draws confined to the sequencer could not be
made: a configuration that kept the other modules out of the draw was refused, since some modules have no
instance after flattening. The new logic was therefore also tested with 16 broken copies of the sequencer, each
run in the bench. One survived, the valid term dropped from the waiting condition, which shows only when the
output empties while ``beam_ready`` is low and the count is at 1,023. The bus_errors case now holds its last beam
so (1,023 waits, its transfer, then ``beam_ready`` low while the output empties), and that copy fails. A reset lost
on the count alone cannot be seen at the ports, because ``beam_valid`` is low in a core reset and the count clears
at the first edge after it.

Revision C
----------

Revision C's RTL is release 2.1's with ECO 2 folded in and the lanes' group gates in place of their load
multiplexers. The sign-off's draw on it runs in CI and in run r17 at the same bars (see ``runs/signoff.csv``). The
group gates are a few lines, so they were tested with ten hand mutants, each run through the whole bench by
``tests/cases/gate_mutants/run_mutants.py`` (about 44 s for all). Eight were caught, every one of them in all twelve
runs. Two survive, and both are equivalent at the block's pins:

* The result gate of a filter lane enabled by ``capture`` alone, without the lane's enable: ``capture`` rises only at
  the edge at which every lane enable loads a non-zero countdown, so the lane is always enabled then (3,530 captures
  over the run list, none with a lane enable low).
* The result gate of a beam lane enabled by ``result_load`` alone: the result registers of a lane outside the last
  round's lanes load again, which no output reads, since the unload stops at the last lane of the round and the next
  round reloads every lane. The lane gate proof (``make gate-proof``) catches this copy, in the beam lane in 2 s.

Release 3.1
-----------

Release 3.1's bench adds a core reset sweep over a SHIFT read and a refused SHIFT write to the core reset run. On
the same draw the sign-off caught 28 of 30 mutants and 16 of 20 in control in run r18, against 27 and 16 in run
r17. The survivors are the merger's ``reading`` inverted, the sector bank's port 0 select stuck, the sequencer's
``beam_ready`` term stuck, the history bank's test-mode read term stuck, the coefficient bank's read flag left
unreset and the host grant's ``~bp_phase[0]`` stuck at 1, each discussed below or in the sections above. No
survivor is a mutant of the host response registers that release 3.1 took off the core reset.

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

The draws at b98269f, at 9b8b22c (run r08) and at 98566b2 leave the mutants below. Each is listed with the reason
no run catches it. The first row was drawn at b98269f only, the last at 9b8b22c and 98566b2 only, and the others in
all three.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``clock_reset.sv``: write_window stuck at 1
     - Every history write is then also sampled at the clk_fe edge, where it repeats the same word. Only power shows it.
   * - ``sram_256x32.sv:44``: port 0 chip select of one sector bank stuck active
     - The port's clock gate stops its clock while it is idle, so the macro never sees the extra select.
   * - ``ping_sequencer.sv:156``: ``beam_started == beam_finished`` stuck at 1
     - No output changes. Without that term the sequencer can start the beamformer while it reports done, one clk_bp
       cycle early, when the next sample is already filtered and the merger has released its half. The beamformer's
       pipeline runs from its request edges, so its done is high only in cycles that end on a clk_mem rising edge.
       The early start is therefore seen in a cycle that ends on a falling edge, where the beamformer, still idle,
       loads no request, and its first request goes out at the same clk_mem falling edge as without the mutant. A
       second start in the next cycle is blocked in both, because the filter cannot be two samples ahead, so no
       start is lost.
   * - ``stave_ingest.sv:178``: slot never reset
     - No output changes from any start state. The filter reads history relative to the newest slot, and the valid
       bits, which are reset and cleared at every ping, mask every slot that was not written since the reset.
   * - ``swath_merger.sv:94``: ``reading`` inverted
     - The inversion also feeds back into the register, so after the first read of a sample it reads 1 in every
       cycle in which a read can be requested, as without the mutant. It can only skip the wait for pending writes
       before the first read. That wait is never needed, because the merger starts a sample at least three clk_bp
       cycles after the beamformer's last result of it, and that result reaches the macro at least one clk_mem edge
       before the first read. The first beam may then leave one clk_mem cycle early, which no limit forbids.
   * - ``sram_512x32.sv:63``: test_mode stuck at 0 in a read flag
     - It changes the read flag only with test_mode high and scan_en low, which neither mode (func or shift) has.
       The scan shift simulation checks instead that both chip selects of every macro stay high while test_mode is
       high, on the placed netlist.
   * - ``sram_512x32.sv:57``: read_pending0 never reset
     - No output changes from any start state. The read data register is held in reset while the flag could hold a
       stale value, and the flag reloads from the port enable, which is low after a core reset, at the first two
       clk_mem edges after the release, before the memory domain leaves reset.
   * - ``ping_sequencer.sv:399``: ``~bp_phase[0]`` stuck at 1 in the host grant
     - At b98269f the mutant check's own proof showed that it changes no output, and the place was drawn again.
       The host grant and the offer that feeds it have not changed since, but at 9b8b22c and at 98566b2 the proof
       did not finish within its minute, so the mutant counts as a survivor. A proof of the project's own now
       shows it, see section Host grant proof below.

Clock unit
----------

The clock unit changed in commit 0de6435: the dividers take their run signal from a synchronizer on the port clock,
and the clk_bp domain recovers the divider phase from a flip-flop that toggles on clk_fe. The sign-off's draw of 50
mutants reaches few places in one module, so five more draws were made with
``signoff run signoff/swath_bp.toml --only mutants --seed N -j 4`` for N = 1 to 5, on the sources of 0de6435 (the
RTL of the layout) with the bench of that commit. Such a draw is a review and not the sign-off's bar. Draws 2 and 5
met the bar and draws 1, 3 and 4 did not (24, 24 and 22 of 30 over all modules). Only the mutants in the clock
unit (``clock_reset``, ``synchronizer``, ``reset_synchronizer``, ``clock_mux`` and the clock gates) were analysed.
The survivors of the other modules in these draws are analysed in section Other modules below.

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

Other modules
-------------

The five review draws of section Clock unit also left 40 survivors in the other modules, 39 of them distinct
(``beamformer.sv:353`` was drawn in draws 2 and 3). Each was run again on the netlist of its draw
(``mutants/mutated.v`` as the mutant check writes it, with the start options and run order of its ``.log.cmd``
files), first with the bench of 9b8b22c, where all 40 survived again, and then with the bench of this change. A
second bench, which prints every output of the block at each change, was run against the unmutated netlist for
each of them to find which outputs a mutant moves and in which run. Twelve are now caught. The other 27 are
listed with the reason no output shows them.

.. list-table:: Caught by a better test
   :header-rows: 1

   * - Mutant (draw)
     - Change
     - Run that fails, and why
   * - ``ping_sequencer.sv:376`` (1)
     - ``ingest_run`` stuck at 1 in its hold path
     - bus_errors. A sample start with RUN low is then kept, so IDLE stays 0 and the SHIFT write after it gets
       ERROR.
   * - ``ping_sequencer.sv:231`` (1)
     - case match of CORE_STATUS stuck at 1
     - bus_errors. PAGE_SWITCH then reads CORE_STATUS (0x8) instead of 0. The bench now reads PAGE_SWITCH while
       CORE_STATUS is not 0.
   * - ``beam_lane.sv:74`` (2)
     - bit 1 of lane 0's ``result_q`` inverted
     - bus_errors. The new last sample of that run gives every beam I = Q = −32766 at BEAM_SHIFT 0, and lane 0
       then sends 0x80028000.
   * - ``ping_sequencer.sv:405`` (3)
     - ``~table_read_enable`` stuck at 1 in ``coeff_p0_write``
     - coeff_in_reset. Its 96 new writes to page 1 meet the beamformer's table reads of page 0, and the mutant
       writes the host word over the table word being read.
   * - ``stave_ingest.sv:143`` (3)
     - ``next_synced`` held at 1 when a sample start meets RUN low
     - bus_errors. A sample sent after RUN is set again, without a ``stave_period``, is then kept instead of
       dropped.
   * - ``ahb_regs.sv:93`` (3)
     - ``phase_size`` loads while HREADY is low
     - bus_reset. The bench now idles with HSIZE byte behind the transfer held across the bus reset, and the
       mutant serves that transfer with the idle cycle's size.
   * - ``stave_ingest.sv:132`` (4)
     - the error step of a held write dropped when a restart closes a sample in the same cycle
     - lost_stave. Indexes 5 and 2 after 9 give two restarts in a row, and INDEX_ERRORS stays one short, so its
       poll runs out.
   * - ``stave_ingest.sv``, ``next_valid`` (4)
     - bit 14 of the slot mask inverted
     - ping_history. The skipped index now comes in the fifteenth sample of a ping, after slot 14 is written, and
       the mutant clears slot 14 with it.
   * - ``ping_sequencer.sv:199`` (5)
     - ``sample_open`` left out of IDLE
     - bus_errors. A SHIFT write with RUN low and a sample open, after the output has drained, gets OKAY.
   * - ``ping_sequencer.sv:318`` (5)
     - ``core_irq`` never reset
     - core_reset. With IRQ_ENABLE set, ``irq`` is high when the core reset falls, and it is still high at the
       third HCLK edge of the reset.
   * - ``ping_sequencer.sv:225`` (5)
     - ``host_taps`` stuck at 0
     - page_switch. A tap write while page 1 is active and page 0 free gets OKAY.
   * - ``beamformer.sv:132`` (5)
     - negative limit of the Q saturation moved to −32764
     - bus_errors, in the same last sample as ``beam_lane.sv:74``.

The new last sample of bus_errors passes tap 0 of every sector through at FILTER_SHIFT and BEAM_SHIFT 0 and
carries one nonzero stave, stave 0, at −258 in I and Q. Stave 0 always has phase 0, so every beam weighs it by 127.
The new refused SHIFT write of that run is recorded by the case generator without the model, because the model
does not track IDLE while a sample is open. The interface gives that write ERROR (section Registers).

.. list-table:: Survivors that no output shows
   :header-rows: 1

   * - Mutant (draw)
     - Change
     - Why it survives
   * - ``filter_lane.sv:33`` (1)
     - Q of bit 20 of lane 4's ``next_sample`` inverted
     - The inverted output also feeds the register's hold path, so the bit toggles once between its load at
       schedule sector 3 and its use at sector 1, and reads true again at that use.
   * - ``beamformer.sv:413`` (1)
     - ``unload_last`` stuck at 1 in ``select_last``
     - With five lanes the last round holds beam 255 alone, so its first result is its last.
   * - ``swath_merger.sv:185`` (1)
     - ``!busy && start`` stuck at 1 for ``beam_ping``
     - ``beam_ping`` then loads ``merge_start_ping`` at every edge. That value changes only at the edge where
       ``merge_start`` rises, and the start comes only while the merger is idle, so ``beam_ping`` is the same in
       every cycle.
   * - ``matched_filter.sv:396`` (1)
     - the ``bp_phase[0]`` branch value of ``write_pair`` inverted
     - ``write_pair`` then toggles in the other clk_bp cycle of each clk_mem cycle. It is read only in cycles with
       ``bp_phase[0]`` high, and capture always falls 13 cycles after a round end, in a cycle with ``bp_phase[0]``
       low, so it has the right value in every such cycle.
   * - ``matched_filter.sv:350`` (2)
     - bit 4 of ``base + lane`` inverted in the lane enable
     - ``base + lane`` is at most 64, and inverting its bit 4 never moves it across 64.
   * - ``sram_512x32.sv:70`` (2), ``sram_256x32.sv:70`` (5)
     - ``p1_read_data`` never reset
     - The register keeps a stale word across a core reset, and every reader loads port 1 data only after a read
       of its own (an invalid history slot loads zero and issues no read).
   * - ``ping_sequencer.sv:182`` (2)
     - ``beam_ready`` inverted for ``beam_start_page``
     - The page then tracks ``tag_page[beam_started]`` except in the start cycle, where it keeps the value
       loaded one edge before, which is the same tag. The beamformer reads the page only at its start.
   * - ``beamformer.sv:353`` (2 and 3)
     - the sum stage term inverted in the lane clock enable
     - Operand tokens stay two clk_bp cycles, so a valid sum stage always has a valid product or accumulate stage
       for the same lane. The lane clock then only runs more, in cycles whose results no unload reads. Only power
       shows it.
   * - ``beam_lane.sv:75`` (2)
     - ``result_load`` stuck at 1 in lane 0
     - Lane 0's result then follows the accumulator at every lane clock, but lane 0 is unloaded at the first edge
       after its result loads, and that edge samples the value from before it.
   * - ``stave_ingest.sv:168`` (3)
     - saturation value of INDEX_ERRORS 0x7FFF
     - It shows only after 65,536 index errors. Every closed sample passes the filter in about 3,300 clk_bp
       cycles, so at 31 errors a sample this takes about 7 million cycles, far beyond the bench's time.
   * - ``swath_merger.sv:171`` (3)
     - ``beam_index`` never reset
     - After a reset ``beam_index`` keeps its old value until the first sample starts, which loads 0, while
       ``beam_valid`` is low. The interface document does not state the beam port's data, index and ping while
       ``beam_valid`` is low, so the bench does not check them.
   * - ``beamformer.sv:228`` (3)
     - ``issue_table`` never reset
     - After a reset one stale table token can capture a step or rank into a lane. The first sample's FILL reloads
       every lane's step, and each round reads its ranks before it unloads.
   * - ``beamformer.sv:208`` (3)
     - ``read_index[3]`` stuck at 1 outside FILL and ROUNDS
     - In DRAIN the index only feeds disabled sector reads and tokens marked invalid, and the next start clears it.
   * - ``swath_merger.sv:103`` (3)
     - ``reading`` set to 1 at the start of a sample
     - It skips only the wait for pending writes before the first read, as ``swath_merger.sv:94`` above, and that
       wait is never needed.
   * - ``matched_filter.sv:292`` (3)
     - ``capture`` never reset
     - The reset holds the countdown at 0, so ``capture`` loads 0 at the first clk_bp edge of a reset. The domain
       reset lasts at least two clk_bp edges because of its synchronizer.
   * - ``matched_filter.sv:287`` (4)
     - last release value 66 instead of 64
     - Ingest compares the release with stave indexes of at most 63, which both values exceed.
   * - ``sram_256x32.sv:63`` (4)
     - ``read_pending1`` stuck at 1
     - The read register then reloads at every clk_mem edge, from a macro output that holds while its gated clock
       is stopped. After a reset it can hold a stale word, which no reader takes before a read of its own.
   * - ``matched_filter.sv:381`` (4)
     - ``write_active`` never reset
     - A reset during a write-out lets it run on after the reset and write ten stale words into a sector buffer
       half. The first filter pass after the reset rewrites every word of that half before the beamformer reads
       it.
   * - ``ping_sequencer.sv:126`` (4)
     - bit 10 of the ping tag of sequence 7 stuck at 0
     - It needs a ping count of 1,024 or more, which is 1,024 closed samples of about 3,300 cycles each.
   * - ``matched_filter.sv:262`` (4)
     - Q of ``tap_read_address[0]`` inverted
     - The bit toggles in the cycle before each clk_mem rising edge, so the macro reads the other tap word there.
       A copy of the RTL with this change fails the workload run on its first beam in Verilator. The mutant check
       simulates the RTL as Yosys reads it, where clk_mem rises after the clk_bp registers have loaded at a shared
       edge (see the record Netlist simulation and the divided clocks), so the macro takes the toggled bit, which
       is the right one again. No test can show it there.
   * - ``matched_filter.sv:182`` (4)
     - ``last_round`` stuck at 0 in the term that stops ``running``
     - After the last round ``busy`` falls 34 cycles after the round end, at schedule sector 1, and the schedule
       stops there. ``running`` stays high and only keeps the same history and tap reads and the lane clocks going
       until the next launch. No capture or write follows.
   * - ``stave_ingest.sv:102`` (4)
     - ``held_starts`` stuck at 1 for ``next_slot``
     - A held stave that starts no sample carries the slot it was accepted in, and the slot moves only at the
       write of a starting stave, which cannot come between, since one transfer is held at a time.
   * - ``ping_sequencer.sv:177`` (4)
     - bit 1 of ``filter_started`` inverted
     - The count then differs from the filter's in every other cycle, and in those cycles ``filter_ready`` is 0.
       A filter start is at most one cycle late and never early, with the same sequence number. No output changed
       in any run.
   * - ``ping_sequencer.sv:387`` (5)
     - ``host_state == HOST_IDLE`` stuck at 0 in ``coeff_request_rise``
     - The first offer of a coefficient access comes one clk_bp cycle later, which adds at most one wait state.
       In the workload run on the draw 5 netlist the 512 coefficient writes took 6 to 8 wait states without the
       mutant and 7 to 8 with it. The interface gives ranges, and the bench holds every access to the longest
       one (27 HCLK cycles).
   * - ``beamformer.sv:332`` (5)
     - ``accumulate_token.valid`` stuck at 1
     - Only valid tokens carry ``last_stave``, so ``result_load`` is unchanged, and the lane clocks only run more.
   * - ``beamformer.sv:304`` (5)
     - ``memory_edge`` stuck at 1 for ``operand_round_end``
     - The register then also loads at clk_mem falling edges, from ``await_read``, which changes only at those
       same edges, so it loads the value it already holds.

The draws were then repeated with the bench of this change, as
``signoff run signoff/swath_bp.toml --only mutants --seed N -j 4`` on the same RTL, and the default draw with it.
Draw 4 still misses the bar over all modules. Each of its six survivors there is listed above or in section Clock
unit.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - 1
     - 24 of 30
     - 26 of 30
     - 17 of 20
     - 18 of 20
   * - 2
     - 26 of 30
     - 27 of 30
     - 17 of 20
     - 17 of 20
   * - 3
     - 24 of 30
     - 26 of 30
     - 15 of 20
     - 16 of 20
   * - 4
     - 22 of 30
     - 24 of 30
     - 16 of 20
     - 16 of 20
   * - 5
     - 26 of 30
     - 28 of 30
     - 16 of 20
     - 18 of 20
   * - default
     - 27 of 30 (run r08)
     - 27 of 30
     - 16 of 20 (run r08)
     - 16 of 20

With this bench, ``signoff run signoff/swath_bp.toml --only design,bench,coverage`` passed, with 10.3 s of RTL
simulation for the twelve runs (9.2 s for the bench of 9b8b22c on the same machine), 99.3% of lines and 98.5% of
branches. All twelve runs also passed from the simulator's random start with seeds 1, 2, 4 and 5, with the RTL's
assertions in.

The coefficient writes of the workload run on the draw 5 netlist also show a gap in the interface document. Back
to back, 119 of the 512 writes took 6 wait states without a mutant, one fewer than the lower bound that section
Wait states gives for a coefficient write within four HCLK cycles of another core access.

Review draws at release 1.2
---------------------------

The five review draws were run again on the sources of 98566b2, as
``signoff run signoff/swath_bp.toml --only mutants --seed N -j 4`` for N = 1 to 5. The testbench was that of this
change, which differs from the one of 98566b2 only in reading its cases from ``tests/cases`` under the project root,
where the bench runs. Every draw gives the same figures as the last draws before release 1.2. Draw 4 still misses
the bar over all modules, with 24 of 30 where 26 are needed. A review draw is not the sign-off's bar.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Verdict
   * - 1
     - 26 of 30
     - 18 of 20
     - PASS
   * - 2
     - 27 of 30
     - 17 of 20
     - PASS
   * - 3
     - 26 of 30
     - 16 of 20
     - PASS
   * - 4
     - 24 of 30
     - 16 of 20
     - FAIL
   * - 5
     - 28 of 30
     - 18 of 20
     - PASS

Every survivor of these draws is listed above or in section Clock unit, with one exception in draw 4. There the
mutant check's own proof now shows ``stave_ingest.sv:102`` (``held_starts`` stuck at 1 for ``next_slot``) to change
no output, and its place in control logic is drawn again as the survivor below.

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Change
     - Why it survives
   * - ``swath_merger.sv:103`` (4)
     - ``!busy && start`` stuck at 1 for ``half``
     - ``half`` then loads ``start_seq[0]`` at every edge. The sequencer changes ``merge_start_seq`` only while the
       merger is idle and has no start pending, and the start that follows loads the same value, so ``half`` is
       the same in every cycle, as for ``beam_ping`` at ``swath_merger.sv:185``.

Host grant proof
----------------

``ping_sequencer.sv:399`` (``~bp_phase[0]`` stuck at 1 in the host grant) is now answered by a proof of the
sequencer alone, ``tests/formal/grant_phase.sh``. It writes a copy of the sequencer without that term, ties both
copies to the same inputs, and proves with SymbiYosys (engine ``abc pdr``, RTL read by ``read_slang``) that every
output is equal in every cycle after a common core reset. The inputs are free except two, which follow the blocks
that drive them. ``bp_phase`` holds 00 after a reset until the first clk_fe edge and then counts down by one
every cycle, as in the clock unit, and ``table_read_enable`` loads only in cycles with ``bp_phase[0]`` high, as in
the beamformer. The proof passes in 11 s. With ``--broken`` the copy also drops the table read from the grant, and
the proof fails with a counterexample at step 4. The mutant check still counts the mutant as a survivor of the
default draw, because its own proof, on the whole block, does not finish within its minute.

The offer and the table read both load at clk_mem falling edges and hold for the two clk_bp cycles that follow.
An access waiting with an offer is therefore decided in the first of them, and the second adds no grant.

You run the proof with ``tests/formal/grant_phase.sh FOLDER``. It needs ``sby``, ``yosys`` with ``read_slang`` and
``yosys-abc``, and it prints PROOF PASS or PROOF FAIL and exits non-zero on a failure, a missing tool or a time-out
of ten minutes.
