r06: slew within its limits, DRC fails on npc.2
===============================================

Commit 55453fc (layout scripts of 0022d05, views rebuilt from its layout), ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout with ``NUM_CORES=6``. The tree builder's slew aim went from 0.25 to 0.15 ns after r05
failed the clock slew limit at tt and the slew limit at ss; trials at 0.2 and 0.15 ns showed that 0.15 ns keeps
the filter lanes' trees as fast and every clock pin under 150 ps at tt. The same layout came out of a trial at
four threads, byte for byte.

29 checks passed, among them slack, clocks, electrical, LVS, routing, antenna, IR drop, gate simulation,
equivalence, crossings, coverage, mutants and the rebuilt views (``r06_signoff.txt``). DRC failed with 54 npc.2
markers. Each lies where an ``and2_0`` abuts a decap or ``buf_1`` on its right: ``and2_0`` draws its NPC up to its
right edge, and the neighbor's NPC starts there, which leaves a notch the rule forbids. The netlist had 23
``and2_0`` from synthesis and 160 after repair. Commit ffdcd2d keeps the cell out of synthesis and repair, and r07
is the run on that netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - r05
     - r06
   * - clock slew at tt
     - 173.5 ps, 53 pins over 150
     - 107.6 ps
   * - slew at ss
     - 27 pins over 0.5 ns
     - within 0.5 ns
   * - clk_bp insertion at ss
     - 3.10 to 3.35 ns
     - 3.03 to 3.37 ns
   * - worst crossing pair at ss
     - 0.40 ns
     - 0.41 ns
   * - func setup at ss, hold at ff
     - met
     - +0.476 ns, +0.113 ns
   * - DRC
     - not finished
     - 54 npc.2 markers

``r06_clock_skew.txt`` is the insertion and skew report at ss. The record that this run wrote is replaced by
r07's.
