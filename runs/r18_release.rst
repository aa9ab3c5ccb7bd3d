Run r18: release 3.1
====================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 9a407ba, followed by ``signoff
run signoff/swath_bp.toml --release``, ``make power-split`` and ``make service-power`` on the same layout. Every own
check passed, and the sign-off gave **SIGNOFF PASS** with 30 checks, its goals among them (``power_mw`` 98.210
against 100.0). The ``--release`` run on the same layout also gave **SIGNOFF PASS**, 31 checks, the record compared
16 of 16. The final DEF is byte for byte that of trial t2 below. The views commit 9a407ba gives the spare list as
1,625 spares in its message; the list holds 1,619. Excerpts: ``r18_signoff.txt``, ``r18_release.txt``, ``r18_clock_skew.txt``,
``r18_top_views.txt``, ``r18_power_split.txt``, ``r18_service_power.txt``, ``r18_lef_pin_changes.txt`` and
``r18_handoff_sdc.txt``; picture ``r18_gates.png``.

Release 3.1 mends three faults of release 3.0 and lays the block out once, by the flow from synthesis, not by an
ECO on release 3.0's database. The RTL change takes 33 registers of the sequencer off the core reset, so their
cells change from ``sdfrtp`` to ``sdfxtp``; a new layout run rebuilds from the committed sources in about 17
minutes, where an ECO would leave a base that no longer follows from its RTL and need its own sign-off level.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Item
     - Change
     - Test, seen failing on release 3.0
   * - Core access met by a core reset
     - The sequencer's read data and error have no reset and load only as the acknowledge rises
       (commit e94042a)
     - The bench's core reset run sweeps a reset over a SHIFT read and a refused SHIFT write in quarter HCLK
       steps: ``SHIFT read with a core reset 61.40 ns after its sample ended OKAY with 00000000, not 00000b07``
   * - Assertions in scan shift
     - The ingest's alignment check, the filter's two phase checks and the beamformer's table schedule check
       rest in test mode (commit 78e4c1f); the netlist is unchanged
     - ``make shift-assertions`` (CI) stops at the first ``scan_clk`` edge on ``edge_ends_phase_zero``
   * - Block SDC
     - Crossing, reset and scan port bounds as the functional constraints give them, on the block's own cells,
       with no clock group (commit cfbe1a8)
     - The hand-off check's timer comparison of crossing ends (``r18_handoff_sdc.txt``) fails on release 3.0's
       block SDC: no crossing end bounded, reset ends with up to 1.77 ns of capture latency, 16 hold checks on
       the scan ports
   * - Wire figures of the flow
     - Stated in the specification with their source, the kit's maximum-corner rules; no value changed
       (commit b38325e)
     - none needed
   * - Clock tree
     - Groups wider than 900 um are halved, and a clock driver over 0.215 ns at ss after routing takes the
       next drive (commit e489854)
     - trial t1 below

Trials
------

Trial t1 ran the release 3.0 flow on the mended sources. Power, slack and electrical passed (97.40 mW, setup
+0.485 ns), but the sign-off's clocks group failed one pin at 152.5 ps of slew at tt against 150, and the project's
insertion report put clk_bp at 3.621 ns at ss against 3.5::

    clock       sinks   min (ns)   max (ns)  skew (ns) limit (ns)
    clk_bp       6749      3.123      3.621      0.498        3.5
    MISS clk_bp insertion 3.621 ns over 3.500 ns

The latest clk_bp sinks were the filter's 14 history read address registers, which stand beside the four history
banks. The clustering reached its largest count (17 seeds) with their group still 1,703 um wide, so the group
became one branch whose end buffer stood at one side, and the tree under it hung five leaves on a net of 1,298 um
half perimeter. Its leaf inputs arrived at 3.21 ns, and a ``clkbuf_4`` leaf added 0.4 ns. The slow pin was a sequencer register alone on a
``clkbuf_2`` leaf 130 um away, at 0.172 ns at ss on estimated wires and 0.243 ns once routed.

Trial t2 added both changes to the tree: a group still wider than the spread after the largest count is halved
until every part fits (22 groups after 6 splits, widest 881 um), and after routing each clock driver of a pin over
0.215 ns at ss takes its next drive (one leaf, ``clkbuf_2`` to ``clkbuf_4``). clk_bp insertion fell to 3.393 ns at ss,
the clock pins stayed within 129 ps at tt, and the four sign-off groups passed (98.21 mW, setup +0.536 ns).

Before and after
----------------

.. list-table:: Sign-off and own figures (release 3.0 from run r17)
   :header-rows: 1

   * - Item
     - r17
     - r18
   * - Power on the full-rate workload, tt
     - 97.39 mW
     - 98.21 mW
   * - Power at the 12 kHz stave rate (own figure)
     - 83.23 mW
     - 84.04 mW
   * - Setup, func, ss / tt / ff (ns)
     - +0.527 / +2.084 / +2.473
     - +0.536 / +3.222 / +4.132
   * - Hold, func, ss / tt / ff (ns)
     - +0.315 / +0.203 / +0.108
     - +0.201 / +0.170 / +0.117
   * - Setup, shift, worst (ss)
     - +7.220
     - +7.014 (scan_clk to ``clk_fe_out``)
   * - Hold, shift, worst (ff)
     - +0.108
     - +0.117
   * - clk_bp insertion, ss / tt / ff (ns)
     - 3.033–3.479, 1.682–1.928, 1.116–1.285
     - 3.087–3.393, 1.717–1.917, 1.141–1.294
   * - clk_mem insertion (ns)
     - 3.353–3.669, 1.816–2.005, 1.193–1.322
     - 3.269–3.678, 1.782–2.005, 1.187–1.334
   * - clk_fe insertion (ns)
     - 3.162–3.381, 1.701–1.837, 1.126–1.210
     - 3.279–3.451, 1.776–1.878, 1.172–1.239
   * - Worst skew within a clock, ss
     - 0.445 (clk_bp)
     - 0.409 (clk_mem)
   * - Worst crossing pair skew, ss / tt / ff
     - 0.457 / 0.229 / 0.153
     - 0.479 / 0.216 / 0.147
   * - Least pair hold, ss / tt / ff
     - 0.317 / 0.209 / 0.149
     - 0.201 / 0.169 / 0.141
   * - Clock slew at tt (limit 150 ps)
     - 134.1 ps
     - 129 ps
   * - Worst data slew at ss (limit 0.5 ns)
     - 0.461 ns
     - 0.491 ns (merge macro address pin)
   * - Static IR drop, VDD / VSS
     - 5.91 / 5.88 mV
     - 5.99 / 6.02 mV
   * - Synthesized cells
     - 34,991
     - 35,016
   * - Cell area
     - 496,200 um2
     - 498,065 um2
   * - Signal wire length
     - 3.186 m
     - 3.214 m
   * - Spares
     - 1,633 (94 flip-flops)
     - 1,619 (96 flip-flops)
   * - Coverage, lines / branches
     - 99.43 / 98.75%
     - 99.43 / 98.77%
   * - Mutants, all / control
     - 27 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Hand-off read-back
     - 55 of 55
     - 62 of 62

The 0.82 mW more power comes from the clock tree (14.26 to 14.70 mW, 793 cells against 730, with 22 clk_bp register
groups, each on a branch of its own, where trial t1 had 16), the layout's data buffers (8.16 to 8.49 mW) and the hold buffers (0.19 to 0.33 mW,
1,544 against 1,336); the flip-flops and combinational cells drew slightly less (``r18_power_split.txt``). The 1.8
mW of margin to the goal is smaller, and clk_bp insertion has 0.107 ns of margin in place of 0.021 ns.

The least pair hold at ss fell from 0.317 to 0.201 ns (a clk_bp register of the filter into the history macros on
clk_mem); it is still far above the 0.05 ns uncertainty. The worst data slew, 0.491 ns at ss on the merge macro's
port 1 address pin, is 9 ps inside the 0.5 ns limit. The LEF keeps release 3.0's pin order and shapes; 118 of 212
pins have new antenna figures, the largest ratio 340.6 on ``clk_bp`` (337.4 in release 3.0).

Not checked
-----------

Power and IR drop rest on the SRAMs' typical views and the specification's macro figures. The views test top is not
taken through DRC, LVS or IR. Scan capture is not simulated. The bench's reset sweep runs on a quiet core at one
clock phase relation, and cannot tell from the bus whether a read that ended ERROR had its acknowledgement on the
bus first. The beamformer's rest in test mode was not seen needed by any run.
