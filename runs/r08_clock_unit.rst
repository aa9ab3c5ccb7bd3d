Run r08: clock unit without the divider pair
============================================

Run r08 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 9b8b22c, followed by
``signoff run signoff/swath_bp.toml --release`` on the same layout. It is the first layout of the new clock unit,
with the IR drop check fed at the strap ends and the hand-off views tested in a top.

Clock unit
----------

In r07 the insertion and skew report failed on one register pair, the run synchronizer on the clk_bp tree
launching into the dividers ahead of the test muxes (2.54 ns of skew at ss against the 0.6 ns limit). Commit
0de6435 gives the dividers a synchronizer of ``rst_bp_n`` on the port clock beside them, so the divider group
(two dividers, the clk_fe low flag and the two synchronizer stages) takes nothing from a tree, and the clk_bp
domain learns the divider phase from a flip-flop that toggles on clk_fe. Until the first clk_fe edge after a
reset has been seen, ``bp_phase`` waits at 00, the value at which no request starts. The changed sections of the
specification were reviewed against the requirements alone before the RTL was written. The review found nine
faults, rows 18 to 26 of the design review, all fixed in the specification. None needed a change to the RTL as
written, which already kept the clk_fe low flag and qualified the history port with the write window.

The ingest assertion that fired at time 0 from 7 of 40 random seeds now waits for a falling edge of its domain
reset, because the design has no defined state before a reset. The filter's phase checks wait for a reset entered
after the domain ran, for the reason given in ``rtl/matched_filter.sv``. 160 random-start runs (40 seeds each of
bus_errors, clock_pulses, core_reset and coeff_in_reset) pass in Verilator at 9b8b22c.

Layout
------

The new RTL changed the layout more than its few cells suggest, and the insertion and skew report took five
layouts to pass. Figures at ss, extracted, from ``make clock-skew``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Outline (um)
     - clk_bp max
     - clk_mem max
     - Worst pair
     - Report
   * - New RTL, flow of r07
     - 3,770.16 × 2,263.04
     - 3.584
     - 3.675
     - 0.465
     - FAIL, clk_bp insertion
   * - Port wire with double width and spacing (433c82b)
     - 3,770.16 × 2,263.04
     - 3.447
     - 3.594
     - 0.395
     - PASS, but the outline is over its limit
   * - Lane trees under four taps (trial, not kept)
     - 3,770.16 × 2,263.04
     - 3.805
     - 3.610
     - 0.752 (clk_bp spread)
     - FAIL
   * - Frozen outline
     - 3,770.16 × 2,257.60
     - 3.484
     - 3.873
     - 0.681
     - FAIL, two pairs
   * - Clusters within 900 um, limits first in the balance
     - 3,770.16 × 2,257.60
     - 3.501
     - 3.559
     - 0.396
     - FAIL, clk_bp insertion by 1 ps
   * - One trunk stage up to 1.68 mm (28e6253, r08)
     - 3,770.16 × 2,257.60
     - 3.377
     - 3.556
     - 0.389
     - PASS at ss, tt and ff

The first layout put every clock 0.15 ns later than r07. The registers ahead of the test muxes were at 0.79 ns
against 0.64 ns: the 0.47 mm met4 wire from the clk_bp pin to its buffer, which the port's ``buf_4`` drives,
extracted at 0.094 pF against 0.064 pF on the same track length, from its neighbors. That wire now has the
double width and spacing of the buffer's output (0.65 ns again).

The floorplan sized the height from each synthesis at 46% utilization, and the few added cells gave each half a
row more, an L of 8,532,018 um² against the limit of 8,511,600 um². The outline is now the one frozen at RTL
freeze, at which the new netlist fills 46.0% of the L.

The new placement on the frozen outline then failed two pairs. A clk_mem register group of 69 registers spread
over 1.4 mm beside an empty one, its tree routed 0.3 ns behind the other clk_mem ends, and as the latest divided
end it set the depth of every pad. The groups of a divided clock now stay within 900 um of half perimeter (seven
on clk_mem and four on clk_fe in r08). The balance plan also ranked each end's aim (0.15 ns inside its insertion
limit) above the skew limit, and removed 13 pads to meet aims, which broke the two pairs. It now meets the limits
first. Last, a beam lane 1,643 um from the clock unit got a second trunk buffer and became the latest clk_bp end
(3.501 ns). A branch up to 80 um over the 1.6 mm pitch now keeps one stage.

.. code-block:: text

   clock_balance: 45 ends, 91 pairs, before: 0.000 ns over the limits, 0.125 ns over the aims, worst skew or spread 0.498 ns
   clock_balance: after: 0.000 ns over the limits, 0.026 ns over the aims, worst skew or spread 0.393 ns, 4 pad changes

Insertion and skew
------------------

From ``make clock-skew`` in run r08 (``r08_clock_skew.txt``), each the mean of early and late arrival.

.. list-table:: Insertion delay, extracted, run r08 (ns)
   :header-rows: 1

   * - Clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Limit
   * - clk_bp, 6,639 sinks
     - 2.991 to 3.377
     - 1.655 to 1.872
     - 1.111 to 1.253
     - 3.5
   * - clk_mem, 386 sinks
     - 3.164 to 3.556
     - 1.718 to 1.933
     - 1.136 to 1.260
     - 4.0
   * - clk_fe, 135 sinks
     - 3.203 to 3.411
     - 1.719 to 1.821
     - 1.134 to 1.189
     - 4.0
   * - Divider group, 5 sinks
     - 0.654
     - 0.361
     - 0.241
     -

.. list-table:: Register pairs between the related clocks, extracted, run r08 (skew range and least hold slack, ns)
   :header-rows: 1

   * - Launch to capture
     - Pairs
     - ss skew
     - ss hold
     - tt skew
     - tt hold
     - ff skew
     - ff hold
   * - clk_bp to clk_mem
     - 362
     - -0.335 to +0.356
     - 0.314
     - -0.221 to +0.130
     - 0.225
     - -0.164 to +0.054
     - 0.166
   * - clk_bp to clk_fe
     - 118
     - -0.041 to +0.202
     - 0.762
     - -0.090 to +0.048
     - 0.393
     - -0.080 to +0.006
     - 0.243
   * - clk_mem to clk_bp
     - 1,920
     - -0.389 to +0.141
     - 1.176
     - -0.164 to +0.111
     - 0.505
     - -0.083 to +0.079
     - 0.266
   * - clk_mem to clk_fe
     - 1
     - +0.051 to +0.051
     - 13.240
     - +0.013 to +0.013
     - 12.696
     - +0.007 to +0.007
     - 12.475
   * - clk_fe to clk_bp
     - 745
     - -0.223 to +0.036
     - 1.121
     - -0.064 to +0.089
     - 0.482
     - -0.022 to +0.079
     - 0.255
   * - clk_fe to clk_mem
     - 188
     - -0.298 to +0.349
     - 0.406
     - -0.144 to +0.207
     - 0.217
     - -0.097 to +0.116
     - 0.146

No register pair joins the divider group and a tree: the report finds no path from the divider group to any tree
register or back. The phase crossing, from ``u_clock_reset.fe_toggle`` to ``u_clock_reset.fe_seen``, has 0.035,
0.082 and 0.076 ns of skew and 1.297, 0.559 and 0.303 ns of hold slack at ss, tt and ff (own timing on the
report's parasitics).

Views in a top
--------------

``make handoff`` now runs the views test top (``tests/cases/top_views``). Its first run on the r07 views found two
faults. The router counted 84 shorts at the ingest pins, which stand 0.28 um inside the notch edge under the
abstract's met2 obstruction, and the ``clk_fe_out`` arc came as two derated groups, which the top's timer derated
again (−326 ps early and +70 ps late at ss). The abstract now cuts a 0.70 um channel from each such pin to the
edge, and the arc is one derate-free table over the ``clk_bp`` transition and the load. A third fault was in the
test itself: the block's session took back its clock reconvergence pessimism, which picked a different worst
path for one ingest pin than the view kept (23 ps apart at ss). It now leaves the pessimism in, as the views do.

On the layout of r08: 210 of 210 block pins reached, 0 markers in the router's log and in a fresh check, 0 opens,
and every interface within 15 ps plus the top's wire delay.

.. list-table:: Views test top, run r08 (top against the block's own timing, worst pin, ns)
   :header-rows: 1

   * - Check
     - ss
     - tt
     - ff
   * - ``clk_fe_out`` at the pin, late
     - 4.859 / 4.852
     - 2.621 / 2.617
     - 1.728 / 1.726
   * - Ingest inputs setup
     - 16.715 / 16.718
     - 23.216 / 23.217
     - 25.797 / 25.798
   * - Ingest inputs hold
     - 3.036 / 3.034
     - 2.077 / 2.075
     - 1.683 / 1.683
   * - ``stave_ready`` hold
     - 1.265 / 1.273
     - 1.063 / 1.066
     - 0.999 / 1.001
   * - Beam outputs setup
     - −0.030 / −0.025
     - 2.602 / 2.605
     - 3.643 / 3.646
   * - AHB-Lite outputs setup
     - 1.538 / 1.541
     - 2.281 / 2.283
     - 2.578 / 2.580
   * - Largest difference over all pins
     - 8 ps
     - 5 ps
     - 4 ps

Both sides count the beam and AHB-Lite budgets from the clock edge at the port, so some slacks read negative on
both, and the comparison, not the sign, is the verdict. The stand-in front end's capture register, clocked
straight from ``clk_fe_out`` and fed straight from ``stave_ready`` without the budget's 1.0 ns minimum, kept
0.317, 0.083 and 0.014 ns of hold slack.

IR drop at the strap ends
-------------------------

The sign-off's IR drop check now feeds each rail only at the met5 strap ends that the SoC top can reach: both ends
of the 41 southern straps of each net, and the east end of the arm's 41 VDD and 42 VSS straps.
``scripts/power_sources.py`` writes the 247 points from the final DEF into ``signoff/swath_bp.sources.toml``, and
``make signoff`` checks that the committed points still match the layout. In r07 every strap was held at the
supply over its whole length (0.51 mV).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 874 s
           note: static, with ideal supplies: VDD at the 123 points of power.sources; VSS at the 124 points of power.sources
   VDD  Worstcase IR drop: 6.40e-03 V   Average IR drop: 3.76e-03 V   Percentage drop: 0.36 %
   VSS  Worstcase IR drop: 6.49e-03 V   Average IR drop: 3.77e-03 V   Percentage drop: 0.36 %

The worst points lie in the middle of the southern half (VDD at 2,086.8, 813.3 um, VSS at 2,474.3, 816.0 um),
farthest from both edges. The drop is below the 7.9 mV derived for end feeding because the met1 rails and met4
straps carry part of the current, as the integration notes explain. The same check on the r07 layout read 6.57 mV.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` (67 minutes, 3,313 s of them in the sign-off run) ran every step of the project
and the whole sign-off run (``r08_signoff.txt``).

.. code-block:: text

   step                                     result    seconds
   insertion delay and skew at every corner passed        226
   floorplan and scan targets               passed          8
   scan enable tree                         passed          3
   scan shift through every chain           passed         10
   no unknown control output after reset    passed          2
   hand-off views and their read-back check passed        146
   supply feed points of the final layout   passed          2
   sign-off                                 passed       3313

   SIGNOFF PASS swath_bp: 30 passed; not applicable: frozen, levels, faults, record

.. list-table:: Slack, extracted, run r08 against r07 (ns)
   :header-rows: 1

   * - Mode and check
     - ss
     - tt
     - ff
     - r07 worst
   * - func setup
     - +1.041
     - +2.238
     - +2.549
     - +0.476 (ss)
   * - func hold
     - +0.317
     - +0.213
     - +0.117
     - +0.113 (ff)
   * - shift setup
     - +7.193
     - +7.894
     - +8.217
     - +7.255 (ss)
   * - shift hold
     - +0.535
     - +0.226
     - +0.117
     - +0.131 (ff)

Against r07 the record in ``signoff.csv`` changed in setup slack (+0.476 to +1.041 ns), hold slack (+0.113 to
+0.117 ns), cells after synthesis (37,485 to 37,572), power (106.78 to 106.28 mW) and wire length (3.27 to 3.22
m).

Then ``signoff run signoff/swath_bp.toml --release -D build=build`` ran in the same checkout on the same layout
(51 minutes, ``r08_release.txt``). With the release bars applied and the record check comparing every figure
with ``signoff.csv``, it gives the same verdict, with nothing open.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS swath_bp: 31 passed; not applicable: frozen, levels, faults

Not run or open
---------------

* As the sign-off's notes say, DRC does not look inside the kit's SRAM macros and did not check density, the
  gate and RTL comparisons hold scan_en and test_mode at 0, 800 of the 22,491 compare points of the RTL check
  rest on random cycles, and the two hold cuts of ``constraints/shift.sdc`` rest on their written reasons and on
  the scan enable tree and scan shift checks.
* The views test top has no DRC, LVS, antenna or IR drop check of its own, and its front end is a stand-in whose
  own slack is reported and not judged.
* The mutant review draws over the clock unit left 40 survivors in other modules unanalysed (``mutants.rst``).
* The bench does not run in test mode, so the scan_clk input of the test muxes is covered only by the scan shift
  simulation on the placed netlist.
* Power and IR drop rest on the macros' typical view and the specification's 5 mW and 3 mW per macro, and are
  estimates.
* The lane-tap trial and the layouts before 28e6253 were judged by ``make clock-skew`` alone, with no sign-off
  run.
