# Checks of the placed design

set_thread_count $::env(NUM_CORES)

# Read the placed design
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set report [open $::env(REPORT) w]
set failed 0
proc check_item {name count detail} {
  global report failed
  set verdict [expr {$count == 0 ? "pass" : "FAIL"}]
  if {$count != 0} {
    incr failed
  }
  puts $report [format "%-4s %-24s %6d  %s" $verdict $name $count $detail]
  puts "ci_check: $verdict $name: $count $detail"
}

# Read the constraints and count what matches nothing
# Every warning of the timer while it reads the SDC counts, since an object
# that matches nothing leaves a constraint out without an error.
puts "ci_check: reading $::env(SDC_FILE)"
set sdc_log ""
set sdc_error [catch {
  with_output_to_variable sdc_log {
    read_sdc $::env(SDC_FILE)
  }
} message]
puts -nonewline $sdc_log
if {$sdc_error} {
  puts "ci_check: the SDC stopped with: $message"
}
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing|matches nothing)} $sdc_log]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) } $sdc_log]
check_item unmatched_sdc_objects $unmatched "objects or commands of the SDC that match nothing"
check_item sdc_warnings $sdc_warnings "warnings and errors while the SDC was read"
check_item sdc_errors $sdc_error "errors that stopped the SDC"

# Count unconstrained endpoints and clock faults
# Inputs without a delay are not counted here, since the asynchronous resets
# have none on purpose. Listed pins are taken as constrained where a
# set_max_delay times them, where their register's clock is held by case
# analysis in this mode, and at the forwarded clock's own port.
proc excused {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} {
    return [sta::is_clock_src [sta::get_port_pin $port]]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  if {[llength [find_timing_paths -to $pin]] > 0} {
    puts "ci_check: $name is timed by a path exception"
    return 1
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
    if {[sta::pin_sim_logic_value $clock_pin] in {0 1}} {
      puts "ci_check: $name is on a register whose clock is held constant"
      return 1
    }
  }
  return 0
}

foreach {name option} {
  unconstrained_endpoints -unconstrained_endpoints
  unclocked_registers -no_clock
  combinational_loops -loops
} {
  with_output_to_variable setup_log {
    check_setup -verbose $option
  }
  puts -nonewline $setup_log
  set count 0
  set listed 0
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (?:are|is) (\d+) } $line - number]} {
      incr count $number
      set listed [expr {$option in {-unconstrained_endpoints -no_clock}}]
    } elseif {[regexp {^(\[WARNING|\[ERROR|Error)} $line]} {
      incr count
    } elseif {$listed && [regexp {^  (\S+)$} $line - listed_name] && [excused $listed_name]} {
      incr count -1
    }
  }
  check_item $name $count "from check_setup $option"
}

# Check macro placement
# A macro must be fixed, inside the core, off the notch and other
# blockages, clear of other macros, on the manufacturing grid and in an
# orientation that keeps its poly upright.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name is outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend illegal "$name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name is turned [$inst getOrient]"
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] &&
        [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      lappend illegal "$name overlaps a placement blockage"
    }
  }
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] &&
        [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax]} {
      lappend illegal "$name overlaps the obstruction at [$area xMin] [$area yMin]"
      break
    }
  }
}
foreach first $macros {
  set box [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set other [$second getBBox]
    if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] &&
        [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      lappend illegal "[$first getName] overlaps [$second getName]"
    }
  }
}
foreach line $illegal {
  puts "ci_check: $line"
}
check_item illegal_macros [llength $illegal] "of [llength $macros] macros"

# Check supply connections
# Every power and ground pin of a cell or macro must be on a supply net, and
# each supply net must form one connected grid.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach pin [lrange $unconnected 0 19] {
  puts "ci_check: unconnected supply pin $pin"
}
check_item unconnected_supply_pins [llength $unconnected] "power and ground pins off their supply net"

# Check each supply grid
# Placed cells join the followpins only when they are legalized, so the grid
# is checked as at the floorplan, with the macros' supply pins.
set supply_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set grid_fault [catch {check_power_grid -net [$net getName] -floorplanning} message]
  if {$grid_fault} {
    puts "ci_check: [$net getName]: $message"
  }
  check_item "grid_[$net getName]" $grid_fault "faults of check_power_grid on [$net getName]"
}
if {$supply_nets == 0} {
  check_item supply_nets 1 "the design has no supply net"
}

close $report
if {$failed} {
  error "ci_check: $failed checks failed, see $::env(REPORT)"
}
puts "ci_check: every check passed"
