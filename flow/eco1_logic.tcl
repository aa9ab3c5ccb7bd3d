# ECO 1 logic on the frozen routed database

set_thread_count $::env(NUM_CORES)

# Read the frozen database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports

# Read the edits
# scripts/eco_cones.py lists the new gates, the changed register inputs,
# the new registers and the start points of their cones.
source $::env(ECO_EDITS)
puts "eco1: [llength $eco_cells] gates, [llength $eco_changed] changed inputs, [llength $eco_registers] new registers"

proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco1: no instance $name in the database"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "eco1: no master $name"
  }
  return $master
}

# Map the start points to database nets
# A register output keeps its net. An input port is taken behind its input
# buffer and any hold buffer in front of it, so the port keeps its single
# load and its antenna area.
set leaf_net [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind name pin
  if {$kind eq "state"} {
    set iterm [[find_instance $name] findITerm $pin]
    set start [$iterm getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco1: no port $name"
    }
    set start [$bterm getNet]
    set steps 0
    while 1 {
      set loads [lmap iterm [$start getITerms] {
        expr {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
      }]
      if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
      }
      set start [[[[lindex $loads 0] getInst] findITerm X] getNet]
      incr steps
    }
    if {$steps == 0} {
      error "eco1: port $name has no single input buffer"
    }
  }
  if {$start eq "NULL"} {
    error "eco1: start point $name $pin has no net"
  }
  dict set leaf_net $net $start
}

# Create the new nets
set new_nets [dict create]
proc net_of {name original} {
  if {$name eq "-"} {
    return [dict get $::leaf_net $original]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

# Create the gates of the cones
set added_cells {}
foreach cell $eco_cells {
  lassign $cell name master source
  odb::dbInst_create $block [find_master $master] $name
  lappend added_cells [list $name $master $source]
}
foreach connection $eco_pins {
  lassign $connection name pin net original
  [[find_instance $name] findITerm $pin] connect [net_of $net $original]
}

# Create the new registers as scan flip-flops
# Their clock, reset and scan pins are joined once they are placed.
set added_registers {}
foreach register $eco_registers {
  lassign $register name master
  if {![regsub {^sky130_fd_sc_hd__(e?df\w+)$} $master {sky130_fd_sc_hd__s\1} scan_master]} {
    error "eco1: no scan twin for $name ($master)"
  }
  # Escape the brackets as the frozen database does
  set name [string map {[ \\[ ] \\]} $name]
  odb::dbInst_create $block [find_master $scan_master] $name
  lappend added_registers [list $name $scan_master]
}
foreach connection $eco_register_pins {
  lassign $connection name pin net original
  if {$pin in {RESET_B SET_B}} {
    continue
  }
  [[find_instance $name] findITerm $pin] connect [net_of $net $original]
}

# Move the changed register inputs to the new cones
set touched_nets [dict create]
foreach change $eco_changed {
  lassign $change name pin net original
  set iterm [[find_instance $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched_nets [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  $iterm connect [net_of $net $original]
}

# Sweep dead gates
# A gate whose outputs reach no load is removed, and so are antenna diodes
# on a net that lost its driver's loads, until none is left.
proc is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

proc live_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

set removed_cells {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_diode $inst] || [regexp {__(s?e?df|dl|sdl|tap|fill|decap|conb)} [$master getName]]} {
      continue
    }
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $outputs] == 0} {
      continue
    }
    set dead 1
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && [live_loads $net] > 0} {
        set dead 0
        break
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {[is_diode $load_inst]} {
          lappend removed_cells [list [$load_inst getName] [[$load_inst getMaster] getName]]
          odb::dbInst_destroy $load_inst
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] 1
      }
    }
    lappend removed_cells [list [$inst getName] [$master getName]]
    odb::dbInst_destroy $inst
    set changed 1
  }
}
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "eco1: swept [llength $removed_cells] dead cells and $removed_nets empty nets"

# Check every new pin
foreach cell [concat $added_cells $added_registers] {
  set inst [find_instance [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" \
        && [[$iterm getMTerm] getName] ni {CLK RESET_B SET_B SCD SCE}} {
      error "eco1: [$inst getName] pin [[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Write the lists of touched nets, added and removed cells
# The router takes the wires off every net that gained or lost a pin.
foreach cell [concat $added_cells $added_registers] {
  foreach iterm [[find_instance [lindex $cell 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set out [open $reports/eco1_logic_nets.txt w]
foreach name [dict keys $touched_nets] {
  puts $out $name
}
close $out

set out [open $reports/eco1_cells.txt w]
foreach cell $added_cells {
  puts $out "added gate [lindex $cell 0] [lindex $cell 1] from [lindex $cell 2]"
}
foreach cell $added_registers {
  puts $out "added register [lindex $cell 0] [lindex $cell 1]"
}
foreach cell $removed_cells {
  puts $out "removed [lindex $cell 0] [lindex $cell 1]"
}
close $out
puts "eco1: [llength $added_cells] gates and [llength $added_registers] registers added, [llength $removed_cells] cells removed"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
