# Clock insertion and skew of swath_bp

# Read the layout at one corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set corner $::env(CORNER)
puts "clock_skew: $corner, reading [file tail $::env(DEF)]"

# Extract the routed wires, or estimate them from the placement
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock_skew: extracting with [file tail $::env(RC_RULES)]"
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
} else {
  # Maximum-corner rules of the kit, as the placement stages estimate
  puts "clock_skew: no routing, estimating from the placement"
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
  estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Find the registers ahead of the test muxes
# The dividers hang on the clk_bp port through buffers alone. They make the
# divided clocks and belong to no tree.
set ahead {}
set nets [list [[$block findBTerm clk_bp] getNet]]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|bufbuf|inv|invlp|bufinv|dlybuf\w*)_\d+$} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } elseif {[regexp {__(s?df|dl)} $master]} {
      dict set ahead "[$inst getName]/[[$iterm getMTerm] getName]" 1
    }
  }
}
puts "clock_skew: [dict size $ahead] registers ahead of the test muxes"

# Measure the latency at every sink
# Latency is the midpoint of the early and late arrival of the clock's
# rising edge, so the derates cancel, and a divided clock counts from the
# clk_bp port through its divider.
proc pin_latency {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^](min|max) (\S+) \^ \(clock prop\)} [$path tag] - - clock]} {
            dict lappend found $clock $side [$path arrival]
          }
        }
        $paths finish
      }
    }
  }
  set latencies {}
  dict for {clock sides} $found {
    if {![dict exists $sides min] || ![dict exists $sides max]} {
      continue
    }
    set early [tcl::mathfunc::min {*}[dict get $sides min]]
    set late [tcl::mathfunc::max {*}[dict get $sides max]]
    set edge [lindex [[sta::find_clock $clock] waveform] 0]
    dict set latencies $clock [expr {(($early + $late) / 2 - $edge) * 1e9}]
  }
  return $latencies
}

set clocks {clk_bp clk_mem clk_fe HCLK}
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set latencies [pin_latency $pin]
  set clock_list [lsearch -all -inline -regexp [dict keys $latencies] [join $clocks |]]
  if {[llength $clock_list] != 1} {
    lappend unclocked "$name ([join $clock_list {, }])"
    continue
  }
  set clock [lindex $clock_list 0]
  set group [expr {[dict exists $ahead $name] ? "ahead" : $clock}]
  dict set sinks $name [list $group [dict get $latencies $clock]]
}
puts "clock_skew: [dict size $sinks] sinks measured"

# Find the branch end above each sink for a balance plan
# The end is the pin in front of which the tree stage puts its pad buffers:
# a lane gate's clock pin or the input of a branch's last trunk buffer.
# Macro gates, tree buffers and inverters are passed upward.
proc lane_gate {inst} {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

proc branch_end {iterm} {
  if {[lane_gate [$iterm getInst]]} {
    return "[[$iterm getInst] getName]/CLK"
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lane_gate $inst]} {
      return "$name/CLK"
    } elseif {[string match *__sdlclkp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^clk_(bp|mem|fe)_\w+_0_?\d*$} $name] && ![string match *_pad* $name]} {
      return "$name/A"
    } elseif {[set input [$inst findITerm A]] ne "NULL"} {
      set net [$input getNet]
    } else {
      return ""
    }
  }
  return ""
}

set planning [info exists ::env(PLAN)]
set sink_end {}
if {$planning} {
  dict for {name entry} $sinks {
    if {[lindex $entry 0] in {clk_bp clk_mem clk_fe}} {
      set end [branch_end [sta::sta_to_db_pin [get_pins $name]]]
      if {$end ne ""} {
        dict set sink_end $name $end
      }
    }
  }
}

# Tabulate insertion and skew per clock
# The limits are the specification's, and a tighter one can be given to
# see the check fail.
set limit_bp [expr {[info exists ::env(INSERTION_LIMIT_BP)] ? $::env(INSERTION_LIMIT_BP) : 3.5}]
set limit_divided [expr {[info exists ::env(INSERTION_LIMIT_DIVIDED)] ? $::env(INSERTION_LIMIT_DIVIDED) : 4.0}]
set limit_skew [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set insertion_limit [dict create clk_bp $limit_bp clk_mem $limit_divided clk_fe $limit_divided]

set report [open $::env(REPORT) w]
set misses {}
proc put {line} {
  global report
  puts $report $line
  puts "clock_skew: $line"
}
put "Insertion delay and skew of swath_bp at $corner ([expr {$routed ? "extracted" : "estimated"}] wires)"
put ""
put [format "%-10s %6s %10s %10s %10s %10s" clock sinks "min (ns)" "max (ns)" "skew (ns)" "limit (ns)"]
foreach group [concat $clocks ahead] {
  set values {}
  dict for {name entry} $sinks {
    if {[lindex $entry 0] eq $group} {
      lappend values [lindex $entry 1]
    }
  }
  if {[llength $values] == 0} {
    lappend misses "$group has no sink"
    continue
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set limit [expr {[dict exists $insertion_limit $group] ? [dict get $insertion_limit $group] : "-"}]
  put [format "%-10s %6d %10.3f %10.3f %10.3f %10s" $group [llength $values] $low $high [expr {$high - $low}] $limit]
  if {$limit ne "-" && $high > $limit} {
    lappend misses [format "%s insertion %.3f ns over %.3f ns" $group $high $limit]
  }
  if {$high - $low > $limit_skew} {
    lappend misses [format "%s skew %.3f ns over %.3f ns" $group [expr {$high - $low}] $limit_skew]
  }
}
dict for {clock latency} [pin_latency [sta::get_port_pin [get_ports clk_fe_out]]] {
  put [format "clk_fe_out port, %s %.3f ns" $clock $latency]
}

# Pair the registers of each crossing
# Every register of one group that some path from another group reaches is
# traced back to the registers that launch into it. The groups are the three
# related clocks and the registers ahead of the test muxes, which are
# clk_bp registers with their own latency, so their pairs are judged too.
# Skew is the capture latency less the launch latency, and each group pair's
# worst hold slack comes from the timer.
proc capture_clock_pin {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  if {[regexp {/(addr|din|csb|web|wmask|spare_wen)(0|1)(\[\d+\])?$} $name - - port]} {
    return "[get_full_name $cell]/clk$port"
  }
  set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  if {[llength $clock_pins] == 0} {
    set clock_pins [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"]
  }
  if {[llength $clock_pins] != 1} {
    error "clock_skew: no single clock pin captures [get_full_name $pin]"
  }
  return [get_full_name [lindex $clock_pins 0]]
}

# Clock gates capture their enables, so their clock pins are measured too
proc capture_latency {name group} {
  global sinks
  if {![dict exists $sinks $name]} {
    if {$group eq "ahead"} {
      return ""
    }
    set latencies [pin_latency [get_pins $name]]
    if {![dict exists $latencies $group]} {
      error "clock_skew: $group does not reach $name"
    }
    dict set sinks $name [list gate [dict get $latencies $group]]
    return [dict get $latencies $group]
  }
  set entry [dict get $sinks $name]
  if {[lindex $entry 0] ni [list $group gate]} {
    return ""
  }
  return [lindex $entry 1]
}

# Name the endpoints of a group
proc group_objects {group} {
  global ahead
  if {$group eq "ahead"} {
    return [get_cells [lmap pin [dict keys $ahead] {file dirname $pin}]]
  }
  return [get_clocks $group]
}

put ""
put [format "%-8s %-8s %8s %10s %10s %12s  %s" launch capture pairs "min (ns)" "max (ns)" "hold (ns)" "largest pair"]
set groups {clk_bp clk_mem clk_fe ahead}
set end_pairs {}
foreach launch $groups {
  foreach capture $groups {
    if {$launch eq $capture} {
      continue
    }
    if {$launch eq "ahead"} {
      set from [get_pins [dict keys $ahead]]
    } else {
      set from [get_clocks $launch]
    }
    set ends [find_timing_paths -from $from -to [group_objects $capture] -path_delay min \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set skews {}
    set largest ""
    set worst_slack ""
    foreach end $ends {
      set capture_pin [capture_clock_pin [$end pin]]
      set capture_latency [capture_latency $capture_pin $capture]
      if {$capture_latency eq ""} {
        continue
      }
      set paired 0
      foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {![dict exists $sinks $start_name] || [lindex [dict get $sinks $start_name] 0] ne $launch} {
          continue
        }
        set skew [expr {$capture_latency - [lindex [dict get $sinks $start_name] 1]}]
        if {[llength $skews] == 0 || abs($skew) > [tcl::mathfunc::max {*}[lmap value $skews {expr {abs($value)}}]]} {
          set largest "$start_name -> $capture_pin"
        }
        lappend skews $skew
        set paired 1
        if {$planning && ![dict exists $sink_end $capture_pin]} {
          dict set sink_end $capture_pin [branch_end [sta::sta_to_db_pin [get_pins $capture_pin]]]
        }
        if {$planning && [dict exists $sink_end $start_name] && [dict get $sink_end $capture_pin] ne ""} {
          set key [list [dict get $sink_end $start_name] [dict get $sink_end $capture_pin]]
          if {[dict exists $end_pairs $key]} {
            lassign [dict get $end_pairs $key] low_skew high_skew
            dict set end_pairs $key [list [expr {min($low_skew, $skew)}] [expr {max($high_skew, $skew)}]]
          } else {
            dict set end_pairs $key [list $skew $skew]
          }
        }
      }
      if {!$paired} {
        continue
      }
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
      }
    }
    if {[llength $skews] == 0} {
      put [format "%-8s %-8s %8d %10s %10s %12s" $launch $capture 0 - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$skews]
    set high [tcl::mathfunc::max {*}$skews]
    put [format "%-8s %-8s %8d %10.3f %10.3f %12.3f  %s" $launch $capture [llength $skews] $low $high \
      $worst_slack $largest]
    if {max(abs($low), abs($high)) > $limit_skew} {
      lappend misses [format "%s to %s skew %.3f ns over %.3f ns" $launch $capture \
        [expr {max(abs($low), abs($high))}] $limit_skew]
    }
    if {$worst_slack < 0} {
      lappend misses [format "%s to %s hold slack %.3f ns" $launch $capture $worst_slack]
    }
  }
}

# Write the balance plan
# Each end with its pads and the range of its sinks' latencies, and each
# pair of ends with the range of its register pairs' skew.
if {$planning} {
  set plan [open $::env(PLAN) w]
  set end_latencies {}
  set end_clock {}
  dict for {name end} $sink_end {
    if {$end eq ""} {
      continue
    }
    lassign [dict get $sinks $name] group latency
    if {$group ne "gate"} {
      dict lappend end_latencies $end $latency
      dict set end_clock $end $group
    }
  }
  dict for {end values} $end_latencies {
    if {![dict exists $end_clock $end]} {
      continue
    }
    set count 0
    set net [[$block findITerm $end] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match *_pad* [[$driver getInst] getName]]} {
      incr count
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set clock [dict get $end_clock $end]
    puts $plan [format "end %s %s %d %.4f %.4f" $end $clock $count [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values]]
  }
  dict for {key range} $end_pairs {
    puts $plan [format "pair %s %s %.4f %.4f" {*}$key {*}$range]
  }
  close $plan
  puts "clock_skew: plan of [dict size $end_latencies] ends and [dict size $end_pairs] pairs written"
}

# Judge
put ""
foreach name [lrange $unclocked 0 9] {
  put "unclocked sink $name"
}
if {[llength $unclocked] > 0} {
  lappend misses "[llength $unclocked] sinks with no single clock of [join $clocks {, }]"
}
foreach miss $misses {
  put "MISS $miss"
}
put [expr {[llength $misses] == 0 ? "PASS" : "FAIL"}]
close $report
if {[llength $misses] > 0 && !$planning} {
  error "clock_skew: [llength $misses] limits missed at $corner"
}
