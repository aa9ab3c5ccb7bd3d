Runs r09 and r10: ECO 1 on the routed database of release 1.1
===============================================================

ECO 1 adds SAMPLE_SENT, its enable and the SAMPLES_SENT count (interface document, section Registers) to the routed
layout of release 1.1, as the specification's section ECO 1 plans it. Run r09 is the development of the ECO stages
on the final database of run r08, ending with a whole sign-off run of the ECO's layout. Run r10 is ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout, which rebuilds release 1.1 and then the ECO, followed by ``signoff
run signoff/swath_bp_eco1.toml --release`` on the same layout.

Finding the changed registers
-----------------------------

The patched RTL, synthesized with the frozen settings, came out 715 cells smaller than the frozen netlist, and a
structural comparison of the two netlists marked 6,329 of 7,295 registers as changed, because synthesis had mapped
most of the design differently. The stage therefore compares function, not structure. Random values at every
register output and input port (65,536 vectors) found 17 changed register inputs and no difference elsewhere, but
missed the bus side, where only word 0x017 of a 10-bit address tells the two decodes apart. An SMT proof of every
agreeing input in the two changed units, or reading one of their registers, found the other three (``state[1]``
and ``read_select[1:0]`` of the AHB register block) among 954 proved. Result: 20 changed inputs, 18 new registers,
298 cone gates, 158 start points (``reports/eco1_cones.txt`` of the ECO's build).

Layout trials
-------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Cause and fix
   * - Cones joined at register outputs, placed at the middle of their neighbours, no repair
     - func setup -3.47 ns (clk_bp), -6.71 ns (HCLK), -7.75 ns (path delay) at ss after the final stage; 252 slew
       and 38 load violations on the new nets
     - The cones' start points lie up to 1.1 mm apart, and the new nets had none of the frozen layout's buffers.
       The routing stage now extracts and repairs with every start cell held (269 buffers, 31 new cells resized,
       5 hold buffers). Setup then met with the frozen design's own worst path.
   * - Repair with start cells held but nets free
     - 268 buffers in 234 nets, some of them on untouched nets
     - Untouched nets are now held too, so buffers go only on nets that the ECO touched.
   * - Placement with the start database's fill in place
     - 1,369 um² of new cells found no free site
     - Fill and decoupling cells come out before placement; the frozen final stage fills again. The [frozen]
       placement check does not count fill.
   * - Port start point with a hold buffer behind the input buffer
     - The hand-off LEF check stopped on HADDR[11]: gate area 0.444 against 0.1965 in the abstract
     - The new gates loaded the port net itself. Port start points now follow the input buffer and any hold
       buffer after it.
   * - New flip-flops created with plain brackets in their names
     - The SPEF of the skew check named them differently from the database
     - They are created with escaped brackets, as every frozen register is.
   * - Floorplan and scan check on the routed DEF
     - 4 checks failed, the same on the routed DEF of r08
     - The check was written for the stitched DEF. It now reads escaped net names, the port clock behind its
       buffers and inverter pairs in the chains; the stitched and routed DEFs of r08 and the ECO's DEF pass.
   * - Antenna cells of the first route
     - Two took the names of swept cells, so the frozen check counted 2 cells moved and 1 resized, all excepted
     - The start cells are noted before the first route, so those cells are renamed (d364c7d, run r10).

Before and after
----------------

Release 1.1 is run r08. ECO 1 is the whole sign-off run of r09's layout (``swath_bp_eco1``), and run r10 repeats
it from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r08)
     - ECO 1 (r09)
     - ECO 1 (r10)
   * - Cells added, removed, resized, moved
     - 
     - 593, 181, 1, 2 (the last two are renamed cells, see above)
     - 595, 183, 0, 0
   * - Nets rerouted
     - 
     - 1,108
     - 1,108
   * - Placed cells
     - 55,677
     - 56,096
     - 56,096
   * - func setup, ss / tt / ff (ns)
     - +1.041 / +2.238 / +2.549
     - +1.040 / +2.236 / +2.549
     - +1.040 / +2.236 / +2.549
   * - func hold, ss / tt / ff (ns)
     - +0.317 / +0.213 / +0.117
     - +0.304 / +0.213 / +0.120
     - +0.304 / +0.213 / +0.120
   * - shift setup, ss / tt / ff (ns)
     - +7.193 / +7.894 / +8.217
     - +7.188 / +7.891 / +8.215
     - +7.188 / +7.891 / +8.215
   * - shift hold, ss / tt / ff (ns)
     - +0.535 / +0.226 / +0.117
     - +0.527 / +0.227 / +0.120
     - +0.527 / +0.227 / +0.120
   * - clk_bp insertion at ss (ns), sinks
     - 2.991 to 3.377, 6,639
     - 2.992 to 3.378, 6,657
     - 2.992 to 3.378, 6,657
   * - Worst pair at ss / tt / ff (ns)
     - 0.389 / 0.221 / 0.164
     - 0.389 / 0.223 / 0.165
     - 0.389 / 0.223 / 0.165
   * - Least pair hold slack at ss / tt / ff (ns)
     - 0.314 / 0.217 / 0.146
     - 0.300 / 0.216 / 0.146
     - 0.300 / 0.216 / 0.146
   * - Static IR drop, worst rail
     - 6.49 mV (0.36%)
     - 6.50 mV (0.36%)
     - 6.50 mV (0.36%)
   * - Power on the workload
     - 106.28 mW
     - 106.40 mW
     - 106.40 mW
   * - Scan chains
     - 908, 908, 908, 908, 907, 907, 907, 907
     - 916, 908, 908, 910, 915, 907, 907, 907
     - 916, 908, 908, 910, 915, 907, 907, 907

The setup and hold figures are the sign-off's, extracted. The worst func setup path is the frozen design's
(``u_matched_filter`` shift to a lane accumulator); the ECO's new paths have more slack. The new HCLK paths from
``HADDR`` to the bus state register have 1.26 ns at ss in the final stage's report, against 5.07 ns before, and
the path-delay group from ``host_address`` to the new status register 1.49 ns. The clock figures are the
project's insertion and skew report at each corner.

Sign-off of r09
---------------

``signoff run signoff/swath_bp_eco1.toml`` on r09's layout, with the patched sources of that time: 30 checks passed,
among them frozen (7 items), goals (cells_added 593 of at most 650, cells_removed 181 of at most 310), equiv, rtl,
drc, lvs, ir and slack. It failed two: rebuilt, since ``views/`` still held release 1.1's Liberty files when the run
started, and record, since ``runs/signoff.csv`` had no row for ``swath_bp_eco1`` before a run with ``--record``.
Every own check of ``make eco-checks`` passed on the layout of the final patch: insertion and skew at ss, tt and ff,
floorplan and scan targets (44 of 44), scan enable tree, scan shift through the eight chains at their new lengths
(29,312 bits compared), four-state reset, hand-off views with their read-back (55 of 55) and the views test top
(210 of 210 pins reached, every interface within its limit), supply feed points and the frozen exception list.

Run r10
-------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of d364c7d took 129 minutes. It rebuilt release 1.1
from synthesis to GDS, whose figures equal those of r08, and every own check passed on it; its sign-off run gave
SIGNOFF PASS, 30 checks (``r10_signoff.txt``). ``make eco`` then took 3 minutes from the patched sources to the
ECO's GDS, every step of ``make eco-checks`` passed (insertion and skew in ``r10_eco1_clock_skew.txt``, views test
top in ``r10_eco1_top_views.txt``), and the ECO's sign-off run gave SIGNOFF PASS, 31 checks, with the record of
both levels written to ``signoff.csv``. The ECO's layout equals that of r09 but for the names of the two antenna
cells, now renamed, so cells_moved and cells_resized are 0; the rebuilt check found the committed views equal to
those just built. The worst clock slew rose from 108.9 ps to 126.7 ps at tt (limit 150), at
``samples_sent[5]``, whose leaf net took 9 of the new flip-flops (24 sinks, within the frozen tree's 30).

The ``--release`` run of ``swath_bp_eco1`` on the same layout and checkout: SIGNOFF PASS, 32 checks passed, the record check among them comparing the figures with ``signoff.csv``, 53 minutes (``r10_release.txt``).

The checks that this ECO added to the project were each seen to fail on a bad input: the cone finder stops when a
proof ends undecided (a 1 ms solver limit left 119 undecided), the frozen exception check fails on a changed
swept-cell name, the floorplan and scan check fails on a chain through one inverter (``chain 1 has 0 next
stages``), the patched bench fails every run on the frozen RTL (``r09_eco1_unpatched.txt``), and the count's proof
fails on a count that saturates.

Not run
-------

The views test top has no DRC, LVS or IR of its own, as in r08. Gate simulation of the patched bench ran only
inside the sign-off runs. The mutant review draws (``--seed`` 1 to 5) were not repeated over the ECO's changed code;
the sign-off's own draw on the patched sources caught the one mutant drawn there.
