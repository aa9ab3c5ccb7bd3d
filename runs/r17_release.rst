Run r17: revision C, release 3.0
================================

Run r17 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 52b685a, followed by ``signoff
run signoff/swath_bp.toml --release`` and ``make service-power`` on the same layout. The flow rebuilt trial t8 of
run r16 exactly (the final DEF's hash is t8's). Every own check passed, and the sign-off gave **SIGNOFF PASS**
with 30 checks, its goals among them (``power_mw`` 97.393 against 100.0). The ``--release`` run on the same
layout also gave **SIGNOFF PASS**, 31 checks, the record compared 16 of 16. Excerpts: ``r17_signoff.txt``,
``r17_release.txt``, ``r17_clock_skew.txt``, ``r17_top_views.txt``, ``r17_power_split.txt``,
``r17_lef_pin_changes.txt``, ``r17_service_power.txt``; picture ``r17_gates.png``.

The first ``make signoff`` on this checkout built the flow and passed every own check, but its sign-off step failed
the lock item: the copy of the locked folder beside the checkout still held the ECO 2 limits of release 2.1,
which the lock no longer has. With the copy refreshed, ``make signoff`` ran again on the same build, rebuilt no
stage, and passed every step.

Before and after
----------------

Release 2.1's base is revision B (run r14); its split by class is the one the plan quotes from that run's table of
instances, with its own grouping of cells. The folded base of run r15 and run r17 are split by ``make
power-split`` alike.

.. list-table:: Power at tt on the full-rate workload (mW)
   :header-rows: 1

   * - Class
     - r14 (plan's grouping)
     - r15
     - r17
   * - Flip-flops
     - 22.8
     - 22.02
     - 18.29
   * - Clock tree
     - 18.4
     - 19.36
     - 14.26
   * - Clock gates
     - in the next row
     - 0.09
     - 0.13
   * - Combinational
     - 12.7
     - 11.18
     - 10.97
   * - Data buffers
     - 9.0
     - 10.62
     - 8.17
   * - Hold buffers, gates, spares
     - 0.5
     - 0.43
     - 0.49
   * - Macros
     - 45.09
     - 45.10
     - 45.09
   * - Total (sign-off's ``power_mw``)
     - 108.56
     - 108.79
     - 97.39

By unit the filter lanes fell from 27.39 to 18.80 mW and the beamformer from 26.87 to 24.31 mW (r15 to r17); the
other units moved by 0.2 mW or less.

.. list-table:: Cells (make power-split's classes)
   :header-rows: 1

   * - Class
     - r15
     - r17
   * - Flip-flops and lockup latches
     - 7,300
     - 7,300
   * - Clock tree cells
     - 939
     - 730
   * - Clock gates
     - 30
     - 46
   * - Combinational
     - 29,828
     - 27,634
   * - Data buffers of the repairs
     - 16,087
     - 9,961
   * - Hold buffers
     - 1,239
     - 1,336
   * - Spare cells
     - 1,685
     - 1,633

.. list-table:: Cells resized and inserted by each repair
   :header-rows: 1

   * - Repair
     - r15
     - r17
   * - Placement, slew and load (two passes)
     - 990 resized, 6,361 buffers
     - 854 resized, 5,570 buffers
   * - Setup after the tree
     - 6,296 resized, 11,398 inserted, 1,503 removed
     - 1 resized
   * - Slew and load after the tree
     - 25 resized, 28 buffers
     - 341 resized, 1,031 buffers
   * - Setup on the global routes
     - 4,321 resized
     - 9 resized
   * - Slew and load on the extracted routes, two rounds
     - 59 resized, 21 buffers
     - 2,416 resized, 3,027 buffers
   * - Setup on the extracted routes and in the final stage
     - none
     - 451 resized
   * - Hold, all rounds
     - 1,238 buffers
     - 1,336 buffers
   * - Recovery after routing
     - not run
     - no cell changed

.. list-table:: Timing, sign-off (ns)
   :header-rows: 1

   * - Item
     - r14
     - r17
   * - Setup, func, ss / tt / ff
     - +0.597 / +2.192 / +2.513
     - +0.527 / +2.084 / +2.473
   * - Hold, func, ss / tt / ff
     - +0.262 / +0.212 / +0.108
     - +0.315 / +0.203 / +0.108
   * - Setup, shift, worst (ss)
     - +7.504
     - +7.220
   * - Hold, shift, worst (ff)
     - +0.090
     - +0.108

.. list-table:: Insertion delay at ss, tt and ff (make clock-skew, ns)
   :header-rows: 1

   * - Clock
     - r14
     - r17
   * - clk_bp
     - 2.989–3.378, 1.653–1.881, 1.108–1.269
     - 3.033–3.479, 1.682–1.928, 1.116–1.285
   * - clk_mem
     - 3.195–3.614, 1.727–1.939, 1.146–1.268
     - 3.353–3.669, 1.816–2.005, 1.193–1.322
   * - clk_fe
     - 3.182–3.298, 1.698–1.777, 1.115–1.173
     - 3.162–3.381, 1.701–1.837, 1.126–1.210
   * - Worst skew within a clock, ss
     - 0.419
     - 0.445 (clk_bp)
   * - Worst crossing pair skew, ss / tt / ff
     - 0.436 / 0.209 / 0.156
     - 0.457 / 0.229 / 0.153
   * - Least pair hold, ss / tt / ff
     - 0.257 / 0.212 / 0.152
     - 0.317 / 0.209 / 0.149

The latest clk_bp end at ss is one filter lane's tree, 3.479 ns, 0.101 ns later than release 2.1's 3.378 ns and 21
ps inside the 3.5 ns limit. Every pair table of ``r17_clock_skew.txt`` gives the pair count, the skew range and the
least hold slack per clock pair at each corner.

.. list-table:: Other figures
   :header-rows: 1

   * - Item
     - r14
     - r17
   * - Clock slew at tt (limit 150 ps)
     - 108.0 ps
     - 134.1 ps
   * - Worst data slew at ss (limit 0.5 ns)
     - 0.374 ns
     - 0.461 ns (SRAM address pin)
   * - Static IR drop, VDD / VSS
     - 6.61 / 6.72 mV
     - 5.91 / 5.88 mV
   * - Cell area
     - 542,226 um2
     - 496,200 um2
   * - Signal wire length
     - 3.303 m
     - 3.186 m
   * - Synthesized cells
     - 36,857
     - 34,991

Power at the stave rate
-----------------------

``make service-power`` runs the sign-off's power check on the service_rate case, the workload's five pings with one
swath sample every 6,875 clk_bp cycles (the 12 kHz stave rate), on the same layout: 83.23 mW, of which
43.90 mW in the macros (``r17_service_power.txt``). The lanes then rest about half the time, and their gates stop their trees.

Checks
------

Own checks of ``make signoff``: insertion and skew at every corner, floorplan and scan targets, scan enable (the
group gates' test enables on ``scan_en``), scan shift through all eight chains, the four-state reset check, the
hand-off views with their read-back (55 of 55) and the views test top (every comparison within its limit, the
stand-in front end's own setup and hold positive), the supply feed points, and the readiness of the spares (46 of
46 items). The clock gate cells of the netlist are the RTL's 46 instances. The LEF's pin order and shapes equal
release 2.1's; 100 pins changed their antenna figures, the largest data pin ratio now 21.1. Coverage 99.43% of
lines and 98.75% of branches; mutants 27 of 30 and 16 of 20.

Open
----

* clk_bp insertion at ss is 3.479 ns, 0.101 ns over release 2.1's, with 21 ps to the limit.
* The spare plan's rules give 1,633 spares on revision C's placement (94 flip-flops), not release 2.0's 1,623.
* The recovery step after routing changes no cell on this layout.
* Power and IR rest on the SRAMs' typical views and the specification's fixed macro figures, so they are estimates.
