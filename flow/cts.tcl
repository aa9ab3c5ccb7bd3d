# Clock tree of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the placement at the slow and fast corners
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
set block [ord::get_db_block]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

# Set wire parasitics
# Maximum-corner rules of the kit for a minimum-width wire over the layer
# below, with one free track to each neighbour.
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
set_dont_use [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {__s(e)?df}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer the clock ports
# clk_bp and HCLK get a buffer at their pins. clk_fe_out gets its own buffer
# at the clk_fe root, so that the tree does not hang the long wire to the
# notch edge on its root net.
foreach port {clk_bp HCLK} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -location [list $x 12] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
set fe_mux [$block findInst u_clock_reset.u_fe_mux.u_cell]
lassign [$fe_mux getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_ports clk_fe_out] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name clk_fe_out_buffer -net_name clk_fe_out_root
puts "cts: clock ports buffered"

# Define the roots for the tree builder
# The trees start at the test mux outputs. The dividers and their run
# synchronizer sit on the clk_bp port net ahead of the muxes, and with the
# clock on the port the builder would balance them as leaves of clk_bp, which
# put the divided trees 4 ns behind it.
foreach {clock mux period} {
  clk_bp u_bp_mux 12.121
  clk_mem u_mem_mux 24.242
  clk_fe u_fe_mux 48.485
  HCLK u_hclk_mux 20.0
} {
  create_clock -name $clock -period $period [get_pins u_clock_reset.$mux.u_cell/X]
}
set_case_analysis 0 [get_ports test_mode]
set_max_transition 0.5 [current_design]

# Build the trees
puts "cts: building the trees"
clock_tree_synthesis -max_skew 0.35

# Read the constraints again behind the tree
# Port budgets then count from the mean clock arrival at the registers.
delete_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Buffer clock nets left without a tree
# A register whose clock pin hangs straight on a port, mux or divider gets a
# buffer on that net, as the builder leaves clocks of ten registers or fewer
# unbuffered.
set bare {}
foreach pin [all_registers -clock_pins] {
  set net [[$block findITerm [get_full_name $pin]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {__(mux2|dfxtp)_} [[[$driver getInst] getMaster] getName]]} {
    dict set bare [$net getName] 1
  }
}
foreach net [dict keys $bare] {
  puts "cts: buffering $net, which has no tree"
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $net -buffer_name clock_tree_buffer \
    -net_name clock_tree_net
}

# Repair timing at both corners
# Setup is repaired at the slow corner and hold at both, each with a margin
# for the wires still to come.
estimate_parasitics -placement
puts "cts: repairing setup"
repair_timing -setup -setup_margin 0.2
puts "cts: repairing hold"
repair_timing -hold -hold_margin 0.1

# Legalize
puts "cts: detailed placement"
detailed_placement
check_placement -verbose

# Report timing per clock
# Setup is read at the slow corner and hold at both.
estimate_parasitics -placement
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
  puts [format "cts: %-5s %-4s %-12s WNS %8.3f ns  TNS %10.3f ns" $check $corner $group \
    [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::time_sta_ui $total]]
}
set groups {asynchronous {path delay}}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach {corner delay} {slow max slow min fast min} {
  foreach group $groups {
    report_clock_slack $corner $delay $group
  }
}
report_clock_skew -digits 3
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save the tree
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
