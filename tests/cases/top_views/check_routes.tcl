# Routing checks of the views test top

set_thread_count $::env(THREADS)

# Read the routes
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set macro [$block findInst u_swath_bp]
set work [file dirname $::env(IN_DB)]
set failures {}

# Count the router's markers
# The router's own report holds the markers of its last pass, and a fresh
# check of the saved routes must agree with it.
set router_markers [regexp -all -line {^violation type:} [read [set report [open $work/route_drc.rpt]]]]
close $report
drt::check_drc -output_file $work/check_drc.rpt
set check_markers [regexp -all -line {^violation type:} [read [set report [open $work/check_drc.rpt]]]]
close $report
puts "top_views: router markers $router_markers, markers in a fresh check $check_markers"
if {$router_markers > 0 || $check_markers > 0} {
  lappend failures "router markers"
}

# Collect a terminal's shapes as {layer xMin yMin xMax yMax}
proc terminal_shapes {iterm} {
  set shapes {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box isVia]} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

# Tell whether two shapes on one layer overlap or touch
proc touching {first second} {
  lassign $first layer x0 y0 x1 y1
  lassign $second other u0 v0 u1 v1
  expr {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

# Follow each signal net from its first terminal
# The wires of a net are cut into pieces, each a segment or the shapes of one
# via, and pieces that touch on a layer are joined. A terminal is reached when
# one of its shapes touches a piece, and the net is whole when every terminal
# lies on one group of joined pieces.
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set block_pins 0
set reached_pins 0
set open_nets {}
set unreached {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    lappend terminals [list [$iterm getInst] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [terminal_shapes $iterm]]
  }
  foreach bterm [$net getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [list port [$bterm getName] $shapes]
  }
  if {[llength $terminals] < 2} {
    continue
  }

  # Cut the wires into pieces
  set pieces {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set piece {}
        foreach box [$via getBoxes] {
          lappend piece [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend pieces $piece
      } else {
        lappend pieces [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]]
      }
    }
  }

  # Grow the group of pieces from those on the first terminal
  set reached [lrepeat [llength $terminals] 0]
  set joined [lrepeat [llength $pieces] 0]
  set front {}
  set first_shapes [lindex $terminals 0 2]
  for {set index 0} {$index < [llength $pieces]} {incr index} {
    foreach piece_shape [lindex $pieces $index] {
      foreach terminal_shape $first_shapes {
        if {![lindex $joined $index] && [touching $piece_shape $terminal_shape]} {
          lset joined $index 1
          lappend front $index
        }
      }
    }
  }
  while {[llength $front] > 0} {
    set front [lassign $front index]
    foreach piece_shape [lindex $pieces $index] {
      for {set other 0} {$other < [llength $pieces]} {incr other} {
        if {[lindex $joined $other]} {
          continue
        }
        foreach other_shape [lindex $pieces $other] {
          if {[touching $piece_shape $other_shape]} {
            lset joined $other 1
            lappend front $other
            break
          }
        }
      }
    }
  }

  # Check that every terminal touches the group
  set whole 1
  for {set index 0} {$index < [llength $terminals]} {incr index} {
    lassign [lindex $terminals $index] owner name shapes
    set hit 0
    set on_wire 0
    for {set piece 0} {$piece < [llength $pieces] && !$hit} {incr piece} {
      foreach piece_shape [lindex $pieces $piece] {
        foreach terminal_shape $shapes {
          if {[touching $piece_shape $terminal_shape]} {
            set on_wire 1
            set hit [expr {$hit || [lindex $joined $piece]}]
          }
        }
      }
    }
    if {$owner eq $macro} {
      incr block_pins
      if {$on_wire} {
        incr reached_pins
      } else {
        lappend unreached $name
      }
    }
    if {!$hit} {
      set whole 0
    }
  }
  if {!$whole} {
    lappend open_nets [$net getName]
  }
}
puts "top_views: block pins reached by a wire $reached_pins of $block_pins"
puts "top_views: nets with an open [llength $open_nets]"
if {[llength $unreached] > 0} {
  puts "top_views: unreached block pins: [lrange $unreached 0 9]"
  lappend failures "unreached block pins"
}
if {[llength $open_nets] > 0} {
  puts "top_views: open nets: [lrange $open_nets 0 9]"
  lappend failures "open nets"
}
set signal_pins [lmap iterm [$macro getITerms] {
  expr {[[$iterm getMTerm] getSigType] eq "SIGNAL" ? [$iterm getMTerm] : [continue]}
}]
if {$block_pins != [llength $signal_pins]} {
  puts "top_views: [llength $signal_pins] block signal pins, of which $block_pins are on a routed net"
  lappend failures "block pins without a net"
}

# Write the verdict
set verdict [open $::env(REPORT) w]
puts $verdict "router markers $router_markers"
puts $verdict "markers in a fresh check $check_markers"
puts $verdict "block pins reached $reached_pins of $block_pins"
puts $verdict "nets with an open [llength $open_nets]"
puts $verdict "failed [expr {[llength $failures] ? [join $failures {, }] : {none}}]"
close $verdict
if {[llength $failures] > 0} {
  error "top_views: routing checks failed: [join $failures {, }]"
}
puts "top_views: routing checks passed"
