# Synthesis of swath_bp

# Take the output folder and the RTL files
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
file mkdir $out_dir
puts "synth: $::env(DESIGN_NAME), [llength $sources] sources, $::env(NUM_CORES) threads"

# Read the slow corner first, since it sets the units, and the macros last
read_liberty $::env(SYNTH_LIB_FILE)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# Keep registers as written
# Equal and constant registers stay, so lanes keep their own pipeline
# registers and the sign-off check of the RTL can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
read_rtl -top $::env(DESIGN_NAME) {*}$sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC_FILE)

# Build
puts "synth: synthesizing"
synthesize -stages $out_dir/stages

# Write results
puts "synth: writing $out_dir/$::env(DESIGN_NAME).v"
write_netlist $out_dir/$::env(DESIGN_NAME).v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_results
