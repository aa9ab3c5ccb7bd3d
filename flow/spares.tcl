# Spare cells of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the global placement
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set plan_dir [file dirname $::env(OUT_DB)]
set reports $plan_dir/reports
file mkdir $reports

# Write the objects that the plan reads
# Rows, placement blockages and macros give the free row area. Registers are
# listed with their clock and, behind a lane gate, the gate, which is still
# one net from the test mux before the tree is built.
proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / 1000.0}}
}

set objects [open $plan_dir/spare_objects.txt w]
foreach row [$block getRows] {
  puts $objects "row [box_um [$row getBBox]] [$row getOrient]"
}
foreach blockage [$block getBlockages] {
  puts $objects "blockage [box_um [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $objects "macro [box_um [$inst getBBox]]"
  }
}

# Registers behind a gate
# A lane's group gates stop whenever their group is idle, so spare
# flip-flops never take their leaves. Their registers count as the lane's,
# and a spare in the lane field takes the lane gate's leaf.
proc lane_of {inst} {
  if {![regexp {^(.*?lanes?\\?\[[0-9]+\\?\])} [$inst getName] - lane]} {
    return [$inst getName]
  }
  return $lane
}

proc write_registers {objects clock gate gclk} {
  foreach load [$gclk getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {__s?df} [[[$load getInst] getMaster] getName]]} {
      lassign [box_um [[$load getInst] getBBox]] x0 y0 x1 y1
      puts $objects "register $clock $gate [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
    }
  }
}

set gate_nets {}
set root_nets {}
set lane_gates {}
set group_gates {}
foreach {clock mux} {clk_bp u_bp_mux clk_mem u_mem_mux clk_fe u_fe_mux HCLK u_hclk_mux} {
  set mux_inst [$block findInst u_clock_reset.$mux.u_cell]
  if {$mux_inst eq "NULL"} {
    error "spares: test mux $mux not found"
  }
  set root [[$mux_inst findITerm X] getNet]
  dict set root_nets $clock $root
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
      if {[string match *_group_gate.* [$inst getName]]} {
        dict lappend group_gates [lane_of $inst] [list $inst $clock]
        continue
      }
      set gclk [[$inst findITerm GCLK] getNet]
      set gate [llength $gate_nets]
      lappend gate_nets $gclk
      dict set lane_gates [lane_of $inst] $gate
      write_registers $objects $clock $gate $gclk
    } elseif {[regexp {__s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      puts $objects "register $clock root [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
    }
  }
}
dict for {lane gates} $group_gates {
  if {![dict exists $lane_gates $lane]} {
    error "spares: group gates of $lane have no lane gate"
  }
  foreach gate $gates {
    lassign $gate inst clock
    write_registers $objects $clock [dict get $lane_gates $lane] [[$inst findITerm GCLK] getNet]
  }
}
lassign [box_um [[$block findInst u_clock_reset.u_bp_mux.u_cell] getBBox]] x0 y0 x1 y1
puts $objects "clock_unit [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"

# Write the places of the control units' cells and of every standard cell
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[regexp {^u_(ping_sequencer|ahb_regs)\.} [$inst getName]]} {
    puts $objects "unit_cell [$inst getName] $x $y"
  } else {
    puts $objects "cell $x $y"
  }
}
close $objects

# Plan the groups
exec python3 [file dirname [info script]]/spares.py --objects $plan_dir/spare_objects.txt \
  --plan [file dirname [info script]]/spares.toml --lef $::env(SC_LEF) \
  --out $plan_dir/spare_plan.tcl --report $reports/spare_plan.txt >@ stdout 2>@ stderr
source $plan_dir/spare_plan.tcl

# Create the spares, each group's ties first
# Every gate input goes to the tie's low output. A flip-flop's D is tied low
# and RESET_B high, its scan pins join the scan nets, which the stitch step
# then takes into the chains, and its clock pin joins the planned net.
set scan_data [$block findNet scan_data_low]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_data eq "NULL"} {
  error "spares: the scan data tie of scan replacement is missing"
}
$scan_data setDoNotTouch 0
set created {}
set tie_nets {}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient tie clock member
  set master [$db findMaster sky130_fd_sc_hd__$master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
  lappend created $inst
  if {$member ne ""} {
    set group [[$block findInst $member] getGroup]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
  }
  if {$master_name eq "conb_1"} {
    foreach {pin level} {LO low HI high} {
      set net [odb::dbNet_create $block [regsub {_conb_1_} $name _${level}_]]
      [$inst findITerm $pin] connect $net
      lappend tie_nets $net
      set tie_net($name,$level) $net
    }
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$mterm getName]
    switch -- $pin {
      RESET_B { set net $tie_net($tie,high) }
      SCD { set net $scan_data }
      SCE { set net $scan_enable }
      CLK {
        lassign $clock kind key
        set net [expr {$kind eq "gate" ? [lindex $gate_nets $key] : [dict get $root_nets $key]}]
      }
      default { set net $tie_net($tie,low) }
    }
    [$inst findITerm $pin] connect $net
  }
}
global_connect

# Hold the spare gates and ties out of repair
# The flip-flops stay free for the scan stitch, which rewires them, and are
# held from detailed placement on, except while the clock tree is built.
foreach inst $created {
  if {![string match *__sdfrtp_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [concat $tie_nets [list $scan_data]] {
  $net setDoNotTouch 1
}
set counts {}
foreach inst $created {
  dict incr counts [[$inst getMaster] getName]
}
dict for {master count} $counts {
  puts [format "spares: %-28s %4d" $master $count]
}
puts "spares: [llength $created] spare cells placed"

# Save the placement with the spares
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
