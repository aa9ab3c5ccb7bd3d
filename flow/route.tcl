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
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

# Set wire parasitics
# Maximum-corner rules of the kit for a minimum-width wire over the layer
# below, with one free track to each neighbour.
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
repair_timing -setup -setup_margin 0.1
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
  puts [format "route: %-5s %-4s %-12s WNS %8.3f ns  TNS %10.3f ns" $check $corner $group \
    [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::time_sta_ui $total]]
}
set groups {asynchronous {path delay}}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach {corner delay} {slow max slow min fast min} {
  foreach group $groups {
    report_clock_slack $corner $delay $group
  }
}

# Repair antennas
# Macro inputs count too, since the run-time LEF gives them a gate area.
puts "route: repairing antennas"
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose

# Route in detail
puts "route: detailed route"
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"
report_design_area

# Save the routes
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
