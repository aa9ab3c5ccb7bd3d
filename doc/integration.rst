Swath beam processor integration notes
======================================

``swath_bp`` is the swath beam processor of the echosounder SoC. It is one flat sky130hd block with ten SRAM
macros and about 37,000 standard cells at five lanes, and its outline is an L whose notch holds the receive
front end. The block takes stave samples from the front end on the forwarded clock ``clk_fe_out``, sends beams
to the DMA bridge on ``clk_bp`` and answers the host on an AHB-Lite slave port on ``HCLK``. Ports, registers and
the behavior of each port are given in the *Swath beam processor interface*, which you need alongside these
notes.

The views described here are those of release 3.1, from run r18. Release 3.1 is a new layout of revision C, the
power recovery of release 3.0, with three faults mended: a core access that a core reset meets now ends with the
value read or with ERROR, the RTL's assertions rest in test mode, and the block SDC bounds the block's crossings as
its own constraints do. The project's README, sections Targets and results and Release 3.1, gives the commits of
the runs and the block's open items.

What changed for the SoC since release 3.0:

* The outline, the pins, the pin order, the supply straps and the registers are unchanged. The LEF's pin shapes
  and pin order equal release 3.0's. The antenna figures of 118 of the 212 pins changed with the new routing; the
  largest area ratio is 340.6 on ``clk_bp`` (337.4 in release 3.0). ``runs/r18_lef_pin_changes.txt`` lists each
  pin.
* A core access whose acknowledgement reached the bus before a core reset completes with the value read, or with
  ERROR for a refused write (*Swath beam processor interface*, section Resets).
* The block SDC no longer declares ``HCLK`` asynchronous to ``clk_bp`` and ``clk_fe_out``. It bounds the block's
  own crossings and resets as its functional constraints do and holds the functional mode (see Bus clock and
  Views).
* The Liberty files are rebuilt from the new layout and its clock tree (see Insertion delay).
* Power on the full-rate workload is 98.21 mW at tt (45.09 mW of it in the macros, an estimate), and 84.0 mW with
  the staves at the 12 kHz rate (see Power).
* The spare list holds 1,619 spare cells, all unused, with 96 flip-flops, and says for each flip-flop whether its
  clock leaf is gated (its lane's gate) or not.
* The scan chains are 923 or 924 flip-flops long.

The figures below are those of run r18 where the text names that run.

Power
-----

The block's supply pins are its met5 straps, ``VDD`` and ``VSS``. The straps run east-west, 1.6 um wide at a
pitch of 27.2 um for each net, and VDD and VSS straps alternate 13.6 um apart. Under them the block has its own
met4 straps (north-south, 1.6 um at 27.2 um) and met1 rails along the rows, and its met5 straps join the met4
supply pins of the SRAM macros.

.. list-table::
   :header-rows: 1

   * - Region
     - Straps
     - Extent (um)
     - Ends at
   * - Southern half, y = 18.24 to 1,121.44
     - 41 VDD and 41 VSS
     - x = 0 to 3,770.16
     - the west and east edges
   * - Northeast arm, y = 1,133.44 to 2,250.24
     - 41 VDD and 42 VSS
     - x = 1,886.68 to 3,770.16
     - the east edge, and 1.6 um short of the notch's east edge

Met5 is the top metal of the kit, and the abstract obstructs met5 over the whole L, so nothing reaches the
straps from above. Your grid meets them end-on in met5 at the west and east edges for the
southern half and at the east edge for the arm, whose west end faces the front end in the notch.

Static drops of the two levels add at the cells. Of the 3% of 1.8 V (54 mV) allowed on each rail, the block's
drop below is measured from the strap ends, so the rest is left to your grid up to those ends. The figures were
measured in run r18 by the sign-off's static drop check at the typical corner, with the workload's power of
98.21 mW (45.09 mW of it in the macros, an estimate from their typical view and the specification's 5 mW for each
512x32 and 3 mW for each 256x32 macro). Each rail is fed only where your grid meets it: both ends of every
southern strap and the east end of every strap of the arm (123 points on ``VDD``, 124 on ``VSS``), as ``make
power-sources`` writes them from the final DEF.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop in the block
     - Where (um)
     - Left to the top
   * - ``VDD``
     - 5.99 mV (0.33%)
     - (2,437.5, 807.8), below the clock unit
     - 48.0 mV (2.67%)
   * - ``VSS``
     - 6.02 mV (0.33%)
     - (2,453.6, 799.7), below the clock unit
     - 48.0 mV (2.67%)

The drop is highest in a band across the middle of the southern half, from about x = 1,850 to 2,500 um, where the
straps are farthest from both edges and the clock unit and the filter lanes draw much of their current. The
arm's worst point lies about 280 um east and 240 um north of its southwest corner, which the met4 straps tie to
that band.

For the SoC's power budget, the block draws 98.21 mW at tt on the full-rate workload, which runs swath samples back
to back, and 84.04 mW with the staves at the 12 kHz rate, one swath sample every 6,875 ``clk_bp`` cycles (run r18,
``make service-power``). Of these, 45.09 and 43.90 mW are the macros', estimates from their typical view and the
specification's fixed figures. At the stave rate the lanes rest about half the time and their clock gates stop
their trees, so the logic draws 40.1 mW against 53.1 mW.

.. list-table::
   :header-rows: 1

   * - Region
     - Worst drop, VDD and VSS (mV)
     - Where (um)
   * - Southern half, west of x = 1,885
     - 5.56 and 5.62
     - (1,878, 938) and (1,884, 979), at its east side
   * - Southern half, east of x = 1,885
     - 5.99 and 6.02
     - (2,438, 808) and (2,454, 800)
   * - Northeast arm
     - 5.74 and 5.79
     - (2,163, 1,368), both

The regional figures come from the sign-off's voltage table of each rail (``ir/NET.voltage.csv``) in run r18.

Before this measurement, the drop for the same feed was estimated at 7.9 mV from the power spread evenly over the
core and from met5 alone, with a band of 27.2 um for each strap (0.0178 Ω/um over 1.6 um). On the layout of run
r07 the power of each region matched that even spread within 1%, and the end-fed drop measured 6.57 mV. The
measured drop is lower because the met1 rails, five of each net under every strap, run east-west too (0.052 Ω/um
together) and carry about a quarter of the current along the straps wherever there are rows. The met4 straps
also share the current between neighboring straps and between the arm and the southern half. The uneven current
along x works the other way, because it gathers near the middle of the southern straps, and with met5 alone it
would raise the southern estimate to 9.4 mV. These splits come from a hand calculation with sheet resistances,
not from a run. About 0.5 mV of the drop lies in the met4 straps, met1 rails and vias below met5 (0.51 mV in run
r07 with every strap held at the supply along its whole length).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Clock
     - Pin
     - Frequency
     - Use
   * - ``clk_bp``
     - South edge, x = 2,438.23
     - 82.5 MHz (12.121 ns)
     - Core clock, and the source of the divided clocks ``clk_mem`` and ``clk_fe``
   * - ``scan_clk``
     - South edge, x = 2,447.43
     - 25 MHz (40 ns)
     - Shift clock, used only while ``test_mode`` is 1
   * - ``HCLK``
     - South edge, x = 2,691.23
     - 50 MHz (20 ns)
     - Bus clock, asynchronous to ``clk_bp``
   * - ``clk_fe_out`` (output)
     - Notch south edge, x = 750.49
     - 20.625 MHz (48.485 ns)
     - ``clk_bp`` divided by four, forwarded to the front end

``clk_bp`` and ``scan_clk`` enter below the clock unit, which sits at about (2,443, 879) um, east of the inner
corner. ``clk_bp`` gets a buffer 350 um below the unit, and inside the unit the dividers take it ahead of the
test muxes. ``HCLK`` gets a buffer at its pin.

Insertion delay
~~~~~~~~~~~~~~~

The block's constraints count the beam and AHB-Lite budgets from the mean clock arrival at the block's
registers. Balance the registers of yours that talk to those ports (the DMA bridge on ``clk_bp`` and the bus on
``HCLK``) to the block's insertion below. The figures are the block's insertion delay and skew report of run r18,
on extracted wires, each the mean of early and late arrival from the clock port with the ``buf_4`` driver that the
block's constraints put on every input.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - ss_100C_1v60 (ns)
     - tt_025C_1v80 (ns)
     - ff_n40C_1v95 (ns)
   * - ``clk_bp``, 6,749 sinks
     - 3.087 to 3.393
     - 1.717 to 1.917
     - 1.141 to 1.294
   * - ``clk_mem``, 398 sinks
     - 3.269 to 3.678
     - 1.782 to 2.005
     - 1.187 to 1.334
   * - ``clk_fe``, 137 sinks
     - 3.279 to 3.451
     - 1.776 to 1.878
     - 1.172 to 1.239
   * - ``HCLK``, 127 sinks
     - 2.343 to 2.397
     - 1.298 to 1.333
     - 0.861 to 0.886
   * - ``clk_fe_out`` at its pin
     - 4.578
     - 2.508
     - 1.662

The views leave the port driver out, so your own clock driver takes its place. The ``clk_fe_out`` arc from
``clk_bp`` is one table over the transition at ``clk_bp`` and the load on ``clk_fe_out``, without derates, so
your timer applies its own. In the views test top, with a ``buf_4`` on ``clk_bp`` and the stand-in front end's
load on ``clk_fe_out``, the timer placed the pin within 6 ps of the block's own timing at every corner (run r18).
Inside the block every register pair of the three related clocks is within 0.48 ns at ss, 0.22 ns at tt and
0.15 ns at ff.

Forwarded clock and stave ingest
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_fe_out`` is the ``clk_fe`` root through a buffer. It rises with every fourth ``clk_bp`` edge, stays high
for two ``clk_bp`` cycles and low for two or more. The front end launches ``stave_valid``, ``stave_data``,
``stave_index`` and ``stave_period`` and captures ``stave_ready`` on it. The block's budget is 17.0 ns maximum and
1.0 ns minimum, both counted from the ``clk_fe_out`` pin, for the inputs and for ``stave_ready``
(*Swath beam processor interface*, section Ports).

In the views the ingest setup and hold checks and the ``stave_ready`` arc are related to ``clk_bp``, since the
model traces ``clk_fe`` back to its master. A timer then checks the ingest paths in one ``clk_bp`` period,
although the block's ingest registers run on ``clk_fe``. Define ``clk_fe_out`` and give the ingest paths the
``clk_fe`` period as follows, with ``u_swath_bp`` standing for your instance and ``-source`` naming the pin or port
where you define ``clk_bp``.

.. code-block:: tcl

   # Forwarded clock of swath_bp
   create_generated_clock -name clk_fe_out -source [get_ports clk_bp] -divide_by 4 \
     [get_pins u_swath_bp/clk_fe_out]

   # Ingest of swath_bp on the clk_fe period
   # Ingest samples its inputs and launches stave_ready on clk_fe, which rises
   # only at the clk_bp edges at which clk_fe_out rises, but the views relate
   # these checks to clk_bp.
   set ingest_inputs [get_pins {u_swath_bp/stave_valid u_swath_bp/stave_period
     u_swath_bp/stave_data[*] u_swath_bp/stave_index[*]}]
   set_multicycle_path -setup -end 4 -from [get_clocks clk_fe_out] -to $ingest_inputs
   set_multicycle_path -hold -end 3 -from [get_clocks clk_fe_out] -to $ingest_inputs
   set_multicycle_path -setup -start 4 -through [get_pins u_swath_bp/stave_ready] -to [get_clocks clk_fe_out]
   set_multicycle_path -hold -start 3 -through [get_pins u_swath_bp/stave_ready] -to [get_clocks clk_fe_out]

The relations rest on the assertions of the clock unit on the divided clocks and the assertion in ingest that
checks each ``clk_fe`` edge against the divider phase, which every RTL simulation carries. These lines are
part of the views test top (``tests/cases/top_views``, run by ``make handoff``), whose stand-in front end has
a register on ``clk_fe_out`` at every ingest input and at ``stave_ready``. They were first checked in a smaller
top with the views of run r07. The setup relations move the capture of the
inputs and of ``stave_ready`` to 48.485 ns after launch, and the hold relations bring both hold checks back to the
launch edge. Without the hold relations, hold failed at ss by 33 ns on the inputs and 36 ns on ``stave_ready``.

Note that the front end's clock insertion from the ``clk_fe_out`` pin counts fully against the hold of
``stave_ready``, and that the block's budget gives the front end a minimum of 1.0 ns on its side. With that
budget the block keeps 0.96, 0.90 and 0.90 ns of hold slack on ``stave_ready`` at ss, tt and ff (views test top
of run r18). The stand-in front end of the views test top now carries that minimum itself: four delay cells
(about 1.4 ns at ff) between the ``clk_fe_out`` pin and the clock of its launching registers, and four between
``stave_ready`` and its capture register. Its own hold is then 4.11, 2.00 and 1.29 ns on ``stave_ready`` and 7.61,
3.90 and 2.62 ns on the ingest inputs at ss, tt and ff, and the test top fails when either is negative. Without the
delays it missed hold on ``stave_ready`` at ff by a few picoseconds in every release up to 2.1, so your front end
must add its 1.0 ns minimum, or delay on ``stave_ready``, beyond its own clock insertion.

Bus clock
~~~~~~~~~

``HCLK`` has no phase relation to ``clk_bp``. Inside the block every crossing passes a two-flop synchronizer or a
handshake whose data is held until the acknowledgement. The block SDC bounds each of these crossings by
12.121 ns, counting no clock latency and with no hold check, from ``HCLK`` to the core's cells and from
``clk_bp`` and ``clk_mem`` to the bus side's cells, as the block's own constraints do. It sets no relation between
the clocks for your own paths, so relate ``HCLK`` to ``clk_bp`` and ``clk_fe_out`` in your constraints as your
crossings need. Time the AHB-Lite port to its budget of 9.0 ns maximum and 0 minimum from ``HCLK``, and the beam
port to 6.1 ns and 0 from ``clk_bp``.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Domains
     - Asserted alone
   * - ``rst_bp_n``, core
     - ``clk_bp``, ``clk_mem``, ``clk_fe``
     - Processing stops and its state clears. Unsent beams are lost, ``beam_valid`` and ``stave_ready`` fall,
       and ``clk_fe_out`` stops low after its last full pulse. The bus side shows BUS_STATUS.CORE_RESET, clears
       RUN, holds it at 0 and answers core and coefficient accesses with ERROR. The coefficient contents are
       undefined afterwards.
   * - ``HRESETn``, bus
     - ``HCLK``
     - The bus registers and RUN clear, and a core access in flight is abandoned. The core finishes the open
       sample, sends every closed sample and goes idle. Core registers, counts, pages and coefficients are
       kept.

Each domain has its own reset synchronizer, which asserts at once and releases after two edges of the domain's
clock. The cycle-level behavior of each port in and after each reset is given in the *Swath beam processor
interface*, section Resets.

At power-up, start ``clk_bp`` and ``HCLK`` and hold both resets low together. The dividers have no reset and
settle to their stopped state only on ``clk_bp`` edges while ``rst_bp_n`` is low. The testbench holds both resets
for 16 ``clk_bp`` cycles or more, and the specification sets no minimum. Until then ``clk_fe_out`` can stand at
either level or pulse. Release the resets in either order. ``clk_fe_out`` starts again at the third ``clk_bp``
edge after ``rst_bp_n`` rises. Once BUS_STATUS.CORE_RESET reads 0, load the taps and both pages through the
coefficient window, write SHIFT and set CONTROL.RUN, in that order. Repeat these steps after every core reset,
and set RUN again after every bus reset.

Test mode and scan
------------------

``test_mode`` is static. Set it while every clock is stopped. At 1 it puts every clock root on ``scan_clk``
through its test mux, bypasses the dividers and the reset synchronizers, and holds both chip selects of every
macro inactive. Note that ``clk_fe_out`` then carries ``scan_clk``, and the front end must ignore the ingest port
while ``test_mode`` is 1.

To leave test mode, stop ``scan_clk`` low, set ``scan_en`` to 0, pull ``rst_bp_n`` and ``HRESETn`` low, then
set ``test_mode`` to 0 and start ``clk_bp`` and ``HCLK``. Hold ``rst_bp_n`` low for at least four ``clk_bp``
cycles, and reload the coefficient macro, whose contents are undefined. A divided root that switches back from
``scan_clk`` can give one short pulse, and every register holds scan data until the resets clear it.

Shift the chains under these conditions, which the shift constraints and the scan shift testbench use.

.. list-table::
   :header-rows: 1

   * - Input
     - Value during shift
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``scan_clk``
     - 25 MHz
   * - ``clk_bp``
     - held low
   * - ``rst_bp_n``, ``HRESETn``
     - held high
   * - ``HCLK``
     - held (the testbench holds it low)
   * - Budget of every port
     - 10.0 ns maximum and 0 minimum from ``scan_clk``

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. All flip-flops except the five of the divider group are on
the chains, 7,386 in all, of which 94 are spare flip-flops with D tied low, which shift like the others. The
lengths below are those of the scan report of run r18.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
   * - 0
     - 924
     - 1
   * - 1
     - 924
     - none
   * - 2 to 6
     - 923
     - none
   * - 7
     - 923
     - 2

A full load therefore takes 924 ``scan_clk`` cycles. The specification defines the modes func and shift only, so
capture is not timed. The timing views are of the functional mode and have no arcs on the scan ports, so time
your scan wiring to the shift budgets above.

Views
-----

``make handoff`` builds every view from the final layout into the build folder's ``handoff`` folder and reads
them back against the layout. The read-back compares pins, directions and shapes across the netlist, the DEF,
the abstract, the three Liberty files and the pin order, checks that the abstract's obstruction equals the L less
the pin channels and that the GDS has no metal in a channel, and holds the block SDC to the functional
constraints: the timer lists every end of an HCLK crossing, a reset and a scan port on the final layout under each
file, and the block SDC must bound the same ends, counting no clock latency and with no hold check. It damages one
view at a time to see each damage caught, and runs the comparison on release 3.0's block SDC, which must fail (62
checks). It then runs the views test top, which places the abstract in a slightly larger die, routes
every pin, meets the straps with a ring and times the three Liberty files against the block's own timing
(``tests/cases/top_views/README.rst``). ``make handoff-check`` repeats the read-back, and ``make
handoff-views`` copies the text views into ``views/`` for a commit. The committed views come from run r18, whose
commit the README gives, and the sign-off run compares them with the views just built, the Liberty figures within
1%.

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - File
     - Committed
     - Contents
   * - ``swath_bp.lef``
     - yes
     - Abstract with the size, every pin with its antenna areas, and the obstruction of the L on li1 to met5, with
       a channel from each ingest pin to the notch edge
   * - ``swath_bp_ss_100C_1v60.lib``, ``swath_bp_tt_025C_1v80.lib``, ``swath_bp_ff_n40C_1v95.lib``
     - yes
     - Timing of the functional mode at each corner, with the measured ``clk_fe_out`` arc from ``clk_bp`` (one
       derate-free table over the ``clk_bp`` transition and the load)
   * - ``swath_bp_pins.txt``
     - yes
     - Pin order by edge, with the supply pins
   * - ``swath_bp_spares.txt``
     - yes
     - Every spare cell with its place, its clock leaf and domain, its chain and position (flip-flops), and its
       tie net (gates), where a metal-only ECO starts
   * - ``swath_bp.v``
     - no
     - Flat netlist without tap, fill and decap cells
   * - ``swath_bp.sdc``
     - no
     - The block's functional constraints for the top: its clocks with the divided clocks on its test-mux pins,
       the port budgets, and the crossing, reset and scan port bounds on the block's own cells and ports, for
       timing the netlist and SPEF flat in your top. Shift is timed to the budgets under Test mode and scan
   * - ``swath_bp.gds``
     - no
     - Layout with every pin shape on both the pin and the drawing datatype
   * - ``swath_bp_CORNER.spef``
     - no
     - Extracted parasitics of each corner

Each Liberty file is written in a session that loads only its own corner, from the functional constraints without
their port drivers, so that your drivers take their place.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Extraction rules
   * - ss_100C_1v60
     - sky130_fd_sc_hd ss, 1.60 V, 100 °C
     - maximum
   * - tt_025C_1v80
     - sky130_fd_sc_hd tt, 1.80 V, 25 °C
     - nominal
   * - ff_n40C_1v95
     - sky130_fd_sc_hd ff, 1.95 V, −40 °C
     - minimum

The SRAM macros have a typical view only, which every corner uses with 10% early and late derates, so the macro
arcs at ss and ff are estimates. All cells and wires carry 5% derates for on-chip variation.
