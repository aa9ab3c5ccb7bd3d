# Global route check of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the placement at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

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

# Route signals on met1 to met4
# The reserve on met1 and met2 leaves room for pin access under the cells'
# own metal, which the global router does not see.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1

# Route globally, keeping the result even with overflow to report it
puts "route_check: global route"
file delete -force $reports/congestion.rpt
with_output_to_variable route_log {
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
}
puts -nonewline $route_log

# Count the overflow
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route_log - overflow]} {
  error "route_check: no overflow total in the router's summary"
}
puts "route_check: overflow $overflow"

# Report timing per clock
# Path groups are named after the capture clock; recovery checks and the
# bounded crossings have groups of their own.
estimate_parasitics -global_routing
proc report_clock_slack {clock_name} {
  set paths [find_timing_paths -path_group [list $clock_name] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  if {$worst eq ""} {
    puts "route_check: $clock_name has no timed path"
    return
  }
  puts [format "route_check: %-12s WNS %8.3f ns  TNS %10.3f ns  endpoints %d" $clock_name \
    [sta::time_sta_ui $worst] [sta::time_sta_ui $total] [llength $paths]]
}
foreach clock [all_clocks] {
  report_clock_slack [get_name $clock]
}
report_clock_slack asynchronous
report_clock_slack "path delay"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/route_check_paths.rpt

# Stop on overflow
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
if {$overflow > 0} {
  error "route_check: global route left $overflow overflow"
}
