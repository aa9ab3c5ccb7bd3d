# Crossing and reset bounds of one SDC on the final layout

set_thread_count $::env(NUM_CORES)

# Read the layout at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "sdc_paths: [file tail $::env(SDC_FILE)] on [file tail $::env(IN_DB)]"

# List every end of the crossings and the asynchronous inputs
# Each end gives the kind of its worst path, a bound (set_max_delay) or a
# clock relation, and the launch and capture clock latencies that the path
# counts. The hold checks of the same paths are counted.
set out [open $::env(OUT_TABLE) w]
puts $out "query\tend\tkind\tlaunch_latency_ns\tcapture_latency_ns"
set queries {
  {HCLK>clk_bp} {list -from [get_clocks HCLK] -to [get_clocks clk_bp]}
  {HCLK>clk_mem} {list -from [get_clocks HCLK] -to [get_clocks clk_mem]}
  {HCLK>clk_fe} {list -from [get_clocks HCLK] -to [get_clocks clk_fe]}
  {clk_bp>HCLK} {list -from [get_clocks clk_bp] -to [get_clocks HCLK]}
  {clk_mem>HCLK} {list -from [get_clocks clk_mem] -to [get_clocks HCLK]}
  {clk_fe>HCLK} {list -from [get_clocks clk_fe] -to [get_clocks HCLK]}
  {rst_bp_n} {list -from [get_ports rst_bp_n]}
  {HRESETn} {list -from [get_ports HRESETn]}
  {scan_in} {list -from [get_ports scan_in*]}
  {scan_out} {list -to [get_ports scan_out*]}
}
foreach {name query} $queries {
  if {[catch {
    set arguments [eval $query]
    set ends [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set rows {}
    set bounded 0
    foreach path_end $ends {
      set kind [expr {[$path_end is_path_delay] ? "bound" : "clock"}]
      incr bounded [expr {$kind eq "bound"}]
      set launch [format %.3f [sta::time_sta_ui [$path_end source_clk_latency]]]
      set capture [format %.3f [sta::time_sta_ui [$path_end target_clk_delay]]]
      lappend rows "$name\t[get_full_name [[$path_end path] pin]]\t$kind\t$launch\t$capture"
    }
    set count [llength $ends]
    set holds [llength [find_timing_paths {*}$arguments -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1]]
  } message]} {
    puts $out "$name\t*\tmissing\t-\t-"
    puts "sdc_paths: $name cannot be asked: $message"
    continue
  }
  foreach row $rows {
    puts $out $row
  }
  puts $out "$name\t*\thold\t$holds\t-"
  puts [format "sdc_paths: %-12s %5d ends, %5d bounded, %5d hold checks" $name $count $bounded $holds]
}
close $out
