# Scan chain stitching of swath_bp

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

# Find each flop's clock tree
# The trees are listed in chain order, so that HCLK meets only clk_bp,
# because a scan path between HCLK and a divided clock would be an
# unbounded crossing in the functional mode.
set tree_muxes {HCLK *u_hclk_mux* clk_bp *u_bp_mux* clk_mem *u_mem_mux* clk_fe *u_fe_mux*}
proc clock_tree {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__mux2_} $master]} {
      foreach {tree pattern} $::tree_muxes {
        if {[string match $pattern [$driver getName]]} {
          return $tree
        }
      }
      break
    }
    if {[regexp {__sdlclkp_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no test mux found on the clock of [$flop getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df\w+$} [[$inst getMaster] getName]]} {
    lappend flops $inst
    set tree_of($inst) [clock_tree $inst]
  }
}
puts "scan: [llength $flops] scan flip-flops to stitch"

# Pair synchronizer stages
# Each second stage follows its first stage on the chain, so that no chain
# ends on a first stage and a first stage feeds no other flop.
set second_of {}
foreach flop $flops {
  if {![string match *first_stage* [$flop getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [info exists tree_of([$iterm getInst])]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1 || $tree_of([lindex $next 0]) ne $tree_of($flop)} {
    error "scan: synchronizer [$flop getName] has no single second stage on its clock"
  }
  dict set second_of $flop [lindex $next 0]
}
puts "scan: [dict size $second_of] synchronizer first stages kept ahead of their second stages"

# Order flops along a Hilbert curve
# Any run of flops along the curve covers a compact region, so each chain
# takes one run.
set die [$block getDieArea]
set grid 1024
set grid_step [expr {max([$die dx], [$die dy]) / double($grid) + 1}]
proc hilbert_index {x y grid} {
  set index 0
  for {set size [expr {$grid / 2}]} {$size > 0} {set size [expr {$size / 2}]} {
    set right [expr {($x & $size) > 0}]
    set up [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$grid - 1 - $x}]
        set y [expr {$grid - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set seconds [dict values $second_of]
foreach flop $flops {
  if {[lsearch -exact $seconds $flop] >= 0} {
    continue
  }
  set unit [list $flop]
  if {[dict exists $second_of $flop]} {
    lappend unit [dict get $second_of $flop]
  }
  lassign [$flop getLocation] x y
  set index [hilbert_index [expr {int(($x - [$die xMin]) / $grid_step)}] \
    [expr {int(($y - [$die yMin]) / $grid_step)}] $grid]
  lappend units($tree_of($flop)) [list $index $x $y $unit]
}

# Join the trees, each from its end nearer the last
set chain_count 8
set scan_in_x 0
set scan_in_y 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set scan_in_x [expr {$scan_in_x + ([$box xMin] + [$box xMax]) / (2.0 * $chain_count)}]
  set scan_in_y [expr {$scan_in_y + ([$box yMin] + [$box yMax]) / (2.0 * $chain_count)}]
}
set here [list $scan_in_x $scan_in_y]
set sequence {}
foreach {tree pattern} $tree_muxes {
  if {![info exists units($tree)]} {
    continue
  }
  set ordered [lsort -integer -index 0 $units($tree)]
  lassign [lindex $ordered 0] - head_x head_y
  lassign [lindex $ordered end] - tail_x tail_y
  lassign $here x y
  if {hypot($tail_x - $x, $tail_y - $y) < hypot($head_x - $x, $head_y - $y)} {
    set ordered [lreverse $ordered]
  }
  foreach unit $ordered {
    lappend sequence [list $tree {*}[lrange $unit 1 3]]
  }
  set here [lrange [lindex $ordered end] 1 2]
}

# Cut into eight balanced chains
# Where a cut would part a synchronizer pair, the next single flop of the
# same tree moves ahead of the pair.
set flop_count [llength $flops]
set chains {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set members {}
  set taken 0
  while {$taken < $length} {
    if {$taken + [llength [lindex $sequence $position 3]] > $length} {
      set single $position
      while {$single < [llength $sequence] && [llength [lindex $sequence $single 3]] != 1} {
        incr single
      }
      if {$single == [llength $sequence] || [lindex $sequence $single 0] ne [lindex $sequence $position 0]} {
        error "scan: chain $chain cannot end without parting a synchronizer pair"
      }
      set moved [lindex $sequence $single]
      set sequence [linsert [lreplace $sequence $single $single] $position $moved]
    }
    lappend members [lindex $sequence $position]
    incr taken [llength [lindex $sequence $position 3]]
    incr position
  }
  lappend chains $members
}

# Shorten each run by 2-opt
proc shorten_run {run} {
  set count [llength $run]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $run $i] - ax ay
      lassign [lindex $run $i+1] - bx by
      set last [expr {min($count - 2, $i + 100)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $run $j] - cx cy
        lassign [lindex $run $j+1] - dx dy
        if {abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)
            < abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)} {
          set run [lreplace $run $i+1 $j {*}[lreverse [lrange $run $i+1 $j]]]
          lassign [lindex $run $i+1] - bx by
          set improved 1
        }
      }
    }
  }
  return $run
}

set shortened {}
foreach members $chains {
  set runs {}
  set run [lrange $members 0 0]
  foreach member [lrange $members 1 end] {
    if {[lindex $member 0] ne [lindex $run end 0]} {
      lappend runs {*}[shorten_run $run]
      set run {}
    }
    lappend run $member
  }
  lappend runs {*}[shorten_run $run]
  set flops_on_chain {}
  foreach member $runs {
    lassign $member tree - - unit
    foreach flop $unit {
      lappend flops_on_chain [list $tree $flop]
    }
  }
  lappend shortened $flops_on_chain
}
set chains $shortened

# Check tree changes
foreach members $chains {
  set previous ""
  foreach member $members {
    set tree [lindex $member 0]
    if {$previous ne "" && $tree ne $previous && "HCLK" in [list $tree $previous]
        && "clk_bp" ni [list $tree $previous]} {
      error "scan: a chain would pass from $previous to $tree"
    }
    set previous $tree
  }
}

# Stitch each chain
# A change of clock tree goes through a latch that is transparent while the
# launching clock is low, placed by the launching flop, so the capturing
# flop sees stable data whichever of the two trees arrives first.
set scan_data [$block findNet scan_data_low]
if {$scan_data eq "NULL"} {
  error "scan: the scan_data_low net of scan replacement is missing"
}
$scan_data setDoNotTouch 0
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set reports [file dirname $::env(OUT_DB)]/reports
file mkdir $reports
set order [open $reports/scan_order.txt w]
set summary [open $reports/scan_chains.txt w]
puts $summary "# chain length lockups trees wire_um"
set lockup_count 0
set total_wire 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set trees {}
  set lockups 0
  set wire 0.0
  set position_on_chain 0
  foreach member [lindex $chains $chain] {
    lassign $member tree flop
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign [$previous getLocation] previous_x previous_y
      set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
    }

    # Insert a lockup latch
    if {$previous ne "" && $tree ne [lindex $trees end-1]} {
      set name scan_chain_${chain}_lockup_$lockups
      set latch [odb::dbInst_create $block $lockup_master $name]
      $latch setOrient [$previous getOrient]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr lockups
      puts "scan: chain $chain changes from [lindex $trees end-1] to $tree through $name"
    }

    # Feed the flop
    set scan_input [$flop findITerm SCD]
    if {[$scan_input getNet] ne $scan_data} {
      error "scan: [$flop getName] is not on the tied scan data net"
    }
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain_${chain}_q_$position_on_chain]
      [$flop findITerm Q] connect $net
    }
    incr position_on_chain
    if {[lindex $trees end-1] eq $tree} {
      lset trees end [expr {[lindex $trees end] + 1}]
    } else {
      lappend trees $tree 1
    }
    puts $order "$chain [$flop getName] $tree"
    set previous $flop
  }

  # Drive scan_out through a buffer
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      } else {
        $iterm disconnect
      }
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm X] connect $port_net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setOrient [$previous getOrient]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED

  set length [llength [lindex $chains $chain]]
  set wire [expr {[ord::dbu_to_microns 1] * $wire}]
  puts $summary "chain $chain length $length lockups $lockups trees [join $trees :] wire_um [format %.0f $wire]"
  puts [format "scan: chain %d has %d flops, trees %s, lockup latches %d, %.2f mm between flops" \
    $chain $length [join $trees { }] $lockups [expr {$wire / 1000}]]
  incr lockup_count $lockups
  set total_wire [expr {$total_wire + $wire}]
}
close $order
close $summary

# Remove the scan data tie
if {[llength [$scan_data getITerms]] != 1} {
  error "scan: [expr {[llength [$scan_data getITerms]] - 1}] pins still on the scan data tie"
}
odb::dbInst_destroy [$block findInst scan_data_tie]
odb::dbNet_destroy $scan_data
global_connect
puts [format "scan: %d chains, %d lockup latches, %.1f mm between flops" \
  $chain_count $lockup_count [expr {$total_wire / 1000}]]

# Save the stitched placement
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
