# Timing of the views test top at one corner

set_thread_count $::env(THREADS)
set corner $::env(CORNER)

# Read the routes with this corner's libraries and the block's view alone
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
read_db $::env(IN_DB)
read_sdc $::env(CASE_DIR)/top_views.sdc
set_propagated_clock [all_clocks]
puts "top_views: $corner, reading [file tail $::env(BLOCK_LIB)]"

# Extract the top's wires
set spef [file dirname $::env(RESULTS)]/top_views_$corner.spef
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $spef
read_spef $spef
set scene [lindex [sta::scenes] 0]
set macro u_swath_bp
set results [open $::env(RESULTS) w]
puts $results "# top_views at $corner, [file tail $::env(BLOCK_LIB)], wires extracted with [file tail $::env(RC_RULES)]"

# Write the clock arrivals at the block pins
foreach name {clk_bp clk_fe_out} {
  set pin [get_pins $macro/$name]
  puts $results "arrival $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# Write the load that the top hangs on each block pin
# The block's own timing takes these as port loads, so that both see the
# same drivers and loads and differ by the top's wire delay alone.
foreach pin [get_pins $macro/*] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set port [$pin liberty_port]
  set own [expr {max([$port capacitance rise max], [$port capacitance fall max])}]
  set load [sta::capacitance_sta_ui [expr {[$net capacitance $scene max] - $own}]]
  puts $results [format "load %s %.6f" [get_property $port name] $load]
}

# Write each interface pin's slack with the front-end registers
# The data ports are driven ideally, so the arrivals at a port and at its
# block pin differ by the top's wire alone.
source $::env(CASE_DIR)/interfaces.tcl
proc wire_delay {from to} {
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property $to arrival_max_$edge] - [get_property $from arrival_max_$edge])}]
  }
  return $delay
}
dict for {group names} $interfaces {
  foreach pin [get_pins [lmap name $names {set name $macro/$name}]] {
    set name [get_property $pin lib_pin_name]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $pin direction] eq "input"} {
      write_slack $results $group $name [wire_delay $port $pin] -from $port
    } elseif {$port ne ""} {
      write_slack $results $group $name [wire_delay $pin $port] -to $port
    } elseif {[get_property $pin direction] eq "input"} {
      write_slack $results ${group}_front_end $name 0.0 -to $pin
    } else {
      write_slack $results ${group}_front_end $name 0.0 -through $pin
    }
  }
}
puts "top_views: $corner, slack with the front-end registers written"

# Time ingest on the block's own budgets
# The front-end registers give way to the 17 ns maximum and 1 ns minimum
# delays from the clk_fe_out pin that the block is signed off with, set on
# the block pins themselves.
set ingest_inputs [get_pins [lmap name [dict get $interfaces ingest_in] {set name $macro/$name}]]
set ready [get_pins [lmap name [dict get $interfaces ready_out] {set name $macro/$name}]]
set_disable_timing -from CLK -to Q [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $ingest_inputs] \
  -filter "direction == output"]]
set_input_delay -clock clk_fe_out -max 17.0 $ingest_inputs
set_input_delay -clock clk_fe_out -min 1.0 $ingest_inputs
set_output_delay -clock clk_fe_out -max 17.0 $ready
set_output_delay -clock clk_fe_out -min 1.0 $ready
foreach pin $ingest_inputs {
  write_slack $results ingest_in [get_property $pin lib_pin_name] 0.0 -to $pin
}
foreach pin $ready {
  write_slack $results ready_out [get_property $pin lib_pin_name] 0.0 -to $pin
}
close $results
puts "top_views: $corner, slack on the block's ingest budgets written to [file tail $::env(RESULTS)]"
