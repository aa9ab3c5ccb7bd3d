# ECO 1 routing of the changed nets

set_thread_count $::env(NUM_CORES)

# Read the placed ECO at the slow and fast corners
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
set_dont_use sky130_fd_sc_hd__and2_0

# Note the new cells
source $::env(ECO_EDITS)
set new_insts [dict create]
foreach entry [concat $eco_cells $eco_registers] {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    error "eco1: no new cell [lindex $entry 0]"
  }
  dict set new_insts $inst 1
}

# Note the start cells before any routing
# The global router's antenna repair adds cells of its own, which are new.
set start_insts [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_insts $inst]} {
    dict set start_insts $inst 1
  }
}

# Take the wires off the touched nets
# Every net that gained or lost a pin in the logic or placement step is
# routed again. All other wires stay.
set touched [dict create]
foreach list {eco1_logic_nets.txt eco1_place_nets.txt} {
  set in [open $reports/$list]
  foreach name [split [read $in] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $in
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco1: wires taken off $cleared of [dict size $touched] touched nets"

# Route the changed nets
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1

# Extract the routes at both corners
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_routes {} {
  global rules_dir reports
  foreach {rules scenes} {max {slow shift_slow} min {fast shift_fast}} {
    puts "eco1: extracting with the $rules rules"
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $reports/eco1_$rules.spef
    foreach scene $scenes {
      read_spef -corner $scene $reports/eco1_$rules.spef
    }
  }
}
extract_routes
report_worst_slack -max
report_worst_slack -min

# Repair the new paths
# Every start cell and every net that the ECO left alone is held, so the
# repair sizes only new cells and adds buffers on the touched nets. The new
# cones start far from some of their start points, and the long wires need
# buffers.
set held {}
foreach inst [dict keys $start_insts] {
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $touched [$net getName]]} {
    continue
  }
  set new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_insts [$iterm getInst]]} {
      set new 1
      break
    }
  }
  if {!$new} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco1: [llength $held] start cells and [llength $held_nets] untouched nets held"
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 0.4
repair_timing -hold -hold_margin 0.05
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_insts $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1

# Repair antennas
# A rerouted long net can break the rule again, so the repair repeats.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/eco1_antennas.rpt]
  puts "eco1: antenna round $round, $antennas violations"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
}
set antennas [check_antennas -report_file $reports/eco1_antennas.rpt]
puts "eco1: $antennas antenna violations"
report_design_area

# Rename new cells that took a swept cell's name
# The repairs number their cells from their own counters, and a new cell
# under an old name would read as a start cell that moved.
set swept [dict create]
set in [open $reports/eco1_cells.txt]
foreach line [split [read $in] \n] {
  if {[lindex $line 0] eq "removed"} {
    dict set swept [lindex $line 1] 1
  }
}
close $in
set renamed 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts $inst] && [dict exists $swept [$inst getName]]} {
    $inst rename eco1_[$inst getName]
    incr renamed
  }
}
puts "eco1: $renamed new cells renamed off swept names"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
