# ECO 2 routing of the changed nets

set_thread_count $::env(NUM_CORES)

# Read the connected ECO at the slow and fast corners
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

# Read both modes
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func

# Note every cell and its place
# The ECO adds, removes, resizes and moves none, which the stage checks at
# its end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take the wires off the changed nets
# Every other wire stays, and the router moves only what it must around
# the new routes.
set changed {}
set in [open $reports/eco2_nets.txt]
foreach name [split [read $in] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed $net
  }
}
close $in
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.1
global_route -start_incremental
set cleared 0
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco2: wires taken off $cleared of [llength $changed] changed nets"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 1

# Check antennas
# A metal-only ECO cannot add a diode, so a violation is mended by routing
# its net on other layers.
set antennas [check_antennas -report_file $reports/eco2_antennas.rpt]
puts "eco2: $antennas antenna violations"

# Check that no cell changed
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco2: cell $name was added"
    incr changes
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco2: cell $name changed its master or place"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells] || $changes > 0} {
  error "eco2: $changes cells changed, [llength [$block getInsts]] now against [dict size $start_cells]"
}
puts "eco2: [dict size $start_cells] cells, none added, removed, resized or moved"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Extract the routes and report the new paths
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {rules scenes} {max {slow shift_slow} min {fast shift_fast}} {
  puts "eco2: extracting with the $rules rules"
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $reports/eco2_$rules.spef
  foreach scene $scenes {
    read_spef -corner $scene $reports/eco2_$rules.spef
  }
}
report_worst_slack -max
report_worst_slack -min
# Report each new path
# Every register input that a changed net reaches gets its setup slack at
# the slow corner and its hold slack at both, in the functional mode.
set ends [dict create]
foreach net $changed {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
      set pin [[$iterm getMTerm] getName]
      if {$pin in {D RESET_B}} {
        dict set ends "[$inst getName]/$pin" 1
      }
    }
  }
}
set out [open $reports/eco2_paths.txt w]
puts $out [format "%-48s %10s %10s %10s" endpoint setup_ss hold_ss hold_ff]
foreach end [lsort [dict keys $ends]] {
  set row {}
  foreach {scene delay} {slow max slow min fast min} {
    set worst {}
    foreach path [find_timing_paths -to [get_pins $end] -path_delay $delay -scenes $scene -group_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq {} || $slack < $worst} {
        set worst $slack
      }
    }
    lappend row [expr {$worst eq {} ? "-" : [format %.3f $worst]}]
  }
  # Unused spares on a cut tie net have no timed path
  if {[lsearch -exact -not $row "-"] >= 0} {
    puts $out [format "%-48s %10s %10s %10s" $end {*}$row]
  }
}
close $out
puts "eco2: slack of [dict size $ends] new register inputs in $reports/eco2_paths.txt"
report_checks -path_delay max -through [get_pins spare_g23_sdfrtp_2_1/D] -digits 3 -fields {slew cap} > $reports/eco2_paths_setup.rpt
report_checks -path_delay min -to [get_pins spare_g54_sdfrtp_2_1/D] -digits 3 -fields {slew cap} > $reports/eco2_paths_hold.rpt
# Report the slew of every changed net
# A tap adds wire and pin load to a driver that cannot be resized, so each
# changed net's worst transition at the slow corner is listed, and the stage
# stops on any slew or load limit broken anywhere.
set out [open $reports/eco2_slews.txt w]
puts $out [format "%-34s %-40s %6s %9s %9s" net driver loads cap_ff slew_ns]
foreach net $changed {
  set sta_net [get_nets [$net getName]]
  set drivers [get_pins -of_objects $sta_net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects $sta_net] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  set driver [lindex $drivers 0]
  set cap [format %.1f [expr {1000.0 * [get_property $sta_net capacitance]}]]
  puts $out [format "%-34s %-40s %6d %9s %9.3f" [$net getName] \
    "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])" \
    [expr {[llength [get_pins -of_objects $sta_net]] - 1}] $cap $worst]
}
close $out
puts "eco2: slews of the changed nets in $reports/eco2_slews.txt"
with_output_to_variable violations {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $violations
if {[string match *VIOLATED* $violations]} {
  error "eco2: the routed ECO breaks a slew, load or fanout limit"
}
