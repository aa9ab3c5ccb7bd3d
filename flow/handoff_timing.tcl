# Timing view of swath_bp at one corner

set_thread_count $::env(NUM_CORES)
set corner $::env(CORNER)
set design $::env(DESIGN_NAME)

# Read the layout with this corner's libraries alone
# A session loads one corner only, because with several loaded a generated
# clock's latency mixes them and the fast view takes the slow clock to output.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
puts "handoff: $corner, reading [file tail $::env(IN_DB)]"

# Copy the functional constraints without the port drivers
# The model would count an input's driving cell into every arc from it, the
# clock ports' included, so set_driving_cell is left out here and the top
# adds its own drivers.
set sdc_in [open $::env(SDC_FILE)]
set lines [split [read $sdc_in] "\n"]
close $sdc_in
set kept {}
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
if {$dropped == 0} {
  error "handoff: no set_driving_cell line in $::env(SDC_FILE), so the copy would equal it"
}
set view_sdc $::env(WORK_DIR)/views_$corner.sdc
set sdc_out [open $view_sdc w]
puts -nonewline $sdc_out [join $kept "\n"]
close $sdc_out
puts "handoff: [file tail $::env(SDC_FILE)] without its $dropped set_driving_cell lines"

# Find out whether the layout is routed
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Extract the routed wires at this corner
# A placed layout is estimated instead only for trials of the scripts, and
# its views say so in their first line.
if {$routed} {
  set rules [file tail $::env(RC_RULES)]
  puts "handoff: extracting with $rules"
  extract_parasitics -ext_model_file $::env(RC_RULES)
  write_spef $::env(OUT_SPEF)
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(OUT_SPEF)
  set wires "extracted with $rules"
} elseif {[info exists ::env(HANDOFF_PLACED)]} {
  puts "handoff: no routing, estimating from the placement"
  read_sdc $view_sdc
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  set wires "estimated from the placement, ideal clocks"
} else {
  error "handoff: [file tail $::env(IN_DB)] has no routing"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the model and read it back
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUT_LIB).new
set lib_in [open $::env(OUT_LIB).new]
set text [read $lib_in]
close $lib_in

# Add the forwarded clock's arc where the model has none
# Once the clock tree is built, the model gives clk_fe_out no arc from clk_bp,
# which the top needs to place the forwarded clock's edges. The arc is
# measured here instead, as the clock's arrival at the pin over a range of
# clk_bp transitions and pin loads, each edge counted from the clk_bp rising
# edge that launches it. The transition counts, as it sets the delay of the
# clk_bp port buffer, and a top driver's slow edge lengthens the arc by more
# than the top's wires do.
set forwarded clk_fe_out
set master clk_bp
set pin_pattern [string map [list NAME $forwarded] {\n    pin\("NAME"\) \{\n(?:      [^\n]*\n)*?(    \}\n)}]
if {![regexp -indices $pin_pattern $text group closing]} {
  error "handoff: no pin group of $forwarded in the model"
}
if {![string match "*timing()*" [string range $text {*}$group]]} {

  # Measure without the derates
  # The model's delay arcs carry no derate (only its checks do), and a top
  # applies its own derates to every delay arc of the block. An arc measured
  # with the derates would have them counted twice, so they are removed, and
  # early and late arrival must then agree.
  unset_timing_derate
  set transitions {0 0.05 0.1 0.2 0.35 0.5}
  set loads {0.005 0.02 0.05 0.1 0.2 0.3}
  set fall_edge [expr {[get_property [get_clocks $forwarded] period] / 2.0}]
  set port [get_ports $forwarded]
  foreach transition $transitions {
    set_input_transition $transition [get_ports $master]
    set rows {}
    foreach load $loads {
      set_load $load $port
      with_output_to_variable arrivals {
        report_arrival -digits 5 $port
      }
      with_output_to_variable slews {
        report_slews -digits 5 $port
      }
      if {![regexp [string map [list NAME $forwarded] {\(NAME \^\) r (\S+):(\S+)}] $arrivals - rise_early rise_late]
          || ![regexp [string map [list NAME $forwarded] {\(NAME v\) r \S+ f (\S+):(\S+)}] $arrivals - fall_early fall_late]
          || ![regexp [string map [list NAME $forwarded] {NAME \^ \S+:(\S+) v \S+:(\S+)}] $slews - rise_slew fall_slew]} {
        error "handoff: no arrival or slew of $forwarded at a load of $load pF:\n$arrivals$slews"
      }
      if {abs($rise_late - $rise_early) > 0.001 || abs($fall_late - $fall_early) > 0.001} {
        error "handoff: early and late arrival of $forwarded differ without derates at a load of $load pF:\n$arrivals"
      }
      dict lappend rows rise [format %.5f $rise_late]
      dict lappend rows fall [format %.5f [expr {$fall_late - $fall_edge}]]
      dict lappend rows rise_slew [format %.5f $rise_slew]
      dict lappend rows fall_slew [format %.5f $fall_slew]
    }
    dict for {key row} $rows {
      lappend table($key) "\"[join $row ,]\""
    }
    puts "handoff: $forwarded from $master without derates at a $transition ns transition,\
      rise [dict get $rows rise] ns, fall [dict get $rows fall] ns"
  }

  # Write the arc as one group
  set groups "      /* arc measured by flow/handoff_timing.tcl without derates, as the model gave none */\n"
  append groups "      timing() {\n        related_pin : \"$master\";\n        timing_type : rising_edge;\n"
  set next_row ", \\\n"
  foreach {table_name key} {cell_rise rise rise_transition rise_slew cell_fall fall fall_transition fall_slew} {
    append groups "        $table_name\(${forwarded}_arc) {\n          values([join $table($key) $next_row]);\n        }\n"
  }
  append groups "      }\n"
  set text [string replace $text {*}$closing "$groups    \}\n"]
  set cell_start [string first "\n  cell (" $text]
  if {$cell_start < 0} {
    error "handoff: no cell group in the model"
  }
  set template "\n  lu_table_template(${forwarded}_arc) {\n    variable_1 : input_net_transition;\n"
  append template "    variable_2 : total_output_net_capacitance;\n"
  append template "    index_1(\"[join $transitions ,]\");\n    index_2(\"[join $loads ,]\");\n  }"
  set text [string replace $text $cell_start $cell_start "$template\n"]
}

# Replace the first comment with the view's own header
set header "/* $design at $corner, functional mode, written by flow/handoff_timing.tcl, $wires */"
if {![regsub {^/\*[^\n]*\*/\n} $text "$header\n" text]} {
  set text "$header\n$text"
}
set lib_out [open $::env(OUT_LIB) w]
puts -nonewline $lib_out $text
close $lib_out
file delete $::env(OUT_LIB).new
puts "handoff: wrote [file tail $::env(OUT_LIB)]"
