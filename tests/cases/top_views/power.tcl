# Supply ring of the views test top

set_thread_count $::env(THREADS)

# Read the floorplan
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macro [$block findInst u_swath_bp]

# Connect the cells and the block to the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {^u_swath_bp$} -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {^u_swath_bp$} -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the ring and the band's rails
# The ring's vertical sides are on met4 and its horizontal sides on met5.
# The band's met1 rails run west into the ring.
define_pdn_grid -name top -voltage_domains CORE -pins {met4 met5}
add_pdn_ring -grid top -layers {met4 met5} -widths {5.0 5.0} -spacings {2.0 2.0} -core_offsets {2.0 2.0}
add_pdn_stripe -grid top -layer met1 -width 0.48 -followpins -extend_to_core_ring
add_pdn_connect -grid top -layers {met1 met4}
add_pdn_connect -grid top -layers {met4 met5}
puts "top_views: building the ring"
pdngen

# Run the block's supply straps out to the ring
# The abstract blocks met5 over the whole block, so the ring meets the
# block's met5 supply pins end-on at its west and east edges. Each strap that
# ends at one of those edges gets a met5 extension of its own width across the
# ring side of its net, joined to that side by a row of via4 cuts, each far
# enough inside the side for its met5 square to stay on the strap. The
# abstract gives each strap end twice, as the strap and as a square at the
# edge, so each end is drawn once.
set via [$tech findVia M4M5_PR]
set via_pitch [ord::microns_to_dbu 1.6]
set via_reach [ord::microns_to_dbu 0.71]
set block_box [$macro getBBox]
set master [$macro getMaster]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Find the net's ring sides on met4
  set sides {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "met4" && [$box getWireShapeType] eq "RING"} {
      lappend sides $box
    }
  }
  set west [lindex [lsort -integer -index 1 [lmap box $sides {list $box [$box xMin]}]] 0 0]
  set east [lindex [lsort -integer -index 1 [lmap box $sides {list $box [$box xMin]}]] end 0]
  if {$west eq "" || [$west xMax] >= [$block_box xMin] || [$east xMin] <= [$block_box xMax]} {
    error "top_views: no met4 ring side of $net_name beside the block"
  }

  # Extend each strap that ends at the west or east edge
  set ends {west 0 east 0}
  set drawn {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "met5"} {
          continue
        }
        set bottom [expr {[$shape yMin] + [$block_box yMin]}]
        set top [expr {[$shape yMax] + [$block_box yMin]}]
        foreach {edge side} [list west $west east $east] {
          set x [expr {$edge eq "west" ? [$shape xMin] : [$shape xMax] - [$master getWidth]}]
          if {$x != 0 || [dict exists $drawn "$edge $bottom $top"]} {
            continue
          }
          dict set drawn "$edge $bottom $top" 1
          if {$edge eq "west"} {
            set from [$side xMin]
            set to [$block_box xMin]
          } else {
            set from [$block_box xMax]
            set to [$side xMax]
          }
          odb::dbSBox_create $swire [$tech findLayer met5] $from $bottom $to $top STRIPE
          set middle [expr {($bottom + $top) / 2}]
          for {set cut [expr {[$side xMin] + $via_reach}]} {$cut + $via_reach <= [$side xMax]} {incr cut $via_pitch} {
            odb::dbSBox_create $swire $via $cut $middle STRIPE
          }
          dict incr ends $edge
        }
      }
    }
  }
  puts "top_views: $net_name straps run out at the west edge [dict get $ends west], at the east edge\
    [dict get $ends east]"
  if {[dict get $ends west] == 0 || [dict get $ends east] == 0} {
    error "top_views: $net_name has no met5 strap at the west or the east edge of the block"
  }
}

# Check both supplies
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Save the ring
write_db $::env(OUT_DB)
