# Clock balance and last repairs of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the routes at the slow and fast corners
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
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {__s(e)?df}]

# Swap and2_0 for and2_1
# and2_0 draws its NPC taller than its neighbors' up to its edges, which left
# an npc.2 notch wherever a decap or buf_1 abutted it (54 markers in run r06).
# and2_1 has the same footprint and pins, so each swap keeps its place, and
# the later repair here may not bring the cell back.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
    replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__and2_1
    incr swapped
  }
}
set_dont_use sky130_fd_sc_hd__and2_0
puts "eco: $swapped and2_0 swapped for and2_1"

# Extract the routes at both corners
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_routes {} {
  global rules_dir reports
  foreach {rules scenes} {max {slow shift_slow} min {fast shift_fast}} {
    puts "eco: extracting with the $rules rules"
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/eco_$rules.spef
    foreach scene $scenes {
      read_spef -corner $scene $reports/eco_$rules.spef
    }
  }
}
# Plan the pads
# The plan comes from the insertion and skew report at the slow corner,
# which reads the routed DEF in the timer that judges the tree. Each pad
# buffer moves an end by about the same delay there. As few pads as possible
# are added or taken away to bring the worst skew of any pair and the spread
# of each clock within 0.4 ns, keeping every end 0.15 ns inside its
# insertion limit.
set changes [exec python3 [file dirname [info script]]/clock_balance.py $::env(CLOCK_PLAN) 2>@ stderr]
set end_clock {}
set plan [open $::env(CLOCK_PLAN)]
foreach line [split [read $plan] \n] {
  set fields [split $line]
  if {[lindex $fields 0] eq "end"} {
    dict set end_clock [lindex $fields 1] [lindex $fields 2]
  }
}
close $plan

# Change the pads
set new_cells {}
set touched_ends 0
foreach {end delta} $changes {
  set iterm [$block findITerm $end]
  set inst [$iterm getInst]
  set clock [dict get $end_clock $end]
  set location [list [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]]
  set end_cell [get_cells -of_objects [get_pins $end]]
  set end_net [get_nets -of_objects [get_pins $end]]
  unset_dont_touch $end_cell
  unset_dont_touch $end_net
  for {set i 0} {$i < $delta} {incr i} {
    set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $end] \
      -location $location -buffer_name ${clock}_eco_pad -net_name ${clock}_eco_pad]
    lappend new_cells $pad
  }
  for {set i 0} {$i > $delta} {incr i -1} {
    set driver [[$iterm getNet] getFirstOutput]
    set pad [$driver getInst]
    if {![string match *_pad* [$pad getName]]} {
      error "eco: no pad in front of $end"
    }
    set pad_name [$pad getName]
    unset_dont_touch [get_cells $pad_name]
    unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells $pad_name]]]
    remove_buffers $pad_name
  }
  set_dont_touch $end_cell
  set_dont_touch [get_nets -of_objects [get_pins $end]]
  puts [format "eco: %-70s %+d pads" $end $delta]
  incr touched_ends
}
if {[llength $new_cells] > 0} {
  set_dont_touch $new_cells
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $new_cells -filter "direction == output"]]
}
puts "eco: pads changed at $touched_ends ends, [llength $new_cells] added"

# Legalize the new pads
# Every other cell stays where it is.
set locked {}
set new_names [lmap cell $new_cells {get_name $cell}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# Repair slew, load and timing on the extracted routes
# The moved clock arrivals change setup and hold, so one round of repair
# follows, as after routing.
extract_routes
global_route -start_incremental

# Size up clock drivers over the slew aim
# The trees aim at 0.2 ns at ss on estimated wires, and a routed leaf can
# come out slower: a clkbuf_2 with one register 130 um away reached 0.243 ns
# at ss on one trial, 152 ps at tt against the 150 ps limit. Every driver of
# a clock pin slower than 0.215 ns at ss, about 135 ps at tt, takes the next
# drive of its cell.
set slow_drivers {}
foreach pin [get_pins -of_objects [get_nets -of_objects [all_registers -clock_pins]] -filter "direction == input"] {
  if {[get_property $pin slew_max] > 0.215} {
    set driver [[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set slow_drivers [[$driver getInst] getName] 1
    }
  }
}
foreach name [dict keys $slow_drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|buf|clkinv|inv)_)(\d+)$} $master - base drive]} {
    puts "eco: $name ($master) drives a slow clock pin and has no larger drive"
    continue
  }
  set larger [lsort -integer -unique [lmap cell [get_lib_cells */${base}*] {
    expr {[regexp "^${base}(\\d+)\$" [get_name $cell] - size] && $size > $drive ? $size : [continue]}
  }]]
  if {[llength $larger] == 0} {
    puts "eco: $name ($master) drives a slow clock pin and has no larger drive"
    continue
  }
  set held [[$block findInst $name] isDoNotTouch]
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] ${base}[lindex $larger 0]
  if {$held} {
    set_dont_touch [get_cells $name]
  }
  puts "eco: $name sized from $master to ${base}[lindex $larger 0]"
}
puts "eco: [dict size $slow_drivers] clock drivers over 0.215 ns at ss"

unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.4 -few_cells
repair_timing -hold -hold_margin 0.05

# Recover power on paths with slack to spare
# Cells on paths with slack at ss are sized down until 0.1 ns is left, which
# covers the rerouting of their nets, and hold is repaired again behind it.
puts "eco: recovering power"
repair_timing -recover_power 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations"
report_design_area

# Save the result
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
