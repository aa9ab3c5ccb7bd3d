# Placement of the views test top

set_thread_count $::env(THREADS)

# Read the ring
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set macro [$block findInst u_swath_bp]

# Place each front-end cell beside the block pin it serves
# A cell goes above the pin on the net that it drives, in the lowest two band
# rows by turns, as the pins are closer than a register and its tap allow,
# or else above the pin that it reads on a data input, in the third row.
# A cell further down a delay chain goes above the pin at the chain's head,
# in the fourth row and in chain order.
set rows [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]]
set wanted_x {}
foreach inst [$block getInsts] {
  if {$inst eq $macro || [$inst getPlacementStatus] ne "NONE"} {
    continue
  }
  set target ""
  foreach direction {OUTPUT INPUT} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$target ne "" || [$iterm getIoType] ne $direction || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $macro} {
          set target [list $other $direction]
        }
      }
    }
  }

  # Follow a chain back to its head
  set source $inst
  set depth 0
  while {$target eq "" && $depth < 8} {
    set driver ""
    foreach iterm [$source getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $macro} {
          set target [list $other CHAIN]
        } elseif {[$other getIoType] eq "OUTPUT"} {
          set driver [$other getInst]
        }
      }
    }
    if {$target ne "" || $driver eq ""} {
      break
    }
    set source $driver
    incr depth
  }
  if {$target eq ""} {
    error "top_views: [$inst getName] is wired to no block pin"
  }

  # Centre the cell on the pin
  # The cells of a chain start at the pin's centre instead, so that they share
  # one wanted place and the stable sort below keeps them in chain order.
  lassign $target pin direction
  set pin_box [$pin getBBox]
  set width [expr {$direction eq "CHAIN" ? 0 : [[$inst getMaster] getWidth]}]
  dict lappend wanted_x $direction [list $inst [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}] $depth]
}
set row_cells {}
set turn 0
foreach cell [lsort -integer -index 1 [dict get $wanted_x OUTPUT]] {
  dict lappend row_cells [expr {$turn % 2}] $cell
  incr turn
}
dict set row_cells 2 [dict get $wanted_x INPUT]
if {[dict exists $wanted_x CHAIN]} {
  dict set row_cells 3 [lsort -integer -index 2 [dict get $wanted_x CHAIN]]
}

# Pack each row from the west
# The placer takes the block's whole bounding box, notch included, as taken,
# so it cannot legalize the band, and the cells are packed here. Each cell
# goes to the first free site at or east of its wanted place, clear of the
# taps and of the cells before it.
set placed 0
set farthest 0
dict for {row_index cells} $row_cells {
  set row [lindex $rows $row_index 0]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$inst ne $macro && [$inst getPlacementStatus] ne "NONE" && [$box yMin] == [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  foreach cell [lsort -integer -index 1 $cells] {
    lassign $cell inst x
    set width [[$inst getMaster] getWidth]
    set wanted $x
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width / 2) / $site_width) * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $taken {
        lassign $span left right
        if {$x < $right && $x + $width > $left} {
          set x $right
          set moved 1
        }
      }
    }
    if {$x + $width > [$row_box xMax]} {
      error "top_views: no room for [$inst getName] in row [$row getName]"
    }
    set farthest [expr {max($farthest, $x - $wanted)}]
    lappend taken [list $x [expr {$x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$row_box yMin]
    $inst setPlacementStatus FIRM
    incr placed
  }
}
puts "top_views: $placed front-end cells placed beside their block pins"

# Check the band
# The placer cannot check cells in the block's bounding box either, so
# overlaps are looked for here, among every cell in the rows.
set cells [lmap inst [$block getInsts] {expr {$inst eq $macro ? [continue] : $inst}}]
set overlaps 0
foreach first $cells {
  set box [$first getBBox]
  foreach second $cells {
    set other [$second getBBox]
    if {$first ne $second && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr overlaps
    }
  }
}
puts "top_views: [llength $cells] cells in the band, $overlaps overlapping pairs,\
  farthest [ord::dbu_to_microns $farthest] um from its wanted place"
if {$overlaps > 0} {
  error "top_views: cells overlap in the band"
}

# Save the placement
write_db $::env(OUT_DB)
