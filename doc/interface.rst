Swath beam processor interface
==============================

``swath_bp`` has three data interfaces: the stave ingest port from the receive front end on the forwarded
clock ``clk_fe_out``, the beam output port to the DMA bridge on ``clk_bp``, and an AHB-Lite slave on
``HCLK`` that holds the registers and a window onto the coefficient macro. The processing behind them is
described in the *Swath beam processor specification*.

Ports
-----

The budget is the external input or output delay, maximum and minimum in ns, from the named clock. In the
shift mode each port has 10.0 and 0 from ``scan_clk``. Every input is driven by ``sky130_fd_sc_hd__buf_4``
and every output drives 20 fF, clocks included. The ports appear in this order in the module header.

.. list-table::
   :header-rows: 1
   :widths: 15 6 7 12 12 20 28

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Side
     - Meaning
   * - ``clk_bp``
     - in
     - 1
     -
     -
     - South, below the clock unit
     - Core clock, 82.5 MHz
   * - ``rst_bp_n``
     - in
     - 1
     - async
     -
     - South
     - Core reset, active low
   * - ``HCLK``
     - in
     - 1
     -
     -
     - South
     - Bus clock, 50 MHz, asynchronous to ``clk_bp``
   * - ``HRESETn``
     - in
     - 1
     - async
     -
     - South
     - Bus reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - South, below the clock unit
     - Shift clock, 25 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - South
     - 1 puts every clock root on ``scan_clk``, bypasses the reset synchronizers and holds the macros' chip
       selects inactive
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift only
     - South
     - Scan enable and clock gate test enable
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - shift only
     - South
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - shift only
     - South
     - Chain outputs, 0 until the chains are stitched
   * - ``clk_fe_out``
     - out
     - 1
     - clk_fe
     -
     - Notch south edge, middle of the ingest pins
     - Forwarded clk_fe (clk_bp / 4) for the front end's decimators
   * - ``stave_valid``
     - in
     - 1
     - clk_fe_out
     - 17.0 / 1.0
     - Notch south edge
     - Transfer offered
   * - ``stave_ready``
     - out
     - 1
     - clk_fe_out
     - 17.0 / 1.0
     - Notch south edge
     - Transfer can be taken
   * - ``stave_data``
     - in
     - 32
     - clk_fe_out
     - 17.0 / 1.0
     - Notch south edge
     - Stave sample {I, Q}
   * - ``stave_index``
     - in
     - 6
     - clk_fe_out
     - 17.0 / 1.0
     - Notch south edge
     - Stave number, 0 to 63
   * - ``stave_period``
     - in
     - 1
     - clk_fe_out
     - 17.0 / 1.0
     - Notch south edge
     - Marks the first stave of the first sample of a ping
   * - ``beam_valid``
     - out
     - 1
     - clk_bp
     - 6.1 / 0
     - East edge of the northeast arm
     - Beam offered
   * - ``beam_ready``
     - in
     - 1
     - clk_bp
     - 6.1 / 0
     - East edge of the northeast arm
     - Beam can be taken
   * - ``beam_data``
     - out
     - 32
     - clk_bp
     - 6.1 / 0
     - East edge of the northeast arm
     - Beam {I, Q}
   * - ``beam_index``
     - out
     - 8
     - clk_bp
     - 6.1 / 0
     - East edge of the northeast arm
     - Angle rank, 0 to 255
   * - ``beam_ping``
     - out
     - 16
     - clk_bp
     - 6.1 / 0
     - East edge of the northeast arm
     - Ping count of the beam's swath sample
   * - ``HSEL``, ``HADDR[11:0]``, ``HTRANS[1:0]``, ``HWRITE``, ``HSIZE[2:0]``, ``HWDATA[31:0]``, ``HREADY``
     - in
     -
     - HCLK
     - 9.0 / 0
     - South
     - AHB-Lite slave inputs
   * - ``HREADYOUT``, ``HRDATA[31:0]``, ``HRESP``
     - out
     -
     - HCLK
     - 9.0 / 0
     - South
     - AHB-Lite slave outputs, ``HRESP`` one bit
   * - ``irq``
     - out
     - 1
     - HCLK
     - 9.0 / 0
     - South
     - Interrupt, active-high level

Data formats
------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Format
   * - Complex sample (``stave_data``, ``beam_data``)
     - Bits [31:16] I and [15:0] Q, each 16-bit two's complement
   * - Tap
     - A 16-bit half word, bits [15:8] hI and [7:0] hQ, each 8-bit two's complement
   * - Phase step
     - 16-bit unsigned. Stave k of beam b is weighted by the phase k × step(b) mod 65,536.
   * - Angle rank
     - 8-bit unsigned, the beam's place in the output order. The 256 ranks of a page should be a permutation.

Stave ingest port
-----------------

A transfer takes place at a rising edge of ``clk_fe_out`` at which ``stave_valid`` and ``stave_ready`` are
both high. ``stave_ready`` is a register output. It falls while the block holds a transfer that the filter has
not yet released and during a core reset. Whether a transfer is stored, dropped or counted as an index error
follows the transfer rules in the specification, section Ingest. In short, staves are accepted and dropped
until a ``stave_period`` transfer arrives with RUN high, each sample's staves are expected in index order from
0 to 63, and each index error is counted in INDEX_ERRORS.

Beam output port
----------------

A beam is transferred at a rising edge of ``clk_bp`` at which ``beam_valid`` and ``beam_ready`` are both
high. While ``beam_valid`` is high and ``beam_ready`` low, the beam's data, index and ping stay unchanged, and
``beam_valid`` stays high until the transfer, except in a core reset. The
beams are read from the merge buffer at one per clk_mem cycle, so a sustained stream carries one beam every two
clk_bp cycles. A four-entry queue ahead of the output register keeps reading while ``beam_ready`` is low, and
after such a stall the queued beams can leave in consecutive clk_bp cycles. Each swath sample gives 256 beams with
ranks 0 to 255 in order,
and samples leave in the order in which they opened. ``beam_ping`` is the ping count of the beam's sample,
that is the number of ``stave_period`` transfers written since the last core reset up to the one that began
its ping. The first ping after a reset is therefore 1, and the count wraps at 16 bits. From release 1.2 the
transfer of the beam with index 255 also marks its sample as sent, in SAMPLE_SENT and SAMPLES_SENT (see
Registers). From release 2.1 the block also counts the cycles in which a beam waits on the port, for
OUTPUT_STALL.

AHB-Lite port
-------------

A transfer starts when ``HSEL``, ``HTRANS[1]`` and ``HREADY`` are high at a rising edge of ``HCLK``. IDLE and
BUSY transfers get a zero-wait OKAY. Sequential transfers are served as single word transfers. Only word
transfers at word-aligned addresses within a mapped range are served. A byte or halfword size, a misaligned
address or an unmapped address gets the two-cycle ERROR response, and the transfer has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Path
   * - 0x000 to 0x004
     - CONTROL, BUS_STATUS
     - HCLK registers, zero wait states
   * - 0x040 to 0x05C
     - Core registers (0x040 to 0x058 in release 1.1)
     - Handshake into the clk_bp domain
   * - 0x800 to 0xFFC
     - Coefficient window, word HADDR[10:2]
     - Handshake, then coefficient macro port 0
   * - All other addresses
     - Unmapped, and 0x05C too in release 1.1
     - ERROR

Registers
~~~~~~~~~

Unused bits read as 0 and ignore writes. A write to a read-only register is ignored and answered OKAY. The
core registers and the coefficient window answer ERROR while BUS_STATUS.CORE_RESET is 1.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CONTROL
     - rw
     - 0x0
     - [0] RUN. The bus reset clears it. It is also cleared at the HCLK edge after CORE_RESET sets and held at 0
       while CORE_RESET is 1, when a write of RUN is answered OKAY and has no effect.
   * - 0x004
     - BUS_STATUS
     - ro
     - 0x1
     - [0] CORE_RESET, the synchronized core-reset status (1 while the core is in reset). [1] IRQ, the level of
       ``irq``.
   * - 0x040
     - CORE_STATUS
     - ro
     - 0x1
     - [0] IDLE, [1] ACTIVE_PAGE, [2] SWITCH_PENDING, [3] PAGE0_BUSY, [4] PAGE1_BUSY, [5] SYNCED (ingest has
       accepted a ``stave_period`` with RUN high), [6] SAMPLE_OPEN
   * - 0x044
     - PAGE_SWITCH
     - wo
     - 0x0
     - [0] Writing 1 requests a switch to the other page at the next ping, and gets ERROR while a switch is
       pending. Writing 0 is answered OKAY and does nothing. Reads return 0.
   * - 0x048
     - SHIFT
     - rw
     - 0x0
     - [3:0] FILTER_SHIFT, [11:8] BEAM_SHIFT. A write gets ERROR unless IDLE is 1.
   * - 0x04C
     - INDEX_ERRORS
     - ro
     - 0x0
     - [15:0] Index errors since the last core reset, saturating at 0xFFFF
   * - 0x050
     - PING_COUNT
     - ro
     - 0x0
     - [15:0] ``stave_period`` transfers written since the last core reset, wrapping
   * - 0x054
     - IRQ_STATUS
     - rw1c
     - 0x0
     - [0] INDEX_ERROR, set when the error count moves. [1] PAGE_SWITCHED, set when a switch takes effect.
       [2] SAMPLE_SENT (release 1.2), set when the beam with index 255 of a swath sample is transferred on
       the beam port. [3] OUTPUT_STALL (release 2.1), set after 1,024 cycles in which a beam waited on the beam
       port since the output was last empty. Writing 1 clears a bit.
   * - 0x058
     - IRQ_ENABLE
     - rw
     - 0x0
     - [3:0] Enables for the IRQ_STATUS bits ([2:0] in release 2.0, [1:0] in release 1.1)
   * - 0x05C
     - SAMPLES_SENT (release 1.2)
     - ro
     - 0x0
     - [15:0] Swath samples whose beam with index 255 has been transferred since the last core reset,
       wrapping

The reset column gives the value after both resets. CONTROL and BUS_STATUS belong to the bus reset, all core
registers to the core reset. IDLE is 1 when RUN, as seen in the core, is 0, no sample is open and every closed
sample has left the output. While IDLE is 1 no page is busy, and both busy bits read 0. Otherwise a page is
busy, and its bit set, when it is the active page, a switch to it is pending, or a sample that has opened and
not yet finished in the beamformer carries it. ``irq`` is high when any bit is set in both IRQ_STATUS and
IRQ_ENABLE (the OR over the bits of their AND), registered in the core and synchronized to HCLK.

ECO 1 of release 1.2 adds SAMPLE_SENT, bit 2 of IRQ_ENABLE and SAMPLES_SENT, so that the SoC's DMA driver can
tell when a swath sample has left the block and whether it missed one. Release 1.1 has none of them. Its
IRQ_STATUS[2] and IRQ_ENABLE[2] read 0 and ignore writes, and 0x05C is unmapped and gets ERROR.

SAMPLE_SENT and SAMPLES_SENT move one ``clk_bp`` edge after the transfer of the beam with index 255. If that
beam is transferred at edge T, SAMPLE_SENT sets and SAMPLES_SENT increments at edge T + 1, and with
IRQ_ENABLE[2] at 1 the core's registered interrupt level is high from T + 2. ``irq`` and BUS_STATUS.IRQ follow
it at the second HCLK edge after T + 2, or the third when the change falls within the synchronizer's
resolution window. Every sample that reaches the output is counted, including one closed as invalid by an
index error, since it also gives 256 beams. SAMPLE_SENT stays set until you clear it, so one interrupt can cover
several samples, and SAMPLES_SENT tells you how many were sent. At the 12 kHz stave rate the count wraps every
65,536 / 12,000 = 5.46 s. Read it at least every 5 s, which leaves room for samples that drain after a stall,
to detect a missed sample. In the interrupt handler, clear SAMPLE_SENT first and then read SAMPLES_SENT, so that
a sample sent between the two accesses sets the bit again and is not lost. A core reset between two reads
restarts the count, and IRQ_ENABLE[2] then reads 0, which tells you that the difference is not valid.

ECO 2 of release 2.1 adds OUTPUT_STALL and IRQ_ENABLE[3], so that the SoC's DMA driver learns that the bridge has
stopped taking beams before the stall backs up to the stave port. Release 2.0 has neither. Its IRQ_STATUS[3] and
IRQ_ENABLE[3] read 0 and ignore writes. All addresses, ports and other registers are the same in both releases.

The core registers ``beam_valid`` and ``beam_ready`` at every ``clk_bp`` edge and keeps a 10-bit count of waiting
cycles. The values registered at edge T change the count at edge T + 1 as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Registered at edge T
     - Count at edge T + 1
   * - ``beam_valid`` low (the output is empty)
     - Cleared to 0
   * - ``beam_valid`` high and ``beam_ready`` low (a waiting cycle)
     - Increased by one, wrapping from 1,023 to 0
   * - Both high (a transfer)
     - Unchanged

If edge T registers a waiting cycle while the count is 1,023, that is, the 1,024th waiting cycle since
``beam_valid`` was last registered low, OUTPUT_STALL sets at edge T + 1, and with IRQ_ENABLE[3] at 1 the core's
registered interrupt level is high from T + 2. ``irq`` and BUS_STATUS.IRQ follow it at the second HCLK edge after
T + 2, or the third when the change falls within the synchronizer's resolution window, as for SAMPLE_SENT.
OUTPUT_STALL sets again after every further 1,024 waiting cycles until the output empties. Because a transfer
holds the count, a bridge that takes only one beam in 1,000 cycles still sets OUTPUT_STALL, by its third wait at
the latest. At the 82.5 MHz ``clk_bp`` 1,024 waiting cycles are 12.4 µs.

A bridge that takes every beam within four cycles never sets OUTPUT_STALL. One that takes five cycles a beam can
set it, and one that takes six or more sets it in every sample, even while it keeps up with the stave rate. The
bit therefore warns of a bridge slower than one beam in four cycles. To tell a lasting stall from a slow bridge,
clear the bit and see whether it sets again before the next sample has left. Clear it in the interrupt handler
once the bridge runs again.

Coefficient window
~~~~~~~~~~~~~~~~~~

The window at 0x800 to 0xFFC maps the 512 words of the coefficient macro at byte address 0x800 + 4 × word.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Words
     - Byte addresses
     - Contents
   * - 0 to 127
     - 0x800 to 0x9FC
     - Taps. Word 64g + 2t + p holds tap t (0 to 31) of sector 4g + 2p in [15:0] and of sector 4g + 2p + 1 in
       [31:16], for group g and pair p, each 0 or 1.
   * - 128 to 255
     - 0xA00 to 0xBFC
     - Page 0 phase steps. Word 128 + b/2 holds the step of even beam b in [15:0] and of odd beam b + 1 in
       [31:16].
   * - 256 to 383
     - 0xC00 to 0xDFC
     - Page 1 phase steps, word 256 + b/2, packed as page 0
   * - 384 to 447
     - 0xE00 to 0xEFC
     - Page 0 angle ranks. Word 384 + b/4 holds the rank of beam b in byte b mod 4, bits
       [8 × (b mod 4) + 7 : 8 × (b mod 4)].
   * - 448 to 511
     - 0xF00 to 0xFFC
     - Page 1 angle ranks, word 448 + b/4, packed as page 0

Reads of any word are always served. A write to words 0 to 127 gets ERROR unless IDLE is 1, and a write to a
page's steps or ranks gets ERROR while that page is busy. A refused write changes nothing. After a core reset
the contents are undefined. You then load the taps and both pages, write SHIFT and set RUN, in that order.

Wait states
~~~~~~~~~~~

CONTROL and BUS_STATUS answer with no wait states, except in the first two HCLK cycles after a bus reset
(see Resets). A core access crosses to ``clk_bp`` through a two-flop synchronizer, is served there, and
returns its acknowledgement through another two-flop synchronizer. The
ranges below are derived from these depths and the core's steps at the specified clock periods, allowing one
cycle of synchronizer resolution on each crossing. They count the HCLK cycles with ``HREADYOUT`` low in the
data phase.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Access
     - Alone
     - Directly after another core access
   * - ERROR decided on the bus side (size, alignment, unmapped, core in reset)
     - 1
     - 1
   * - Core register, OKAY
     - 5 to 7
     - 7 to 10
   * - Core register, ERROR
     - 6 to 8
     - 8 to 11
   * - Coefficient write, OKAY
     - 5 to 8
     - 6 to 11
   * - Coefficient write, ERROR
     - 6 to 9
     - 8 to 11
   * - Coefficient read
     - 7 to 10
     - 9 to 13

The second column is for an access that directly follows another core access that ended OKAY. It is longer
because a core access cannot start its handshake until the acknowledgement of the previous one has been seen
to fall. An ERROR response takes one HCLK cycle more than an OKAY one once the acknowledgement has arrived, so
the acknowledgement has one cycle longer to fall before the next access is sampled. One that directly follows
a core access that ended with ERROR, or starts one to four HCLK cycles after the previous core access ended,
therefore waits from the first column's least to the second column's most. Beam table reads can hold a granted
coefficient access back by up to 2 × LANES clk_mem cycles more. The longest possible wait, a coefficient read
just after another core access and behind a full run of table reads, is 20, 22, 25 and 27 HCLK cycles at 3, 4,
5 and 6 lanes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - A host access and a beam table read on coefficient port 0 in one clk_mem cycle
     - The table read goes first. The host access takes the next clk_mem cycle that the beamformer leaves free.
   * - A host read of a coefficient word that the engines use
     - OKAY with the word's contents. The order against the engines' reads is free, since reads change
       nothing.
   * - A host write to the taps while IDLE is 0
     - ERROR, not performed
   * - A host write to a busy page
     - ERROR, not performed. A page that is not busy is used by no sample in the beamformer, so a write to it
       cannot meet a table read of it.
   * - A PAGE_SWITCH write and ``stave_period`` transfers
     - The switch takes effect at the first ``stave_period`` transfer written to the history after the core
       has performed the write, and that transfer's ping is the first to use the new page. Every
       ``stave_period`` accepted after the write's OKAY qualifies. For one accepted while the write is in
       progress the order is free. SWITCH_PENDING reads 1 from the write until the switch, and then
       ACTIVE_PAGE changes and PAGE_SWITCHED sets. A dropped ``stave_period`` switches nothing.
   * - A PAGE_SWITCH write of 1 while a switch is pending
     - ERROR, and the pending switch is unchanged
   * - A SHIFT write while IDLE is 0
     - ERROR, not performed
   * - Two beams of one page with the same rank
     - The later beam in beam order is written last and is the one sent at that rank. A rank that no beam maps
       to is sent with whatever the merge buffer half held before (the sample two earlier, or undefined
       contents after a reset).
   * - An ingest transfer and the filter on one history slot
     - The transfer waits in the holding register with ``stave_ready`` low until the filter, working on the
       previous sample, has finished that stave index. No unread history is overwritten.
   * - ``beam_ready`` held low
     - The merger stalls. Once both merge buffer halves are full the beamformer waits, then the filter, and
       finally ingest holds a transfer with ``stave_ready`` low. No data is lost.
   * - ``beam_ready`` held low while the beam with index 255 is offered (release 1.2)
     - SAMPLE_SENT and SAMPLES_SENT wait for the transfer, however long the stall, and move one ``clk_bp`` edge
       after it.
   * - ``beam_ready`` low for 1,024 waiting cycles, in one stall or several without an empty output between
       them (release 2.1)
     - OUTPUT_STALL sets one ``clk_bp`` edge after the 1,024th waiting cycle is registered. Transfers between
       the waits hold the count, and only an empty output clears it.
   * - A write of 1 to an IRQ_STATUS bit and a new event for it in the same cycle
     - The bit stays set. For SAMPLE_SENT (release 1.2) the clearing write meets the event when the core
       performs it at the ``clk_bp`` edge after the transfer of the beam with index 255. For OUTPUT_STALL
       (release 2.1) it meets the set when the core performs it at edge T + 1, where edge T registered the
       1,024th waiting cycle.
   * - RUN cleared while a sample is open
     - The open sample completes as its remaining staves arrive, or closes as invalid at the next start, which
       is dropped. IDLE stays 0 until then. All closed samples are sent. A transfer that would open a sample
       after RUN has reached ingest is dropped and ingest loses synchronization. Whether a transfer accepted
       within a few clk_bp cycles of the write is dropped is free.
   * - RUN set and a ``stave_period`` transfer
     - A ``stave_period`` accepted after RUN has reached ingest synchronizes it. One accepted within a few
       clk_bp cycles of the write may be dropped.
   * - A read of INDEX_ERRORS, PING_COUNT, SAMPLES_SENT (release 1.2), IRQ_STATUS or CORE_STATUS while it
       changes
     - The value of one clk_bp cycle between the request reaching the core and its acknowledgement. The order
       against transfers in that window is free.

Resets
------

``rst_bp_n`` (the core reset) and ``HRESETn`` (the bus reset) may each be asserted alone, at any time. Edges
are counted from the first rising edge of the named clock after the reset input changes. Where that change
falls within a synchronizer's resolution window, each step below can come one edge later.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While ``rst_bp_n`` is low
     - After ``rst_bp_n`` rises
   * - Stave ingest
     - ``stave_ready`` falls at once and stays low. No transfer is accepted. ``clk_fe_out`` finishes its high
       phase and stays low.
     - After a reset of at least four ``clk_bp`` cycles, ``clk_fe_out`` rises again at the third ``clk_bp``
       edge. For every core reset, counting the first ``clk_fe_out`` rising edge after ``rst_bp_n`` rises as
       the first, ``stave_ready`` rises at the third, so the first transfer can be taken at the fourth.
       Transfers are then accepted and dropped until a ``stave_period`` arrives with RUN high, and RUN stays 0
       until you set it.
   * - Beam output
     - ``beam_valid`` falls at once. Beams not yet transferred are lost. In release 1.2 a sample cut by the
       reset is therefore never counted in SAMPLES_SENT and does not set SAMPLE_SENT. This holds even when its
       beam with index 255 was transferred at the last ``clk_bp`` edge before the reset. In release 2.1 the
       waiting count and the registered ``beam_valid`` and ``beam_ready`` clear, so a beam that was waiting
       when the reset fell adds nothing to a later count.
     - ``beam_valid`` stays low until a sample that opened after the reset reaches the output. In release 1.2
       SAMPLES_SENT starts at 0 and counts only samples that opened after the reset.
   * - AHB-Lite
     - CORE_RESET reads 1 from the data phase after the second HCLK edge. Core and coefficient accesses sampled
       from the third edge on get ERROR with one wait state. An access already waiting for the core ends with
       ERROR within five HCLK edges of the reset, unless its acknowledgement reached the bus first, when it
       completes normally (a read then returns the value read). RUN reads 0 from the data phase after the third
       HCLK edge, and CONTROL writes of RUN have no effect. CONTROL and BUS_STATUS work as usual.
     - CORE_RESET reads 0 from the data phase after the fourth HCLK edge. Core and coefficient accesses sampled
       up to the fourth edge get ERROR with one wait state, and from the fifth edge on are served. A coefficient
       access also waits until the core has seen the first clk_fe edge, about 13 ``clk_bp`` edges after release,
       which adds wait states to one sampled at the fifth to seventh HCLK edge. The core registers hold their
       reset values and the coefficient contents are undefined. In release 1.2 SAMPLES_SENT, SAMPLE_SENT and
       IRQ_ENABLE[2] are among them, at 0, and in release 2.1 OUTPUT_STALL and IRQ_ENABLE[3].
   * - ``irq``
     - Falls at the second HCLK edge, since IRQ_STATUS and IRQ_ENABLE clear
     - Follows IRQ_STATUS and IRQ_ENABLE

Bus reset
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - While ``HRESETn`` is low
     - After ``HRESETn`` rises
   * - AHB-Lite
     - ``HREADYOUT`` is 1, ``HRESP`` OKAY and ``HRDATA`` 0. RUN is cleared. The bus must keep ``HTRANS`` idle.
       A core access in progress is abandoned with no response. A write in progress may or may not be
       performed, and a read's result is discarded.
     - The bus logic leaves reset at the second HCLK edge. A transfer sampled at the first or second edge is
       held with ``HREADYOUT`` low and taken at the third edge as if sampled there, so a CONTROL or BUS_STATUS
       access sampled at the first edge ends at the fourth edge with two wait states, and one sampled at the
       second edge with one. A core access held this way adds its usual wait states from the third edge.
       Transfers sampled from the third edge on are served as usual. The bus reset does not clear
       CORE_RESET, which shows the core at once, so a CONTROL write of RUN sampled at the first edge sets RUN
       unless the core is in reset.
   * - Stave ingest
     - Unaffected until RUN's fall reaches the core. The open sample is completed, later samples are dropped
       and ingest loses synchronization.
     - Staves are dropped until a ``stave_period`` arrives with RUN set again.
   * - Beam output
     - All closed samples are still sent in full. In release 1.2 the bus reset leaves SAMPLES_SENT,
       SAMPLE_SENT and IRQ_ENABLE[2] as they are, except through a core write already in progress, which
       may or may not be performed, and these samples are counted and set SAMPLE_SENT as usual. In release
       2.1 it also leaves OUTPUT_STALL, IRQ_ENABLE[3] and the waiting count as they are, so a beam that waits
       through the bus reset keeps counting and can set OUTPUT_STALL during it.
     - Unaffected
   * - ``irq``
     - 0
     - Follows IRQ_STATUS and IRQ_ENABLE, which the bus reset does not change
