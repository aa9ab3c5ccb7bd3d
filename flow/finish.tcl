# Final layout of swath_bp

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
set_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the shift constraints as a second mode
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(LIB_SLOW)
define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_mode func
set block [ord::get_db_block]
set reports [file dirname [file dirname $::env(OUT_DB)]]/reports
file mkdir $reports

# Report the area before fill
report_design_area

# Fill the rows with decoupling and fill cells
# Both hold metal only in the supply rails that every row already has, so
# they go in after routing. The kit gives no capacitance for the decoupling
# cells, which insert_decap would need, so they take every gap that fits.
puts "finish: filling the rows"
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

# Check placement, supplies and antennas
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
puts "finish: $antennas antenna violations"

# Count cells
# Fill, decoupling and tap cells stay out of the count.
set physical {}
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__(tapvpwrvgnd|fill|decap)_} $name]} {
    if {[lsearch -exact $physical $name] < 0} {
      lappend physical $name
    }
  } elseif {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "finish: $cells standard cells besides fill, decoupling and taps"

# Free the spare flip-flops
# Repair has passed them by. The final database leaves them free, so that an
# ECO can take one onto its clock tree.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *__sdfrtp_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    incr spare_flops
  }
}
puts "finish: $spare_flops spare flip-flops freed"

# Write the final database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_verilog -remove_cells $physical [file rootname $::env(OUT_DB)].v
puts "finish: wrote [file rootname $::env(OUT_DB)].def and .v"

# Extract at both corners
# The slow corner takes the kit's maximum rules and the fast corner its
# minimum rules.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  puts "finish: extracting with the $rules rules"
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $reports/final_$corner.spef
}
foreach {corner scenes} {slow {slow shift_slow} fast {fast shift_fast}} {
  foreach scene $scenes {
    read_spef -corner $scene $reports/final_$corner.spef
  }
}

# Report timing per clock
# Setup is read at the slow corner and hold at both.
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
  puts [format "finish: %-5s %-10s %-12s WNS %8.3f ns  TNS %10.3f ns" $check $corner $group \
    [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::time_sta_ui $total]]
}
foreach {mode slow fast} {func slow fast shift shift_slow shift_fast} {
  set_mode $mode
  set groups {asynchronous {path delay}}
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  foreach {corner delay} [list $slow max $slow min $fast min] {
    foreach group $groups {
      report_clock_slack $corner $delay $group
    }
  }
}
set_mode func

# Report slew, load and fanout
# test_mode is freed, since its nets get no slew under case analysis but are
# still held to the limits.
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators
set_case_analysis 0 [get_ports test_mode]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $reports/final_paths.rpt
