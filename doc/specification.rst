Swath beam processor specification
==================================

The swath beam processor ``swath_bp`` forms a swath of 256 beams from the complex samples of 64 receive
staves. The transmitter fires eight yaw- and pitch-stabilized sectors at distinct frequencies, so the block
first separates the sectors with matched filters, then steers the beams of each sector over its staves and
sends them out in angle order. It is one flat sky130hd block with ten SRAM macros and about 38,000 standard
cells at five lanes per engine. The parameter ``LANES`` (3 to 6, default 5) sets the lanes of both the
filter and the beamformer and is the only sizing parameter.

Ports, registers, data formats and the outcome of colliding requests are given in the *Swath beam processor
interface*, which you need alongside this document.

Processing
----------

A swath sample is one time step of all 64 staves. It passes through four stages, each working on a separate
buffer, so four consecutive samples are in flight at once.

.. list-table::
   :header-rows: 1
   :widths: 16 16 42 26

   * - Stage
     - Unit
     - Work per swath sample
     - clk_bp cycles
   * - Ingest
     - ``stave_ingest``
     - 64 stave samples, one per clk_fe cycle
     - 256
   * - Matched filter
     - ``matched_filter``
     - 8 sectors × 64 staves × 32 taps, complex
     - 2 × ⌈64 / LANES⌉ × 128
   * - Beamformer
     - ``beamformer``
     - 256 beams × 64 staves, complex
     - ⌈256 / LANES⌉ × 64
   * - Merge and output
     - ``swath_merger``
     - 256 beams, one per clk_mem cycle
     - 512

The ping sequencer (``ping_sequencer``) starts the stages and serves host accesses to the core. The bus
registers (``ahb_regs``) sit on HCLK, and ``clock_reset`` makes the clock roots and domain resets.

Matched filter
~~~~~~~~~~~~~~

For sector s, stave k and the sample in history slot n, the filter correlates the stave with the conjugate of
the sector's replica of 32 taps:

.. code-block:: text

   re(s, k) = sum over t = 0..31 of  hI(s, t) * xI(k, t) + hQ(s, t) * xQ(k, t)
   im(s, k) = sum over t = 0..31 of  hI(s, t) * xQ(k, t) - hQ(s, t) * xI(k, t)
   y(s, k)  = { sat16(round_shift(re, FILTER_SHIFT)), sat16(round_shift(im, FILTER_SHIFT)) }

Here x(k, t) is the history word of stave k in slot (n − t) mod 32, or zero when that slot's valid bit,
latched when the filter starts the sample, is 0. History words are 16-bit I and Q, and taps are 8-bit I and Q,
all two's complement. Each 16 × 8 product and each complex add ends in a register stage.

A filter job is one stave and one group of four sectors (sectors 0 to 3, then 4 to 7). The lanes work in
rounds of LANES consecutive staves. For each tap t from 0 to 31 a lane holds one history word x(k, t) for four
clk_bp cycles and applies the four sectors' taps to it in turn, into four complex accumulators. A round
therefore takes 32 × 4 = 128 cycles, all lanes run the same group and tap in lockstep, and no round mixes
the two groups. In the last round of a group, lanes beyond stave 63 stay idle and write nothing, because
stave 64 would wrap onto stave 0.

Beamformer
~~~~~~~~~~

Beam b belongs to sector s(b) = b >> 5 and is the sum over the sector's staves, weighted by a phase ramp:

.. code-block:: text

   phase(b, k) = (k * step(b)) mod 65536          i = phase[15:8]
   sin8(i)     = 127 * sin(2 * pi * i / 256), rounded to nearest, halves away from zero
   cos8(i)     = sin8((i + 64) mod 256)
   wI = cos8(i)    wQ = sin8(i)                     (8-bit signed)
   re(b) = sum over k = 0..63 of  wI * yI(s(b), k) - wQ * yQ(s(b), k)
   im(b) = sum over k = 0..63 of  wI * yQ(s(b), k) + wQ * yI(s(b), k)
   beam(b) = { sat16(round_shift(re, BEAM_SHIFT)), sat16(round_shift(im, BEAM_SHIFT)) }

The phase starts at zero on stave 0 and step(b) is the beam's 16-bit phase step from the beam table. The lanes
work in rounds of LANES consecutive beams, one stave per clk_bp cycle in each lane, 64 cycles a round. A round
spans at most two adjacent sectors, one even and one odd. Each lane's phase generator loads its weight
register in the same clk_bp cycle in which the lane's operand arrives from the crossbar.

Scaling
~~~~~~~

Both engines end in the same scaling, with FILTER_SHIFT and BEAM_SHIFT (0 to 15) from the SHIFT register:

.. code-block:: text

   round_shift(a, sh) = (a + 2^(sh - 1)) >>> sh     for sh > 0 (arithmetic shift)
   round_shift(a, 0)  = a
   sat16(v)           = v clamped to [-32768, 32767]

The sums are exact before scaling. The largest filter sum is 32 × 2 × 128 × 32,768 = 2^28 and the largest
beam sum is 64 × 2 × 127 × 32,768 = 532,676,608, below 2^29, so 30-bit accumulators cannot wrap.

Merge and output
~~~~~~~~~~~~~~~~

The merger writes beam b at its 8-bit angle rank r(b) from the beam table and then reads ranks 0 to 255 in
order. The output index is the rank, and each beam carries the 16-bit ping count of its swath sample.

Schedule and throughput
-----------------------

The filter is the longest stage at all lane counts (the beamformer equals it at four and five lanes), so it
sets the sustained period. Ingest of the next sample overlaps the filter, but its staves are written only as
the filter releases them (see Ingest), so the staves of the filter's last round follow the filter's end at one
per clk_fe cycle (4 clk_bp cycles). The period is therefore the filter time, plus this ingest tail, plus the
pipeline fill and the hand-off between stages. The table gives these counts (derived) against the required
period of 16,384 / LANES + 256 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - Filter
     - Beamformer
     - Staves in last round
     - Ingest tail
     - Required period
     - Left for fill and hand-off
   * - 3
     - 5,632
     - 5,504
     - 1
     - 4
     - 5,717.3
     - 81
   * - 4
     - 4,096
     - 4,096
     - 4
     - 16
     - 4,352
     - 240
   * - 5
     - 3,328
     - 3,328
     - 4
     - 16
     - 3,532.8
     - 188
   * - 6
     - 2,816
     - 2,752
     - 4
     - 16
     - 2,986.7
     - 154

Three lanes leave the least room, 81 cycles. In service the 12 kHz stave rate gives one swath sample every
82.5 MHz / 12 kHz = 6,875 clk_bp cycles, so at the default five lanes the block is busy for at most
3,532.8 / 6,875 = 51% of each period (83% at three lanes). The sustained workload run measures the period as
the figure ``bench_swath_cycles``.

Memories
--------

All ten macros run on clk_mem. Port 0 is read-write and port 1 read-only. The wrappers ``sram_512x32``
(``sky130_sram_2kbyte_1rw1r_32x512_8``) and ``sram_256x32`` (``sky130_sram_1kbyte_1rw1r_32x256_8``) hold each
macro, a clock gate per port and the read data registers. The sector buffer and merge buffer are
double-buffered by ``half``, which is bit 0 of the sample's sequence number.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 18 18

   * - Memory
     - Macros
     - Bank and word of an entry
     - Port 0
     - Port 1
   * - Stave history
     - 4 × 512x32
     - Bank k mod 4, word 32 × (k >> 2) + slot. Data is the stave sample.
     - Ingest writes
     - Filter reads
   * - Sector buffer
     - 4 × 256x32
     - Bank 2 × s[0] + k[0], word 128 × half + 32 × (s >> 1) + (k >> 1). Data is {yI, yQ}.
     - Filter writes
     - Beamformer reads
   * - Coefficients
     - 1 × 512x32
     - Taps and two beam table pages, laid out as in the interface document, section Coefficient window.
     - Beam table reads, host access
     - Tap reads
   * - Merge buffer
     - 1 × 512x32
     - Word 256 × half + rank. Data is the beam {I, Q}.
     - Beamformer writes
     - Output reads

A macro samples its inputs at a clk_mem rising edge E. Each user drives the port from registers and holds an
enabled request through the whole clk_bp cycle that ends at E, which is the cycle in which ``bp_phase[0]`` is
0, as the crossing rule in the section Clocks requires. The macro drives read data after the falling edge, the
wrapper registers it at E + 1, and the register holds it until the next read completes. A request in clk_bp
cycle c is therefore visible in the read register from cycle c + 3 on. A write at E is visible to a read
sampled at E + 1 or later. No address is read on one port and written on the other in the same clk_mem cycle.
The ingest hold rule protects the history, the half release rules protect the two double buffers, and the taps
and a busy page cannot be written while they are in use.

Bandwidth
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Port
     - Demand
     - Capacity
   * - History port 1
     - LANES reads per window of 4 clk_bp cycles (one history word per lane and tap). LANES consecutive
       staves hit one bank at most ⌈6 / 4⌉ = 2 times, so each lane fills a next-sample register during the
       current window.
     - 8 reads per window (4 banks × 2 clk_mem cycles)
   * - History port 0
     - One write per clk_fe cycle, at the clk_mem edge in its middle
     - One per bank and clk_mem cycle
   * - Coefficient port 1
     - One word per clk_mem cycle while the filter runs. Word p = 0 serves the first two of a tap's four
       clk_bp cycles (sectors 4g and 4g + 1) and word p = 1 the last two. The word fans out to all lanes.
     - One per clk_mem cycle (fully used)
   * - Coefficient port 0
     - At most 2 × LANES table reads per beam round of 32 clk_mem cycles (the steps of the next round and the
       ranks of this one, in consecutive cycles) and LANES steps at the start of a sample
     - 32 per round, so at least 20 stay free for the host at six lanes
   * - Sector port 1
     - 4 reads per clk_mem cycle while the lanes run (staves 2c and 2c + 1 of the round's even and odd
       sector). Lane l takes bank {s(b_l)[0], cycle parity}.
     - 4 (one per bank, fully used)
   * - Sector port 0
     - 4 × LANES writes per filter round of 64 clk_mem cycles
     - 256 per round
   * - Merge port 0
     - At most one write per clk_mem cycle, LANES per beam round on average
     - One per clk_mem cycle
   * - Merge port 1
     - One read per clk_mem cycle while ``beam_ready`` is high, 256 per sample (512 clk_bp cycles)
     - One per clk_mem cycle

Ingest
------

Ingest runs on clk_fe. Its state is the synchronized flag, the open flag, the expected index (0 to 63), the
slot counter (0 to 31), the sequence counter (mod 8), the 16-bit ping count, the page, 32 slot valid bits, the
16-bit saturating index error count and a one-entry holding register. A core reset clears all of them (slot 0,
sequence 0, ping 0, page 0, holding register empty).

A transfer is accepted at a clk_fe rising edge at which ``stave_valid`` and ``stave_ready`` are both high.
``stave_ready`` is high while the holding register is empty or is written in that cycle. Each accepted
transfer, with index i and period flag p, is handled in order of acceptance as follows:

1. The transfer starts a sample when p is 1, when no sample is open, or when i is below the expected index.
2. If it starts a sample while one is open, the open sample closes as invalid at once. Its slot's valid bit
   clears, the error count increments and the open flag clears. This happens on acceptance, before the new
   transfer is written.
3. If ingest is not synchronized, the transfer is dropped, unless p is 1 with RUN high, which synchronizes
   ingest.
4. If the transfer starts a sample while RUN is low, ingest loses synchronization and drops the transfer.
5. A transfer that starts a sample waits in the holding register until it may be written (rule 7). At its
   write the slot and sequence counters advance by one and the sample opens. If p is 1, the ping count
   increments, the valid bits of all other slots clear and a pending page switch takes effect. The new slot's
   valid bit is set when i is 0. Otherwise it is cleared and the error count increments.
6. A transfer that does not start a sample and has i above the expected index increments the error count and
   clears the open slot's valid bit on acceptance.
7. A transfer with index i for sample q is written only while the filter works on sample q − 1 and has
   released stave i (``filter_seq`` = q − 1 and i < ``filter_released``). Until then it stays in the holding
   register and ``stave_ready`` is low. It is written to bank i mod 4, word 32 × (i >> 2) + slot, after which
   the expected index is i + 1. The write of index 63 closes the sample with its valid bit as it stands.

A sample's sequence number q is the sequence counter before its opening write, so the first sample after a
reset is number 0 and, since the slot counter advances first, lies in slot 1. The filter's ``filter_seq``
resets to 7 with ``filter_released`` at 64, so sample 0 is written at once. When the filter starts sample q,
``filter_released`` drops to 0 and then rises, as each group-1 round finishes, to the first stave not yet
finished, and to 64 at the end. Each write is sampled at the clk_mem edge in the middle of its clk_fe cycle
and at no other (see Clocks).

The closed count (mod 8) advances whenever a sample closes, by rule 2 or rule 7. Each closed sample goes
through the filter and the beamformer and gives 256 beams, valid or not. Because of rule 7 an index error cannot
overwrite a slot that the filter still reads, and because of rule 1 a lost stave 63 costs one invalid
sample instead of merging two.

Sequencing
----------

The sequencer counts, modulo 8, the closed samples and the samples started and finished by each stage. A
stage starts its next sample only when its previous one has finished and:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Stage
     - May start sample number
     - Because
   * - Filter
     - f, when f differs from the closed count and f minus the beamformer's finished count is below 2
     - It writes sector half f[0], which sample f − 2 used until the beamformer finished it
   * - Beamformer
     - b, when b differs from the filter's finished count and b minus the merger's finished count is below 2
     - It writes merge half b[0], which holds sample b − 2 until the output has sent it
   * - Merger
     - o, when o differs from the beamformer's finished count
     - It reads what the beamformer wrote

These release rules let the output of sample n overlap the beamformer of sample n + 1. When the closed count
moves, the sequencer records the closed sample's ping count and page. The page goes with the sample to the
beamformer and the ping count to the merger.

The sequencer is idle when RUN, as synchronized into the core, is low, no sample is open and every closed
sample has left the merger. The taps can only be written while it is idle.

Beam table pages
~~~~~~~~~~~~~~~~

The beam table has two pages, each with a 16-bit phase step and an 8-bit rank per beam. One page is active.
You write the inactive page while pings run and then request a switch. The switch is pending until the first
``stave_period`` transfer written to the history (ingest rule 5), where it takes effect, and each sample
carries the page that was active when it opened. While the sequencer is idle no page is busy. Otherwise page P
is busy when it is the active page, a switch to it is pending, or a sample that has opened and not yet finished
in the beamformer carries it. A write to a busy page is refused, so a page stays untouched until the beamformer
has finished the last sample that uses it. Beam table reads have priority on coefficient port 0, and host
accesses take the clk_mem cycles they leave free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Mode
   * - clk_bp
     - Port ``clk_bp``, 82.5 MHz
     - 12.121
     - 0.364
     - func
   * - clk_mem
     - clk_bp divided by 2
     - 24.242
     - 0.727
     - func
   * - clk_fe
     - clk_bp divided by 4
     - 48.485
     - 1.455
     - func
   * - clk_fe_out
     - clk_fe forwarded on port ``clk_fe_out``
     - 48.485
     - 1.455
     - func
   * - HCLK
     - Port ``HCLK``, asynchronous
     - 20.0
     - 0.600
     - func
   * - scan_clk
     - Port ``scan_clk``
     - 40.0
     - 1.200
     - shift

Setup uncertainty is 3% of the period, and hold uncertainty is 0.05 ns for all clocks. The constraints create
these clocks and no others. Setup is checked at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, with
5% OCV.

The dividers in ``clock_reset`` are plain flip-flops without reset, clocked from the ``clk_bp`` port ahead of
its test mux and left off the scan chains. Besides the divide-by-2 and divide-by-4 flip-flops there is a third
that records that clk_fe was low in the previous cycle, for the restart rule below. A two-flop synchronizer of
``rst_bp_n`` on the same port clock gives them their run signal. These five flip-flops form the divider group,
whose only inputs are ``rst_bp_n`` and its own state, so no register on a clock tree launches into the group
and no register of the group launches into a tree. Each of the four roots passes a test mux (``clock_mux``) that selects ``scan_clk`` in test
mode. The muxes take clk_bp and HCLK from their ports and clk_mem and clk_fe from the divide-by-2 and
divide-by-4 flip-flops. The generated clocks clk_mem and clk_fe are defined on the outputs of their test muxes, and
``clk_fe_out`` is the clk_fe root through a buffer. clk_mem and clk_fe rise with clk_bp, and clk_fe rises on
every other clk_mem rise.

The clk_bp domain learns the phase of the dividers through an ordinary synchronous crossing. A flip-flop on
the clk_fe tree toggles at every clk_fe rising edge, and a clk_bp register samples it, with a second one
behind. The two differ in exactly the clk_bp cycle that starts one clk_bp edge after a clk_fe rising edge, in
which the dividers stand at {clk_fe, clk_mem} = 10. At the end of that cycle the flag ``phase_valid`` is set
and the phase counter ``bp_phase[1:0]`` loads 01. While ``phase_valid`` is set the counter counts down through
00, 11, 10, 01, and it loads 01 again at every clk_fe edge that is seen. The toggle is cleared by the clk_fe
domain reset, and the sampling registers, the flag and the counter by the clk_bp domain reset, so after a
core reset no change is seen until the clk_fe domain runs. Until the first clk_fe edge
after a reset has been seen, ``phase_valid`` is 0, ``bp_phase`` stays at 00 and ``write_window`` is low. From
then on ``bp_phase`` equals {clk_fe divider, clk_mem divider} in every clk_bp cycle, until the next core reset.
In the clk_bp cycle in which it is seen, ``bp_phase[0]`` = 0 means that the edge ending the cycle is also a
clk_mem rising edge, and ``bp_phase`` = 00 means that this edge is also a clk_fe rising edge.

While ``bp_phase`` waits at 00, the clk_bp domain starts nothing that another clock samples. Every macro
request and the host's offer of a coefficient cycle load only in cycles with ``bp_phase[0]`` = 1, and every
clk_bp register that ingest samples loads only in cycles with ``bp_phase`` other than 00. Register accesses
from the bus, which stay in the clk_bp domain, are served as usual.

A signal that crosses from one of these clocks to another changes only at edges that the receiving clock
does not sample, or is disabled at them by a qualifier that does not change there. Every clk_bp signal that the clk_mem domain samples (macro inputs, chip selects, the
enables of the macros' clock gates and the wrappers' registers) changes only at clk_bp edges that are
clk_mem falling edges, which end the cycles with ``bp_phase[0]`` = 1. Every clk_bp signal that ingest
samples on clk_fe (``run``, ``switch_request``, ``filter_seq`` and ``filter_released``) comes from a clk_bp
register that does not load in a cycle with ``bp_phase`` = 00, so it never changes at a clk_fe rising edge.
Ingest's history writes are enabled by the clk_bp register ``write_window`` in ``clock_reset``, which loads
``bp_phase[1]`` and is therefore high exactly in the two middle clk_bp cycles of each clk_fe cycle (``bp_phase``
10 and 01). It moves only at clk_mem falling edges, and the partial clk_fe cycle in which ``phase_valid`` is
set has no window. The window qualifies the history port's chip select, write enable and clock gate enable
together, so each write is sampled at the clk_mem edge in the middle of the clk_fe cycle, where neither the
window nor ingest's registers change. At the clk_fe rising edges, where ingest's address and data do change,
the port is disabled. Hardware and RTL simulation take the value from before a shared edge, but a
netlist simulation without delays updates a divided clock together with the clk_bp registers, so without
this rule a receiving register there would take the new value. Paths from clk_mem or clk_fe into clk_bp
need no such rule.

No clock pulse is shortened. When the run signal falls, a divider stops at the end of its current high phase
and holds its clock low. It restarts, with clk_mem and clk_fe rising together on a clk_bp edge, only after
clk_fe has been low for at least two clk_bp cycles. clk_mem is therefore high for one clk_bp period and low
for at least one, and clk_fe and ``clk_fe_out`` are high for two and low for at least two, through reset entry
and exit as in normal running.

Paths among clk_bp, clk_mem and clk_fe are timed as synchronous, with no false path. A multicycle path is
allowed only where an enable holds the data, with a proof or a testbench assertion. The macro request paths
(one clk_bp period into the clk_mem edge), the registered reads (clk_mem to the next clk_bp edge) and the
history writes (clk_fe to the clk_mem edge half a clk_fe cycle later) are all timed in a single period
without exceptions. HCLK crosses to clk_bp through two-flop synchronizers. Control is a request and
acknowledge handshake whose address and data are held until the acknowledgement, and each crossing path and
asynchronous input gets a maximum delay of 12.121 ns with its hold check cut. The read data and error that the
core returns load only as its acknowledgement rises and have no reset, so a core reset never changes them while
the bus side may take them.

Resets
------

``rst_bp_n`` resets the clk_bp, clk_mem and clk_fe domains together, and ``HRESETn`` resets the HCLK domain.
Each domain has a separate ``reset_synchronizer`` (asynchronous assertion, release after two edges of its clock).
In test mode each synchronizer passes its port straight through, so no scan flip-flop can reset a domain while
a chain shifts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect when it is asserted alone
   * - Core (``rst_bp_n``)
     - All processing stops and its state clears. This covers ingest (unsynchronized, no sample open, all
       slots invalid, counts and page 0), the engines, the merger (``beam_valid`` low, unsent beams lost), the sequencer and
       the core registers (SHIFT 0, IRQ_STATUS and IRQ_ENABLE 0, no pending switch, page 0 active). The
       dividers stop after their current high phase, so ``clk_fe_out`` is held low after its last full pulse.
       ``stave_ready`` is low. A reset synchronizer on HCLK captures the assertion and a two-flop
       synchronizer passes it to the bus side as CORE_RESET, which clears RUN, holds it at 0 and answers core
       accesses with ERROR. An access whose acknowledgement reached the bus before the reset completes with
       the read data and error that the core returned, which the reset leaves as they are. Coefficient macro contents are undefined afterwards, so you reload the taps and
       both pages, then SHIFT, then set RUN. After release the clk_bp domain runs two clk_bp edges later. The
       dividers restart on the third clk_bp port edge, or the fourth when the release falls within their
       synchronizer's resolution window, and the clk_mem and clk_fe domains run two edges of their clocks after
       that. The first clk_fe edge of the running clk_fe domain is seen in the clk_bp domain two clk_bp edges
       later, and ``bp_phase`` is valid from there, about 13 clk_bp edges after release. Ingest then accepts and
       drops staves until a ``stave_period`` transfer arrives with RUN high. A pulse of ``rst_bp_n`` that no
       ``clk_bp`` port edge samples resets every domain but leaves the dividers and ``clk_fe_out`` running, and a
       pulse that one or two edges sample stops them for at least two ``clk_bp`` cycles of low clk_fe. Hold
       ``rst_bp_n`` low for at least four ``clk_bp`` cycles to stop ``clk_fe_out`` after its last full pulse.
   * - Bus (``HRESETn``)
     - The bus registers, RUN, the handshake request and the synchronizers of the acknowledgement and the
       interrupt clear. The core-reset status keeps running through a bus reset, so CORE_RESET is current as
       soon as the bus logic leaves reset. The core sees RUN fall, finishes the open sample, drains all
       closed samples to the beam port and becomes idle, then drops staves until a ``stave_period`` arrives
       with RUN set again. Core registers, counts, pages and
       coefficients are kept. A handshake in flight is abandoned.

The cycle-level behavior of the ports during and after each reset is given in the interface document,
section Resets.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func
     - 0
     - 0
     - clk_bp, clk_mem, clk_fe, clk_fe_out, HCLK
   * - shift
     - 1
     - 1
     - scan_clk

All flip-flops except the five of the divider group are scan flip-flops on eight chains of
balanced length, stitched by placement. A chain passes from one clock tree to another only through a lockup
latch, and no chain ends on the first stage of a synchronizer. In test mode all roots run on ``scan_clk``
through their test muxes, so the dividers are bypassed, the domain resets come from their ports, and the macros'
chip selects are held inactive. Each lane of both engines and each port of each macro has a clock gate
(``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``), whose test enable is ``scan_en``.

Every register but the divider group holds scan data after test mode, and a divider root that switches back from
``scan_clk`` can give one short pulse. You therefore leave test mode with ``rst_bp_n`` and ``HRESETn`` low,
hold ``rst_bp_n`` low for at least four ``clk_bp`` cycles with ``clk_bp`` running, and reload the coefficient
macro, whose contents are undefined.

Timing budgets
--------------

Stage delays below are derived with the static timer from the ss_100C_1v60 library, on chains of the named
cells driving wires with the stock sky130hd platform's layer figures (met3 0.157 Ω/um and 0.215 fF/um, met4
0.157 Ω/um and 0.148 fF/um). The slower edge is taken. They plan the design and are no measurement of it.

The flow's own stages estimate wires before routing with the kit's maximum-corner extraction rules, which
sign-off extracts the slow corner with, for a minimum-width wire over the layer below with one free track to
each neighbour. That is the rules' resistance and twice the coupling at that distance plus the capacitance
down, for example met3 at 1.06 um from each neighbour.

.. list-table:: Wire figures of the placement, tree and route stages
   :header-rows: 1

   * - Layer
     - Resistance (Ω/um)
     - Capacitance (fF/um)
   * - met1
     - 0.832
     - 0.133
   * - met2
     - 0.832
     - 0.118
   * - met3
     - 0.116
     - 0.144
   * - met4
     - 0.116
     - 0.129
   * - met5
     - 0.0121
     - 0.172

On the signal layers met1 to met4 these are below the platform's figures, so the budgets above are the more
pessimistic. Sign-off's figures rest on extracted wires.

Ports
~~~~~

Each external delay takes a share of the period, uncertainty is taken out, and the rest is the block's side,
which holds the internal clock insertion, the register and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Port group
     - Reference
     - Period
     - External (max)
     - Uncertainty
     - Block's side
   * - Ingest
     - ``clk_fe_out`` pin
     - 48.485
     - 17.0
     - 1.455
     - 30.03
   * - Beam output
     - ``clk_bp`` port
     - 12.121
     - 6.1
     - 0.364
     - 5.657
   * - AHB-Lite
     - ``HCLK`` port
     - 20.0
     - 9.0
     - 0.600
     - 10.4

The ingest ports are timed from the forwarded clock at the pin, so the neighbor's 17 ns covers its
register, its clock insertion from ``clk_fe_out`` and the abutting wire, and the block keeps 30.0 ns for a
path of a few hundred micrometers. The plan had the clk_fe tree at the ingest registers lag the ``clk_fe_out`` pin.
As built, the pin comes after the ingest registers (at ss 4.49 ns against 3.20 to 3.41 ns in run r08), which leaves input hold a margin of the 1.0 ns
minimum and more, and takes that lag from the hold of ``stave_ready`` at the neighbor (see the integration notes).

The beam and bus ports are timed from the mean clock arrival at the block's registers, as the sign-off reads
port budgets, so the block's insertion delay does not come out of its side, but its skew does: a register whose
clock arrives before the mean loses the difference on an output and gains it on an input. The top balances its
own registers to that mean arrival, which the integration notes give per corner. The beam output registers sit
at the east edge, and the inputs carry hold buffers against the 0 ns minimum.

Crossbar
~~~~~~~~

A registered sector-buffer read must reach a beam lane's operand register at the next clk_bp edge through the
crossbar, with no register between, because the phase generators are aligned to that cycle. The path is
budgeted with a 4:1 multiplexer and 600 um of wire:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - ns
   * - Read register clock to output (``sdfxtp_1``, 150 um of met2 to five further lane multiplexers)
     - 0.73
   * - 4:1 multiplexer (``mux4_2``)
     - 1.15
   * - Two ``buf_8`` stages, each driving 300 um of met3
     - 0.62
   * - Setup of the operand register (``sdfxtp_1``)
     - 0.48
   * - Setup uncertainty
     - 0.36
   * - Skew between the clk_mem and clk_bp trees
     - 0.60
   * - OCV, 5% of the data path and of both clock insertions (3.5 ns each)
     - 0.47
   * - Total, against 12.121
     - 4.41

About 7.7 ns remain, so the wire around the notch is not the limit. What matters is that the multiplexers
sit at the east mouth of the sector block's middle channel, next to the read registers, and the operand
registers within 600 um of them.

Tap fan-out
~~~~~~~~~~~

The tap read register of the coefficient macro feeds a 2:1 selector (sectors of the first or second clk_bp
cycle of the word) and then the tap registers of all filter lanes. Clock to output 0.56 ns, ``mux2_1``
0.70 ns, two ``buf_8`` stages each driving 500 um of met3 with up to six lane loads at the end 0.72 ns, and
setup 0.50 ns give 2.48 ns against 12.121 ns. The coefficient macro is therefore placed among the filter lanes,
within 1 mm of the farthest tap register.

SRAM half cycle
~~~~~~~~~~~~~~~

The macros drive read data after the falling edge of their clock, and the wrapper registers it at the next
rising edge, so the read has half a clk_mem cycle, 12.121 ns. The macros' typical-only timing model gives 0.38
to 0.53 ns from the falling edge, so with about 0.1 ns of wire to the read register, 0.5 ns of setup, 0.727 ns of
uncertainty and 0.6 ns of skew the read uses about 2.5 ns of the half cycle. This figure is an estimate, since
no slow-corner model of the macros exists. The macros' minimum clock pulse width (0.978 ns) and period
(1.956 ns) are far below the 12.121 ns phases.

Clock insertion
~~~~~~~~~~~~~~~

The specification limits insertion delay to 3.5 ns on clk_bp and 4.0 ns on the divided clocks, dividers
included, and skew to 0.6 ns within each domain and across each register pair between clk_bp, clk_mem and
clk_fe. Every divided clock carries a divider and a mux more than clk_bp, and the farthest macros lie over 3 mm
of wire from the clock unit, so the trees are built by script in three steps, and the project's insertion and
skew report (``make clock-skew``) judges the result at ss, tt and ff on the extracted layout.

The tree stage (``flow/cts.tcl``) builds the fixed part:

* ``clk_bp`` enters on the south edge below the clock unit. A ``clkbuf_16`` 350 um below the unit drives the
  divider group (the dividers are ``dfxtp_4``) and the clk_bp test mux. The wires from the pin to that buffer and
  from the buffer to the unit have double width and spacing. The three test muxes are ``mux2_8``.
* From each test mux a trunk of ``clkbuf_16``, one buffer per 1.6 mm (a branch up to 80 um longer keeps one
  stage), runs to every lane gate, to every macro gate (gates within 250 um share one) and to each of the
  clusters of the remaining registers (eight on clk_bp, at least six on clk_mem and three on clk_fe). A cluster
  of a divided clock spans at most 900 um of half perimeter, and more clusters are made until each does,
  because a wide one gets a slow tree that sets the pace for every pad. A trunk runs along x or y first,
  whichever crosses fewer macros. Trunks longer than 1.6 mm start at the mux, the shorter ones behind a root ``clkbuf_16``, which
  delays them by about the same as the extra stage of the long ones. Trunk nets have double spacing and are
  held from later repair.
* A macro's clock gate stands beside the macro's clock pin, and a lane's gate at the centre of the lane's
  registers, with a ``clkbuf_16`` beside it from which the tree builder starts. Since revision C a lane's group
  gates (results, operands) stand at the centre of their own registers, each with its own ``clkbuf_16`` root, and
  gates within 200 um of each other share a branch from the test mux. A register branch longer than 400 um ends
  in a ``clkbuf_16`` at the centroid of its registers. Below the trunk ends and the roots the tree builder makes
  balanced trees with a 0.2 ns slew aim (0.15 ns before revision C) and 0.2 ns of skew.
* After the trees are built, a spare flip-flop whose leaf has no other register within 125 um moves to the leaf
  of the nearest register behind the same gate or test mux, so that the next ECO's logic reaches its clock.
* Each end is padded with ``clkbuf_2`` cells to a fixed depth below the latest divided end as the placement
  estimates it: macros 0.15 ns, divided registers 0.4 ns and clk_bp 0.5 ns.

Routing adds 0.15 to 0.4 ns at ss, unevenly, so the ECO stage (``flow/eco.tcl``) balances the routed layout.
The insertion and skew report reads the routed DEF at ss and writes each branch end with the latency range of
its sinks and each pair of ends with the skew range of its register pairs. ``flow/clock_balance.py`` then adds or
takes away the fewest ``clkbuf_2`` pads (about 0.19 ns each at ss) that meet the limits first (insertion 3.5 and
4.0 ns, skew 0.6 ns), then the aims (every pair and each clock's spread within 0.4 ns, every end 0.15 ns inside
its insertion limit), and the stage routes the changed nets and repairs once more. In run r08 it added pads at
two clk_bp register ends and one clk_fe register end and took one away from a history gate, and the worst skew
or spread at ss fell from 0.50 to 0.39 ns. The stage also swaps every ``and2_0`` for the ``and2_1`` of the same
footprint, whose NPC layer does not break npc.2 beside a decap.

.. list-table:: Stage delays at ss with the late derate, run r07
   :header-rows: 1

   * - Stage
     - ns
   * - Port and its wire to the pin buffer (driven by ``buf_4``)
     - 0.26
   * - Pin buffer (``clkbuf_16``) and 350 um to the clock unit
     - 0.42
   * - Divider clock to output (``dfxtp_4``), divided clocks only
     - 0.81
   * - Test mux (``mux2_8``)
     - 0.52 to 0.56
   * - Trunk stage (``clkbuf_16`` driving up to 1.6 mm)
     - 0.44 to 0.69
   * - Root buffer of the short branches
     - 0.37
   * - Pad (``clkbuf_2``)
     - 0.16 to 0.25
   * - Lane gate (``sdlclkp_2``) into its root buffer
     - 0.37
   * - Macro gate (``sdlclkp_2``) into the macro pin
     - 0.51
   * - Tree below a trunk end or a lane root
     - 0.8 to 1.3

.. list-table:: Insertion delay and skew, extracted, run r08 (ns)
   :header-rows: 1

   * - Corner
     - clk_bp
     - clk_mem
     - clk_fe
     - Worst cross-clock pair
     - Least hold slack of a pair
   * - ss_100C_1v60
     - 2.99 to 3.38
     - 3.16 to 3.56
     - 3.20 to 3.41
     - 0.39
     - 0.31
   * - tt_025C_1v80
     - 1.66 to 1.87
     - 1.72 to 1.93
     - 1.72 to 1.82
     - 0.22
     - 0.22
   * - ff_n40C_1v95
     - 1.11 to 1.25
     - 1.14 to 1.26
     - 1.13 to 1.19
     - 0.16
     - 0.15

No register pair joins the divider group and a tree, so every pair of registers between clk_bp, clk_mem and
clk_fe is judged against the 0.6 ns limit, and the divider group itself (0.65 ns at ss) only sets the roots. The
crossing that recovers the divider phase, from the clk_fe toggle to its clk_bp sampling register, is one of the
745 pairs from clk_fe to clk_bp, with 0.04, 0.08 and 0.08 ns of skew and 1.30, 0.56 and 0.30 ns of hold slack at
ss, tt and ff.

Floorplan
---------

The outline is an L: a bounding rectangle W × H with a notch of W/2 × H/2 cut out at the northwest corner,
where the receive front end sits. Rows, grid and signal routing stay out of the notch, and the abstract view
shows the L so that the front end can be placed there. The three remaining quadrants are called southwest,
southeast and northeast, and the inner corner is the notch's southeast corner at (W/2, H/2). Data flows
counterclockwise around the notch.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Region
     - Contents
   * - Southwest
     - Ingest under the notch edge, and below it the four history banks as a 2 × 2 block whose middle channel
       holds the read registers and carries the reads east to the filter
   * - Southeast
     - The filter lanes with the coefficient macro among them, the clock unit at the northwest near the inner
       corner, the ping sequencer in a region above the middle of the coefficient macro, and the bus registers at
       the south edge
   * - Northeast
     - The four sector banks as a 2 × 2 block against the notch, with the read registers and the crossbar in
       its middle channel, the beam lanes east of it, and the merge buffer with the output registers at the
       east edge below them

Macros and channels
~~~~~~~~~~~~~~~~~~~

Both macro types have signal pins on all four edges (port 0 on the bottom and left, port 1 on the top and
right), so each macro keeps a pin-access channel of at least 25 um on every side, core edges included, and at
least 60 um from its neighbors, with soft blockages over the channel mouths. In each 2 × 2 block the lower row
is placed R0 and the upper row MX, so that all four read edges face the middle channel. Writes reach the outer
edges through the side channels, which suits their low rate. The middle channels are 100 um wide in the history
block (128 read bits and about 40 address and enable signals) and 120 um in the sector block (128 read bits,
the crossbar multiplexers at the east mouth, and the read addresses).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Region
     - Width sum (um)
     - Height sum (um)
   * - Southwest
     - 25 + 683.10 + 60 + 683.10 + 25 = 1,476.20
     - 25 + 416.54 + 100 + 416.54 + 25 = 983.08, plus the ingest strip
   * - Southeast
     - 25 + 683.10 + 25 = 733.10, plus the lanes
     - 25 + 416.54 + 25 = 466.54, plus the lanes and the south-edge logic
   * - Northeast, sector block
     - 25 + 479.78 + 60 + 479.78 + 25 = 1,069.56
     - 25 + 397.50 + 120 + 397.50 = 940.00
   * - Northeast, merge buffer
     - 683.10 + 25 = 708.10 at the east edge
     - 416.54 + 25 = 441.54 at the south of the arm
   * - Northeast, both
     - Side by side they would need 25 + 1,019.56 + 60 + 683.10 + 25 = 1,812.66 in the arm, so the merge
       buffer goes below the sector block
     - 940.00 + 60 + 441.54 = 1,441.54

Outline
~~~~~~~

The ten macros cover 6 × 683.10 × 416.54 + 4 × 479.78 × 397.50 = 1,707,231 + 762,850 = 2,470,081 um², or
2.470 mm². The planned 38,000 cells take about 0.60 mm² after scan and the clock tree (an estimate, until the
first synthesis). At 46% utilization, counted as macros and cells over the L's area, the L needs
(2.470 + 0.60) / 0.46 = 6.67 mm², so W × H = 6.67 / 0.75 = 8.90 mm².

The quadrants set lower bounds. W/2 must hold the southwest width sum of 1,476.2 um, so W ≥ 2,952.4 um, and H/2
must hold the northeast stack of 1,441.54 um, so H ≥ 2,883.1 um. With W = 3,100 um the area target gives
H = 8.90 / 3.10 = 2.87 mm, below the stack's bound, so H = 2,900 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Bounding rectangle W × H
     - 3,100 × 2,900 um
   * - Quadrant W/2 × H/2
     - 1,550 × 1,450 um
   * - Area of the L, 3/4 × W × H
     - 6.7425 mm²
   * - Utilization, (2.470 + 0.60) / 6.7425
     - 45.5%
   * - Spare width in the southwest, 1,550 − 1,476.2
     - 73.8 um
   * - Spare height in the northeast, 1,450 − 1,441.54
     - 8.46 um
   * - Ingest strip in the southwest, 1,450 − 983.08
     - 466.9 um

This first outline is confirmed or changed after the first synthesis and placement. To update it, put the
synthesized cell area into the area target W × H = (2.470 mm² + cell area) / 0.46 / 0.75, keep W at 3,100 um
while the southwest sum fits, and round H up from the larger of 2 × 1,441.54 um and the target divided by W.

As built, ``flow/floorplan.py`` sizes the quadrants from the macros, channels and row grid, which made them wider
than planned, and sets the height from the utilization. From run r02 on the outline is 3,770.16 × 2,257.60 um
(a notch of 1,885.08 × 1,128.80 um), whose bounding box of 8,511,513 um² is the limit of the outline goal at
RTL freeze. The L's core is 6.322 mm², and macros and cells after scan take 46.0% of it.

Pins and clock unit
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 14 36

   * - Edge
     - Length (um)
     - Pins
     - Ports
   * - Notch south edge
     - 1,550
     - 42
     - Ingest, with ``clk_fe_out`` in the middle of them
   * - East edge of the northeast arm
     - 1,450
     - 58
     - Beam output
   * - South edge
     - 3,100
     - 110
     - AHB-Lite, ``irq``, ``HCLK``, ``HRESETn``, ``rst_bp_n``, test and scan ports, and ``clk_bp`` and
       ``scan_clk`` below the clock unit

Even with all 110 south-edge pins below the southeast quadrant, each gets 1,550 / 110 = 14 um, so no edge
is short of room. The clock unit (the test muxes and dividers of ``clock_reset``) is held at the centroid of the
free area, which lies within 25 um of the centroid of the placed clock sinks. As built it stands at
(2,442.9, 878.8) um, about 560 um east and 250 um south of the inner corner. ``clk_bp`` and ``scan_clk`` enter
on the south edge at its x, so the 0.8 mm run north to the unit is part of all clk_bp and divided-clock paths.
The HCLK mux and reset synchronizer sit beside the bus registers at the south edge, close to ``HCLK``. The
ingest pins stand 0.28 um inside the notch edge, because the router counts the notch as metal wider than
3 um, which met2 must clear by that much; the other pins touch their edges.

Layers and power
~~~~~~~~~~~~~~~~

Signals use met1 to met4. The grid uses met4 and met5, with met5 straps across the macros to reach their met4
supply rails, and the met5 straps are the block's supply pins. The specification limits static IR drop to 3%
of 1.8 V, which is 54 mV on each rail, measured from the block's supply pins. The drop in the SoC's grid above them is budgeted separately.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 1.8 V
   * - One 512x32 macro
     - 5 mW
     - 2.78 mA
   * - One 256x32 macro
     - 3 mW
     - 1.67 mA
   * - Six 512x32 and four 256x32 macros
     - 42 mW
     - 23.3 mA

The cells' current comes from the workload run's activity, which does not exist yet. For a first grid, take a
current density J of 10 mA/mm² everywhere, about that of a 512x32 macro (2.78 mA over 0.285 mm²). Met5 has
0.0285 Ω per square, so a strap 3.2 um wide has r = 0.0089 Ω/um. A strap at pitch P fed from both outer edges
over the 3,100 um of the southern half drops r × J × P × L² / 8, and one fed from the east edge over the
1,550 um of the northeast arm drops r × J × P × L² / 2. Both come to 0.0089 × 10⁻⁸ A/um² × 100 um ×
1,201,250 um² = 10.7 mV at P = 100 um. The met4 straps and met1 rails between met5 straps add well under 1 mV at a
100 um pitch. Straps of each net at a 100 um pitch cross each macro at least four times. The first IR analysis
of a placed design gives the figure that counts.

As built (``flow/pdn.tcl``), straps of 1.6 um run at a 27.2 um pitch on met4 and met5, so that every row piece of
29 um or more gets both a VDD and a VSS strap, and the met5 straps run out to the west and east edges, where a
top grid can meet them. Fed only at their ends, 100 mW spread over the L drops about 8 mV per rail on met5
(derived). The sign-off's static analysis, fed at the strap ends that a top grid can reach, read 6.49 mV (0.36%)
in run r08, and fed over all its met5 pins it read 0.5 mV (0.03%) in run r03. The integration notes give where
the drop lies and why it is below the derived figure.

ECO 1
-----

This section describes release 1.2 as its own commit builds it. Revision B holds the change in its RTL, so the
patch, the ECO stages and the configuration named here (``eco/eco1.patch``, ``make eco``,
``signoff/swath_bp_eco1.toml``) are no longer at the head. The README says how to rebuild release 1.2.

Release 1.2 adds an event per swath sample, so that the SoC's DMA driver can tell when a sample has left the
block and whether it missed one. It is made as a functional ECO on the routed layout of release 1.1, whose RTL,
constraints and flow scripts stay frozen, so that ``make final`` still rebuilds that layout. The new registers,
their timing and their behavior in resets are given in the interface document, sections Registers, Requests that
meet and Resets. This section is the plan of the ECO. It was written and reviewed before the RTL change, and the
figures that only a run can give come from the run named in each case.

Logic change
~~~~~~~~~~~~

The event comes from a register that exists. The merger's last-beam register ``done`` is set at the clk_bp edge
at which the beam with index 255 is transferred (``beam_valid`` and ``beam_ready`` high, ``beam_index`` 255) and
is high for the next cycle. It is already the sequencer's ``merge_done`` input, which advances the count of
samples finished by the merger. The ping sequencer gains three registers, all on clk_bp and cleared by the core
reset, 18 flip-flops in all.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Register
     - Bits
     - At a clk_bp edge
   * - ``irq_status[2]``
     - 1
     - Set while ``merge_done`` is high. Otherwise a host write of 1 to bit 2 of register index 5 clears it.
   * - ``irq_enable[2]``
     - 1
     - Loads bit 2 of a host write to register index 6
   * - ``samples_sent``
     - 16
     - Increments, wrapping, while ``merge_done`` is high

The status bit and the count therefore move one clk_bp edge after ``done`` is set, and ``core_irq``, still a
register, follows one edge later as the OR of three status and enable pairs. The read multiplexer returns
``{16'd0, samples_sent}`` for register index 7, which read 0 before, and bit 2 of indexes 5 and 6. A write to
index 7 is ignored and answered OKAY, as for every read-only register, so the write refusal and ``host_error``
are unchanged.

On the bus side, the AHB register block decides on HCLK which words reach the core. The upper bound of the core
register range moves from 0x058 to 0x05C (word 0x016 to 0x017). This is one comparison constant and adds no
flip-flop. Every new register is on clk_bp, and ``core_irq`` still crosses to HCLK through its two-flop
synchronizer, so the change adds no clock-domain crossing.

The RTL, reference model and testbench change is the patch ``eco/eco1.patch``, which ``make eco-sources``
applies to a copy of the frozen sources. The frozen testbench keeps 0x05C among its unmapped addresses, so the
sign-off of release 1.1 still checks its ERROR response. In the patched testbench, 0x060 takes its place.

The patched testbench keeps the twelve runs and adds its checks to them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Behavior
     - Runs that check it in the patched testbench
   * - SAMPLE_SENT set, cleared by a write of 1, and ``irq`` with its enable
     - bus_errors, backpressure (both seeds), ping_history, and an end check in every run that ``irq`` is the OR
       over the bits of IRQ_STATUS AND IRQ_ENABLE
   * - A set meeting a clearing write in one clk_bp cycle
     - ping_history, which releases beam 255 at each of the four clk_bp edges around the write
   * - SAMPLES_SENT across several samples with ``beam_ready`` stalls
     - backpressure (both seeds), against the bench's own count of transfers of beam 255, and the final count of
       every run
   * - The count's upper bits and its wrap
     - A proof of the sequencer (``make eco-proof``), since no run sends 65,536 samples
   * - 0x05C mapped, read-only, and sizes other than a word refused
     - bus_errors, which uses 0x060 as its unmapped word
   * - Core reset alone and in mid-sample, and the first access after it
     - core_reset (both seeds), clock_pulses and coeff_in_reset
   * - Bus reset alone, and the first access after it
     - bus_reset

Changed registers
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Registers
     - Unit and clock
     - Change of the fan-in cone
   * - ``irq_status[2]``, ``irq_enable[2]``, ``samples_sent[15:0]``
     - Ping sequencer, clk_bp
     - New, 18 flip-flops
   * - ``core_irq``
     - Ping sequencer, clk_bp
     - Three status and enable pairs instead of two
   * - ``host_read_data[15:0]``
     - Ping sequencer, clk_bp
     - Read multiplexer with index 7 and bit 2 of indexes 5 and 6
   * - ``state[1]``, ``read_select[1:0]``
     - AHB register block, HCLK
     - Core register range up to 0x05C

The ECO stage finds these registers itself (``scripts/eco_cones.py``). It gives the frozen and the patched
synthesis netlists the same 65,536 random values at every register output and input port, and compares every
register input. An input that differs on any vector has changed. An input that agrees on every vector is then
proved equal or different by an SMT solver, for every register of the two changed units and every register that
reads one of their registers, since only those can change. The run of this plan found the 20 changed inputs of
the table and the 18 new registers, 17 of the inputs by simulation and 3 in the AHB register block by proof
(among 954 proved). A register that changes its cell type, an output port whose function changes or a proof
that ends undecided stops the stage.

The cells added are every gate of the new cones, the 18 flip-flops, and what the repairs add. The patched
netlist gives 298 cone gates, so 316 cells before any repair. The plan allows one repair buffer for each new
gate, since the cones' start points lie across the southeast quadrant and the cones come without the frozen
layout's buffers, and 5% more for hold buffers, antenna diodes and antenna loads: at most 650. The cells
removed are the gates of the frozen cones that no other register uses, with the buffers that the frozen layout
put on them. The frozen netlist has 247 gates in the cones of the changed inputs, and the plan allows one
buffer for every four of them: at most 310. These two bounds are the sign-off goals on cells_added and
cells_removed.

ECO flow
~~~~~~~~

The ECO runs as stages of its own on the final routed database of release 1.1 (``make eco``), and each stage
saves a database with its DEF. It does not repeat the clock balance stage of the frozen flow.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - Steps
   * - Synthesis
     - The patched RTL with the frozen synthesis script, libraries, excluded cells and constraints. The
       sign-off's equivalence check compares the ECO's layout with this netlist.
   * - Cones
     - The comparison above, which writes the new gates, their connections and start points as data for the
       next stage.
   * - Logic (``10_eco1_logic``)
     - Creates the cone gates and the new registers as scan flip-flops (sdfrtp_1), joins each start point to
       the database's net by the register or port name, and moves each changed register input to its new
       cone. A register output keeps its net. An input port is taken behind its input buffer and any hold
       buffer after it, so every pin keeps one load and its antenna area. Gates left with no load are then
       swept, with the antenna diodes on their nets.
   * - Placement (``11_eco1_place``)
     - Takes out the fill and decoupling cells. Each new cell starts at the middle of its placed neighbours.
       Each new flip-flop takes the clock, reset and scan enable nets of the nearest register of its unit that
       shares its clock and reset in the patched netlist, as long as that clk_bp leaf net stays within the
       largest sink count of the frozen tree (30). It then goes into a scan chain in front of a clk_bp scan
       flip-flop whose predecessor is on clk_bp too, so no lockup latch is needed, one on its own leaf net
       where it can, else the nearest. A chain takes one more only while every chain stays within 1% of the
       mean length, which the scan check allows. The new cells are legalized with every start cell locked.
   * - Routing (``12_eco1_route``)
     - Takes the wires off every net that gained or lost a pin, routes them, extracts both corners and
       repairs slew, load, setup (0.4 ns margin) and hold (0.05 ns) with every start cell and every untouched
       net held, so that only new cells are sized and buffers go only on touched nets. The repair's cells are
       legalized with the start cells locked and routed. Antennas are repaired for up to three rounds. A new
       cell that took the name of a swept cell is renamed.
   * - Final
     - The frozen final stage script: fill, supply connections, checks, the DEF, netlist and SPEF of each
       corner, and the timing report. The GDS is merged as for the frozen layout.

The ping sequencer and the bus registers stand at the south edge of the southeast quadrant (see Floorplan), with
the HCLK mux and reset synchronizer beside the bus registers. Every changed register belongs to these two units,
and the new cells are placed among them. ``merge_done`` gains loads in the sequencer and is rerouted with the
other changed nets.

The base of release 1.1 has no spare cells, so this ECO changes the base layers where its new cells stand
(diffusion, poly, li1 and the met1 of the cells). A later ECO can keep the base only if the base carries spare
gates and spare scan flip-flops. They are placed after global placement with their inputs tied and spread near
the logic that is likely to change. The spare gates are set dont_touch, and the spare flip-flops are left free,
because a dont_touch flip-flop stops the clock tree builder, which means that a sweep such as the one here must
pass them over. Such an ECO rewires spares on met1 to met4 only, and its sign-off keeps base_layers. Adding them
needs a new base, since the frozen flow has no step for them.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration, ``signoff/swath_bp_eco1.toml``, with the same limits as the frozen
design. It reads the patched sources and the ECO's synthesis netlist, so its equivalence checks compare the
ECO's layout with the patched RTL. Its [frozen] table compares the ECO's layout with the start.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Entry
     - Value
     - Reason
   * - start
     - The final routed database of release 1.1, as ``make final`` rebuilds it
     - The layout that the ECO changes
   * - keep
     - ports, pins, pin_order, outline
     - The abstract, the pin order and the SoC's pin plan stay valid
   * - keep
     - placement
     - No start cell moves. Fill is not counted.
   * - keep
     - clock_tree
     - The tree's cells, places and sinks stay, so its balance holds
   * - except
     - The 18 added flip-flops
     - New sinks of the clk_bp tree, which clock_tree counts
   * - except
     - The swept cells, by name from the logic stage
     - A removed start cell counts under placement

``make eco-frozen`` writes the except list into the configuration from the logic stage's cell list, and
``make eco-frozen-check`` fails when the two differ. The netlist, the logic and the base layers are not kept.
These may differ from the start:

* the netlist and the logic, because the function changes
* the new cells and their wires
* the wires of changed nets and of the neighbours that the router moves
* fill
* the base layers (diffusion, poly, li1 and the met1 of the new cells) where new cells stand

The project's own checks are repeated on the ECO's layout by ``make eco-checks``:

* insertion and skew at ss, tt and ff, with the new flip-flops among the clk_bp sinks (6,657 against 6,639 in
  run r08)
* floorplan and scan targets
* scan enable tree
* scan shift through every chain at its new length
* four-state reset of the ECO's netlist
* supply feed points from the ECO's DEF, and the IR drop in the sign-off
* hand-off views with their read-back, and the views test top

The hand-off becomes the ECO's layout. The LEF and the pin order stay as they are, since ports, pins and outline
are kept, and the rebuilt check shows them equal to release 1.1. The Liberty files are rebuilt from the new
layout, and the block SDC is unchanged. The Liberty files of release 1.1 stay in ``views/release_1.1``, where
the sign-off of release 1.1 compares them.

Revision B with spare cells (release 2.0)
-----------------------------------------

Revision B is a new base layout of the block for release 2.0, so that a later functional change can be made in
metal alone. Its RTL is that of release 1.2, with ECO 1 folded in, so its ports, registers and behavior are those
of release 1.2. Its flow adds spare gates and spare scan flip-flops to the base. A metal-only change rewires them
on mcon and met1 to met4 and keeps every base layer (diffusion, poly, li1 and the contacts below it, and every cell
in its place). The plan's data are in ``flow/spares.toml``, which the spare stage and the readiness check both
read.

Everything else is kept from release 1.2: units, LANES = 5, memories, clocks, modes, constraints, outline, macro
places, pin placement and pin order, the grid and the locked limits. Four changes of the flow came with it,
because the folded RTL and the spares moved the clock ends and crowded one channel (run r11).

* The ping sequencer is held in a region above the middle of the coefficient macro, where release 1.1 placed it.
  Left free, the bus read path of its new status and count pulled it 360 um east into the beam lanes' field, and
  the global route before the tree overflowed in the column between the clock unit and the coefficient macro.
* clk_bp register groups stay within 900 um of half perimeter, as the divided clocks' groups do.
* The clk_bp regions start behind the clk_bp root buffer, so that the test mux drives only the ten lane
  branches, which are the latest clk_bp ends.
* Placement repairs a second time after legalization, which had left a scan enable leaf over the slew limit.

Spare cells
~~~~~~~~~~~

Most spares stand in groups on a grid of 250 x 250 um tiles over the rows. A tile gets a group when at least a
quarter of it is free row, outside the macros and the placement blockages of their channels. The group stands at
the free row nearest to the centroid of the tile's free rows, and at least 40 um off the two lines through the
clock unit, along which every trunk leaves it. Its cells stand side by side in rows 30 um wide.

The channels and the strips beside the macros then get groups of their own, because the later stages put clock
gates and repair buffers there. The row point or cell farthest from every group gets a group of gates at the
nearest row, channels included, until every one lies within 300 um of a group. Legalization and the later cells
then stay within the 410 um reach of a ``buf_4``.

Control clusters stand beside the ping sequencer and the bus registers, where ECO 1 made its change. The
sequencer cluster is sized on ECO 1 worked as a metal-only change: its 18 clk_bp registers with reset, the 16-bit
increment, the set and clear of the status bit, its enable and the ``irq`` OR. The read cluster stands beside the
sequencer's bus read data registers and carries the read-back multiplexers of such a change. Each divided clock's
register clusters get flip-flops with a few gates.

.. list-table::
   :header-rows: 1
   :widths: 22 48 16 14

   * - Set
     - Cells
     - Area (um²)
     - Number
   * - Grid and gap group
     - 2 ``inv_2``, 2 ``nand2_2``, 2 ``nor2_2``, ``and2_2``, ``or2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2``,
       ``xor2_2``, 3 ``buf_4``, 2 ``sdfrtp_2`` (none in gap groups and where no clock suits), ``conb_1``
     - 182.68 (117.61 without flip-flops)
     - 84: 66 on the grid and 18 in gaps
   * - Sequencer cluster (``seq``)
     - 24 ``sdfrtp_2`` on clk_bp, 16 ``xor2_2``, 20 ``and2_2``, 24 ``mux2_2``, 24 ``buf_4``, 4 ``inv_2``,
       4 ``or2_2``, 4 ``nand2_2``, 4 ``conb_1``
     - 1,721.65
     - 1
   * - Read cluster (``read``)
     - 20 ``mux2_2``, 4 ``and2_2``, 4 ``or2_2``, 4 ``inv_2``, 8 ``buf_4``, ``conb_1``
     - 359.09
     - 1
   * - Bus cluster (``bus``)
     - 4 ``sdfrtp_2`` on HCLK, 2 ``buf_4``, ``conb_1``
     - 148.89
     - 1
   * - clk_mem clusters (``mem0`` to ``mem5``)
     - 2 ``sdfrtp_2`` on clk_mem, 2 ``buf_4``, ``mux2_2``, ``and2_2``, ``conb_1``, at the centroid of each of six
       clusters of the ungated clk_mem registers
     - 102.60
     - 6
   * - clk_fe cluster (``fe``)
     - the same on clk_fe, at the centroid of the clk_fe registers of ingest
     - 102.60
     - 1

The spares are named ``spare_<group>_<cell>_<n>``, where the group is ``g00`` upwards on the grid and in the
gaps, ``seq``, ``read``, ``bus``, ``mem0`` to ``mem5`` or ``fe``, and n counts each cell type from 0 within its
group (for example ``spare_g07_nand2_2_1``). A group's ``conb_1`` holds every gate input and every flip-flop's D
low and each RESET_B high (the sequencer cluster has four ties, each for a quarter of its cells). The tie nets are
routed on met1 and above like every signal, so li1 carries no wire outside the cells and you free an input by
cutting its branch of the tie net. Gate outputs are left open. A flip-flop's scan pins join the scan nets, and its
clock pin joins its net as given under Spare clocks.

Reach of a spare
~~~~~~~~~~~~~~~~

A metal-only change can buffer a new wire only with another spare, so each spare type reaches as far as its drive
keeps the transition within the constraints' limit of 0.5 ns at ss_100C_1v60. ``scripts/spare_reach.py`` derives
the reach from the slow Liberty, the kit's extraction rules and the cell LEF as follows.

* The largest load of each output is the one at which every arc's rise and fall transition, interpolated in the
  Liberty's tables as the static timer does, stays at or under 0.5 ns with 0.5 ns at every input. No net of the
  design exceeds the limit, so no spare input sees more. At the clock tree's aim of 0.15 ns the reach grows by
  6 um at most.
* The far end carries one ``xor2_2`` A pin (9.39 fF), the largest input of any spare type and of any ``_1`` or
  ``_2`` cell of the library. The D pin of ``sdfrtp_2`` is 1.57 fF.
* The wire is the kit's maximum-corner extraction rule for a minimum-width wire with a neighbour at minimum
  spacing on each side and wiring below and above it, the largest of the rules' patterns. That is twice the
  coupling plus the capacitance to the layers, 2 × 0.0936 + 0.0652 = 0.2524 fF/um on met3 (between met2 and
  met4) and 2 × 0.0930 + 0.0543 = 0.2404 fF/um on met4 (between met3 and met5). The tech LEF's figures (0.086
  and 0.076 fF/um) describe a wire alone over the substrate and are not used.
* The reach is the largest load less the pin, divided by the wire's capacitance, as a Manhattan length.

The wire's own delay is small. Over the 414 um of the ``buf_4`` on met3 (0.157 Ω/um) it is 4.0 ps, so transition
is the limit. The Liberty's max_capacitance is over three times the largest load for every type and does not
bind. Where the track on either side of a met3 wire over met2 is free, the same rules give 0.144 fF/um, and the
same load allows 1.75 times the length, which covers the router's detours.

.. list-table:: Reach at 0.5 ns transition, ss_100C_1v60
   :header-rows: 1

   * - Type
     - Largest load (fF)
     - Reach on met3 (um)
     - Reach on met4 (um)
     - Readiness bound (um)
   * - ``inv_2``
     - 67.48
     - 230
     - 242
     - 230
   * - ``nand2_2``
     - 58.52
     - 195
     - 204
     - 195
   * - ``nor2_2``
     - 25.79
     - 65
     - 68
     - 65
   * - ``and2_2``
     - 60.59
     - 203
     - 213
     - 200
   * - ``or2_2``
     - 61.74
     - 207
     - 218
     - 205
   * - ``a21oi_2``
     - 23.45
     - 56
     - 58
     - 55
   * - ``o21ai_2``
     - 23.42
     - 56
     - 58
     - 55
   * - ``mux2_2``
     - 60.08
     - 201
     - 211
     - 200
   * - ``xor2_2``
     - 23.30
     - 55
     - 58
     - 55
   * - ``buf_4``
     - 113.90
     - 414
     - 435
     - 410
   * - ``sdfrtp_2`` (Q)
     - 66.18
     - 225
     - 236
     - 145

The weak gates (``nor2_2``, ``a21oi_2``, ``o21ai_2`` and ``xor2_2``) reach about 60 um. An ``xor2_2`` driving
250 um of met3 and a D pin (64.7 fF) gives 1.20 ns, so a weak gate never drives across a tile. It drives a
``buf_4`` of its own group instead, and the ``buf_4`` drives the load.

A spare flip-flop's Q already drives the next scan input and up to 73 um of chain wire, which leaves it 145 um of
reach with a gate input at the far end, so its readiness bound is 145 um.

Readiness bounds
~~~~~~~~~~~~~~~~

The readiness check (``make spare-check``, in ``make signoff``) measures the spares on the final layout against
these bounds, which ``flow/spares.toml`` holds under ``[check]``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Item
     - Bound
     - Reason
   * - From each control unit's centroid, the 18th nearest clk_bp spare flip-flop, the 4th nearest HCLK one and
       the 16th nearest spare of each gate type of its cluster, or the last where the cluster holds fewer
     - the type's readiness bound above
     - An ECO the size of ECO 1 finds its cells within their reach
   * - From every standard cell, the nearest ``buf_4`` of the nearest group
     - 410 um
     - The reach of a ``buf_4``. A group's cells stand in rows 30 um wide, so its gates lie within about 40 um
       of its ``buf_4`` cells, which the weakest gate covers, and such a wire gives the ``buf_4`` an input of
       0.32 ns, at which it drives 113.9 fF as at 0.5 ns
   * - Free track length on met2, met3 and met4 over each group's cells, 10 um around
     - 20% on each layer
     - A full group's 43 signal pins, each wired halfway across a window of about 50 x 28 um, need about 1.3 mm
       of the window's 6.6 mm of track
   * - Each spare input on a tie net of its own group's ``conb_1``, routed, with no li1 wire
     - all
     - Freeing an input is a metal cut
   * - dont_touch in the final database
     - gates and ties set, flip-flops free
     - Repair passes over the gates, and an ECO can take a flip-flop onto its tree
   * - From each spare flip-flop, the nearest register on its leaf (ungated) or on its lane gate
     - 125 um
     - The radius within which the spare stage required 20 such registers
   * - Each spare flip-flop in a chain run of its own tree
     - all
     - A metal-only ECO can add no lockup latch

Spare clocks
~~~~~~~~~~~~

A metal-only change cannot add a clock buffer, so every spare flip-flop is a sink of its tree from the start, and
it must join the branch that the tree stage builds for the registers around it. The clk_bp insertion at ss stood
at 3.378 ns of the 3.5 ns limit in release 1.2 (run r10). A flip-flop far out on the ungated tree would need a
branch of its own, and a branch longer than one trunk pitch takes a second trunk stage, which made a beam lane the
latest clk_bp end at 3.501 ns in one layout of run r08. A flip-flop at the edge of a lane's registers widens that
lane's tree, whose latest registers set the clk_bp insertion. So a grid group takes flip-flops as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Spares
     - Clock
     - Where
   * - Two in a grid group
     - clk_bp, ungated
     - At least 20 ungated clk_bp registers within 125 um (Manhattan) of the group
   * - Two in a grid group
     - The gated clock of one lane
     - Else, at least 20 registers of that lane within 125 um, and the group inside the middle 80% of that lane's
       registers in x and in y
   * - None
     -
     - Every other grid group, and every gap group
   * - 24 in the sequencer cluster
     - clk_bp, ungated
     - Beside the ping sequencer
   * - 4 in the bus cluster
     - HCLK
     - Beside the bus registers
   * - 2 in each clk_mem cluster
     - clk_mem, ungated
     - Six clusters
   * - 2 in the clk_fe cluster
     - clk_fe
     - Ingest

A flip-flop on a lane's gated clock loads only while that lane's clock gate is enabled, so you use it for logic of
that lane. In shift mode every clock gate is enabled, so every spare flip-flop shifts. The sequencer cluster's
flip-flops can make up most of a leaf of the clk_bp tree (11 of 13 sinks on one trial layout), which costs a leaf
buffer and no insertion, since the sequencer's leaves are early.

Flow
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does with the spares
   * - Spares (``flow/spares.tcl``, ``4_spare``)
     - Runs after global placement and before scan stitching. It lists the rows, blockages, macros, registers with
       their clocks and the control units' cells by query, ``flow/spares.py`` plans the groups from that list, and
       the stage places every spare, connects the ties, scan pins and clocks, and sets the spare gates, ties and
       tie nets dont_touch. The sequencer and read clusters join the sequencer's placement region, since
       detailed placement would push cells of no member out of it.
   * - Scan stitch
     - Takes each spare flip-flop into the chain run of its own clock tree, like any scan flip-flop.
   * - Detailed placement and repair
     - Sets the spare flip-flops dont_touch by name, so that repair neither sizes nor removes them. The tie
       repair leaves the dont_touch ties with all their loads.
   * - Clock tree
     - Frees the spare flip-flops while the tree is built, because a dont_touch flip-flop stops the tree
       builder, and holds them again once the tree and its pads stand.
   * - Routing, balance and final
     - Keep the spares held. The final stage frees the spare flip-flops, which stay free in the final database.

Metal-only ECO
~~~~~~~~~~~~~~

A later ECO on revision B takes its gates and flip-flops from the spares and rewires them on mcon and met1 to
met4. It places, sizes and removes no cell, so the following rules apply.

* Each input of the new logic is taken from an existing buffered copy of its signal near the spare, such as a
  repair buffer or a leaf of the signal's buffer tree, and not from the register output. ECO 1 joined its cones at
  register outputs and needed 269 new repair buffers (run r09), which a metal-only ECO cannot add.
* Every new wire stays within the reach of its driver. A longer wire goes through a spare ``buf_4``.
* A spare flip-flop's reset is taken after the test-mode mux of its domain's reset synchronizer, so that it does
  not reset during shift, and its clock stays the leaf it has. A flip-flop is used on its own tree only. One that
  must leave its chain is unstitched in the same ECO (its predecessor's Q to its successor's scan input).
* Inputs of old logic that the change leaves without a driver are tied to the nearest spare group's tie net.
* Antennas are repaired by layer changes only, since a diode is a base-layer cell.
* Hold is repaired with spare buffers only.
* The base fill and decoupling cells stay in place.

The ECO's sign-off compares its layout with the final database of revision B in a [frozen] table. The except list
applies to every kept item, so it stays empty.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Entry
     - Value
     - Reason
   * - start
     - The final routed database of revision B
     - The layout that the ECO changes
   * - keep
     - ports, pins, pin_order, outline
     - The abstract, the pin order and the SoC's pin plan stay valid
   * - keep
     - placement, base_layers
     - No cell moves, and every cell of the base stays, fill included, so only metal changes
   * - keep
     - clock_tree
     - The tree's cells, places and sinks stay, since every spare flip-flop is already a sink
   * - goals
     - cells_added, cells_removed, cells_resized and cells_moved at 0
     - A metal-only change adds, removes, sizes and moves no cell

The netlist and the logic are not kept, since the function changes.

Results
~~~~~~~

The spare stage and the readiness check gave these figures on the layout of run r12.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Grid groups with ungated clk_bp flip-flops, lane flip-flops and none; gap groups
     - 12, 17 and 37; 18
   * - Spare cells and their area
     - 1,623 cells (100 flip-flops), 14,714 um², 2.7% of the standard-cell area
   * - Farthest standard cell from a ``buf_4`` of its nearest group (bound 410 um)
     - 261.8 um, 99th percentile 223.8 um
   * - From the sequencer's centroid: 18th clk_bp flip-flop, 16th ``xor2_2``, ``and2_2``, ``mux2_2``, ``buf_4``
     - 27.5, 38.3, 35.5, 31.0 and 37.3 um
   * - Least free track length over a group on met2, met3 and met4 (bound 20%)
     - 56.5%, 40.1% and 45.8%
   * - dont_touch in the final database
     - 1,523 gates and ties set, 100 flip-flops free
   * - Farthest spare flip-flop from a register of its leaf or lane gate (bound 125 um)
     - 88.8 um
   * - Scan chain lengths
     - 923, 923 and six of 922
   * - clk_bp insertion at ss with the spares among its sinks
     - 2.987 to 3.376 ns, 6,739 sinks

ECO 2 (release 2.1)
-------------------

Release 2.1 adds an early warning for the SoC's DMA driver when the DMA bridge makes the beam output wait, long
before the pipeline backs up into ingest. It was made in metal alone on the routed database of revision B, with
revision B's spare cells. The RTL, model and testbench change was the patch ``eco/eco2.patch``, applied to a copy
of revision B's frozen sources, and the ECO had its own sign-off level, ``swath_bp_eco2``, with the same limits as
``swath_bp``. The new bits, their timing and their behavior in resets are given in the interface document.

Since revision C (release 3.0) the change is part of the RTL, and the patch, the ECO stages and the level
``swath_bp_eco2`` are no longer in the head. Release 2.1 rebuilds from commit f27df20, where this section is the
plan of the ECO. The figures that only a layout can give come from the trial layout of run r13.

Logic change
~~~~~~~~~~~~

The ping sequencer gains 14 flip-flops on clk_bp, all cleared by the core reset and left alone by the bus reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Register
     - Bits
     - At a clk_bp edge
   * - ``beam_valid_seen``, ``beam_ready_seen``
     - 2
     - Load ``beam_valid`` and ``beam_ready`` as they stand at the port
   * - ``output_wait``
     - 10
     - Clears while ``beam_valid_seen`` is low. Adds one, wrapping, while ``beam_valid_seen`` is high and
       ``beam_ready_seen`` low (a waiting cycle). Holds while both are high (a transfer).
   * - ``irq_status[3]``
     - 1
     - Sets in a waiting cycle in which ``output_wait`` is 1,023. Otherwise a host write of 1 to bit 3 of
       register index 5 clears it.
   * - ``irq_enable[3]``
     - 1
     - Loads bit 3 of a host write to register index 6

``core_irq`` becomes the OR of four status and enable pairs, and the read multiplexer returns bit 3 of indexes 5
and 6. The bus side does not change, and no crossing is added, because the new registers are on clk_bp and
their only link to HCLK is through ``core_irq`` and the bus read data, which already cross.

The count measures the cycles that the output has waited since it was last empty. A transfer holds it, so a
bridge that is slow but never stops, such as one that is ready once in 1,000 cycles, is caught as well as one
that stops. A single waiting run of 1,023 cycles leaves the bit clear. The output queue stays full through a
sample while the bridge is slower than the merger, so a bridge that takes five or more cycles a beam sets the bit
in every sample (256 beams with four waiting cycles each make 1,024), even where it still keeps up with the stave
rate. The bit therefore warns of a bridge slower than one beam in four cycles, and the driver tells a lasting
stall from a slow bridge by reading it again after the next sample.

Cycle timing
~~~~~~~~~~~~

Let W be the first clk_bp edge at which the port registers load ``beam_valid`` high and ``beam_ready`` low,
with ``beam_valid`` high and no transfer since the output was last empty. ``output_wait`` reads 1 after W + 1,
and after the edge that registers the k-th waiting cycle plus one edge it reads k mod 1,024. The 1,024th waiting
cycle is registered at edge W + 1,023 when the output waits in every cycle, and at W + 1,023 + t when t transfer
cycles come between. At the next edge, W + 1,024 (+ t), the count wraps to 0 and OUTPUT_STALL sets. With
IRQ_ENABLE[3] at 1, ``core_irq`` is high from the edge after that, and ``irq`` and BUS_STATUS.IRQ follow at the
second HCLK edge after it, or the third when the change falls within the synchronizer's resolution window, as
for every other status bit. OUTPUT_STALL therefore comes 1,024 clk_bp cycles (12.4 us) after the output starts
to wait, plus one cycle for the port register.

A write of 1 to bit 3 of IRQ_STATUS at the edge at which it sets leaves it set, and the next set comes after
another 1,024 waiting cycles. A core reset clears the count, both port registers and bits 3. A bus reset alone
clears none of them.

Margin
~~~~~~

When ``beam_ready`` is held low while sample n leaves, the merger stops at once. The beamformer can still
finish sample n + 1 into the other merge half, and the filter can still finish samples n + 2 and n + 3 into the
sector halves that the beamformer has read. Ingest can take sample n + 4, one sample ahead of the filter, and
then holds ``stave_ready`` low at the first stave of sample n + 5, because the filter never finishes stave 0 of
sample n + 4. Let ingest finish sample m at t(m), with samples P cycles apart. At five lanes the filter and the
beamformer take 3,328 cycles each, so sample n starts to leave at about t(n) + 6,656 and ingest is held at about
t(n) + 4P. At the 12 kHz stave rate (P = 6,875) that is about 20,800 clk_bp cycles (0.25 ms) after the output
stops at its first beam, at the required period (P = 3,532) about 7,500, and at the rate that the block sustains
(P = 3,364) about 6,800. A hold that starts just before the last beam of the sample leaves about 510 cycles
less. The bench's backpressure run, at its workload rate of about 3,364 cycles a sample, holds the output from
the second beam of a sample and measured the set 1,025 cycles into the hold and the lasting fall of
``stave_ready`` after 6,716 cycles, against about 6,800 by this estimate. The bench case that holds the output
measures both times in one run and prints them.

The driver's margin is the time from the set to that fall. The measurement gives it at the sustained rate. At
the required period each of the four samples before the fall comes 168 cycles later, which adds 672 cycles.

.. list-table:: Margin from OUTPUT_STALL to the held stave port, in clk_bp cycles (us at 82.5 MHz)
   :header-rows: 1
   :widths: 30 35 35

   * - Sample period (cycles)
     - Hold at a sample's first beams
     - Hold just before its last beam
   * - 3,364, sustained
     - 6,716 − 1,025 = 5,691 (69.0)
     - About 5,180 (62.8)
   * - 3,532, required
     - About 6,360 (77.1)
     - About 5,850 (70.9)

The least of these, about 5,180 cycles (62.8 us), is the time that the driver keeps to act before a stave is
held.

The patched bench drives ``beam_ready`` with three new script operations (OUTPUT_HOLD, OUTPUT_MEET and
OUTPUT_PACE), which the case notes of the patched sources describe, and checks the bit against the model and
against a copy of the count that it keeps from the port signals.

Cell map
~~~~~~~~

The map is ``flow/eco2_cells.toml``. It names the spare instance that takes each function, the pins it connects
and, for an existing net, a query from a named register or port. The ECO stage reads the map and revision B's
spare list, checks every named spare against the list, and stops on any mismatch. The map uses 79 spares: 14
``sdfrtp_2``, 17 ``buf_4``, 21 ``and2_2``, 11 ``xor2_2``, 3 ``mux2_2``, 4 ``inv_2``, 3 ``nand2_2``, 3 ``nor2_2``,
``or2_2``, ``a21oi_2`` and ``o21ai_2``.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Function
     - Spares
     - Existing nets joined
   * - Port registers
     - Both flip-flops of group g54, on the ungated clk_bp leaf ``clknet_leaf_4_clk_bp_region_12_063606``,
       about 300 um from the beam pins. ``g54`` ``buf_4_2`` delays ``beam_ready`` for hold.
     - The input of the ``beam_valid`` output buffer, the output of the ``beam_ready`` input buffer, and the
       reset leaf of the merger's ``beam_valid`` register
   * - Runs to the sequencer cluster
     - One ``buf_4`` of each of g54, g51, g50, g49 and g48 for each signal, then ``seq`` ``buf_4_0`` for the
       fan-out of valid and ``seq`` ``inv_2_0`` for ready
     - None
   * - Waiting count
     - 10 ``sdfrtp_2``, 10 ``xor2_2`` and 20 ``and2_2`` of the sequencer cluster, ``mux2_2_0`` as the AND of
       the waiting cycle, ``buf_4_2`` for the count's reset
     - The reset leaf of ``host_read_data[3]``
   * - OUTPUT_STALL and IRQ_ENABLE[3]
     - Both flip-flops of group g23, on the ungated leaf of the interrupt registers, its ``mux2_2`` for the
       enable, and its ``nand2_2``, ``nor2_2``, ``inv_2_0`` and ``o21ai_2`` for the set and the clearing write.
       The set arrives from the cluster through ``seq`` ``inv_2_1`` and ``g32`` ``buf_4_2``.
     - The buffered ``host_write_data[3]`` of FILTER_SHIFT, the hold term of ``irq_enable[2:0]``, the write
       accept term of ``irq_status[2:0]``, the buffered ``host_address[4:2]``, and the reset leaf of
       ``irq_enable[0]``
   * - ``irq`` term
     - ``g23`` ``a21oi_2`` and ``inv_2_1``
     - The old input of ``core_irq``, which now drives the ``a21oi_2``, whose inverted output drives ``core_irq``
   * - Read-back of bits 3
     - ``g23`` ``buf_4_0`` to ``buf_4_2`` for the status, the enable and the register load term, and ``g32``
       ``xor2_2``, ``mux2_2``, ``and2_2``, ``nand2_2``, ``nor2_2`` and ``or2_2``
     - The register load term (``host_state`` idle, a new request and a register address), the buffered
       ``host_address[4:2]``, and the old input of ``host_read_data[3]``, which now drives the ``or2_2``

The read-back term is ``register load AND host_address[4] AND (host_address[3] XOR host_address[2]) AND
(host_address[2] ? OUTPUT_STALL : IRQ_ENABLE[3])``, ORed into the old input of ``host_read_data[3]``. The load
term is high only in the cycle in which the sequencer loads register data and the address is a register
address, so a read of coefficient word 0x814 or 0x818, which shares the index bits, never sees bit 3, and the
qualified crossing of the read data keeps its hold while the acknowledge is high.

Taps and reach
~~~~~~~~~~~~~~

Each stage's longest distance, driver to farthest load, stays within the reach of its type in the table of
section Reach of a spare. The table gives the stages nearest their bound, on the layout of run r13.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Stage
     - Type
     - Distance (um)
     - Reach (um)
   * - Run hops g54 to g51, g51 to g50, g50 to g49, g49 to g48, g48 to the cluster
     - ``buf_4``
     - 249 to 307
     - 410
   * - Set of OUTPUT_STALL, cluster to ``g32``; ``g32`` to ``g23``
     - ``inv_2``; ``buf_4``
     - 199; 199
     - 230; 410
   * - Status, enable and load term runs, ``g23`` to ``g32``
     - ``buf_4``
     - 177 to 194
     - 410
   * - ``irq`` term to ``core_irq``; read data bit 3 to ``host_read_data[3]``
     - ``inv_2``; ``or2_2``
     - 163; 74
     - 230; 205
   * - Count sums (``xor2_2``) and carries (``and2_2``)
     - ``xor2_2``; ``and2_2``
     - 2.7 to 22.7; 16 to 63
     - 55; 200
   * - Flip-flop outputs with their scan load
     - ``sdfrtp_2``
     - 12 to 62
     - 145

A tap adds pin load and wire to a driver that cannot be resized. Strong drivers took every tap that they could,
and the weak ones are the joins that the function needs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Tapped net
     - Driver
     - Loads before, after
     - Note
   * - ``beam_valid`` before its output buffer
     - ``clkbuf_4``
     - 2, 3
     - The new load is 275 um from the driver
   * - ``beam_ready`` after its input buffer
     - ``buf_6``
     - 3, 4
     - Adds the hold delay ``buf_4``
   * - Reset leaves of the merger, of ``host_read_data[3]`` and of ``irq_enable[0]``
     - ``clkbuf_16``, ``clkbuf_16``, ``buf_12``
     - 22, 24; 27, 28; 18, 20
     - The count's ten resets go through one ``buf_4``
   * - ``host_write_data[3]`` of FILTER_SHIFT
     - ``buf_6``
     - 1, 3
     - Branch near ``g23``
   * - ``host_address[4]``, ``[3]`` and ``[2]``
     - ``clkbuf_16``, ``clkbuf_4``, ``buf_4``
     - 6, 8; 5, 7; 8, 11
     - 
   * - Hold term of ``irq_enable[2:0]``; write accept term
     - ``or2_1``; ``or3b_2``
     - 4, 5; 4, 5
     - 76 and 60 um to ``g23``, within the slew limit in run r13
   * - Register load term
     - ``or2_4``
     - 3, 4
     - Through ``g23`` ``buf_4_1``
   * - Old inputs of ``core_irq`` and ``host_read_data[3]``
     - ``a221o_1``; ``a22o_1``
     - 1, 1; 1, 1
     - The load moves from the register to the spare gate, 78 and 36 um away

The route stage lists the worst transition of every changed net at ss and stops on any limit broken. On the
layout of run r13 the worst were 0.459 ns on the hold term of ``irq_enable[2:0]`` and 0.457 ns on
``host_address[2]``, against 0.5 ns. A first map took the index decode of IRQ_STATUS and the status write strobe
from the ``nand3_1`` and ``nor2_2`` that make them. Both then broke the 0.5 ns slew limit (0.67 and 0.54 ns), so the map builds its own
decode from the buffered address bits.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Slack from the ECO stage's own extraction of the trial layout, in the functional mode (run r13), in ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path to
     - Setup, ss
     - Hold, ss
     - Hold, ff
   * - ``beam_valid_seen``
     - 9.658
     - 1.157
     - 0.321
   * - ``beam_ready_seen``
     - 3.980
     - 0.496
     - 0.094
   * - ``output_wait`` (ten bits, worst)
     - 2.245
     - 1.356
     - 0.380
   * - ``irq_status[3]``
     - 1.704
     - 1.185
     - 0.331
   * - ``irq_enable[3]``
     - 3.510
     - 1.276
     - 0.350
   * - ``host_read_data[3]``
     - 2.978
     - 1.582
     - 0.406
   * - ``core_irq``
     - 8.459
     - 1.320
     - 0.362

The longest path runs from ``beam_valid_seen`` through six ``buf_4``, the waiting AND and ten carry stages to the
set of OUTPUT_STALL, 9.2 ns at ss. Without the hold delay, ``beam_ready_seen`` met hold at ff by 22 ps, since the
port budget counts from the mean clk_bp arrival, the register's leaf arrives close to that mean, and the pin is
only about 300 um of wire and one input buffer away. The spare ``buf_4`` of its group therefore goes in front
of it.

Layout stages
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Stage
     - What it does
   * - Connect (``flow/eco2_connect.tcl``, ``10_eco2_connect``)
     - Reads revision B's final database, checks the map against the spare list, resolves every query before
       the first edit, then frees each used spare and each tie net it cuts from dont_touch, cuts the spare's
       inputs from their ties, connects them, and joins the two register inputs. A tie net left without a load
       is removed and its tie output left open. The used gates and the cut tie nets are set dont_touch again.
       It lists the changed nets.
   * - Route (``flow/eco2_route.tcl``, ``11_eco2_route``)
     - Takes the wires off the changed nets only and routes them on met1 to met4 with the incremental global
       router and the detailed router. The global router repairs antennas with jumpers, a layer change, and
       the stage stops on any violation left, since a diode is a base-layer cell. It checks that no cell was
       added, removed, resized or moved, and reports the slack of every new register input.
   * - Final and GDS
     - The final stage of revision B on the routed ECO. The rows are already full, so it adds no fill.

Revision B holds its spare gates, ties and tie nets dont_touch, and the database refuses to connect or
disconnect a pin of a dont_touch instance or net, so the connect stage frees each for its edit. A used spare
flip-flop keeps its name, place, clock leaf and chain position. Its D takes the function and its RESET_B the
core reset after the test-mode mux, and its scan pins stay as stitched, so the chains and the tree do not change
and scan shift and capture go through it.

Checks that name the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The spare list of release 2.1 marks each used spare with its function, and says for each flip-flop whether its
  leaf is gated, so that the next ECO can tell.
* The readiness check runs on the ECO layout with the used spares marked. Every unused spare keeps its ties and
  dont_touch, each count is the plan's less the used cells, and each reach item measures the Nth nearest unused
  spare, with N reduced by the cells of that type used within the item's bound, so the check still fails on a
  lost or mis-tied spare. Where the ECO used N or more, the item has nothing left to measure and says that the
  type is used up near that unit, as the sequencer cluster's 20 ``and2_2`` are.
* The project's equivalence job drops only the unused spare flip-flops from its netlist copy, taken from the
  used marks of the spare list.

On the trial layout the sign-off's equiv and rtl checks matched every used spare flip-flop to its RTL register
by its function (7,317 registers proved), and structure and crossings passed with no entry, so the configuration
needs none for the used spares either.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/swath_bp_eco2.toml`` includes the locked limits and compares the ECO's layout with revision B's final
database.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Entry
     - Value
     - Reason
   * - start
     - The final DEF of revision B
     - The layout that the ECO changes
   * - keep
     - ports, pins, pin_order, outline
     - The abstract, the pin order and the SoC's pin plan stay valid
   * - keep
     - placement, base_layers, clock_tree
     - No cell moves or changes, fill included, and the tree's cells and sinks stay
   * - layers
     - li1, via4, met5
     - The layers that the ECO holds. It rewires mcon and met1 to met4 with their vias.
   * - except
     - The nets that the ECO connected, cut or rerouted whose mcon contacts moved (93 of 107), written by
       ``make eco-frozen`` from the connect stage's list and both DEFs and held current by ``make
       eco-frozen-check``
     - Their new mcon contacts at the pins put via shapes on li1, inside the pins' own li1. ``make
       eco-li1-check`` compares the merged li1 of both GDS files, which must be equal.
   * - goals
     - cells_added, cells_removed, cells_resized and cells_moved at 0
     - A metal-only change adds, removes, sizes and moves no cell

The first trial listed mcon and met1 to met4 as ``layers`` and failed on every rerouted net, since the entry
names the layers held, not those changed. With li1, via4 and met5 held, the check found 93 li1 changes, each an
mcon contact of a changed net at a pin, and none on another net. The merged li1 of the two GDS files was equal
(no polygon of their difference), so those nets are excepted and the li1 comparison stands in for them.

Revision C, power recovery (release 3.0)
----------------------------------------

Revision C is a new base layout that lowers the block's power on the full-rate workload. Release 2.1 gives
108.56 mW at tt with the workload running samples back to back (run r14's base, revision B): 42.0 mW are the
fixed figures of the ten macros, 3.09 mW the macros' Liberty power, and 63.47 mW the logic. The goal of revision
C is the specification's ``power_mw`` of at most 100.0 on the same workload, so the whole 8.56 mW must come from
the logic. No other limit changes.

Sources
~~~~~~~

The ECO 2 patch is folded into ``rtl/``, ``tb/``, ``model/`` and ``tests/``, exactly as it stood, and the RTL
freeze is lifted for it, because a base that already holds the change can no longer take it as an ECO. The
testbench of release 2.1 (``tb/`` and the cases of its runs) is held fixed, so every change below passes the same
bench unchanged and keeps its run list. A check can still be added in a file of its own. The ECO 2 patch, its
stages and its level leave the head; releases 2.0 and 2.1 rebuild from their commits.

Each RTL change of revision C has the power report as its reason.

Power split of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's table of instances splits the logic's 63.47 mW of run r14's base as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Class
     - Cells
     - mW
     - Cause seen in the flow's logs
   * - Flip-flops
     - 7,286
     - 22.8
     - About 3.1 uW each, nearly all of it clock-pin power. The workload runs samples back to back, so the lane
       gates never close. 3,477 are enable flip-flops behind a feedback multiplexer (11.4 mW), clocked in every
       cycle whether they load or not.
   * - Clock tree buffers and inverters
     - 915
     - 18.4
     - 280 ``clkbuf_16`` and 215 ``clkinv_16`` among them, over a 3.77 x 2.26 mm L
   * - Combinational
     - 29,004
     - 12.7
     - After the tree, one endpoint 6 ps inside the 0.2 ns setup margin of the repair started a sizing of all
       cells together: 16,203 resized (14,826 up, area +1.7%). The route stage's repair sized 1,634 more.
   * - Data buffers
     - 7,413
     - 9.0
     - The placement's repair inserted 5,870 buffers in 3,866 nets for 2,621 slew and 553 capacitance faults
   * - Hold buffers, clock gates, spares
     -
     - 0.5
     - 643 hold buffers and 30 clock gates (lanes and macro ports)

Levers
~~~~~~

The plan's estimate of each lever follows. The analysis of the first revision C layout, made before any power
change, replaces each estimate with a measured share (see Results below), and the levers are applied largest
first.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Lever
     - Estimate (mW)
     - Basis
   * - Register clock gates
     - 4 to 6
     - About 1,500 flip-flops of the filter lanes load once per 128-cycle job (results) or one cycle in four
       (samples), and the merger's and sequencer's 549 enable flip-flops load rarely. Each gated flip-flop saves
       most of its 2.5 to 3 uW of clock-pin power and its share of the leaf wire, less about 17 uW for each gate
       and its root buffer.
   * - Buffering at the cause
     - 2 to 3
     - 5,870 of the 7,413 data buffers came from one repair at placement. Drivers sized and placed for their
       loads need fewer.
   * - Sizing only what fails
     - 1 to 2
     - 14,826 cells were sized up to mend one endpoint
   * - Leaves and hold outside the lanes
     - 0 to 1
     - The trunks stay ``clkbuf_16``, since they carry about 2 mm a stage and clk_bp insertion has 0.122 ns of
       margin at ss

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Enable flip-flops that share an enable and load in a small share of cycles take a clock gate in place of their
feedback multiplexer. The gates are instantiated in the RTL through the ``clock_gate`` wrapper (``sdlclkp_2``);
synthesis infers none, and the count of clock gate cells in the netlist must equal the RTL's instances. A gate
pays for itself only with enough flip-flops behind it, so groups are chosen from the measured duty and size.

* No gate stands behind another. A lane gate and its tree take about 0.37 ns plus 0.8 to 1.3 ns at ss, and a
  second gate in series (0.48 to 0.58 ns at a lane's load) would move the latest clk_bp ends from 3.378 ns past the
  3.5 ns limit. A register group inside a lane therefore takes a gate beside the lane's gate, on the lane's branch
  from the test mux, whose enable is the AND of the lane's enable and the group's. Its output gets a
  ``clkbuf_16`` root and a tree of its own, built like a lane's, so its registers see the same insertion as
  their lane.
* Every gate's test enable is ``scan_en``, so every chain shifts through a gated leaf.
* Registers on a port path (beam output, AHB, ingest and ``irq``) stay on ungated leaves, since the sign-off
  holds the clock arrival of port registers to a window about the domain's mean.
* The spare flip-flops stay on the leaves that the spare plan gives them: an ungated clk_bp leaf, a lane's own
  gated leaf, or the leaf of their clk_mem, clk_fe or HCLK cluster. A group gate's leaf stops whenever its group
  is idle, so no spare is placed on it, and the spare list names each spare flip-flop's leaf as gated or ungated.
* The functional constraints hold no multicycle path, and a gated group adds none. The gate's enable is timed
  by the clock gating check at the gate, which sees the gate's clock about one tree earlier than the registers.

A gated register loads exactly where the multiplexer loaded it: the gate's latch passes the enable of the cycle
before each rising edge, which is the value that selected the multiplexer, and the lane gate's enable is already
high in every cycle in which a lane register loads. The equivalence job and the sign-off's equiv and rtl checks
compare the gated netlist with the RTL.

Sizing and buffering
~~~~~~~~~~~~~~~~~~~~

* The repairs change the cells of failing paths only. Each margin is a figure with a reason, taken from the
  measured difference between the stage's estimate and the routed, extracted timing.
* Slew and capacitance faults at placement are met first by placing the driver near its loads or by sizing it,
  and buffer trees are built for real fanout. The repair margins follow from the measured difference between
  placement estimates and routed parasitics.
* After routing, a recovery step downsizes cells on paths with ample slack, judged at ss with every uncertainty
  and the OCV derate in, and any step that costs a limit is taken back.
* The trunks and the lane trees keep their drive, which clk_bp insertion needs. Leaf buffers outside the lanes
  are sized to the 150 ps clock slew limit at tt with a measured margin, not beyond it.

The repair margins of revision C, at ss for setup and at ff for hold:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Repair
     - Setup (ns)
     - Hold (ns)
     - Reason
   * - After the tree, placement estimate
     - 0
     - 0.1
     - The estimate read the worst clk_bp path 0.34 ns under its extracted slack on the folded base (run r15).
       Hold keeps room for the routes still to come.
   * - Global routes
     - 0
     - 0.08
     - The global-route estimate was within 0.05 ns of the sign-off's extraction on the folded base (1.024 against
       0.981 ns).
   * - Extracted routes, two rounds, and the final stage
     - 0.4
     - 0.05
     - Kept from revision B. With repair on failing paths alone it resized 451 cells in run r17. Its basis was not
       measured again for revision C.

Hazards
~~~~~~~

A gate adds its own delay to the sinks behind it, so gates stand in parallel at the lane gate's depth, and
insertion, skew within each domain and across every crossing pair, and hold at ff across gated and ungated
leaves are read on every trial layout, with the sign-off's window on the port registers' clock arrival. A gate
whose test enable is not ``scan_en`` stops a chain in shift, which the scan enable check and the scan shift
simulation catch. Downsizing lowers slack and raises slew, so setup at ss, hold at ff and the slew items are read
after every recovery step.

What stays
~~~~~~~~~~

Units, LANES = 5, memories, clocks, modes, the constraints' budgets and exceptions, outline, macro places, pin
placement and pin order, grid, the spare plan and its readiness check (its rules gave 1,623 spares on release
2.0's placement and give 1,619 on release 3.1's, all unused), the level name
``swath_bp`` and every locked limit. The LEF pins and pin order equal release 2.1's, and any change to a port's
antenna figures is listed. The Liberty views and the spare list are rebuilt.

Results
~~~~~~~

The analysis of the folded base (run r15) and the trials (run r16) measured each lever on the sign-off's power,
each after the one before it. The release layout is that of run r17, which rebuilds the last trial.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lever
     - Estimate (mW)
     - Measured (mW)
     - Trial
   * - Register clock gates in the lanes
     - 4 to 6
     - 9.10
     - t1
   * - Setup repair on failing paths alone
     - 1 to 2
     - 0.41
     - t2, t3
   * - Clock tree slew aim 0.2 ns at ss
     - 0 to 1
     - 1.87
     - t4
   * - Buffering at the cause, recovery after routing
     - 2 to 3
     - none: the slew faults were long nets with few loads, and the recovery found no cell to size down
     - r15, t2
   * - Bus register region, branch end buffers, pin buffers
     -
     - 0.02
     - t5 to t8

Sixteen group gates stand beside the ten lane gates: a result and an operand gate in each filter lane, a sample
gate in the fifth, and a result gate in each beam lane. They stop the clock of 1,840 registers in the cycles in
which they would only have held their value. The merger's and sequencer's enable registers keep their
multiplexers (about 1.2 mW at most by the analysis), because a gate there would stand on a register branch of the
tree (design review row 65). Three changes of the flow came from the trials rather than from the levers: the bus
registers are held in a region along the AHB pins, since their read data nets overflowed the coefficient macro's
east channel; a register branch longer than 400 um ends in a ``clkbuf_16`` at its registers; and each data port
whose net meets more than one cell, or a cell over 50 um away, gets a buffer at its pin, which keeps the pins'
antenna figures near those of release 2.1.

Service power
~~~~~~~~~~~~~

Beside the sign-off's figure at the full rate, the project gives the power with the staves at the 12 kHz rate, one
swath sample every 6,875 clk_bp cycles, where the lanes rest about half the time. The integration notes give it
for the SoC's power budget.

Fixed names
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level
     - ``swath_bp``, with its limits in ``signoff/swath_bp.limits.toml``
   * - Clocks
     - ``clk_bp``, ``clk_mem``, ``clk_fe``, ``clk_fe_out``, ``HCLK``, ``scan_clk``
   * - Modes
     - ``func``, ``shift``
   * - Corners
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - Throughput figure
     - ``bench_swath_cycles``, at most 16,384 / LANES + 256 (3,532.8 at the default five lanes). The
       workload run prints ``FIGURE swath_cycles N``, the average clk_bp cycles between completed swath
       samples in steady state.

Testbench case files
--------------------

Each testbench run reads one folder of case files, written by the reference model's case generator and read
with ``$readmemh``. The model does not depend on ``LANES``, so each case holds for 3 to 6 lanes.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Contents
   * - ``coeff.hex``
     - 512 lines of 8 hex digits, the coefficient image (taps, page 0, page 1). The testbench loads it over the
       bus before RUN and again after each core reset.
   * - ``config.hex``
     - Line 0 is the SHIFT value, written after the coefficients, after which CONTROL.RUN is set.
   * - ``script.hex``
     - One 64-bit command per line (16 hex digits), run in order, with the operation in bits [63:60].
   * - ``expect.hex``
     - One line per output beam in output order: [55:40] ping, [39:32] index, [31:0] data, [63:60] 0. A line
       with [63:60] = F marks a core reset. The beams before it may stop at any point, and those after it start
       afresh.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Op
     - Command
     - Action
   * - 0
     - STAVE
     - Send [31:0] data with index [37:32] and period flag [38] on the ingest port, valid held until ready.
   * - 1
     - HOST_WRITE
     - Wait until all earlier staves are accepted, write [31:0] to byte address [59:48], and check the response
       against [40] (0 OKAY, 1 ERROR).
   * - 2
     - GAP
     - Hold ``stave_valid`` low for [31:0] clk_fe cycles.
   * - 4
     - BUS_RESET
     - Wait until all earlier staves are accepted and hold ``HRESETn`` low for [15:0] HCLK cycles. In the
       first HCLK cycle after ``HRESETn`` rises, write CONTROL = 1 and expect OKAY, CORE_RESET 0 and RUN set
       (interface document, section Resets). The coeff_in_reset run reads coefficient word 5 there instead
       and expects its value, with RUN left at 0. The core drains and waits for the next ``stave_period``,
       which the script supplies.
   * - 5
     - CORE_RESET
     - Wait until all earlier staves are accepted, wait [31:0] clk_bp cycles, hold ``rst_bp_n`` low for [47:32]
       clk_bp cycles with ``stave_valid`` high (``stave_ready`` must stay low), read the coefficient window
       during the reset and expect ERROR, then reload ``coeff.hex`` and ``config.hex``, set RUN and go on.
   * - 7
     - HOST_READ
     - Read address [59:48] and check the response against [40] and the data against [31:0].
   * - 9
     - POLL
     - Read address [59:48] until (data & [31:16]) = [15:0]. A time-out fails the run.
   * - 15
     - END
     - Wait until all expected beams have arrived, then finish.

A case holds at least one ping, and its ranks are permutations unless the case is about duplicates. Each run
ends in ``BENCH PASS``, and all of them together take less than 40 s.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it exercises
   * - workload
     - Sustained input at full rate. It prints ``FIGURE swath_cycles N`` and gives the activity for power.
   * - backpressure
     - Random ``beam_ready``
   * - core_reset
     - A core reset in mid-traffic and in mid-ping, with an access in the first cycle after it
   * - bus_reset
     - A bus reset in mid-traffic, with an access in the first cycle after it
   * - page_switch
     - Rewriting the inactive page in mid-ping, the switch, ERROR on a busy page and on the taps, and the
       release of a page once the beamformer has finished with it
   * - ping_history
     - A ping boundary under sustained input, and an index error in mid-ping followed by 32 checked samples
   * - lost_stave
     - A lost stave 63, and a lost stave 3 while the filter is in mid-round
   * - coeff_in_reset
     - Coefficient accesses during a core reset with a bound on ``HREADYOUT`` low, and in the first HCLK cycle
       after each reset
   * - clock_pulses
     - High and low times of ``clk_fe_out`` through core reset entry and exit
   * - bus_errors
     - Byte, halfword, misaligned and unmapped accesses, and register read-back
