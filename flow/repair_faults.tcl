# Slew and load faults before the placement repair

set_thread_count $::env(NUM_CORES)

# Read the stitched placement at the slow corner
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

# Set the placement stage's wire parasitics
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
set_routing_layers -signal met1-met4 -clock met3-met4
estimate_parasitics -placement

# List the nets that break the slew or load limit
# A net is listed once, with its driver, its load count, its half perimeter
# and its worst slew and load against their limits.
set block [ord::get_db_block]
set faults {}
foreach kind {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set report [sta::redirect_string_end]
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line - pin limit value slack]} {
      set iterm [$block findITerm $pin]
      set net [expr {$iterm eq "NULL" ? [[$block findBTerm $pin] getNet] : [$iterm getNet]}]
      dict lappend faults [$net getName] [list $kind $value $limit]
    }
  }
}

set out [open $::env(REPORT) w]
puts $out "net\tdriver_cell\tloads\thpwl_um\tfaults"
dict for {name list} $faults {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
  set box [$net getTermBBox]
  set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  puts $out [join [list $name [regsub {^sky130_fd_sc_hd__} $cell {}] $loads [format %.0f $hpwl] \
    [join [lsort -unique [lmap fault $list {lindex $fault 0}]] ,]] \t]
}
close $out
puts "repair_faults: [dict size $faults] nets with faults written to $::env(REPORT)"
