r07: closing layout and recorded whole sign-off run
===================================================

Commit cee00fb (layout scripts of 99f569a, with the views rebuilt from its layout), ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout with ``NUM_CORES=6``: the flow to GDS, the project's own checks,
the hand-off views and the whole sign-off run, which wrote ``runs/signoff.csv``. Up to routing the layout is that
of r06, which also came out byte for byte at four threads.

Cause and fix
-------------

r06 passed every check but DRC, which found 54 npc.2 markers, each where an ``and2_0`` abuts a decap or ``buf_1``:
``and2_0`` draws its NPC layer taller than its neighbors' up to its edges, which leaves a notch. Keeping the cell
out of synthesis changed the netlist and the placement, and the whole clock tree came out about 0.2 ns later, with
clk_bp at 3.55 ns at ss after routing, so that change was taken back. The ECO stage now swaps every ``and2_0``
(160 in this layout) for the ``and2_1`` of the same footprint and pins in place, routes the touched nets again and
keeps the cell out of its own repair.

Result
------

The sign-off run gives SIGNOFF PASS: 30 checks passed, and frozen, levels, faults and record had nothing to
judge (the record was written, not compared). ``make signoff`` exits 2 because one of the project's own checks
fails, the insertion and skew report, on the divider pair described below. Its steps took 56 minutes, 51 of them
the sign-off run, most of that the DRC deck.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  bench        17 of 17 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  crossings    6 of 6 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  antenna      1 of 1 items passed, 225 s
   PASS  grid         7 of 7 items passed, 253 s
   PASS  parasitics   3 of 3 items passed, 255 s
   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        42 of 42 items passed, 261 s
   PASS  macros       11 of 11 items passed, 283 s
   PASS  corners      12 of 12 items passed, 305 s
   PASS  mutants      2 of 2 items passed, 352 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  constrained  19 of 19 items passed, 421 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  sdc          24 of 24 items passed, 431 s
   PASS  placement    4 of 4 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 528 s
   PASS  power        4 of 4 items passed, 596 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 824 s
   PASS  ir           2 of 2 items passed, 917 s
   PASS  lvs          11 of 11 items passed, 1600 s
   PASS  drc          3 of 3 items passed, 3038 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swath_bp: 30 passed; not applicable: frozen, levels, faults, record

Timing per mode and corner (sign-off, extracted):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - setup (ns)
     - +0.476
     - +2.253
     - +2.542
   * - func
     - hold (ns)
     - +0.233
     - +0.187
     - +0.113
   * - shift
     - setup (ns)
     - +7.255
     - +7.911
     - +8.229
   * - shift
     - hold (ns)
     - +0.505
     - +0.233
     - +0.131

The worst functional setup paths at ss are the beam output port's ``beam_ready`` into the merger's busy and done
flags (+0.50 ns in the project's own timing of the final DEF), which carry hold buffers against the port's 0 ns
minimum, and then the lanes' product and accumulator registers (+0.58 to +0.67 ns). The crossbar paths from the
sector read registers to the beam lane operands have more slack than these.

Insertion and skew
------------------

The project's report (``make clock-skew``, ``r07_clock_skew.txt`` at ss) on the extracted final layout. Insertion
is the mean of early and late arrival from the clock port, skew is capture less launch latency, and hold is the
least hold slack of the pairs.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_bp (ns)
     - clk_mem (ns)
     - clk_fe (ns)
     - clk_fe_out pin (ns)
   * - ss_100C_1v60
     - 3.037 to 3.367
     - 3.261 to 3.638
     - 3.123 to 3.380
     - 4.439
   * - tt_025C_1v80
     - 1.696 to 1.861
     - 1.760 to 1.958
     - 1.676 to 1.824
     - 2.423
   * - ff_n40C_1v95
     - 1.131 to 1.244
     - 1.160 to 1.275
     - 1.110 to 1.212
     - 1.607

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - ss skew (ns), hold (ns)
     - tt skew (ns), hold (ns)
     - ff skew (ns), hold (ns)
   * - clk_bp to clk_mem
     - −0.353 to 0.390, 0.232
     - −0.243 to 0.163, 0.184
     - −0.177 to 0.095, 0.156
   * - clk_bp to clk_fe
     - −0.050 to 0.221, 0.941
     - −0.103 to 0.055, 0.501
     - −0.093 to 0.015, 0.318
   * - clk_mem to clk_bp
     - −0.430 to −0.012, 1.238
     - −0.206 to 0.049, 0.535
     - −0.139 to 0.044, 0.280
   * - clk_mem to clk_fe
     - −0.148, 13.662
     - −0.075, 12.896
     - −0.044, 12.592
   * - clk_fe to clk_bp
     - −0.247 to 0.196, 1.185
     - −0.080 to 0.163, 0.506
     - −0.036 to 0.125, 0.271
   * - clk_fe to clk_mem
     - −0.351 to 0.327, 0.402
     - −0.182 to 0.172, 0.217
     - −0.128 to 0.104, 0.138
   * - run synchronizer (clk_bp) to the dividers
     - −2.536, 0.867
     - −1.416, 0.395
     - −0.956, 0.235

The last row is the one pair outside the 0.6 ns limit. It stands in ``signoff/pending`` with its setup slack
(+7.10 ns at ss) and the reason: the dividers must sit ahead of the tree, the divider replica on the tree must
start from the same run signal, so one pair joins the two groups, and it launches late, so hold is safe. The
report therefore ends in FAIL at every corner, on that pair alone.

Other checks
------------

The project's own checks in the same ``make signoff``: floorplan and scan targets, scan enable tree, scan shift
through all eight chains (with both chip selects of every macro high throughout test mode), the four-state reset
check of the final netlist and the hand-off read-back (52 of 52) pass; the insertion and skew report fails on the
divider pair only. The router's own log has no marker after routing and after the ECO stage. The ECO stage added
pads at five register ends, took one away from a history gate and from a merge gate, and swapped 160 ``and2_0``.

The configuration names the run-time SRAM LEFs (commit e2b7e94), so the antenna check covers the macro inputs.
Power and IR drop rest on the SRAMs' typical view and their stated power, so they are estimates.

Figures of the record: 3,364 cycles a swath, 36,998 logic cells (37,485 after synthesis), 0.525 mm² of cells,
106.78 mW on the workload (45.10 mW in the macros), IR drop 0.51 mV (0.028%) with the block fed over all its
met5 pins, coverage 99.0% of lines and 98.3% of branches, mutants 26 of 30 and 17 of 20, clock slew 107.6 ps at
tt, port skew 0.30 ns. Not run: the sign-off's ``--release`` bars.
