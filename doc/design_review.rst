Swath beam processor design review
==================================

The plan of ``swath_bp`` (its specification with the floorplan and clocking) was reviewed by reading the
requirements and the plan alone. Concrete cases were worked through it step by step: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A fault was kept only with a case that shows it. Rows 1 to 11 come from the first review
and rows 12 to 17 from a second review of the fixed plan. The specification and the interface document carry
all the fixes.

Rows 18 to 26 come from a review of the changed clock unit, in which the dividers take their run signal from a
synchronizer on the port clock and the clk_bp domain recovers the divider phase from a clk_fe toggle. That
review read the requirements and the changed sections of the specification (Clocks, Resets, Modes and scan)
alone, and worked core reset entry and exit at each divider phase, releases seen one edge apart by the two
synchronizers, the first divided edges after release, scan shift and test mode, and power-up from any divider
state edge by edge. Rows 20 and 21 concern the bus handshake, whose outcome the interface document already
states and which the change did not touch. Every run, assertion and check named for rows 18 to 26 passed in run
r08.

Rows 27 to 33 come from a review of ECO 1 of release 1.2, which read the requirements, the changed sections of
the interface document (beam output, AHB-Lite port, Registers, Requests that meet, Resets) and the plan in the
specification's section ECO 1 alone. It worked a clearing write meeting a set, a read of SAMPLES_SENT in the
cycle in which it moves, a core reset in mid-sample, a bus reset alone while samples drain, ``beam_ready`` held
low over beam 255, the first access after each reset, scan shift over the new flip-flops, the count's wrap, the
``irq`` level across its synchronizer, and the ECO flow against its [frozen] table. It also noted gaps that are
not faults: the driver's order of clearing and reading, the margin on the wrap time, and whether the LEF really
stays equal. The interface document now gives the handler's order and reads the count at least every 5 s, and
the rebuilt check compares the ECO's LEF with that of release 1.1. The tests that rows 27 to 33 name are those of
release 1.2, which its own commit runs. Revision B holds the change in its RTL, and its bench keeps every run and
check that the patch brought.

Rows 34 to 38 come from a review of the plan of revision B (release 2.0), the base layout with spare cells,
which read the requirements and the whole plan and worked metal-only ECO cases through the section Revision B
with spare cells. Rows 39 to 47 come from a second review of that section, which read the requirements, the
section, the plan's data in ``flow/spares.toml`` and the interface document's sections on the release 1.2
registers alone, and measured its cases on a placed and routed trial layout with the spares: an ECO the size of
ECO 1 in the sequencer, a register beside a macro read register, a spare flip-flop in a chain during shift, the
sign-off's logic checks on tied spares and on flip-flops that the RTL lacks, antennas, hold and fill of a
metal-only change, the grid and its bounds, and the spare clocks against the insertion margin. It also listed
gaps that are not faults, which the section Revision B with spare cells answers under Metal-only ECO.

Rows 48 to 54 come from a review of the plan of ECO 2 (release 2.1), the output stall interrupt made in metal
alone on revision B, which read the requirements and the plan with revision B's interface, sequencer and merger
RTL, spare list, pin list, functional constraints and reach table. Rows 55 to 60 come from a second review of the
section ECO 2 as written, which read the requirements, that section, the revision B rules on spares, the patch,
the cell map and the interface document, and worked its cases on the trial layout of run r13: slow bridges of
several duty cycles in a cycle simulation of the merger, a stall across a core reset and a bus reset, a clearing
write meeting a set, coefficient reads of 0x814 and 0x818 with both bits 3 set, scan shift and capture through the
used flip-flops, the gate map against the RTL in every state of its inputs, the margin, and the reach, load and
clock leaf of every tap and used flip-flop. It found the gate map equal to the RTL in every state it tried.

Rows 61 to 64 come from a review of the plan of revision C (release 3.0), the base layout that recovers power,
which read the requirements and the whole plan with the implemented design (specification, constraints, clock
tree, placement and routing scripts, clock gate wrapper and sign-off configuration) and the cells' Liberty at ss
and tt. Rows 65 to 72 come from a second review of the section Revision C, power recovery, which read the
requirements, that section and the sections Clock insertion and Modes and scan alone, with the cells' Liberty,
and worked a gate in front of a lane's result registers against the clk_bp insertion limit, hold at ff across a
gated and an ungated leaf, scan shift through a new gate, a clk_mem register reading a gated clk_bp group, a spare
flip-flop on a gated leaf, and a downsized cell on a path that then fails at ss. It found the gated registers
equal to the multiplexer form on every edge it worked, the first edge after each reset and after the lane gate
opens among them.

Bench runs are named as in the specification, section Testbench case files. The insertion and skew report is
``make clock-skew`` and the scan shift simulation ``make scan-shift``; both run in ``make signoff``, and the runs
that measured them are named in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The beam table could not change while pings ran. At 12 kHz the filter and beamformer passes of
       consecutive samples overlap through the whole 6,875-cycle stave period, so the sequencer never went idle
       and every table write was refused. Clearing RUN to write it cost about 9,000 cycles of drain and stalled
       ingest for two to three stave periods.
     - Serious
     - Two table pages of packed entries (16-bit phase step, 8-bit rank, phase start fixed at 0). You write the
       inactive page in free port 0 cycles and request a switch, which takes effect at the next
       ``stave_period``. Each sample carries its page.
     - page_switch
   * - 2
     - History from before the ping, or from a bad sample, reached the filter. With the valid mask kept as a
       live count, sample m of a ping took tap m + 1 from the previous ping once ingest of the next sample
       overlapped the filter. An index error left staves 12 to 39 of a slot holding the sample of 32 steps
       before, which the next 31 samples used unmasked. After a core reset, staves before the front end's
       resume point kept old or power-up contents.
     - Serious
     - A valid bit per history slot, cleared by reset, by ``stave_period`` for all other slots and by an index
       error for its slot. The filter latches the 32 bits when it starts a sample. After a core reset,
       ingest drops staves until ``stave_period``.
     - ping_history, core_reset
   * - 3
     - Read literally, the merge half release serialized the beamformer and the output. If the beamformer waits
       for the output to send the half it has just filled, a sample takes 4,096 + 512 cycles plus turnaround,
       about 4,640, against the 4,352 required at four lanes.
     - Minor
     - The beamformer may write a merge half once the output has sent that half's contents of sample n − 2.
     - workload (``bench_swath_cycles`` at most 3,532 at five lanes, 16,384/5 + 256)
   * - 4
     - A coefficient access during a core reset hung the bus. With ``rst_bp_n`` low the sequencer read as idle,
       the access started its handshake, the clk_bp synchronizer was held in reset and clk_mem had stopped, so
       ``HREADYOUT`` stayed low for the whole reset.
     - Serious
     - A core-reset status reaches the bus side and turns such accesses into ERROR. Either reset clears a
       handshake in flight. Row 15 refines the status path.
     - coeff_in_reset, core_reset
   * - 5
     - Reset synchronizers on the scan chains reset their domains during shift. A 0 shifted into the second
       stage of the clk_bp reset synchronizer drives the reset of every clk_bp flip-flop and clears the chains
       part way through a load.
     - Serious
     - In test mode each domain's reset comes straight from its port through a mux in the reset synchronizer.
     - Scan shift simulation through every chain with alternating, all-zero and all-one patterns
       (``make scan-shift``, in CI and in ``make signoff``)
   * - 6
     - Stopping the dividers asynchronously cut clock pulses short. ``rst_bp_n`` falling 0.3 ns after a clk_mem
       rise gave the macros a high pulse of about 0.5 ns, below their 0.978 ns minimum pulse width, and sent
       the same pulse to the front end.
     - Minor
     - The dividers stop only at the end of a full high phase and restart only after a full low phase. They are
       plain flip-flops off the chains.
     - clock_pulses, and the pulse assertions on the dividers in every run
   * - 7
     - Macros flush with the core edge lost their pins. Both macro types have signal pins on all four edges
       (port 0 bottom and left, port 1 top and right), so a history bank flush with the west edge loses
       ``clk0``, ``csb0`` and ``web0``, which sit 40 to 50 um up its left edge.
     - Serious
     - A pin-access channel of at least 25 um on every side, 60 um between macros, and width and height sums
       per region in the floorplan.
     - CI floorplan check (keep-outs, orientation), global route without overflow
   * - 8
     - Matching clk_bp to the divided trees used half of its insertion budget. Test mux 0.37 ns, divider clock
       to output 0.74 ns and two more cells put the divided roots 1.74 ns late. Padding clk_bp by as much left
       about 1.1 ns for a 2.2 mm trunk to the east edge, which no balanced tree meets at ss.
     - Serious
     - The dividers are clocked from the port ahead of the test mux, and the generated clocks sit on the test
       mux outputs. clk_bp is padded by the divider delay less about 0.4 ns, and the rest stays inside the
       0.6 ns skew window. Trunks are placed by script against a ns/mm budget.
     - Insertion and skew report at every corner (``make clock-skew``), with its table of crossing pairs and
       hold slack, in the run records from r03 on
   * - 9
     - The macro orientation rules could not all be met. Four sector banks in a row need 2,099 um of macros and
       gaps in an arm of 1,494 um. In a 2 × 2 stack one pair's write or read edge faces away from its logic,
       and the history banks' write and read edges lie on opposite sides.
     - Minor
     - 2 × 2 blocks whose upper row is mirrored (MX), so that all read edges face one middle channel with the
       read registers and, in the sector block, the crossbar. Writes use the side channels.
     - CI floorplan check of orientations
   * - 10
     - Gap: when LANES does not divide 64 or 256, the last round has idle lanes, and a lane past stave 63 would
       write stave 64 over stave 0.
     - Minor
     - Idle lanes in the last round write nothing.
     - Every bench run at LANES 3, 4, 5 and 6
   * - 11
     - Gap: the response to byte and halfword accesses and to unmapped addresses was not stated.
     - Minor
     - They get ERROR and have no effect, as do misaligned addresses.
     - bus_errors
   * - 12
     - A page still in use could be overwritten. At four lanes a switch to page 1 takes effect at the
       ``stave_period`` of a new ping while the last two samples of the old ping, which carry page 0, stay in
       the filter and beamformer for up to about 8,200 cycles. Page 0 was already inactive, so a host write to
       it was accepted at once and the beamformer of the older sample read the new steps and ranks in its later
       rounds.
     - Serious
     - A page is busy while the sequencer is not idle and the page is active, or a switch to it is pending, or
       a sample that has opened and not finished in the beamformer carries it. Writes to a busy page get ERROR,
       and CORE_STATUS shows PAGE0_BUSY and PAGE1_BUSY.
     - page_switch
   * - 13
     - A wrong index overwrote history that the filter had yet to read. At four lanes the filter of sample n is
       in group 1 and has finished staves 0 to 3, and ingest of sample n + 1 has written staves 0 to 2. Stave 3
       is lost and the next transfer carries index 40. The ready rule looked at the expected stave, 3, which
       was released, so stave 40 went into slot (n + 1) mod 32, which the filter still had to read as tap 31 of
       stave 40 for sample n.
     - Serious
     - A transfer waits in the holding register until the filter works on the previous sample and has released
       the transfer's index.
     - lost_stave
   * - 14
     - A core reset alone left the host's settings half applied. The host runs with page 1 active, SHIFT set
       and RUN 1. A core reset alone clears SHIFT and makes page 0 active while RUN stays 1, so the next
       ``stave_period`` restarts processing with no shift and the stale page 0 table, and nothing reports it.
       A host write cut by the reset also leaves its coefficient word undefined.
     - Serious
     - The core reset clears RUN and holds it at 0 until the reset has ended. Page 0 is active after it, and
       the coefficient contents are undefined, so you reload the taps and both pages, then SHIFT, before
       setting RUN.
     - core_reset
   * - 15
     - The raw core-reset status fed the bus response logic. ``rst_bp_n`` falls 0.1 ns before an HCLK edge while
       an access waits for its acknowledgement. The unsynchronized status reaches the state register and the
       response outputs at that edge, so one flip-flop can take it and another not, and ``HREADYOUT`` can rise
       with OKAY and data from a core in reset, or the state register can go metastable.
     - Serious
     - A reset synchronizer on HCLK captures the assertion and a two-flop synchronizer follows it. An access in
       flight keeps ``HREADYOUT`` low until the synchronized status arrives, and then gets ERROR.
     - coeff_in_reset
   * - 16
     - A lost stave 63 merged two samples. Stave 63 of sample n is lost, so the next transfer is stave 0 of
       sample n + 1 with 63 expected. It was stored at index 0 of the still open slot as an index error, so
       sample n did not close, the 64 staves of sample n + 1 landed in its slot, and one swath sample fewer came
       out of the ping.
     - Serious
     - An index below the expected one, or ``stave_period``, closes the open sample as invalid and opens the
       next slot. The invalid sample is still processed and gives 256 beams.
     - lost_stave
   * - 17
     - The clock pins could not be reached. They were planned on the notch's east edge next to the inner
       corner, but the receive front end fills the notch, so the pins abut the front end and the SoC's clock
       would have to cross that block to reach them.
     - Serious
     - ``clk_bp`` and ``scan_clk`` enter on the south edge directly below the clock unit, near the inner
       corner's x. The 1.35 mm run from the pin to the unit is now part of the insertion budget, which leaves
       clk_bp 0.11 ns of margin (derived).
     - CI floorplan check (pin sides), insertion and skew report (``make clock-skew``)
   * - 18
     - A short core reset shortened the clk_fe low phase, as the changed plan was written. ``rst_bp_n`` low
       across one or two ``clk_bp`` port edges stops the dividers from state 10 into 00, and with only the two
       dividers and their run synchronizer the group cannot tell that clk_fe fell one edge ago rather than two,
       so it restarts after one low cycle and sends a 36.4 ns clk_fe period to the front end.
     - Serious
     - The plan now names the third divider flip-flop, which records that clk_fe was low in the previous cycle,
       and the divider group has five flip-flops. The dividers leave 00 only when it is set. The RTL had kept
       it from the first clock unit.
     - clock_pulses (pulses of 0.5 to 9 ``clk_bp`` cycles at four phases), the pulse assertions on the dividers
       and the forwarded clock monitor in every run
   * - 19
     - Read literally, the scan exclusion put the new run synchronizer on a chain. Only "the dividers" were
       named as left off, but the run synchronizer is clocked from the ``clk_bp`` port, which is held low in
       shift, so its chain would not shift.
     - Serious
     - The plan names the whole divider group (five flip-flops) as off the chains. Scan replacement leaves every
       flip-flop on the port clock as it is.
     - Scan shift simulation through every chain (``make scan-shift``), CI floorplan check (plain flip-flops only
       on the port clock)
   * - 20
     - An access waiting for the core when ``rst_bp_n`` asserts could, in one reading, hold ``HREADYOUT`` low for
       the whole reset and then be performed after it, leaving SHIFT at a written value.
     - Serious in that reading
     - None needed. The interface document, section Resets, states that such an access ends with ERROR within
       five HCLK edges unless its acknowledgement was already on the bus side, and that the core registers
       hold their reset values. The handshake is four-phase, with request and acknowledge low at reset.
     - core_reset (access in flight at the reset, accesses during it and in the first cycle after it)
   * - 21
     - A bus reset alone during a core access could, in one reading, perform the access with cleared address or
       data.
     - Serious in that reading
     - None needed. The interface document, section Resets, states that a write in progress at a bus reset may
       or may not be performed and a read's result is discarded.
     - bus_reset
   * - 22
     - Read literally, the first write window after the phase locks would rise at a clk_mem rising edge.
     - Minor
     - The plan now says that ``write_window`` loads ``bp_phase[1]``, so it moves only at clk_mem falling edges,
       and the partial clk_fe cycle at lock has no window. The RTL built it so.
     - Assertion in ``clock_reset`` that the window never moves at a clk_mem rising edge, in every run
   * - 23
     - The phase counter needs a flag to tell waiting from running, since 00 occurs in both. A counter that
       counts only when not at 00 sticks there and gives the macros half their request slots.
     - Minor
     - The plan names ``phase_valid``, cleared by the clk_bp domain reset and set at the first seen clk_fe
       edge. The counter counts only while it is set.
     - Assertions in ``clock_reset``: the recovered phase equals the dividers in every cycle once valid, and it
       stays at 00 with the window closed before
   * - 24
     - Leaving test mode with ``rst_bp_n`` high lets the phase logic run from scan data and load requests at
       clk_mem rising edges, and a divided root that switches back from ``scan_clk`` can give a short pulse.
     - Minor
     - The plan gives the exit sequence: leave test mode with both resets low, hold ``rst_bp_n`` low for at
       least four ``clk_bp`` cycles with the clock running, and reload the coefficient macro.
     - The RTL shift simulation (``make shift-assertions``, in CI) enters and leaves test mode four times by
       that sequence with every assertion on, and fails when it leaves with the resets high.
   * - 25
     - Read literally, the crossing rule failed for ingest's writes to the history macros, whose address and
       data change at every clk_fe rising edge, which is also a clk_mem rising edge.
     - Minor
     - The plan now allows a signal that a qualifier disables at the shared edge, and says that the window
       qualifies the history port's chip select, write enable and clock gate enable together, as the RTL does.
     - ping_history and every run against the model, the assertion that the window never moves at a clk_mem
       rising edge
   * - 26
     - A core reset pulse that no ``clk_bp`` port edge samples resets every domain but leaves the dividers and
       ``clk_fe_out`` running, which the reset table contradicted.
     - Minor
     - The reset table now says so, and gives four ``clk_bp`` cycles as the least pulse that stops
       ``clk_fe_out`` after its last full pulse. The phase recovers at the next clk_fe edge after the domains
       run.
     - clock_pulses (pulses of half a cycle), the phase assertions in ``clock_reset``
   * - 27
     - The ECO flow had no timing repair. A new flip-flop in a chain after a neighbour on another leaf net, or a
       new cone with long unbuffered wires, can fail hold at ff or setup at ss with no step to fix it.
     - Serious
     - The routing stage extracts the routed ECO and repairs slew, load, setup and hold with every start cell
       and untouched net held, then legalizes and routes the repair's cells. A new flip-flop goes in front of
       a scan flip-flop on its own leaf net where it can.
     - Timing of the ECO's sign-off (slack in both modes at ss, tt and ff) and the final stage's report
   * - 28
     - The size goals counted only new gates with no equal in the frozen netlist, while the flow copies whole
       cones and sweeps the old ones, so the measured cells_added would break a goal set that way.
     - Serious
     - The goals count whole cones from the netlists before the layout: 298 cone gates and 18 flip-flops plus
       one repair buffer per gate and 5% (at most 650 added), and the 247 gates of the frozen cones plus one
       buffer in four (at most 310 removed).
     - The goals check of the ECO's sign-off
   * - 29
     - Each of the 16 counter flip-flops could pick the same leaf net, which gains 16 sinks with no permitted
       repair under a kept clock tree.
     - Serious
     - A new flip-flop takes the nearest register's leaf net only while that net stays within the largest sink
       count of the frozen tree (30 sinks).
     - ``make eco-checks``, insertion and skew at ss, tt and ff with the new sinks
   * - 30
     - The start database is filled, so placing new cells with every start cell locked finds no free site.
     - Minor
     - The placement stage takes out fill and decoupling cells, and the final stage fills again. The [frozen]
       placement check does not count fill.
     - The frozen check of the ECO's sign-off
   * - 31
     - "``irq`` is the OR of IRQ_STATUS and IRQ_ENABLE", read literally, raises ``irq`` on an enable alone.
     - Minor
     - The interface document says that ``irq`` is high when a bit is set in both.
     - Patched bench: bus_errors (SAMPLE_SENT with its enable alone raises ``irq``, and masking or clearing it
       drops ``irq``) and the end check of every run that ``irq`` is the OR over the bits of IRQ_STATUS AND
       IRQ_ENABLE
   * - 32
     - A clearing write whose request is already in the core when the bus reset falls still clears
       SAMPLE_SENT, which "the bus reset leaves it as it is" denied.
     - Minor
     - The bus reset table now excepts a core write already in progress, which may or may not be performed.
     - Patched bench: bus_reset keeps IRQ_ENABLE and the count across a bus reset with no write in flight
   * - 33
     - The plan changed the testbench in place, so the sign-off of release 1.1 would no longer check the
       ERROR response at 0x05C.
     - Minor
     - The RTL, model and bench changes are the patch in ``eco/``, applied to a copy. The frozen bench keeps
       0x05C among its unmapped addresses, and the patched bench uses 0x060.
     - bus_errors in both benches, which CI runs on the frozen sources and on the patched copy
   * - 34
     - Ties on li1 make every spare a base-layer change. A ``nand2_2`` whose inputs are tied to ``conb_1`` by an
       li1 strap can only be freed by cutting li1, which is a base layer.
     - Serious
     - Every spare input is tied through a routed net on met1 and above, with no li1 wiring outside the cells.
     - ``make spare-check`` (li1 item), and its bad input ``li1_tie`` (``make spare-bad-inputs``)
   * - 35
     - Slew, not wire delay, limits how far a spare can reach. An ``xor2_2`` 250 um from its load drives about
       54 fF of met3 and a D pin, about 1.0 ns of transition at ss against the 0.5 ns limit, while its wire delay
       is about 1 ps. No spare can be resized.
     - Serious
     - Each type's reach comes from the 0.5 ns transition at ss with its own drive (``scripts/spare_reach.py``),
       and every group holds three ``buf_4``.
     - The reach table of the specification and the reach items of ``make spare-check``
   * - 36
     - One group per control unit cannot carry an ECO the size of ECO 1: 18 clk_bp flip-flops and a 16-bit
       increment would take 16 groups, about 1 mm2 of rows, and leave bits 300 to 800 um away.
     - Serious
     - A control cluster beside the sequencer sized on ECO 1. The check measures the 18th nearest clk_bp
       flip-flop and the 16th nearest of each gate type from the sequencer.
     - ``make spare-check`` (unit items)
   * - 37
     - Ungated spare flip-flops far out in the lane fields eat the clk_bp insertion margin: a group at the far
       end of the arm needs a second trunk stage, which moved the latest clk_bp end to 3.501 ns in run r08.
     - Serious
     - clk_bp spares only where ungated clk_bp registers are dense, on an ungated leaf, or inside a lane's
       register field on that lane's gated leaf. Other groups have no flip-flops.
     - ``make clock-skew`` at ss, tt and ff with the spares among the sinks, and the clock items of
       ``make spare-check``
   * - 38
     - No spare flip-flop on clk_mem. A register beside a macro read register would need a clk_bp spare moved
       onto a clk_mem leaf, which changes the tree's sinks and makes its chain cross trees without a lockup latch.
     - Minor
     - Two spare flip-flops at each of six clk_mem register clusters, on clk_mem, in that tree's chain segment.
     - ``make scan-shift`` and the mem items of ``make spare-check``
   * - 39
     - Cells in the channels and strips beside the macros lay beyond every group's reach. On the trial layout
       241 cells were more than 410 um from a ``buf_4``, the worst 873 um, among them the clock gate of
       history_0's port 0.
     - Serious
     - After the grid, the row point or cell farthest from any group gets a group of gates at the nearest row,
       channels included, until every one lies within 300 um, so that legalization and later cells stay within
       the 410 um of a ``buf_4``.
     - The group distance item of ``make spare-check``, and its bad input ``removed_group``
   * - 40
     - The clk_bp insertion margin that the clock rules rely on did not exist on the trial layout: clk_bp
       reached 3.726 ns at ss (limit 3.5), with the beam lane trees the latest. A layout without spares gave
       3.490 ns, so the spares were not the only cause.
     - Serious
     - The sequencer is held above the coefficient macro, where release 1.1 placed it, clk_bp register groups
       stay within 900 um, the clk_bp regions start behind the root buffer so that the mux drives only the lane
       branches, and lane spares stand only inside the middle 80% of their lane's registers.
     - ``make clock-skew`` at ss, tt and ff in the run of record
   * - 41
     - The sequencer cluster sized on the increment alone cannot carry ECO 1: its read-back, the set and clear
       of the status bit, the enable and the ``irq`` OR need about 22 ``mux2_2`` and 17 ``and2_2`` against 16
       each, and inverters, OR and NAND gates it lacked. The read data registers stood 470 to 590 um from it.
     - Serious
     - The sequencer cluster holds 24 ``mux2_2``, 20 ``and2_2`` and four each of ``inv_2``, ``or2_2`` and
       ``nand2_2``, and a read cluster of 41 cells stands beside the sequencer's bus read data registers.
     - The counts and unit items of ``make spare-check``
   * - 42
     - The reach of a spare flip-flop's Q was overstated: Q already drives the next scan input and up to 73 um
       of chain wire, which leaves 145 um of reach, not 225 um.
     - Minor
     - The readiness bound of ``sdfrtp_2`` is 145 um.
     - The unit items of ``make spare-check``
   * - 43
     - A [frozen] except list applies to every kept item, so a spare flip-flop excepted for a move of leaf would
       also escape the placement and base-layer checks.
     - Minor
     - The specification keeps clock_tree for a metal-only ECO and allows no leaf move. An ECO's goals hold
       cells_added, cells_removed, cells_resized and cells_moved at 0.
     - The [frozen] table and goals of the next ECO's sign-off configuration
   * - 44
     - A spare flip-flop moved to another clock tree leaves its chain changing trees without a lockup latch,
       which metal alone cannot add.
     - Minor
     - A spare flip-flop is used only on its own tree. One that must leave the chain is unstitched in the same
       ECO (its predecessor's Q to its successor's scan input).
     - ``make scan-shift`` on the ECO's netlist
   * - 45
     - The clk_mem spare flip-flops came with no gates or buffers, while the macro read registers they would
       copy hold their data with an enable, and some read registers stood 366 to 406 um from them.
     - Minor
     - Each clk_mem and clk_fe cluster also holds two ``buf_4``, a ``mux2_2`` and an ``and2_2``, and the grid and
       gap groups stand within 300 um of every cell.
     - The counts items of ``make spare-check``
   * - 46
     - The specification's text and ``flow/spares.toml`` disagreed: the text asked for half a tile of free rows
       where the data gave a quarter, and the check's window, free-track and leaf bounds had no reason given.
     - Minor
     - The specification gives every value of the data file with its reason.
     - Reading the section against ``flow/spares.toml``
   * - 47
     - The sequencer cluster's flip-flops form leaves of their own (11 of 13 sinks on one leaf), against the
       rule that a spare joins a branch built for its neighbours.
     - Minor
     - The rule now reads that a spare joins its neighbours' branch. A leaf mostly of spares costs a leaf
       buffer and no insertion, since the sequencer's leaves are early.
     - ``make clock-skew`` and the seq clock item of ``make spare-check``
   * - 48
     - A count of unbroken waiting missed a slow bridge. A bridge that raises ``beam_ready`` once in every 1,000
       cycles clears such a count at 999 or less, so OUTPUT_STALL never set, while the backlog reached ingest.
     - Serious
     - The count adds waiting cycles, holds in transfer cycles and clears only while ``beam_valid`` is low, with
       both port signals registered.
     - bus_errors (one ready cycle in 1,000; 1,023 and 1,024 waiting cycles; ``beam_valid`` low clears),
       backpressure (OUTPUT_STALL before ``stave_ready`` falls)
   * - 49
     - Revision B's dont_touch stopped every planned edit. The spare gates, ties and tie nets are dont_touch in
       the final database, which refuses to connect or disconnect a pin of such an instance or net.
     - Serious
     - The connect stage frees each used spare and each tie net it cuts, edits, and sets dont_touch again on the
       tie nets and the used gates.
     - The ECO's connect stage (run r13), and the dont_touch items of ``make spare-check`` on the ECO layout
   * - 50
     - The readiness check failed on the ECO layout. With 12 of the sequencer cluster's flip-flops used, the 18th
       nearest clk_bp spare flip-flop stood about 240 um away against 145 um, and every used input failed the
       tie item.
     - Minor
     - On the ECO layout the check reads the cell map and revision B's spare list. Used spares are held to the
       map, counts are the plan's less the used cells, and each reach rank is lowered by the used cells of its
       type within the bound.
     - ``make spare-check`` on the ECO layout, and its two ECO bad inputs (an unused input moved off its tie, a
       used gate's unmapped input moved)
   * - 51
     - Four or five ``buf_4`` could not carry a signal 1.3 mm. Groups stand 250 um apart and a ``buf_4`` reaches
       410 um, so each hop reaches only the next group.
     - Minor
     - Five ``buf_4`` for each port signal, one in each of g54, g51, g50, g49 and g48, and a sixth in the cluster
       for the fan-out of valid.
     - The electrical check of the ECO's sign-off, and the ECO stage's slew list
   * - 52
     - The hold premise for ``beam_ready`` was wrong. The port budget counts from the mean clk_bp arrival, so at
       ff a port register near the pin sees only the spread of clk_bp arrivals against its hold.
     - Minor
     - The tap is the input buffer's output, hold is timed at ff, and a spare ``buf_4`` of g54 delays
       ``beam_ready`` to its register, since the trial met hold there by only 22 ps.
     - Hold at ff of the ECO's sign-off, with the port registers' paths in the run record
   * - 53
     - The read-back of bit 3 could corrupt coefficient reads. The read data register loads register or
       coefficient data, both indexed by ``host_address[4:2]``, so a term joined after that select set bit 3 of a
       read of coefficient word 0x814 or 0x818.
     - Minor
     - The term is qualified by the register load term (idle, a new request, a register address).
     - bus_errors (reads of 0x814 and 0x818 with both bits 3 set)
   * - 54
     - The project's equivalence job deleted the used spare flip-flops. Its netlist copy dropped every spare
       flip-flop, so the proof would fail against the patched RTL and pass against revision B's.
     - Minor
     - The copy drops only the unused spare flip-flops, taken from the used marks of the spare list.
     - ``make eco-equivalence``: passes against the patched RTL and fails against revision B's RTL (run r13)
   * - 55
     - A bridge that keeps up with the stave rate still set OUTPUT_STALL in every sample. Within a sample the
       output queue never empties, so each beam adds its waiting cycles, and at six cycles a beam 256 beams make
       1,280, while the interface document said the bit stays clear while the bridge keeps up.
     - Serious
     - The count keeps the plan's definition, which row 48 asks for. The specification and the interface
       document now say what the bit means: it warns of a bridge slower than one beam in four cycles, and a
       driver tells a lasting stall from a slow bridge by clearing it and reading it again.
     - bus_errors (four samples at one beam in 6 cycles set the bit in each and leave on time, four at one
       beam in 4 cycles set nothing)
   * - 56
     - Tapped nets broke the load bound of revision B's reach model. With the maximum wire capacitance,
       ``host_address[2]``, ``[3]`` and ``[4]``, ``beam_valid`` before its output buffer and the hold term of
       IRQ_ENABLE stood over their drivers' largest load, and the plan gave slews for two of them alone.
     - Minor
     - The ECO's route stage lists the worst transition of every changed net at ss and stops on any limit. The
       worst were 0.459 ns (IRQ_ENABLE hold term) and 0.457 ns (``host_address[2]``) against 0.5 ns.
     - The route stage's slew list and the electrical check of the ECO's sign-off
   * - 57
     - The margin ignored the time a sample takes to leave. A hold that starts just before beam 255 leaves about
       510 cycles less, 5,940 at the fastest sustained rate, not the 6,400 stated.
     - Minor
     - The specification derives the bound with the hold at the last beam: at least 5,900 cycles.
     - backpressure (cycles from the hold to the set and to the lasting fall of ``stave_ready``)
   * - 58
     - The readiness rule was undefined where an ECO uses all spares of a type within reach, as it does the
       sequencer cluster's 20 ``and2_2``.
     - Minor
     - The item then says that the type is used up near that unit and measures nothing, and the counts still
       hold every unused spare.
     - ``make spare-check`` on the ECO layout
   * - 59
     - The interface document said a bridge ready one cycle in 1,000 sets OUTPUT_STALL in its second wait. When
       ``beam_valid`` rises fewer than 25 cycles before a ready cycle, it sets in the third.
     - Minor
     - The document says by the third wait at the latest.
     - bus_errors (a first wait of one cycle, then two of 999: 1,023 waiting cycles leave the bit clear and
       1,024 set it, with ``irq`` timed)
   * - 60
     - The plan said ``beam_ready_seen`` stands next to the pin. It stands about 300 um away, and as a port
       register its leaf now counts in the sign-off's clock arrival items.
     - Minor
     - The specification gives the distance, and the run record gives the hold slack at ff and the arrival.
     - The slack and clocks checks of the ECO's sign-off (run r14)
   * - 61
     - A gate behind a lane gate breaks clk_bp insertion. The filter lanes' result registers sit behind the lane
       gates at the latest clk_bp ends, 3.378 ns at ss, and a second gate in series (0.48 to 0.58 ns at that
       load) would move them to 3.53 to 3.63 ns. The tree stage built trees only from lane roots and trunk
       ends, so the new gate's output would have had none.
     - Serious
     - No gate stands behind another. A group gate stands beside its lane's gate on the lane's branch, takes the
       lane's enable with the group's, and gets a root buffer and a tree of its own.
     - ``make clock-skew`` at ss, tt and ff on every trial layout with group gates, and the sign-off's clocks
       items
   * - 62
     - Gated port registers fail the clock arrival window. The bus side's request registers load only when a
       core access starts, so a duty rule picks them, but on HCLK's plain tree the gate's output net would have
       no tree and about 0.8 ns of slew at ss, and the registers would leave the window about the domain's mean.
       ``beam_ping`` on clk_bp fails the same way.
     - Serious
     - Registers on a port path (beam output, AHB, ingest, ``irq``) stay on ungated leaves.
     - The sign-off's clocks and electrical items on every trial layout
   * - 63
     - The 100.0 mW goal was not shown to be reachable. The four levers' lower bounds add to 6.0 mW of the
       8.56 mW needed, the trunks cannot shrink, and undoing a 1.7% area sizing returns about 1 mW.
     - Serious
     - Each lever keeps its estimate with its basis, the analysis replaces the estimates with measured shares
       before any recovery, and a miss after three different, well-founded attempts is listed with its best
       figure and what limits it.
     - The analysis record's table of levers, and the release run's ``power_mw``
   * - 64
     - Clock gates inferred by synthesis would not stand behind the wrapper that the requirements ask for.
     - Minor
     - Gates are instantiated in the RTL through ``clock_gate``, and synthesis infers none.
     - The sign-off's structure and rtl checks, and the count of clock gate cells in the netlist against the RTL's
       instances
   * - 65
     - Gates outside a lane have no clock structure. The merger's and sequencer's enable registers hang on
       clk_bp register clusters with no lane gate, and a gate at a cluster's trunk end with its own root buffer
       adds about 0.37 ns at ss, past 3.5 ns for a cluster end later than 3.13 ns.
     - Serious
     - Group gates stand only inside the lanes. The merger's and sequencer's enable registers keep their
       multiplexers, and their measured share is listed among the levers.
     - The analysis record's list of enable groups with their duty and power
   * - 66
     - Nothing checks the change from a multiplexer to a gate. The equivalence job compares the gated netlist
       with revision C's RTL, which already holds the gates, so a group enable that misses a load term of
       release 2.1's RTL would pass it.
     - Serious
     - Each gated lane of revision C is proved equal to release 2.1's lane with its load multiplexers, cycle by
       cycle, with the gate modelled as a latch and an AND.
     - The lane gate proof (``make gate-proof``, in CI), which fails on a copy whose group enable lacks the lane
       enable
   * - 67
     - The budget counted from release 2.1's base, which lacks the folded logic, and the levers' lower ends added
       to less than the cut.
     - Serious
     - The folded base with no power change was measured first (108.79 mW, run r15), and the needed cut is
       8.79 mW. Only eligible registers are counted, and a shortfall is a listed miss with its best figure.
     - Run r15's power split, and the release run's ``power_mw``
   * - 68
     - The recovery step stopped at the limit, not at the repair margin, so a later repair with a margin sized
       the same cells up again, and downsized cells changed footprints whose nets were read before rerouting.
     - Serious
     - The recovery runs after the last timing repair of the final routing stage, keeps 0.1 ns of setup slack at
       ss, repairs hold behind it, and its nets are rerouted and extracted again before any figure is read. A
       recovery that costs a limit is taken back.
     - The trial record of the recovery with setup at ss, hold at ff and slew after it
   * - 69
     - A gate makes the four-state simulation optimistic. An unknown enable turns the gated clock from 0 to
       unknown, which the simulator takes as a rising edge, so a register loads a known value where the
       multiplexer form stayed unknown.
     - Minor
     - A check of its own asserts that every clock gate's enable and test enable are known at each rising edge
       of its clock after its domain's reset ends.
     - The gate enable check on every bench run, which fails on a copy with an enable register left unreset
   * - 70
     - The gating check was not part of choosing a group. The gate sees its clock about one tree earlier than
       its registers, 1.2 to 1.7 ns at ss, and the AND with the lane enable adds 0.25 to 0.31 ns.
     - Minor
     - Every group enable is the lane's enable ANDed with a load signal, one or two gates from registers, with
       about 9 ns of budget, and the gating checks are read at ss on every trial.
     - The sign-off's slack check (gating checks included) on every trial
   * - 71
     - A group tree built like its lane's has no pad that the balance stage could take away, and routing adds up
       to 0.4 ns unevenly.
     - Minor
     - A group has fewer sinks than its lane, so its tree is shallower, and the balance stage pads it to the
       latest end. The tree builder's slew aim went from 0.15 to 0.2 ns at ss, which made every lane and group
       tree shallower, since one lane tree of five levels had come to 3.75 ns.
     - ``make clock-skew`` at ss on every trial, and the latest clk_bp end of the release run against 3.5 ns
   * - 72
     - The gate's cost is not fixed. A sdlclkp_2 costs about 3.2 uW in every cycle at tt, and while open it adds
       its output, the root buffer and the root net, so a small group at a high duty loses power.
     - Minor
     - Groups are chosen with the cost 3.24 uW plus the duty times the open cost, from the measured duty.
     - The analysis record's table of enable groups with the cost of each gate
