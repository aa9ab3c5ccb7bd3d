# Routing of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the clock tree at the slow and fast corners
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

# Read the functional constraints
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the shift constraints as a second mode
# Repair then sees scan shift beside the functional mode, with its own
# scenes at both corners.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func

# Set wire parasitics
# The kit's maximum-corner extraction rules, which sign-off extracts the slow
# corner with, for a minimum-width wire over the layer below with one free
# track to each neighbour: twice the coupling at that distance plus the
# capacitance down (met3 2 x 0.0477 + 0.0490 = 0.144 fF/um at 1.06 um).
set_layer_rc -layer met1 -resistance 8.32e-4 -capacitance 1.33e-4
set_layer_rc -layer met2 -resistance 8.32e-4 -capacitance 1.18e-4
set_layer_rc -layer met3 -resistance 1.16e-4 -capacitance 1.44e-4
set_layer_rc -layer met4 -resistance 1.16e-4 -capacitance 1.29e-4
set_layer_rc -layer met5 -resistance 1.21e-5 -capacitance 1.72e-4
set_layer_rc -via via -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3
set_layer_rc -via via4 -resistance 0.38e-3
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_dont_use [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {__s(e)?df}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep double buffers out of repair
# The scan enable tree check, which the shift constraints rely on, accepts
# plain buffers and inverters alone, and repair here resized a scan_en
# buffer to bufbuf_8.
set_dont_use sky130_fd_sc_hd__bufbuf_*

# Pad the short roots of scan shift
# In shift every root takes scan_clk through its test mux. The HCLK and clk_fe
# trees are small, and the clk_bp tree carries root padding for the divider,
# so those two reach their registers over a nanosecond before the mean of
# all registers and their port registers leave the skew window. Delay cells
# go on the scan_clk input (A1) of those two muxes alone, so the functional
# clocks keep their trees. Cells are added while a tree's mean arrival is
# more than half a cell's delay before the mean of all registers.
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  expr {$total / [llength $pins]}
}
set short_trees {}
foreach {clock mux} {HCLK u_hclk_mux clk_fe u_fe_mux} {
  dict set short_trees $mux [all_registers -clock $clock -edge_triggered -clock_pins]
}
set_mode shift
estimate_parasitics -placement
set shift_sinks [all_registers -edge_triggered -clock_pins]
dict for {mux pins} $short_trees {
  set leg [get_pins u_clock_reset.$mux.u_cell/A1]
  set cells 0
  set step 0.0
  set early [expr {[mean_latency $shift_sinks] - [mean_latency $pins]}]
  while {$early > $step / 2 && $cells < 6} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $leg \
      -buffer_name ${mux}_scan_pad -net_name ${mux}_scan_pad
    estimate_parasitics -placement
    incr cells
    set step [expr {$early - ([mean_latency $shift_sinks] - [mean_latency $pins])}]
    set early [expr {$early - $step}]
  }
  puts [format "route: %d delay cells ahead of %s, its registers %+.3f ns from the mean in shift" $cells $mux \
    [expr {[mean_latency $pins] - [mean_latency $shift_sinks]}]]
}
set_mode func

# Buffer the ports
# Each switching port gets a buffer at its pin, so that no port net meets
# logic.
buffer_ports -inputs -outputs

# Keep one buffer at each data port's pin
# buffer_ports passes by a port whose net already meets a buffer. The hold
# repair after the tree had hung a delay cell on beam_ready's net 260 um from
# the pin beside the placement repair's buffer, and a scan input's only
# load was such a buffer 590 um away, so the abstract gave those pins met2
# and met4 of their nets and antenna ratios up to 350. A port whose net has
# more than one cell, or a cell over 50 um from the pin, gets a buffer at
# its pin between the port and the rest of the net.
proc center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pin_buffers 0
foreach port [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]] {
  if {[get_full_name $port] in {clk_bp HCLK scan_clk clk_fe_out}} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {
    expr {[string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? [continue] : [$iterm getInst]}
  }]
  if {[llength $cells] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set far 0
  foreach inst $cells {
    lassign [center $inst] x y
    set far [expr {max($far, abs($x - [ord::dbu_to_microns [$box xCenter]]) + abs($y - [ord::dbu_to_microns [$box yCenter]]))}]
  }
  if {[llength $cells] > 1 || $far > 50} {
    set point [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    set name [regsub -all {[^A-Za-z0-9]+} [get_full_name $port] _]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets -of_objects $port] -location $point \
      -buffer_name ${name}_pin_buffer -net_name ${name}_pin
    puts [format "route: %s had %d cells up to %.0f um away, now a buffer at its pin" [get_full_name $port] \
      [llength $cells] $far]
    incr pin_buffers
  }
}
puts "route: $pin_buffers ports got a buffer at their pin"

# Drive clk_fe_out through clock buffers
# The forwarded clock runs about 1.9 mm from its root buffer to the notch
# edge. Its port buffer becomes a clock buffer, and a repeater halfway keeps
# the slew within the limit, which repair_design leaves alone on a clock net.
set port_buffer [[[[$block findBTerm clk_fe_out] getNet] getFirstOutput] getInst]
replace_cell [get_cells [$port_buffer getName]] sky130_fd_sc_hd__clkbuf_4
set root_buffer [[[[$port_buffer findITerm A] getNet] getFirstOutput] getInst]
lassign [$root_buffer getLocation] root_x root_y
lassign [$port_buffer getLocation] port_x port_y
set halfway [list [ord::dbu_to_microns [expr {($root_x + $port_x) / 2}]] [ord::dbu_to_microns [expr {($root_y + $port_y) / 2}]]]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins [$port_buffer getName]/A] -location $halfway \
  -buffer_name clk_fe_out_repeater -net_name clk_fe_out_wire

# Repair slew and load after the tree
# test_mode is held by case analysis in both modes, so the timer gives its
# nets no slew and repair would pass them by, although the limits still
# bind. It is freed for the repair alone.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# Route signals on met1 to met4
# The reserve on met1 and met2 leaves room for pin access under the cells'
# own metal, which the global router does not see.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# Route globally
puts "route: global route"
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
puts "route: repairing timing on the global routes"
global_route -start_incremental
repair_timing -setup -setup_margin 0 -few_cells
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -end_incremental

# Report timing per clock on the global routes
# Setup is read at the slow corner and hold at both.
estimate_parasitics -global_routing
proc report_clock_slack {corner delay group} {
  set paths [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return
  }
  set total 0.0
  foreach path $paths {
    set total [expr {$total + min(0.0, [$path slack])}]
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "route: %-5s %-10s %-12s WNS %8.3f ns  TNS %10.3f ns" $check $corner $group \
    [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::time_sta_ui $total]]
}
foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
  set_mode $mode
  set groups {asynchronous {path delay}}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach {corner delay} [list $slow max $slow min $fast min] {
    foreach group $groups {
      report_clock_slack $corner $delay $group
    }
  }
}
set_mode func

# Repair antennas
# Macro inputs count too, since the run-time LEF gives them a gate area.
puts "route: repairing antennas"
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Repair slew, load and timing on the extracted routes
# Routed wires run longer than their estimates in places. In each of two
# rounds, the routes are extracted at both corners, nets within 20% of a
# limit get buffers, setup and hold are repaired behind them, and the changed
# nets are routed again. The second round takes the nets that the first
# one's routing moved. test_mode is freed for the slew repair, as before the
# routes.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach round {1 2} {
  foreach {rules scenes} {max {slow shift_slow} min {fast shift_fast}} {
    puts "route: round $round, extracting with the $rules rules"
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/route_$rules.spef
    foreach scene $scenes {
      read_spef -corner $scene $reports/route_$rules.spef
    }
  }
  puts "route: round $round, repairing the extracted routes"
  global_route -start_incremental
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin 0.4 -few_cells
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  check_placement -verbose
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
report_design_area

# Save the routes
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
