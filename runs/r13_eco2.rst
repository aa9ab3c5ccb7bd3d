Runs r13 and r14: ECO 2 in metal alone on revision B (release 2.1)
===================================================================

ECO 2 adds OUTPUT_STALL and IRQ_ENABLE[3] to revision B by rewiring 79 of its spare cells, as the specification's
section ECO 2 plans it. Run r13 is the development of the ECO stages on revision B's final database in the working
build, with sign-off runs of single groups on the trial layouts. Run r14 is ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of f4bcf97, which builds revision B, signs it off, then makes the ECO and signs it off,
followed by ``signoff run signoff/swath_bp_eco2.toml --release`` on the same layout. The flow is deterministic at
its pinned thread count, and r14's ECO layout is r13's last trial.

What the sign-off made of the used spares
-----------------------------------------

A run of ``--only frozen,equiv,rtl,structure,crossings,placement,electrical,slack`` on the first routed trial
passed every check but frozen. equiv proved 7,317 registers' next states against the patched RTL's netlist and
matched each used spare flip-flop, which keeps its spare name, to its RTL register by its logic, and rtl passed
the same way. structure took the unused gates as before, and crossings found the new registers on clk_bp alone.
So the configuration needs no entry for used spares either.

frozen kept ports, pins, pin order, outline, placement, base layers and clock tree with no change. Its layer items
failed twice, for two reasons that the configuration now answers.

* The first trial listed mcon and met1 to met4 under ``layers``, which names the layers held, not those that may
  change. The entry now holds li1, via4 and met5.
* With li1 held, the check counted 93 li1 changes, each an mcon contact (``L1M1_PR``) of a changed net at a pin,
  new or gone, and none on another net. A contact's li1 enclosure lies on the pin's own li1, so the mask does not
  change: ``make eco-li1-check`` merged li1 of both GDS files and found no polygon in their difference, and its bad
  input (one li1 square added in the notch) fails. The configuration excepts the changed nets whose contacts
  moved, written by ``make eco-frozen`` from the connect stage's list and both DEFs, so li1 stays held on every
  other net. A first list named all 107 changed nets, and the check refused the 14 whose contacts stand where
  contacts of other nets stood before (a spare's input now reached where its tie was), since an excepted name
  must match a change. The list now holds 93.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - What it showed, and the fix
   * - First map: the IRQ_STATUS index decode and write strobe taken from the ``nand3_1`` and ``nor2_2`` that
       make them, the read-back beside ``g23``
     - Both taps broke the 0.5 ns slew limit (0.67 and 0.54 ns) on 67 and 76 um of new wire. The map builds its own
       decode in ``g23`` from the buffered ``host_address[4:2]``, and the read-back moves to ``g32`` beside
       ``host_read_data[3]``
   * - ``beam_ready_seen`` straight from the input buffer
     - Hold at ff met by 22 ps. The third ``buf_4`` of ``g54`` now stands in front of it (0.094 ns in the stage's
       own timing, 0.108 ns in the sign-off)
   * - The count's sums and clears in index order
     - Four ``xor2_2`` drove 58 to 65 um against their 55 um reach. Each bit now takes the ``xor2_2``, the two
       ``and2_2`` and the flip-flop nearest to each other (3 to 23 um)
   * - Frozen layers
     - See above
   * - The project's own checks on the ECO layout
     - The scan enable check failed on ``load_slew62688``, a ``bufbuf_8`` that revision B's clock-tree stage made of
       a ``buf_4``, and on antenna diodes of the route. Revision B runs the check before the tree, and its own final
       layout fails it the same way. The check now takes a ``bufbuf`` as the plain buffer it is and passes over
       diodes. The make of the own checks also restarted the ECO from the ECO's own final database, which the
       connect stage refused; it now takes the ECO's databases as built

The route stage routed the changed nets in seconds with the incremental global router and the detailed router.
The global router repaired two antenna faults with jumpers, a layer change, and ``check_antennas`` then found none.

Run r14
-------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of f4bcf97 with ``build`` linked to an empty folder.
It built revision B from synthesis to GDS, passed revision B's own checks and gave **SIGNOFF PASS** for
``swath_bp`` (30 checks, 37 minutes), then made the ECO (``make eco``), passed every one of the ECO's own checks
(``r14_eco_checks.txt``: insertion and skew, floorplan and scan targets, scan enable, scan shift through the eight
chains with the used flip-flops, the four-state reset check of the ECO netlist, hand-off views with read-back 55
of 55 and the views test top, feed points, readiness in ECO mode 49 of 49, the equivalence job with the used
spares kept, the li1 comparison and the frozen exceptions) and gave **SIGNOFF PASS** for ``swath_bp_eco2``
(31 checks). Both runs wrote their figures to ``signoff.csv``. ``signoff run
signoff/swath_bp_eco2.toml --release`` on the same layout gave **SIGNOFF PASS** (32 checks, the record
compared 16 of 16 figures). Excerpts
are in ``r14_signoff.txt`` and ``r14_release.txt``, and the pictures ``r14_eco2.png`` and
``r14_eco2_sequencer.png`` show the used spares in one color and the changed nets in another.

In the ECO's sign-off, frozen kept ports, pins, pin order, outline, placement, base layers and clock tree with no
change and held li1, via4 and met5, and its figures give 0 cells added, removed, resized and moved and 107 nets
rerouted. equiv proved 7,317 registers against the patched RTL's netlist and gatesim passed the bench on the
ECO netlist. The bench measured the sustained swath rate at 3,364 cycles and coverage at 99.4% of lines and
98.8% of branches of the patched sources, and the default mutant draw caught 28 of 30, and 16 of 20 in control
logic.

Before and after
----------------

Release 2.0's figures are those of run r12, release 2.1's those of run r14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (r12)
     - Release 2.1 (r14)
   * - Placed cells, logic cells as the sign-off counts them
     - 47,342; 36,847
     - 47,342 (0 added, removed, resized or moved); 37,041
   * - Nets rerouted; layers changed
     -
     - 107; mcon and met1 to met4 with their vias on the changed nets alone, li1, via4 and met5 held (93 nets
       excepted for their contacts, merged li1 equal)
   * - Spares used and left
     - 0 of 1,623
     - 79 used (14 ``sdfrtp_2``, 17 ``buf_4``, 21 ``and2_2``, 11 ``xor2_2``, 4 ``inv_2``, 3 ``mux2_2``, 3
       ``nand2_2``, 3 ``nor2_2``, 1 each of ``or2_2``, ``a21oi_2``, ``o21ai_2``), 1,544 left
   * - Setup slack, func, ss, tt, ff (ns)
     - +0.598, +2.192, +2.513
     - +0.597, +2.192, +2.513
   * - Hold slack, func, ss, tt, ff (ns)
     - +0.260, +0.212, +0.126
     - +0.262, +0.212, +0.108 (``beam_ready`` to its new register)
   * - Setup and hold slack, shift, worst (ns)
     - +7.508; +0.126 at ff
     - +7.504; +0.090 at ff (``beam_ready`` to its new register)
   * - New paths: setup at ss, hold at ss and ff (ns, the ECO stage's extraction)
     -
     - ``beam_valid_seen`` 9.658, 1.157, 0.321; ``beam_ready_seen`` 3.980, 0.496, 0.094; waiting count 2.245,
       1.356, 0.380 (worst bit); OUTPUT_STALL 1.704, 1.185, 0.331; IRQ_ENABLE[3] 3.510, 1.276, 0.350; read data
       bit 3 2.978, 1.582, 0.406; ``core_irq`` 8.459, 1.320, 0.362
   * - clk_bp insertion, ss; tt; ff (ns)
     - 2.987 to 3.376; 1.651 to 1.879; 1.107 to 1.268
     - 2.989 to 3.378; 1.653 to 1.881; 1.108 to 1.269
   * - clk_mem insertion, ss; tt; ff (ns)
     - 3.193 to 3.614; 1.725 to 1.939; 1.145 to 1.268
     - 3.195 to 3.614; 1.727 to 1.939; 1.146 to 1.268
   * - clk_fe insertion, ss; tt; ff (ns)
     - 3.180 to 3.296; 1.697 to 1.776; 1.114 to 1.173
     - 3.182 to 3.298; 1.698 to 1.777; 1.115 to 1.173
   * - HCLK insertion, ss; clk_fe_out at its pin, ss
     - 2.224 to 2.315; 4.438
     - 2.224 to 2.315; 4.440
   * - Worst crossing pair, ss, tt, ff; least pair hold (ns)
     - 0.438, 0.209, 0.156; 0.255, 0.210, 0.152
     - 0.436, 0.209, 0.156; 0.257, 0.212, 0.152
   * - Clock slew, tt; data slew, ss
     - 108.0 ps; 0.374 ns at an SRAM address pin (revision B's sign-off in run r14)
     - 108.0 ps; 0.374 ns at the same pin; worst changed net 0.459 ns (the ECO stage's list)
   * - IR drop VDD, VSS
     - 6.61, 6.72 mV
     - 6.61, 6.72 mV
   * - Power on the workload
     - 108.56 mW
     - 108.57 mW
   * - Views test top, stand-in front end's hold on ``stave_ready`` at ff
     - −2 ps
     - −3 ps

The least hold slack is now that of the new port register of ``beam_ready``, a path the ECO made, and it stays
positive with the spare ``buf_4`` in front of it. Two figures outside the ECO's nets moved. Every clock end moved
by 1 to 2 ps at ss. The clk_bp pin buffer, ahead of every tree, is 1.1 ps slower in the ECO's extraction, and no
clock net's capacitance rose by more than 1.4 fF; the rerouted tap nets pass near the clock unit, but the coupling
was not traced to one net. The views test top's stand-in hold moved by 1 ps, within its own rounding.

Not run, and open
-----------------

* No scan capture simulation: the scan shift simulation shifts every chain through the used flip-flops (29,536
  bits, none wrong), and their D logic is covered by the gate simulation and the equivalence checks in the
  functional mode only.
* The views test top's stand-in front end still misses hold on ``stave_ready`` by 3 ps at ff (2 ps in run r12),
  with none of the front end's 1.0 ns minimum; the block's own slack there is 0.97 ns.
* Power and IR rest on the SRAMs' typical views, as before.
* By the plan's definition, OUTPUT_STALL sets in every sample for a bridge that takes six cycles or more a beam,
  even while it keeps up with the stave rate (design review row 55); the interface document says so.
* The bench's end-of-sample wait leaves the last stave on the port in the ping_history and backpressure runs, so
  the block could take it twice. A first version of the paced-bridge case did so and was mended; the existing
  runs pass, and their path was not changed.
* The specification's table of script operations does not list the three that the patch adds, which the case
  notes of the patched sources describe.
