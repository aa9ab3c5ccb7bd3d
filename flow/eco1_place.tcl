# ECO 1 placement, clocks and scan

set_thread_count $::env(NUM_CORES)

# Read the database with the new logic
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports
source $::env(ECO_EDITS)

# Take out the fill
# The rows are filled again after routing. The final stage fills with
# decoupling cells too, which are not spacers, so they go by name.
remove_fillers
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco1: $fill_removed fill and decoupling cells taken out"

# Collect the new cells
set new_cells {}
foreach cell $eco_cells {
  lappend new_cells [$block findInst [lindex $cell 0]]
}
set new_registers {}
foreach register $eco_registers {
  lappend new_registers [$block findInst [lindex $register 0]]
}
set new_insts [concat $new_cells $new_registers]
if {"NULL" in $new_insts} {
  error "eco1: a new cell is missing from the database"
}
puts "eco1: placing [llength $new_cells] gates and [llength $new_registers] registers"

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Start each new cell at the middle of its placed neighbours
# A few passes let cells that connect only to new cells follow the others.
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        lassign [center $other_inst] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    error "eco1: [$inst getName] has no placed neighbour"
  }
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Join each new register to the clock, reset and scan enable of a template
# The templates share the clock and reset in the patched netlist. Each new
# register takes the nearest one whose clk_bp leaf net stays within the
# largest sink count of any leaf in the frozen tree, and hangs on that net.
proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set leaf_limit 0
foreach net [$block getNets] {
  if {[string match clknet_leaf_*clk_bp* [$net getName]]} {
    set leaf_limit [expr {max($leaf_limit, [clock_sinks $net])}]
  }
}
puts "eco1: a clk_bp leaf net takes at most $leaf_limit sinks"

foreach entry $eco_templates {
  lassign $entry name templates
  set inst [$block findInst $name]
  set ranked {}
  foreach template $templates {
    set other [$block findInst $template]
    if {$other eq "NULL"} {
      error "eco1: no template $template"
    }
    lappend ranked [list $other [distance $inst $other]]
  }
  set nearest ""
  foreach pair [lsort -integer -index 1 $ranked] {
    set other [lindex $pair 0]
    if {[clock_sinks [[$other findITerm CLK] getNet]] < $leaf_limit} {
      set nearest $other
      break
    }
  }
  if {$nearest eq ""} {
    error "eco1: every leaf net near $name is full"
  }
  foreach pin {CLK RESET_B SCE} {
    set net [[$nearest findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco1: template [$nearest getName] has no net on $pin"
    }
    [$inst findITerm $pin] connect $net
  }
  set leaf [[$inst findITerm CLK] getNet]
  puts [format "eco1: %-50s clock %s (%d sinks) from %s" $name [$leaf getName] [clock_sinks $leaf] [$nearest getName]]
}

# Read the scan chains of the frozen design
set chain_of [dict create]
set tree_of [dict create]
set orders [dict create]
set order_file [open $::env(SCAN_ORDER)]
foreach line [split [read $order_file] \n] {
  if {[llength $line] != 3} {
    continue
  }
  lassign $line chain name tree
  set name [string map {\\ {}} $name]
  dict lappend orders $chain $name
  dict set chain_of $name $chain
  dict set tree_of $name $tree
}
close $order_file
set lockups [dict create]
set chains_file [open [file dirname $::env(SCAN_ORDER)]/scan_chains.txt]
foreach line [split [read $chains_file] \n] {
  if {[regexp {^chain (\d+) length \d+ lockups (\d+) } $line - chain count]} {
    dict set lockups $chain $count
  }
}
close $chains_file
set chains [lsort -integer [dict keys $orders]]
if {[llength $chains] != 8} {
  error "eco1: [llength $chains] chains in $::env(SCAN_ORDER), 8 expected"
}

# Insert each new register into the nearest chain that has room
# It goes directly in front of a clk_bp scan flip-flop whose predecessor is
# on clk_bp too, so no lockup latch is needed, preferring one on its own
# leaf net so that the shift path has no skew, and then the nearest. A chain
# takes one more only while every chain stays within 1% of the mean length.
proc spread_ok {orders chain} {
  set lengths {}
  dict for {index order} $orders {
    lappend lengths [expr {[llength $order] + ($index == $chain)}]
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
  return [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= max(1, int(0.01 * $mean))}]
}

set candidates {}
dict for {name tree} $tree_of {
  if {$tree eq "clk_bp"} {
    lappend candidates [$block findInst $name]
  }
}
foreach inst $new_registers {
  set leaf [[$inst findITerm CLK] getNet]
  set ranked [lsort -integer -index 1 [lmap other $candidates {
    list $other [expr {[distance $inst $other] + ([[$other findITerm CLK] getNet] eq $leaf ? 0 : 1000000000)}]
  }]]
  set placed 0
  foreach pair $ranked {
    set next [lindex $pair 0]
    set next_name [$next getName]
    set chain [dict get $chain_of [string map {\\ {}} $next_name]]
    set order [dict get $orders $chain]
    set position [lsearch -exact $order [string map {\\ {}} $next_name]]
    if {$position > 0 && [dict get $tree_of [lindex $order [expr {$position - 1}]]] ne "clk_bp"} {
      continue
    }
    if {![spread_ok $orders $chain]} {
      continue
    }
    set scan_net [[$next findITerm SCD] getNet]
    [$next findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_net
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    set name [string map {\\ {}} [$inst getName]]
    dict set orders $chain [linsert $order $position $name]
    dict set chain_of $name $chain
    dict set tree_of $name clk_bp
    puts [format "eco1: %-50s chain %d before %s" [$inst getName] $chain $next_name]
    set placed 1
    break
  }
  if {!$placed} {
    error "eco1: no chain has room for [$inst getName]"
  }
}

# Write the nets that gained or lost a pin here
set out [open $reports/eco1_place_nets.txt w]
foreach inst $new_registers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      puts $out [$net getName]
    }
  }
}
close $out

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0.0
foreach inst $new_insts {
  puts [format "eco1: %-50s %-28s at %s" [$inst getName] [[$inst getMaster] getName] [center $inst]]
}

# Write the chains
# Same format as the stitching step, for the scan checks.
set order_out [open $reports/scan_order.txt w]
set chains_out [open $reports/scan_chains.txt w]
puts $chains_out "# chain length lockups trees wire_um"
foreach chain $chains {
  set order [dict get $orders $chain]
  set trees [dict create]
  set previous ""
  set wire 0
  foreach name $order {
    set tree [dict get $tree_of $name]
    puts $order_out "$chain [string map {[ \\[ ] \\]} $name] $tree"
    set inst [$block findInst $name]
    dict incr trees $tree
    if {$previous ne ""} {
      set wire [expr {$wire + [distance $previous $inst]}]
    }
    set previous $inst
  }
  set tree_text [join [lmap {tree count} $trees {string cat $tree : $count}] :]
  puts $chains_out "chain $chain length [llength $order] lockups [dict get $lockups $chain] trees $tree_text wire_um [expr {int([ord::dbu_to_microns $wire])}]"
}
close $order_out
close $chains_out

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
