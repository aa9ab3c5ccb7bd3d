Runs
====

Each run was made from a clean checkout of the commit named. Runs r01 and r02 stop at ``make grt NUM_CORES=4``: their
slack is the layout tool's figure at ss_100C_1v60 with ideal clocks, 5% derates and the SDC's uncertainty, after
global route with estimated parasitics, in the functional mode with scan_en left free. Run r03 went to GDS and
through a whole sign-off run, and its slack is the sign-off's, extracted. Utilization is macros and cells over the
core of the L.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - clk_bp WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - Router DRC
     - Cells after synthesis
     - Cell area after scan (mm²)
     - Utilization
   * - r01
     - 2e84bf9
     - 4
     - global route
     - +0.209
     - 0
     - not run
     - 0
     - not routed
     - 30,509
     - 0.345
     - 45.6%
   * - r02
     - 39f193e
     - 5
     - global route
     - +0.419
     - 0
     - not run
     - 0
     - not routed
     - 37,174
     - 0.415
     - 46.0%
   * - r03
     - fb3a047
     - 5
     - GDS, whole sign-off run
     - +0.838 (func, extracted)
     - 0
     - func met; shift −0.933 at ss
     - 0
     - 0 in sign-off (42 in the router's own log)
     - 37,174
     - 0.497 (after the tree and repair)
     - 46.9% (35.9% of the bounding core, as sign-off counts it)
   * - r04
     - 782e48d
     - 5
     - GDS, timing-group sign-off run
     - +0.570 (func, extracted)
     - 0
     - met in both modes (+0.118 at ff)
     - 0
     - not rechecked
     - 37,174
     - not rechecked
     - not rechecked
   * - r05
     - 42b4b82
     - 5
     - GDS, whole sign-off run stopped in DRC
     - met (func, extracted)
     - 0
     - met in both modes; clock slew at tt and slew at ss fail
     - 0
     - 0 in the router's log; LVS passes, DRC not finished
     - 36,998
     - not rechecked
     - 46.0% at placement
   * - r06
     - 55453fc
     - 5
     - GDS, whole sign-off run with --record
     - +0.476 (func, extracted)
     - 0
     - met in both modes (+0.113 at ff)
     - 0
     - 0 in the router's log; DRC 54 npc.2
     - 36,998
     - 0.525 (after the tree and repair)
     - 46.0% at placement
   * - r07
     - cee00fb
     - 5
     - GDS, whole sign-off run with --record
     - +0.476 (func, extracted)
     - 0
     - met in both modes (+0.113 at ff)
     - 0
     - 0 in the router's log and in DRC
     - 36,998
     - 0.525 (after the tree and repair)
     - 46.0% at placement

   * - r08
     - 9b8b22c
     - 5
     - GDS, whole sign-off run with --record, then --release
     - +1.041 (func, extracted)
     - 0
     - met in both modes (+0.117 at ff)
     - 0
     - 0 in the router's log and in DRC
     - 37,572
     - 0.524 (after the tree and repair)
     - 46.0% at placement

   * - r09
     - 7588281 (ECO stages on the final database of r08)
     - 5
     - ECO 1 layout, whole sign-off run of ``swath_bp_eco1``
     - +1.040 (func, extracted)
     - 0
     - met in both modes (+0.120 at ff)
     - 0
     - 0 in the router's log and in DRC
     - 36,867 (patched RTL)
     - 0.527 (after the ECO)
     - 46.0% at placement, unchanged

   * - r10
     - d364c7d
     - 5
     - GDS of release 1.1 and of ECO 1, both whole sign-off runs with --record, then --release of ECO 1
     - +1.041 (release 1.1), +1.040 (ECO 1)
     - 0
     - met in both modes at both levels
     - 0
     - 0 in the router's log and in DRC at both levels
     - 37,572 (release 1.1), 36,867 (ECO 1)
     - 0.524 (release 1.1), 0.527 (ECO 1)
     - 46.0% at placement, unchanged
   * - r11
     - 98566b2 to 7116861
     - 5
     - GDS of revision B in 13 trials with and without spares, a sign-off run of the logic, layout and timing
       groups on the first
     - +0.30 to +0.35 in the final stage's own report
     - 0
     - met in the final stage's report
     - 3 and 4 before the sequencer's region, then 0
     - 0 in the router's log
     - 36,867
     - 
     - 
   * - r12
     - 7baa645
     - 5
     - GDS of revision B, whole sign-off run with --record, then --release
     - +0.598
     - 0
     - met in both modes
     - 0
     - 0 in the router's log and in DRC
     - 36,857
     - 0.542 with the spares
     - 46.9% at placement, with the spares
   * - r13
     - 5610f06 to c3167ea
     - 5
     - ECO 2 on revision B's final database in the working build, three maps and routes, sign-off runs of the
       logic, layout, decks and timing groups on the trials
     - +0.32 in the ECO stage's own report (revision B's 0.319), +0.597 in the sign-off
     - 0
     - met; 0.094 ns at ff on the new port register in the stage's report
     - 0 in the incremental global route
     - 0 in the router's log and in DRC
     - 37,051 of the patched sources
     - 0.542, no cell added
     - as revision B
   * - r14
     - f4bcf97
     - 5
     - GDS of revision B and of ECO 2, whole sign-off runs of both levels with --record, then --release of ECO 2
     - +0.597
     - 0
     - met in both modes at both levels
     - 0
     - 0 in the router's log and in DRC
     - 37,051 of the patched sources
     - 0.542, no cell added
     - as revision B
   * - r15
     - 01b907d
     - 5
     - GDS of the folded base (past the route check), sign-off groups with power
     - +0.981
     - 0
     - met
     - 2 before the tree
     - 0 in the router's log
     - 37,061
     - 0.551
     - 36.7% of the bounding core
   * - r16
     - 82de96e to 859b575
     - 5
     - trial layouts t1 to t8 to GDS, sign-off groups with power
     - +0.440 to +0.656
     - 0
     - met
     - 0 from t5 on
     - 0 in the router's logs
     - 35,001
     - 0.496 (t8)
     - 36.2% (t8)
   * - r17
     - 52b685a
     - 5
     - GDS of revision C, whole sign-off run with --record, then --release
     - +0.527
     - 0
     - met in both modes
     - 0
     - 0 in the router's log and in DRC
     - 34,991
     - 0.496
     - 36.2% of the bounding core
   * - r18
     - 9a407ba
     - 5
     - GDS of release 3.1 (trials t1 and t2 before it), whole sign-off run with --record, then --release
     - +0.536
     - 0
     - met in both modes
     - 0
     - 0 in the router's log and in DRC
     - 35,016
     - 0.498
     - 36.2% of the bounding core

Records
-------

* ``r01_four_lanes.rst``: first full-size synthesis and placement, and the choice of five lanes.
* ``netlist_race.rst``: the synthesized netlist failed every bench run, and the rule that fixed it.
* ``r02_five_lanes.rst``: the placed design at five lanes, the base for the clock tree.
* ``mutants.rst``: the first mutant run and the test that answered its survivors.
* RTL freeze: the RTL is frozen as of commit 2d82613, its last change; later RTL changes name the report, review
  or failing test that asks for them.
* ``r03_first_signoff.rst``: the first routed layout and the first whole sign-off run, with
  ``r03_signoff.txt`` and ``r03_clock_skew.txt``.
* ``r04_shift_and_electrical.rst``: the fix of the shift-mode timing and electrical misses, with ``r04_timing.txt``
  and ``r04_clock_skew.txt``.
* ``r05_tree_and_balance.rst``: the scripted clock tree, the ECO balance after routing, the run synchronizer on the
  tree and the notch pins, and a whole run that failed on slew, with ``r05_signoff.txt`` and ``r05_clock_skew.txt``.
* ``r06_npc.rst``: the tree with the 0.15 ns slew aim, and a whole run that failed DRC on npc.2 beside ``and2_0``,
  with ``r06_signoff.txt`` and ``r06_clock_skew.txt``.
* ``r07_closure.rst``: the closing layout and its whole sign-off run with ``--record``, with ``r07_signoff.txt``,
  ``r07_clock_skew.txt`` and the sign-off record ``signoff.csv``.
* ``r08_clock_unit.rst``: the clock unit without the divider pair, the five layouts that the insertion and skew report
  took, the views in a test top, the IR drop at the strap ends, and the recorded and release sign-off runs, with
  ``r08_signoff.txt``, ``r08_release.txt``, ``r08_clock_skew.txt`` and ``r08_top_views.txt``.
* ``r09_eco1.rst``: ECO 1 on the routed database of release 1.1, how the stage finds the changed registers, the
  layout trials, the before-and-after table and the sign-off of both levels, with ``r09_eco1_unpatched.txt``,
  ``r10_signoff.txt``, ``r10_release.txt``, ``r10_eco1_clock_skew.txt``, ``r10_eco1_top_views.txt`` and the
  pictures ``r10_eco1_routed.png`` and ``r10_eco1_cells.png``.
* ``r11_revision_b.rst``: revision B, what the sign-off made of the spares, the layout trials with their clock
  ends, the readiness check and its bad inputs, and run r12 with its before-and-after table against release 1.2,
  with ``r12_signoff.txt``, ``r12_release.txt``, ``r12_clock_skew.txt``, ``r12_spare_check.txt``,
  ``r12_top_views.txt`` and the picture ``r12_spares.png``.
* ``r13_eco2.rst``: ECO 2 in metal alone on revision B, what the sign-off made of the used spares, the frozen
  layers and the li1 comparison, the map and route trials, and run r14 with its before-and-after table against
  release 2.0, with ``r14_signoff.txt``, ``r14_release.txt``, ``r14_clock_skew.txt``, ``r14_eco_checks.txt``,
  ``r14_top_views.txt`` and the pictures ``r14_eco2.png`` and ``r14_eco2_sequencer.png``.
* ``r15_power_analysis.rst``: the folded base of revision C, its power split by class, unit and enable group, the
  placement repair's faults, the repairs after the tree and the levers' measured shares.
* ``r16_recovery.rst``: the recovery trials t1 to t8 with their power, timing and clock ends, and the cause and fix
  of each step.
* ``r17_release.rst``: revision C, release 3.0, with its before-and-after table against release 2.1, with
  ``r17_signoff.txt``, ``r17_release.txt``, ``r17_clock_skew.txt``, ``r17_top_views.txt``,
  ``r17_power_split.txt``, ``r17_service_power.txt``, ``r17_lef_pin_changes.txt`` and the picture
  ``r17_gates.png``.
* ``r18_release.rst``: release 3.1, the three faults mended and laid out once, trials t1 and t2 of the clock tree,
  with its before-and-after table against release 3.0, with ``r18_signoff.txt``, ``r18_release.txt``,
  ``r18_clock_skew.txt``, ``r18_top_views.txt``, ``r18_power_split.txt``, ``r18_service_power.txt``,
  ``r18_lef_pin_changes.txt``, ``r18_handoff_sdc.txt`` and the picture ``r18_gates.png``.
