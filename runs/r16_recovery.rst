Run r16: power recovery trials of revision C
============================================

Run r16 is the set of trial layouts t1 to t8 that took revision C from the folded base of run r15 (108.79 mW) to the
layout that the release run r17 rebuilds. Each trial was built from synthesis or from the stage that its change
touched, in a build folder of its own, and judged by ``signoff run --only power,slack,clocks,electrical`` (more
groups on t7), the project's insertion and skew report (``make clock-skew``) and the power split. Every lever came
from a cause that r15 measured, and each row below adds one change to the row above it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 9 12 19

   * - Trial
     - Change
     - Power (mW)
     - Setup at ss (ns)
     - Hold at ff (ns)
     - clk_bp at ss (ns)
     - Result
   * - base
     - folded ECO 2, flow of revision B (r15)
     - 108.79
     - +0.981
     - +0.118
     - 3.562
     - insertion over 3.5 ns
   * - t1
     - 16 group gates in the lanes (results, operands)
     - 99.69
     - +0.656
     - +0.112
     - 3.751
     - insertion and clk_bp skew (0.585, 0.683 routed) over
   * - t2
     - setup repair on failing paths alone, no margin at the tree, recovery after routing
     - 99.16
     - +0.499
     - +0.113
     - not run
     -
   * - t3
     - gates within 200 um share a branch, in place of one branch for all gates of a lane
     - 99.28
     - +0.500
     - +0.103
     - 3.675
     - insertion over 3.5 ns
   * - t4
     - tree slew aim 0.2 ns at ss in place of 0.15 ns
     - 97.41
     - +0.483
     - +0.117
     - 3.451
     - passes; clock pins 135.6 ps at tt
   * - t5
     - bus registers held along the AHB pins
     - not run
     - +0.459 (slack check)
     -
     - 3.390
     - route check 0 overflow; 9 pins at 0.538 ns of slew at ss
   * - t6
     - a clkbuf_16 at the end of each register branch over 400 um
     - 97.40
     - +0.459
     - +0.114
     - 3.365
     - electrical passes; spare check and hand-off LEF fail
   * - t7
     - spare flip-flops moved to their nearest register's leaf, one buffer at each data input's pin
     - 97.41
     - +0.440
     - +0.113
     - 3.379
     - every own check passes; data pins' antenna ratios up to 363
   * - t8
     - the rows along the south edge left out of the bus region, a buffer at the pin of each data port whose net
       has more than one cell or a cell over 50 um away
     - 97.39
     - +0.527
     - +0.108
     - 3.479
     - every own check passes; data pins' antenna ratios up to 21.1

Power by class
--------------

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - base
     - t1
     - t2
     - t4
     - t6
   * - Flip-flops
     - 22.02
     - 18.12
     - 18.25
     - 18.25
     - 18.27
   * - Clock tree
     - 19.36
     - 16.10
     - 16.14
     - 14.33
     - 14.36
   * - Clock gates
     - 0.09
     - 0.13
     - 0.13
     - 0.13
     - 0.13
   * - Combinational
     - 11.18
     - 10.54
     - 10.86
     - 10.91
     - 10.95
   * - Data buffers of the repairs
     - 10.61
     - 9.28
     - 8.25
     - 8.32
     - 8.16
   * - Hold buffers
     - 0.12
     - 0.14
     - 0.15
     - 0.09
     - 0.13
   * - Spare cells
     - 0.31
     - 0.29
     - 0.29
     - 0.29
     - 0.30
   * - Macros
     - 45.10
     - 45.10
     - 45.09
     - 45.09
     - 45.09

Causes and fixes
----------------

Gates (t1). The filter lanes' 1,200 result registers load once per 128-cycle round, and their operands and next
samples (288) one cycle in four, while the lane gates stay open through a back-to-back workload. Each group took a
clock_gate beside its lane's gate, with the lane's enable and the group's load. Flip-flops fell by 3.9 mW and the
clock tree by 3.3 mW, since the leaves behind a group gate stop with it. The trees were then the problem: one
filter lane's tree of five levels, over registers spread across 2 mm of half perimeter, ended at 3.75 ns at ss.

Repair (t2, t3). Sizing failing paths alone (``-few_cells``) and no setup margin at the tree, where r15 measured
the estimate 0.34 ns pessimistic, cut the rebuffering: the repairs' data buffers fell from 15,078 to 10,186 cells.
The route stage's slew repair on extracted wires then added 3,113 buffers where the sizing had not, so the net
gain was 0.4 to 0.5 mW. The recovery step after the last repair found no cell to size down on any trial, because
with repair on failing paths alone no cell off those paths had been sized up. A trial branch per lane in t1 had
put the operand gates, which stand by the history read channel 700 um from their lane's other gates, on one
clkbuf_16 with them. t3 gives gates within 200 um a shared branch instead: the operand gates of all lanes now share
one, but the lane tree that was latest did not move, so the branch was not its cause.

Tree aim (t4). At a slew aim of 0.2 ns in place of 0.15 ns the tree builder made every lane tree shallower: the
latest clk_bp end fell from 3.675 to 3.451 ns, the tree builder's cells from 841 to 556, and the power by 1.87 mW.
The clock pins reached 135.6 ps at tt against the 150 ps limit (114.2 ps at 0.15 ns).

Route check (t5). Every revision C placement before t5 overflowed the global route check by one or two tracks on
met2 at the northeast corner of the coefficient macro. The congestion report named 32 read data nets of the bus
registers, placed above the macro beside the sequencer, on their way to the HRDATA drivers by the pins south and
east of the macro. Easing the met2 reserve in the macro channels made it worse (19 tracks) and was dropped. A
region that holds the bus registers along the AHB pins gave no overflow, and the latest clk_bp end at ss came to
3.390 ns.

Slew on a trunk (t6). With the new placement one clk_bp register branch ran 1.3 mm, and at the 0.2 ns aim the
tree builder hung four leaf buffers straight on the trunk buffer, which stands at the root end of its stage: their
inputs reached 0.538 ns at ss once routed. A clkbuf_16 at the centroid of the registers of every branch over
400 um fixed it, and the latest clk_bp end came to 3.365 ns.

Spares and the beam_ready pin (t7). Two spare flip-flops of t6 failed the readiness check: the tree builder had
made a leaf of one alone and joined the other to a leaf whose registers stood 255 um away. The tree stage now
moves such a spare to the leaf of its nearest register behind the same gate or test mux (both moved, 47 and 30 um).
The hand-off abstract of t6 gave beam_ready two gates and 79 um2 of met4, because the hold repair after the tree
had hung a delay cell on the port's net 260 um from the pin, beside the repair's buffer, and ``buffer_ports`` then
passed the port by. The route stage now puts one buffer at the pin of any data input whose net has more than one
load.

Port pins (t8). The abstract of t7 gave the AHB data inputs antenna ratios up to 363, against under 10 in release
2.1: the bus region had held their input buffers out of the rows along the pins, 187 um north of them, and the
placement repair's buffers of the scan and ingest inputs stood 300 to 640 um from their pins, which
``buffer_ports`` passed by. The region now leaves the 25 um of rows along the south edge free, and every data port
whose net has more than one cell or a cell over 50 um away gets a buffer at its pin (18 ports). The largest ratio of
a data pin fell to 21.1, and scan_clk keeps its 227 of release 2.1. The latest clk_bp end at ss moved to 3.479 ns,
on one filter lane's tree, 21 ps inside the limit.

Run r17 rebuilds t8 from a clean checkout. Not run on the trials: DRC, LVS and the whole sign-off, which r17
makes.
