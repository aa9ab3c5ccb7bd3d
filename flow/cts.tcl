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
# The kit's maximum-corner extraction rules, which sign-off extracts the slow
# corner with, for a minimum-width wire over the layer below with one free
# track to each neighbour: twice the coupling at that distance plus the
# capacitance down (met3 2 x 0.0477 + 0.0490 = 0.144 fF/um at 1.06 um).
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

# Find the centre of an instance
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Free the spare flip-flops for the tree
# A dont_touch sink stops the tree builder, so the spare flip-flops are
# released here and held again once the tree and its pads stand.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *__sdfrtp_* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
puts "cts: [llength $spare_flops] spare flip-flops freed for the tree"

# Buffer the clock ports
# HCLK gets a buffer at its pin. The clk_bp buffer stands 350 um below the
# clock unit, and the port's driver carries the rest of the wire from the
# pin: driving the whole 0.8 mm from the pin left the dividers a clock slew
# near 0.18 ns at tt. clk_fe_out gets its own buffer at the clk_fe root, so
# that the tree does not hang the long wire to the notch edge on its root
# net.
lassign [center [$block findInst u_clock_reset.u_bp_mux.u_cell]] unit_x unit_y
foreach {port y} [list HCLK 12 clk_bp [expr {max(12, $unit_y - 350)}]] {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -location [list $x $y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}
set fe_mux [$block findInst u_clock_reset.u_fe_mux.u_cell]
lassign [$fe_mux getLocation] x y
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_ports clk_fe_out] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name clk_fe_out_buffer -net_name clk_fe_out_root
puts "cts: clock ports buffered"

# Define the roots
# The trees start at the test mux outputs. The dividers sit on the clk_bp
# port net ahead of the muxes and belong to no tree.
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

# Find the centroid of instances
proc centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# Split instances into count groups by position, seeded along x
proc cluster {insts count} {
  set sorted [lsort -real -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]]
  set seeds {}
  for {set i 0} {$i < $count} {incr i} {
    lappend seeds [lrange [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set groups [lrepeat $count {}]
    foreach entry $sorted {
      lassign $entry inst x y
      set best 0
      set best_distance Inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $seeds $i] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $inst]]
    }
    set seeds [lmap group $groups {expr {[llength $group] ? [centroid $group] : {0 0}}}]
  }
  lsearch -all -inline -not $groups {}
}

# Split instances into groups no wider than a spread, from count groups up
# The half perimeter of a group's box is its spread. Seeded k-means can leave
# a group empty and let its neighbours grow wide, so the count rises until
# every group fits, at most to twice the first count.
proc spread_of {group} {
  set xs [lmap inst $group {lindex [center $inst] 0}]
  set ys [lmap inst $group {lindex [center $inst] 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}
}

proc cluster_within {insts count spread} {
  for {set trial $count} {$trial <= 2 * $count} {incr trial} {
    set groups [cluster $insts $trial]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {spread_of $group}]]
    if {$widest <= $spread} {
      break
    }
  }

  # Split what is still too wide
  # A few registers around several macros stay in one group at any count:
  # the filter's history read addresses stand at the four history banks,
  # 1.7 mm apart on one layout, and that branch became the latest clk_bp end
  # at 3.62 ns. Each group wider than the spread is halved until it fits.
  set splits 0
  while {$widest > $spread} {
    set spreads [lmap group $groups {spread_of $group}]
    set index [lsearch -exact -real $spreads $widest]
    set group [lindex $groups $index]
    if {[llength $group] < 2} {
      break
    }
    set halves [cluster $group 2]
    if {[llength $halves] < 2} {
      break
    }
    set groups [concat [lreplace $groups $index $index] $halves]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {spread_of $group}]]
    incr splits
  }
  puts [format "cts: %d register groups from %d seeds and %d splits, widest %.0f um" [llength $groups] \
    [expr {min($trial, 2 * $count)}] $splits $widest]
  return $groups
}

# Push a point out of any macro, toward the side it is nearest
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / 1000.0 - 8}] [expr {[$box yMin] / 1000.0 - 8}] \
      [expr {[$box xMax] / 1000.0 + 8}] [expr {[$box yMax] / 1000.0 + 8}]]
  }
}

proc clear_of_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  list $x $y
}

# Buffer a branch from the root toward the centroid of its loads
# The trunk runs along x first, or y first where that crosses fewer macros,
# with a clkbuf_16 at the root and one more per trunk_pitch, which keeps the
# slew under 0.45 ns at ss on the routed wires. The last buffer drives the
# loads, and for registers its net is where the tree builder starts.
# A branch up to 80 um over the pitch keeps one stage: a beam lane at 1,643
# um got a second trunk buffer and became the latest clk_bp end, 3.50 ns at
# ss once routed and 0.14 ns behind the next lane.
set trunk_pitch 1600.0
set trunk_allowance 80.0
proc branch {name loads root_xy} {
  global block trunk_pitch trunk_allowance
  lassign [centroid [lmap pin $loads {$block findInst [get_full_name [get_cells -of_objects $pin]]}]] tx ty
  lassign [clear_of_macros $tx $ty] tx ty
  lassign $root_xy rx ry
  set length [expr {abs($tx - $rx) + abs($ty - $ry)}]
  set segments [expr {max(1, int(ceil(($length - $trunk_allowance) / $trunk_pitch)))}]
  set best {}
  foreach order {xy yx} {
    set points {}
    set inside 0
    for {set i [expr {$segments - 1}]} {$i >= 0} {incr i -1} {
      set along [expr {$length * $i / $segments}]
      if {$order eq "xy"} {
        set step_x [expr {min($along, abs($tx - $rx))}]
        set step_y [expr {$along - $step_x}]
      } else {
        set step_y [expr {min($along, abs($ty - $ry))}]
        set step_x [expr {$along - $step_y}]
      }
      set px [expr {$rx + ($tx > $rx ? $step_x : -$step_x)}]
      set py [expr {$ry + ($ty > $ry ? $step_y : -$step_y)}]
      set clear [clear_of_macros $px $py]
      if {$clear ne [list $px $py]} {
        incr inside
      }
      lappend points $clear
    }
    if {$best eq "" || $inside < [lindex $best 0]} {
      set best [list $inside $points]
    }
  }

  # Insert from the loads back to the root
  set pins $loads
  set index 0
  foreach point [lindex $best 1] {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pins \
      -location $point -buffer_name ${name}_$index -net_name ${name}_$index]
    lappend ::placed_by_hand $buffer
    if {$index == 0} {
      set last $buffer
    }
    set pins [get_pins [get_name $buffer]/A]
    incr index
  }
  puts [format "cts: branch %-28s %4d loads at (%.0f, %.0f), %.0f um from the root, %d buffers" \
    $name [llength $loads] $tx $ty $length $index]
  list $last [get_name [get_nets -of_objects [get_pins [get_name $last]/X]]] $pins $length
}

# Size the test muxes
# A mux drives the root buffer of its near branches and the first trunk
# buffer of each early branch, up to eight clkbuf_16 inputs.
foreach mux {u_bp_mux u_mem_mux u_fe_mux} {
  replace_cell [get_cells u_clock_reset.$mux.u_cell] sky130_fd_sc_hd__mux2_8
}

# Size the dividers
# A divider's clock-to-output delay is part of every divided clock's
# insertion. At ss the smallest flop took 0.81 ns into its mux and its own
# logic, and dfxtp_4 0.73 ns.
foreach iterm [[[$block findBTerm clk_bp] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clk_bp_pin_buffer* [[$iterm getInst] getName]]} {
    set port_net [[[$iterm getInst] findITerm X] getNet]
  }
}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__dfxtp_* [[$inst getMaster] getName]]} {
    replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__dfxtp_4
    puts "cts: divider [$inst getName] sized to dfxtp_4"
  }
}

# Branch from each root
# Every lane gate, every macro gate (with any other within 250 um) and each
# cloud of the remaining registers gets a trunk of its own from the test
# mux, in the number of clouds that the floorplan gives each clock. A lane
# is driven by a clkbuf_16 beside its gate, and the tree builder starts from
# that buffer's net: started from the gate itself, it built lane trees up to
# 0.3 ns slower. Lane branches and branches of more than one trunk pitch
# start at the mux, the others behind a root buffer, which also delays them.
set built_nets {}
set ends {}
set placed_by_hand {}
set early_length $trunk_pitch
foreach {clock mux clusters region_spread} {
  clk_bp u_bp_mux 8 900
  clk_mem u_mem_mux 6 900
  clk_fe u_fe_mux 3 900
} {
  set root_net [get_nets -of_objects [get_pins u_clock_reset.$mux.u_cell/X]]
  set root_xy [center [$block findInst u_clock_reset.$mux.u_cell]]
  set lane_gates {}
  set macro_gates {}
  set registers {}
  foreach pin [get_pins -of_objects $root_net -filter "direction == input"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[$inst getName] eq "clk_fe_out_buffer"} {
      continue
    }
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      dict lappend registers $inst [get_full_name $pin]
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$gclk getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    if {[llength $sinks] == 1} {
      lappend macro_gates [list $inst [get_full_name $pin] $sinks]
    } else {
      dict lappend lane_gates [lindex [split [$inst getName] .] 0] [list [get_full_name $pin] $sinks]
      set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_cell$} [$inst getName] {}] _]
      set lane_root [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$gclk getName]] \
        -location [center $inst] -buffer_name ${name}_root -net_name ${name}_root]
      lappend placed_by_hand $lane_root
      lappend built_nets [get_name [get_nets -of_objects [get_pins [get_name $lane_root]/X]]]
    }
  }
  puts "cts: $clock has [dict size $lane_gates] engines with lane gates, [llength $macro_gates] macro gates and\
    [dict size $registers] registers"
  set early {}
  set late {}

  # Branch to the lane gates
  # Gates within 200 um of the first gate of a group share a branch, and the
  # others start groups of their own, since a tap among gates wider apart
  # cost the lanes a stage. A group gate stands at the centre of its
  # registers, which is beside its lane gate for the results, while the
  # operand gates of all lanes stand together by the history read channel.
  dict for {engine gates} $lane_gates {
    set groups {}
    while {[llength $gates] > 0} {
      set gates [lassign $gates first]
      lassign [center [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $first 0]]]]]] x y
      set group [list $first]
      foreach gate $gates {
        lassign [center [$block findInst [get_full_name [get_cells -of_objects [get_pins [lindex $gate 0]]]]]] gx gy
        if {abs($gx - $x) + abs($gy - $y) < 200} {
          lappend group $gate
        }
      }
      set gates [lmap gate $gates {expr {$gate in $group ? [continue] : $gate}}]
      lappend groups $group
    }
    set index 0
    foreach group $groups {
      set trunk [branch ${clock}_[regsub {^u_} $engine {}]_$index [get_pins [lmap gate $group {lindex $gate 0}]] $root_xy]
      lappend early [lindex $trunk 2]
      foreach gate $group {
        lappend ends $clock [lindex $gate 0] [lindex $gate 1] register
      }
      incr index
    }
  }

  # Branch to the macro gates
  while {[llength $macro_gates] > 0} {
    set macro_gates [lassign $macro_gates first]
    lassign [center [lindex $first 0]] x y
    set group [list $first]
    foreach gate $macro_gates {
      lassign [center [lindex $gate 0]] gx gy
      if {abs($gx - $x) + abs($gy - $y) < 250} {
        lappend group $gate
      }
    }
    set macro_gates [lmap gate $macro_gates {expr {$gate in $group ? [continue] : $gate}}]
    set name [string map {. _} [regsub -all {\.u_cell|u_} [[lindex $first 0] getName] {}]]
    set trunk [branch ${clock}_$name [get_pins [lmap gate $group {lindex $gate 1}]] $root_xy]
    lappend [expr {[lindex $trunk 3] > $early_length ? "early" : "late"}] [lindex $trunk 2]
    lappend ends $clock [get_name [lindex $trunk 0]]/A [concat {*}[lmap gate $group {lindex $gate 2}]] macro
  }

  # Tap the registers by region
  # clk_bp regions always start behind the root buffer, since pads bring
  # them later anyway, and the mux then drives only the lane branches, the
  # latest clk_bp ends: with four long regions at the mux as well, its
  # sixteen loads made every lane 0.12 ns later in revision B.
  # Groups stay within 900 um of half perimeter. On one layout a clk_mem
  # group of 69 registers spread over 1.4 mm next to an empty one, and its
  # tree was the latest divided end, 0.3 ns behind the others once routed,
  # which set the pace for every pad. A clk_bp group of 147 registers over
  # 2.0 mm in revision B likewise became the latest clk_bp end, at 3.62 ns
  # once routed.
  # A trunk buffer stands at the root end of its stage, so a long branch gets
  # one more clkbuf_16 at the centroid of its registers, from which the tree
  # builder starts. Without it, at a slew aim of 0.2 ns the builder hung its
  # leaf buffers straight on a 1.3 mm trunk spread over 0.6 mm, and their
  # inputs reached 0.54 ns at ss once routed.
  set index 0
  foreach group [cluster_within [dict keys $registers] $clusters $region_spread] {
    set pins [concat {*}[lmap inst $group {dict get $registers $inst}]]
    set trunk [branch ${clock}_region_$index [get_pins $pins] $root_xy]
    lappend [expr {[lindex $trunk 3] > $early_length && $clock ne "clk_bp" ? "early" : "late"}] [lindex $trunk 2]
    if {[lindex $trunk 3] > $trunk_pitch / 4} {
      set point [clear_of_macros {*}[centroid $group]]
      set end [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $pins] -location $point \
        -buffer_name ${clock}_region_${index}_end -net_name ${clock}_region_${index}_end]
      lappend placed_by_hand $end
      set trunk [lreplace $trunk 0 1 $end [get_name [get_nets -of_objects [get_pins [get_name $end]/X]]]]
    }
    lappend built_nets [lindex $trunk 1]
    lappend ends $clock [get_name [lindex $trunk 0]]/A $pins register
    incr index
  }

  # Buffer the root of the late branches
  lappend placed_by_hand [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $late -location $root_xy \
    -buffer_name ${clock}_root -net_name ${clock}_root]
  puts "cts: $clock has [llength $early] early branches at the mux and [llength $late] behind the root buffer"
}

# Build the trees behind the trunks and the lane gates
# HCLK is not related to the others and keeps a plain tree from its root.
# A slew aim of 0.2 ns at ss keeps the clock pins under the 150 ps limit at
# tt (135.6 ps at worst in run r16), where 0.25 ns left 53 pins over. With
# the group gates the filter lanes' trees are split, and at 0.15 ns one lane
# tree of five levels over 2 mm of half perimeter came to 3.75 ns at ss. The
# wider aim gave shallower trees, the latest clk_bp end at 3.45 ns, and 556
# tree cells in place of 841.
lappend built_nets [get_name [get_nets -of_objects [get_pins u_clock_reset.u_hclk_mux.u_cell/X]]]
puts "cts: building the trees on [llength $built_nets] nets"
clock_tree_synthesis -clk_nets $built_nets -max_skew 0.2 -max_slew 0.2
detailed_placement

# Hang each spare flip-flop on the leaf of its nearest register
# The tree builder may make a leaf of spare flip-flops alone, or join one to a
# leaf whose registers stand 250 um away, where the next ECO's logic could
# not reach. A spare whose leaf has no other register within 125 um moves to
# the leaf of the nearest register behind the same gate or test mux.
proc tree_top {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {__(clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set leaf_registers {}
set spare_flops {}
foreach inst [$block getInsts] {
  if {![regexp {__(s?df)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
  } else {
    dict lappend leaf_registers [tree_top $net] [list $inst $net]
  }
}
set moved_spares 0
foreach spare $spare_flops {
  set clk [$spare findITerm CLK]
  set net [$clk getNet]
  lassign [center $spare] sx sy
  set nearest_on_leaf 1e9
  set nearest 1e9
  set target ""
  set top [tree_top $net]
  if {![dict exists $leaf_registers $top]} {
    error "cts: [$spare getName] hangs on a tree with no register"
  }
  foreach entry [dict get $leaf_registers $top] {
    lassign $entry inst register_net
    lassign [center $inst] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$register_net eq $net} {
      set nearest_on_leaf [expr {min($nearest_on_leaf, $distance)}]
    }
    if {$distance < $nearest} {
      set nearest $distance
      set target $register_net
    }
  }
  if {$nearest_on_leaf > 125 && $target ne ""} {
    $clk disconnect
    $clk connect $target
    incr moved_spares
    puts [format "cts: %s moved to the leaf of a register %.0f um away" [$spare getName] $nearest]
  }
}
puts "cts: $moved_spares spare flip-flops moved to their nearest register's leaf"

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

# Read the constraints again behind the tree
# Port budgets then count from the mean clock arrival at the registers.
delete_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the mean slow-corner latency of up to 40 sinks
proc mean_latency {names} {
  set total 0.0
  set count 0
  set step [expr {max(1, [llength $names] / 40)}]
  for {set i 0} {$i < [llength $names]} {incr i $step} {
    set found {}
    foreach vertex [[get_pins [lindex $names $i]] vertices] {
      foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ slow [v^](min|max) \S+ \^ \(clock prop\)} [$path tag]]} {
            dict lappend found $side [$path arrival]
          }
        }
        $paths finish
      }
    }
    if {[dict exists $found min] && [dict exists $found max]} {
      set early [tcl::mathfunc::min {*}[dict get $found min]]
      set late [tcl::mathfunc::max {*}[dict get $found max]]
      set total [expr {$total + ($early + $late) / 2 * 1e9}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts: no clock reaches [lindex $names 0]"
  }
  expr {$total / $count}
}

# Pad the early ends
# An end is a lane gate or the last buffer of any other branch. The latest
# macro clock pin or register of a divided clock sets the pace, and every
# other end is padded to a fixed depth below it: macros 0.15 ns, divided
# registers 0.4 ns and clk_bp 0.5 ns. A macro's gate clocks the enable
# about 0.35 ns ahead of the macro, so gate and macro sit on either side of
# the registers that drive them. The depths leave the rest of the 0.6 ns
# skew limit to the spread inside an end and to the routed wires, which
# add 0.15 to 0.4 ns at ss, and keep clk_bp clear of its 3.5 ns limit.
# Each early end gets clkbuf_2 cells in front of it.
set depth [dict create macro,clk_mem 0.15 register,clk_mem 0.4 register,clk_fe 0.4 register,clk_bp 0.5]
set latest 0
foreach {clock pin sinks kind} $ends {
  if {$clock ne "clk_bp"} {
    set latest [expr {max($latest, [mean_latency $sinks])}]
  }
}
puts [format "cts: latest divided end %.3f ns" $latest]
set padding 0
foreach {clock pin sinks kind} $ends {
  set target [expr {$latest - [dict get $depth $kind,$clock]}]
  set location [center [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]]
  while {$target - [mean_latency $sinks] > 0.1} {
    lappend placed_by_hand [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $pin] \
      -location $location -buffer_name ${clock}_pad -net_name ${clock}_pad]
    estimate_parasitics -placement
    incr padding
  }
}
puts "cts: $padding pad buffers"
detailed_placement
estimate_parasitics -placement

# Hold the spare flip-flops out of repair again
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}

# Hold the trunks
# Later repair would resize or remove the hand-placed buffers, and buffer
# their nets again.
set_dont_touch $placed_by_hand
set_dont_touch [get_nets -of_objects [get_pins -of_objects $placed_by_hand -filter "direction == output"]]

# Space the trunks and the port wire
# Double spacing takes coupling off the long wires, which the placement
# estimate does not see, so that routing adds less to their delay.
create_ndr -name clock_trunk -spacing *2
foreach net [get_nets -of_objects [get_pins -of_objects $placed_by_hand -filter "direction == output"]] {
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
}
# The port's own 0.47 mm from the pin to its buffer gets the same rule. Left
# to the router, it took 0.094 pF in one layout and 0.064 pF in another over
# the same track, from its neighbors alone, and the slower edge made every
# clock 0.15 ns later at ss.
create_ndr -name clock_port -spacing *2 -width *2
assign_ndr -ndr clock_port -net [get_full_name [get_nets -of_objects [get_pins u_clock_reset.u_bp_mux.u_cell/A0]]]
assign_ndr -ndr clock_port -net [get_full_name [get_nets -of_objects [get_ports clk_bp]]]

# Repair timing at both corners
# Setup is repaired at the slow corner and hold at both. Setup repair
# changes the cells of failing paths alone: sizing every cell for a few
# endpoints cost revision B 16,203 resized cells. The placement estimate
# read 0.34 ns under the extracted slack of the same paths (run r15), so
# no setup margin is kept here. Hold keeps a margin for the wires still to
# come.
estimate_parasitics -placement
puts "cts: repairing setup"
repair_timing -setup -setup_margin 0 -few_cells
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
foreach {clock pin sinks kind} $ends {
  puts [format "cts: %-8s %-60s %5d sinks, latency %.3f ns" $clock $pin [llength $sinks] [mean_latency $sinks]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Save the tree
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
