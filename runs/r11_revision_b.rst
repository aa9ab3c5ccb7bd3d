Runs r11 and r12: revision B with spare cells (release 2.0)
============================================================

Revision B folds ECO 1 into the RTL and adds the spare stage of the specification's section Revision B with
spare cells. Run r11 is the development of the spare stage and of the flow changes that came with it, each trial
a whole flow to GDS in a build folder of its own, judged at the routed clock plan, the global route and the
readiness check. Run r12 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of a2ef9ab, followed by
``signoff run signoff/swath_bp.toml --release`` on the same layout.

What the sign-off made of the spares
------------------------------------

The first placed and routed trial carried 1,252 spares (66 grid groups, the first sequencer and bus clusters and
the divided-clock flip-flops), with no entry for them in the configuration. A sign-off run of its logic, layout
and timing groups (``--only equiv,rtl,structure,crossings,placement,electrical,slack,clocks``) passed all eight:
structure takes a tied gate with an open output as no fault, equiv and rtl compare with ``scan_en`` and
``test_mode`` at 0, where a spare flip-flop's Q reaches only the next flop's scan input, and crossings finds no
path through them. So the configuration has no entry for the spares. The project's own equivalence job in CI did
not pass: the netlist paired register by register left the 100 spare flip-flops without partner, and the job
ended without a proof. Its netlist copy now drops them and ties their Q low, as it bridges the lockup latches,
and the proof passes (``tools/README.rst``).

Trials
------

The first column names what changed from the trial before. The clk_bp range is that of the routed clock plan at
ss before the balance stage, which adds pads on early ends only; the route check's overflow is that of the global
route before the tree.

.. list-table::
   :header-rows: 1
   :widths: 34 10 18 38

   * - Trial
     - Overflow
     - clk_bp at ss (ns)
     - Latest end, cause and fix
   * - Folded RTL, no spares
     - 4
     - 
     - The route check stopped. The ping sequencer, whose bus read path now carries the status and count, moved
       360 um east into the beam lanes' field, and the column between the clock unit and the coefficient macro
       crowded (three gcell edges over the met2 reserve at the macro's northwest corner)
   * - First spares: 66 groups, lane spares wherever 20 lane registers lay within 125 um
     - 3
     - 3.217 to 3.726
     - Beam lane 2, 0.24 ns later at the tree stage than without spares. Run past the route check for the
       trial alone
   * - The same without spares
     - 4
     - 3.168 to 3.490
     - The folded RTL alone already took 0.11 ns of the margin of release 1.2
   * - The sequencer held in a region above the coefficient macro, where release 1.1 placed it
     - 0
     - 2.962 to 3.621
     - clk_bp region 0, 147 registers over 2.0 mm, 3.34 ns at the tree stage. clk_bp groups now stay within
       900 um as the divided clocks' groups do (16 groups)
   * - Sequencer and read clusters sized on ECO 1, gap groups from the placed cells
     - 0
     - 2.974 to 3.537
     - Filter lane 2
   * - Lane spares only inside the middle 80% of their lane's registers
     - 0
     - 2.961 to 3.540
     - Filter lane 4. Without spares the same flow gave 2.936 to 3.461. The test mux drove 15 early branches
       and the root buffer, four of them the long clk_bp regions
   * - Gap groups from every row point, clk_bp regions behind the root buffer
     - 0
     - 2.976 to 3.419
     - Filter lane 1. The mux drives only the ten lane branches and the root buffer
   * - The same without lane spares
     - 0
     - 2.980 to 3.504
     - Filter lane 1; the lane spares were not the cause
   * - The same with sdlclkp_4 lane gates
     - 0
     - 2.986 to 3.418
     - No gain. Not kept
   * - The same with a slew aim of 0.12 ns
     - 0
     - 2.965 to 3.510
     - Deeper trees. Not kept
   * - The same with non-default rules on every tree level
     - 0
     - 2.979 to 3.413
     - No gain. Not kept
   * - The sequencer's clusters inside its region
     - 0
     - 2.958 to 3.395
     - Filter lane 4. The readiness check found the sequencer cluster 100 um above the region, where detailed
       placement had pushed it, since spares were no members of the region's group. They now join it. After
       the balance stage 3.050 to 3.396 ns, 18 ps over release 1.2. The scan enable check in CI then failed: one
       leaf buffer at 0.52 ns against 0.5 after legalization
   * - A second placement repair after legalization
     - 0
     - 2.964 to 3.373
     - Beam lane 1. It mended the scan enable leaf (12 cells resized, 39 buffers), and after the balance stage
       clk_bp came to 2.987 to 3.376 ns at ss. This is the flow of run r12

The latest ends of every trial are lane trees of about 350 (beam) or 710 (filter) sinks spread over 0.6 to 0.9 mm
each, which start at the test mux and are not padded. On the path to the latest register of filter lane 1 in the
trial with the clk_bp regions behind the root buffer, the port, pin buffer and test mux took 1.10 ns, the lane's
trunk buffer 0.42 ns, the lane gate 0.35 ns, its root buffer 0.39 ns and the tree's four levels 0.98 ns (plain
timing of the routed wires, without the 5% derate). Three trials aimed at those stages (a larger gate, a lower
slew aim, wider spacing on every tree level) gained nothing, and the lane ends moved by 20 to 40 ps from one
trial to the next with small changes elsewhere. The margin of release 1.2 is therefore kept by the layout of
record, not by a structural gain over release 1.2.

Readiness
---------

The readiness check was first run on a trial without the gap groups, in the review of the plan. 241 cells lay more
than 410 um from a ``buf_4``, the worst 873 um in the strip below history_0, where the clock gate of its port 0
stands. The gap groups, placed from every row point with the channels included, brought the worst to 268 um. On
the last trial every one of the 46 items passed.

Bad inputs, each derived from the good layout by ``make spare-bad-inputs`` and each caught by the named line:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failing line
   * - The final DEF of release 1.2, without spares
     - ``FAIL spares present: 0 instances named spare_*``
   * - An li1 wire of 8 um on a grid gate's tie net
     - ``FAIL li1: ... 1 li1 shapes: ['spare_g00_low_0 li1 wire at (1641.42, 129.28)']``
   * - Group g46 removed with its ties
     - ``FAIL counts grid: 83 grid groups ... missing ['g46']``
   * - A grid flip-flop's clock moved to a clk_mem leaf
     - ``FAIL clock grid ungated: ... ['spare_g23_sdfrtp_2_0 on clk_mem']``
   * - A lane flip-flop's clock moved to another lane's leaf
     - ``FAIL clock grid lane: ... nearest register of the gate at most 1823.1 um``

Run r12
-------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 7baa645 took 61 minutes (47 minutes of it the
sign-off run, DRC the longest check). Every step of the flow and every own check passed: insertion and skew at
ss, tt and ff, floorplan and scan targets, scan enable tree, scan shift through the eight chains, the four-state
reset check, the hand-off views with their read-back (55 of 55) and the views test top (210 of 210 pins reached,
no marker or open, every comparison within its limit), the feed points and the readiness of the spares (46 of
46). The sign-off run gave SIGNOFF PASS, 30 checks, with no entry for the spares and an empty pending list, and
wrote its figures to ``signoff.csv`` (``r12_signoff.txt``). The layout equals that of the last trial of r11, and
the rebuilt check found the committed views equal to those just built.

``signoff run signoff/swath_bp.toml --release`` on the same layout and checkout gave SIGNOFF PASS, 31 checks, the
record check comparing 16 figures with ``signoff.csv`` among them, in 54 minutes (``r12_release.txt``).

Before and after
----------------

Release 1.2 is run r10, the layout of ECO 1. The setup, hold, power and drop figures are the sign-off's, the
clock figures the project's insertion and skew report (``r12_clock_skew.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r10)
     - Revision B (r12)
   * - Cells after synthesis, logic cells
     - 36,857, 36,847
     - 36,857, 36,847
   * - Placed cells, cell area
     - 56,096, 526,917 um²
     - 47,342 with 1,623 spares, 542,226 um² with 14,714 um² of spares
   * - Utilization of the L at placement (floorplan check)
     - 46.0%
     - 46.9%
   * - func setup, ss / tt / ff (ns)
     - +1.040 / +2.236 / +2.549
     - +0.598 / +2.192 / +2.513
   * - func hold, ss / tt / ff (ns)
     - +0.304 / +0.213 / +0.120
     - +0.260 / +0.212 / +0.126
   * - shift setup, ss / tt / ff (ns)
     - +7.188 / +7.891 / +8.215
     - +7.508 / +8.078 / +8.337
   * - shift hold, ss / tt / ff (ns)
     - +0.527 / +0.227 / +0.120
     - +0.494 / +0.219 / +0.126
   * - clk_bp insertion at ss / tt / ff (ns), sinks
     - 2.992 to 3.378 / 1.656 to 1.873 / 1.111 to 1.253, 6,657
     - 2.987 to 3.376 / 1.651 to 1.879 / 1.107 to 1.268, 6,739
   * - clk_mem insertion at ss / tt / ff (ns), sinks
     - 3.171 to 3.567 / 1.722 to 1.939 / 1.139 to 1.264, 386
     - 3.193 to 3.614 / 1.725 to 1.939 / 1.145 to 1.268, 398
   * - clk_fe insertion at ss / tt / ff (ns), sinks
     - 3.205 to 3.411 / 1.721 to 1.821 / 1.135 to 1.189, 135
     - 3.180 to 3.296 / 1.697 to 1.776 / 1.114 to 1.173, 137
   * - clk_fe_out at its pin, ss / tt / ff (ns)
     - 4.499 / 2.448 / 1.618
     - 4.438 / 2.399 / 1.581
   * - Worst register pair among clk_bp, clk_mem, clk_fe at ss / tt / ff (ns)
     - 0.389 / 0.223 / 0.165
     - 0.438 / 0.209 / 0.156
   * - Least pair hold slack at ss / tt / ff (ns)
     - 0.300 / 0.216 / 0.146
     - 0.255 / 0.210 / 0.152
   * - Worst clock slew at tt (limit 150 ps)
     - 126.7 ps
     - 108.0 ps
   * - Static IR drop, VDD and VSS
     - 6.40 and 6.50 mV (0.36%)
     - 6.61 and 6.72 mV (0.37%)
   * - Power on the workload
     - 106.40 mW (45.09 in the macros)
     - 108.56 mW (45.09 in the macros)
   * - Scan chains
     - 916, 908, 908, 910, 915, 907, 907, 907
     - 923, 923, 922, 922, 922, 922, 922, 922
   * - Spares: cells, grid and gap groups, flip-flops
     - none
     - 1,623, 84 (66 and 18), 100
   * - Readiness: farthest cell from a ``buf_4``, least free track, farthest spare flip-flop from its leaf's
       registers
     - 
     - 261.8 um (bound 410), 40.1% on met3 (bound 20%), 88.8 um (bound 125)
   * - Stand-in front end's hold on ``stave_ready`` in the views test top, ss / tt / ff (ns)
     - 0.314 / 0.081 / 0.013
     - 0.152 / 0.019 / -0.002

The cell count fell by 8,754 because the setup repair after the tree sized 16,203 cells and added 60 buffers,
where release 1.1's had added 11,271 buffers and removed 1,503; synthesis gave as many cells as the ECO's patched
netlist.

Three figures are worse by more than the spares' own cost. The func setup slack at ss fell from +1.040 to
+0.598 ns, on a beam lane's 16 x 8 product stage (``operand_i`` to ``product_ii``), which the same repair sized
rather than buffered; the margin is 4.9% of the period. The worst register pair at ss rose from 0.389 to
0.438 ns (limit 0.6), on the pair from the write window register to history_0's clock, which the balance stage
left as it was, and the least hold slack of a crossing group fell from 0.300 to 0.255 ns. The stand-in front end of the views test top, which
has none of the 1.0 ns minimum that the block's budget gives the front end, now misses hold on ``stave_ready`` by
2 ps at ff. The block's own hold slack on that port is 0.97 ns at ff. The IR drop and power rose by 0.2 mV and
2.2 mW, of which the spares are part; how much is theirs was not measured.

Not run
-------

The views test top has no DRC, LVS or IR of its own, as in r10. No metal-only ECO was rehearsed on the spares, so
their use rests on the plan, the readiness check and the review's worked cases. The power and drop split between
the spares and the rest of the layout was not measured. The mutant review draws (``--seed`` 1 to 5) ran on the
sources of 98566b2, whose RTL and bench r12 uses, and are in ``mutants.rst``. ``make bench-lanes`` passed at LANES
3, 4, 5 and 6 on the same sources (5,660, 4,128, 3,364 and 2,856 cycles).
