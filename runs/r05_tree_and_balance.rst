r05: rebuilt clock tree, clock balance by ECO, and a whole run that failed on slew
===============================================================================

Commit 42b4b82, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with ``NUM_CORES=6``. The layout is
the first with the scripted trunks, the run synchronizer on the clk_bp tree, the ECO stage that balances the
clock ends after routing, the ingest pins inside the notch edge and the met5 straps out to the edges. The run
was stopped in the DRC deck, after LVS had passed, because its two failures had a known cause and r06 replaced
the layout.

Cause and fix
-------------

In r04 the insertion at ss was 4.46 ns on clk_bp and 5.31 ns on clk_mem, with crossing pairs up to 1.44 ns. The
tree had been left to the builder behind each test mux, and the farthest macros lie over 3 mm of wire from the
clock unit. From r05 on, trunks of ``clkbuf_16`` run by script from each mux to every lane gate, macro gate and
register cluster, macro gates stand beside their macros and lane gates at their lanes, the dividers are
``dfxtp_4``, and the ends are padded toward the latest divided end. Routing still adds 0.15 to 0.4 ns unevenly,
so the ECO stage reads the routed DEF through the insertion and skew report, plans pad changes at named branch
ends with ``flow/clock_balance.py`` and routes them.

The insertion and skew report now judges every register pair, including those of the registers ahead of the
test muxes. ``r04_clock_skew.txt`` printed them as a group with no limit, and there ``run``, clocked at the port,
launched into the divider replica ``bp_phase`` on the tree with 3.75 ns of skew at ss, a hold-critical pair
inside clk_bp. The run synchronizer now sits on the tree (commit cab2f6e), and the one pair left is the tree's
run into the dividers, whose late launch keeps hold safe. The report fails on it (``r05_clock_skew.txt``), which
also shows the report failing on a pair over the limit.

The router's own log had 42 shorts at the ingest pins in r03 and r04. The router counts the notch as metal wider
than 3 um, which met2 must clear by 0.28 um, and the pins were drawn up to the notch edge. Trials on the routed
database with the pins moved gave 42 shorts at 0 um, 42 spacing markers at 0.07 and 0.14 um and none at
0.28 um, so the pins now stand 0.28 um inside the edge. The router's log has no marker in r05.

Result
------

``r05_signoff.txt`` holds the sign-off lines. Two checks failed, both on slew, both from the 0.25 ns slew aim
that the tree builder had in this run: 53 clock pins at tt over the 150 ps limit (worst 173.5 ps, in the HCLK
tree) and 27 pins at ss over 0.5 ns inside the root net of one filter lane's tree, which the stage holds from
repair. Every other check that ran passed, LVS included. r06 builds the trees with a 0.15 ns aim.

.. list-table::
   :header-rows: 1

   * - Item, ss
     - r04
     - r05
   * - clk_bp insertion
     - 4.46 ns
     - 3.10 to 3.35 ns
   * - clk_mem insertion
     - 5.31 ns
     - 3.24 to 3.64 ns
   * - worst crossing pair
     - 1.44 ns
     - 0.40 ns (0.52 before the ECO stage)
   * - router markers
     - 42
     - 0
   * - clock slew at tt
     - within 150 ps
     - 173.5 ps, 53 pins over

``r05_clock_skew.txt`` is the report at ss. Not run in r05: DRC, and the sign-off's record, levels, goals and
faults checks, which come after the deck.
