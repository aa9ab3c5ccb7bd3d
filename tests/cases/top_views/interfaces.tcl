# Interface slack of the views test

# Block pins of each interface
set interfaces {
  beam_in {beam_ready}
  beam_out {beam_valid beam_data[*] beam_index[*] beam_ping[*]}
  ahb_in {HSEL HADDR[*] HTRANS[*] HWRITE HSIZE[*] HWDATA[*] HREADY}
  ahb_out {HREADYOUT HRDATA[*] HRESP irq}
  ingest_in {stave_valid stave_period stave_data[*] stave_index[*]}
  ready_out {stave_ready}
}

# Write the worst setup and hold slack of one pin's paths
# Each line gives the group, the block pin, the check, the slack, the clock
# reconvergence pessimism that the timer took back on that path, and the
# top's own wire delay between the block pin and the port across the top.
# A pin without a timed path (an input that the block leaves unread) gets
# none, which the comparison accepts only on both sides.
proc write_slack {results group name wire args} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [sta::time_sta_ui [$path crpr]]]
      }
    }
    if {$worst eq ""} {
      puts $results [format "slack %s %s %s none" $group $name $check]
    } else {
      puts $results [format "slack %s %s %s %.4f %.4f %.4f" $group $name $check {*}$worst $wire]
    }
  }
}
