Run r15: power analysis of the folded base (revision C before recovery)
=======================================================================

Run r15 builds revision C with ECO 2 folded into the RTL and no power change (the flow of release 2.0 as it stood
at commit 01b907d) from synthesis to GDS in the working build, and signs it off with ``--only
power,ir,slack,clocks,electrical,parasitics,corners,placement,routing,antenna``. It is the base from which each
lever of the section Revision C, power recovery, was measured. The global route check before the tree found 2
tracks of overflow in the east channel of the coefficient macro (see Faults below), so this layout was taken past
that check for the analysis alone.

The sign-off gives 108.79 mW on the full-rate workload, against 108.56 mW for revision B, the base of release 2.1
(run r14): 0.2% more, within the record's 2%, for the folded logic and a placement of its own. Setup at ss is
+0.981 ns, hold at ff +0.118 ns, and the clock pins reach 114.2 ps at tt. The project's insertion report gives
clk_bp 3.147 to 3.562 ns at ss, over the 3.5 ns limit, so this base would not have signed off as it stood.

Power by class
--------------

``make power-split`` on the sign-off's table of instances and activity (total 108.792 mW, the sign-off's
``power_mw`` exactly):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - mW
   * - Flip-flops and lockup latches
     - 7,300
     - 22.02
   * - Clock tree (buffers, inverters, pads, test muxes)
     - 939
     - 19.36
   * - Clock gates
     - 30
     - 0.09
   * - Combinational
     - 29,828
     - 11.18
   * - Data buffers of the layout's repairs
     - 16,087
     - 10.61
   * - Hold buffers
     - 1,239
     - 0.12
   * - Spare cells
     - 1,685
     - 0.31
   * - Macros (Liberty 3.10 and the specification's 42.0)
     - 10
     - 45.10

Of the layout's data buffers, 10,863 cells (7.05 mW) are the setup repair's rebuffering and 4,809 (3.43 mW) the
slew and load repair's. The tree builder's own cells take 16.07 mW of the clock tree, the hand-placed trunks, lane
roots and port clock buffers 2.97 mW and the pads 0.25 mW. By unit, the matched filter takes 27.4 mW and the
beamformer 26.9 mW of the logic's 63.7 mW, the merger 2.1, the sequencer 1.9 and the bus registers 0.6.

Enable groups
-------------

The split lists every register whose input holds its own output under one select net, with the share of the
workload's cycles in which the select loads it. 3,333 such registers in 128 groups draw 8.73 mW. The estimate
takes the clock pin's energy times the idle share, less 17 uW for a gate. It leaves out the tree behind a new
gate.

.. list-table::
   :header-rows: 1

   * - Group (select)
     - Registers
     - Unit and clock
     - Load duty
     - Registers' mW
     - Saving, estimate (mW)
   * - Filter results (``capture``)
     - 1,201
     - filter lanes, lane gates
     - 0.0056
     - 2.80
     - 2.67
   * - Beam results (``result_load``)
     - 326
     - beam lanes, lane gates
     - 0.0112
     - 0.77
     - 0.65
   * - Filter operands and next samples
     - 288
     - filter lanes, lane gates
     - 0.1805
     - 0.68
     - 0.47
   * - Beamformer registers on ``bp_phase[0]``
     - 161
     - beamformer, ungated clk_bp
     - 0.4994
     - 0.63
     - 0.28
   * - Filter control (``_02328_``)
     - 72
     - filter, ungated clk_bp
     - 0.0559
     - 0.24
     - 0.21
   * - Filter start (``filter_start``)
     - 45
     - filter, ungated clk_bp
     - 0.0002
     - 0.15
     - 0.13
   * - Merger queue, four words
     - 4 x 32
     - merger, ungated clk_bp
     - 0.0138
     - 0.42
     - 0.35

The three lane groups hold 1,815 registers and about 3.8 mW of estimated saving. The groups on ungated clk_bp
leaves add up to about 1.2 mW at most, and a gate there would stand on a register branch of the tree, which the
plan leaves out (design review row 65).

Placement repair
----------------

``make repair-faults`` lists the nets over the slew or load limit at ss on the stitched placement, as the
placement repair meets them: 3,027 nets. The repair then buffered 4,098 nets with 6,326 buffers and resized 968
cells, since its own allowance for routing takes in nets that meet the limit narrowly. Most are long nets with few
loads.

.. list-table::
   :header-rows: 1

   * - Loads
     - Under 200 um
     - 200 to 1,000 um
     - Over 1,000 um
   * - 1
     - 436
     - 425
     - 83
   * - 2 to 16
     - 218
     - 1,491
     - 214
   * - 17 and more
     - 3
     - 124
     - 33

Flip-flops drive 1,365 of them (862 sdfxtp_1, 338 sdfrtp_1, 165 sdfxtp_2) and the macros' read data 307. Six nets
have more than 64 loads, among them scan_en (7,391) and two filter select nets (662 and 363). A buffer draws
power only when its net switches, while a larger flip-flop draws more clock power in every cycle, so sizing the
drivers up in place of these buffers was not taken as a lever.

Repairs after the tree and on the global routes
-----------------------------------------------

No endpoint missed its margin when either setup repair started: after the tree the worst slack was +0.398 ns
against the 0.2 ns margin, and on the global routes +0.433 ns against 0.1 ns. Each still sized cells together for
slack and area over the whole design: after the tree 6,296 cells resized (4,447 up, 1,849 down), 11,398 buffers
inserted and 1,503 removed; on the global routes 4,321 resized (4,289 up). The placement estimate after the tree
read the worst clk_bp path at +0.642 ns, the extracted sign-off +0.981 ns, so the estimate was 0.34 ns
pessimistic. Hold repair added 181, 479, 293, 23 and 257 buffers in the five rounds.

Clock tree
----------

939 cells: the trunks of clkbuf_16, lane roots, the tree builder's trees of 3 to 5 levels behind each lane root and
register branch at a 0.15 ns slew aim at ss, and 113 pads. The clock pins reach 114.2 ps at tt against 150 ps.

Levers
------

The plan's estimates set against what the trials of run r16 measured on the sign-off's power, each after the one
above it:

.. list-table::
   :header-rows: 1

   * - Lever
     - Plan's estimate (mW)
     - Measured (mW)
   * - Register clock gates in the lanes
     - 4 to 6
     - 9.10
   * - Sizing only failing paths
     - 1 to 2
     - 0.41 (0.53 on the first trial)
   * - Clock tree slew aim and leaves
     - 0 to 1
     - 1.87
   * - Buffering at the cause
     - 2 to 3
     - not applied, see above
   * - Recovery after routing
     - part of sizing
     - 0 (no cell found to size down)

Faults
------

* The global route check before the tree found 2 tracks of overflow on met2 at the northeast corner of the
  coefficient macro, where 32 read data nets of the bus registers, placed beside the sequencer above the macro,
  turn into the macro's east channel toward the HRDATA drivers. Revision C holds the bus registers along the AHB
  pins (run r16).
* The spare list of the final layout could not be written: the route stage's repair now puts bufinv cells on scan
  paths, which the chain walk did not pass. Fixed in the spare scripts.
