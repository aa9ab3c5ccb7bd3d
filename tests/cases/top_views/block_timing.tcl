# Own timing of the block at one corner, for the views test

set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# Read the routed block with this corner's libraries alone
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(BLOCK_DB)
puts "top_views: $corner, reading [file tail $::env(BLOCK_DB)] and [file tail $::env(BLOCK_SPEF)]"

# Read the functional constraints as the views were written from them
# The port drivers are left out, as for the views, and the top's clock
# driver goes on the clock ports. With the clock tree flag unset, the port
# budgets count from the clock edge at the port, as the top gives them,
# rather than from the mean clock arrival at the registers.
set sdc_in [open $::env(SDC_FILE)]
set kept [lsearch -all -inline -not -regexp [split [read $sdc_in] "\n"] {^\s*set_driving_cell\M}]
close $sdc_in
set view_sdc [file dirname $::env(RESULTS)]/block_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
set ::clock_tree_built 0
read_sdc $view_sdc
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk_bp HCLK scan_clk}]
set_propagated_clock [all_clocks]
read_spef $::env(BLOCK_SPEF)

# Hang the top's loads on the ports
set loads 0
set top_results [open $::env(TOP_RESULTS)]
foreach line [split [read $top_results] "\n"] {
  if {[lindex $line 0] eq "load"} {
    set_load [lindex $line 2] [get_ports [lindex $line 1]]
    incr loads
  }
}
close $top_results
if {$loads == 0} {
  error "top_views: no load in [file tail $::env(TOP_RESULTS)]"
}
puts "top_views: $corner, $loads port loads taken from the top"
set results [open $::env(RESULTS) w]
puts $results "# swath_bp at $corner, its own timing on [file tail $::env(BLOCK_SPEF)]"

# Write the clock arrivals at the ports
# clk_bp is taken at the pins that its port drives, where the top's own wire
# to the block pin has its counterpart.
set inside [get_pins -of_objects [get_nets -of_objects [get_ports clk_bp]] -filter "direction == input"]
puts $results "arrival clk_bp [tcl::mathfunc::min {*}[lmap pin $inside {get_property $pin arrival_min_rise}]]\
  [tcl::mathfunc::max {*}[lmap pin $inside {get_property $pin arrival_max_rise}]]"
set forwarded [get_ports clk_fe_out]
puts $results "arrival clk_fe_out [get_property $forwarded arrival_min_rise] [get_property $forwarded arrival_max_rise]"

# Write each interface port's worst slack
# Clock reconvergence pessimism is left in, as the views leave it in. Taken
# back, it picks a pin's worst path by a figure that the views cannot carry:
# at ss one ingest pin's worst path then ended at a register whose shared
# clock path was 25 ps shorter than that of the path the view kept.
set sta_crpr_enabled 0
source $::env(CASE_DIR)/interfaces.tcl
dict for {group names} $interfaces {
  foreach port [get_ports $names] {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    write_slack $results $group [get_property $port name] 0.0 $direction $port
  }
}
close $results
puts "top_views: $corner, own slack of the block written to [file tail $::env(RESULTS)]"
