Runs
====

Each run was made from a clean checkout of the commit named, with ``make grt NUM_CORES=4``. Slack is the layout
tool's figure at ss_100C_1v60 with ideal clocks, 5% derates and the SDC's uncertainty, after global route with
estimated parasitics, in the functional mode with scan_en left free. Utilization is macros and cells over the core
of the L. Hold, detailed routing and DRC come with the clock tree and are not run yet.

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

Records
-------

* ``r01_four_lanes.rst``: first full-size synthesis and placement, and the choice of five lanes.
* ``netlist_race.rst``: the synthesized netlist failed every bench run, and the rule that fixed it.
* ``r02_five_lanes.rst``: the placed design at five lanes, the base for the clock tree.
* ``mutants.rst``: the first mutant run and the test that answered its survivors.
