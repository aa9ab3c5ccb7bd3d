# ECO 2 connections on revision B's spare cells

set_thread_count $::env(NUM_CORES)

# Read revision B's final database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

# Read the cell map
# flow/eco2_map.py checks the map against revision B's spare list and
# writes it as Tcl lists.
set map_tcl $reports/eco2_map.tcl
exec python3 flow/eco2_map.py --map $::env(ECO_MAP) --spares $::env(ECO_SPARES) --out $map_tcl >@ stdout 2>@ stderr
source $map_tcl
puts "eco2: [llength $eco_cells] spares and [llength $eco_joins] joins in the map"

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco2: no instance $name in the database"
  }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_instance $name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco2: $name has no pin $pin"
  }
  return $iterm
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# Find an existing net by its query
# The query starts at a port or an instance pin and steps to the input pin
# of the net's driver ('<') or to a pin of its single load ('>').
proc query_net {start steps} {
  if {[lindex $start 0] eq "port"} {
    set bterm [$::block findBTerm [lindex $start 1]]
    if {$bterm eq "NULL" || $bterm eq ""} {
      error "eco2: no port [lindex $start 1]"
    }
    set net [$bterm getNet]
  } else {
    set net [[find_iterm [lindex $start 1] [lindex $start 2]] getNet]
  }
  foreach {direction pin} $steps {
    if {$net eq "NULL" || $net eq ""} {
      break
    }
    set iterms [signal_iterms $net [expr {$direction eq "<" ? "output" : "input"}]]
    if {[llength $iterms] != 1} {
      error "eco2: [$net getName] has [llength $iterms] [expr {$direction eq "<" ? "drivers" : "loads"}] in '$start $steps'"
    }
    set net [[find_iterm [[[lindex $iterms 0] getInst] getName] $pin] getNet]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco2: '$start $steps' finds no net"
  }
  return $net
}

# Resolve every query before the first edit
set targets [dict create]
set taps [dict create]
foreach entry $eco_cells {
  lassign $entry name master pins
  foreach pin $pins {
    if {[lindex $pin 1] eq "query"} {
      set net [query_net [lindex $pin 2] [lindex $pin 3]]
      dict set targets "$name/[lindex $pin 0]" $net
      dict lappend taps [$net getName] "$name/[lindex $pin 0]"
    }
  }
}
dict for {name loads} $taps {
  set net [$block findNet $name]
  set drivers [lmap iterm [signal_iterms $net output] {
    expr {"[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"}
  }]
  puts "eco2: tap $name, driven by [join $drivers {, }], [llength [signal_iterms $net input]] loads, adds $loads"
}

# Create the new nets
set new_nets [dict create]
proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      error "eco2: net $name exists already"
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

# Reconnect the spares
# Revision B holds the spare gates and tie nets dont_touch, and the database
# refuses to connect a pin of either, so each is freed for its edit.
set changed [dict create]
set tie_nets [dict create]
set used_gates {}
set moved 0
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [find_instance $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco2: $name is a [[$inst getMaster] getName], the map says $master"
  }
  if {![string match *__sdfrtp_* $master]} {
    lappend used_gates $inst
  }
  $inst setDoNotTouch 0
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    set iterm [find_iterm $name $pin_name]
    set old [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$old ne "NULL" && $old ne "" && ![string match *__sdfrtp_* $master]} {
        error "eco2: output $name/$pin_name is already on [$old getName]"
      }
    } else {
      if {$old eq "NULL" || $old eq "" || ![regexp {^spare_\w+_(low|high)_\d+$} [$old getName]]} {
        error "eco2: input $name/$pin_name is not on a tie net"
      }
      dict set tie_nets [$old getName] $old
      dict set changed [$old getName] 1
      $old setDoNotTouch 0
      $iterm disconnect
    }
    if {[lindex $pin 1] eq "new"} {
      set net [new_net [lindex $pin 2]]
    } else {
      set net [dict get $targets "$name/$pin_name"]
    }
    $iterm connect $net
    dict set changed [$net getName] 1
    incr moved
  }
}
puts "eco2: $moved spare pins connected, [dict size $new_nets] new nets, [dict size $tie_nets] tie nets cut"

# Join the new cones at their registers
foreach entry $eco_joins {
  lassign $entry name pin net_name
  set iterm [find_iterm $name $pin]
  set old [$iterm getNet]
  if {![dict exists $new_nets $net_name]} {
    error "eco2: join $name/$pin takes $net_name, which is not a new net"
  }
  puts "eco2: $name/$pin moves from [$old getName] to $net_name"
  dict set changed [$old getName] 1
  set inst [$iterm getInst]
  set held [list [$inst isDoNotTouch] [$old isDoNotTouch]]
  if {[lindex $held 0] || [lindex $held 1]} {
    puts "eco2: $name and [$old getName] were dont_touch ($held), freed for the join"
  }
  $inst setDoNotTouch 0
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect [dict get $new_nets $net_name]
  $inst setDoNotTouch [lindex $held 0]
  $old setDoNotTouch [lindex $held 1]
}

# Remove tie nets left without a load
# A tie output with nothing to drive is left open, as the spare outputs are.
dict for {name net} $tie_nets {
  if {[llength [signal_iterms $net input]] == 0} {
    foreach iterm [$net getITerms] {
      set tie [$iterm getInst]
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
    odb::dbNet_destroy $net
    dict unset tie_nets $name
    puts "eco2: tie net $name lost its last load and was removed"
  }
}

# Hold the used gates and the cut tie nets again
foreach inst $used_gates {
  $inst setDoNotTouch 1
}
dict for {name net} $tie_nets {
  $net setDoNotTouch 1
}
puts "eco2: [llength $used_gates] used gates and [dict size $tie_nets] tie nets held dont_touch"

# Check the edited nets
# Each must have one driver and at least one load; a tie net may lose all
# its loads only if its tie cell still feeds another spare.
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers [llength [signal_iterms $net output]]
  set loads [llength [signal_iterms $net input]]
  if {[llength [$net getBTerms]] > 0} {
    incr loads [llength [$net getBTerms]]
  }
  if {$drivers != 1 && [llength [$net getBTerms]] == 0} {
    error "eco2: $name has $drivers drivers"
  }
  if {$loads == 0 && ![dict exists $tie_nets $name]} {
    error "eco2: $name has no load"
  }
}

# List the changed nets for the router
set out [open $reports/eco2_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out
puts "eco2: [dict size $changed] changed nets listed in $reports/eco2_nets.txt"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
