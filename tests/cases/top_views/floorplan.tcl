# Floorplan of the views test top

set_thread_count $::env(THREADS)

# Read the top and the abstract
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
read_verilog $::env(CASE_DIR)/top_views.v
link_design top_views
set block [ord::get_db_block]
set macro [$block findInst u_swath_bp]
set master [$macro getMaster]
set block_width [ord::dbu_to_microns [$master getWidth]]
set block_height [ord::dbu_to_microns [$master getHeight]]
puts "top_views: [$master getName] is $block_width x $block_height um"

# Size the die around the block
# The west margin is a whole number of met2 and met4 pitches and the south
# margin of met3 pitches and rows, so the block's pins stay on the top's
# tracks. Both leave room for the ring and for the wires from the south and
# east pins to the die edge.
set margin_x 46.92
set margin_y 40.8
set core_gap 5.52
set die_width [expr {$block_width + 2 * $margin_x}]
set die_height [expr {$block_height + 2 * $margin_y}]
set core [list [expr {$margin_x - $core_gap}] [expr {$margin_y - $core_gap}] \
  [expr {$margin_x + $block_width + $core_gap}] [expr {$margin_y + $block_height + $core_gap}]]
initialize_floorplan -site unithd -die_area [list 0 0 $die_width $die_height] -core_area $core
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
puts "top_views: die $die_width x $die_height um"

# Place the block
$macro setOrient R0
$macro setLocation [ord::microns_to_dbu $margin_x] [ord::microns_to_dbu $margin_y]
$macro setPlacementStatus LOCKED
set block_box [$macro getBBox]

# Find the pins that face the notch
# They are the block pins wired to the front end, and the notch edge above
# them is the top of the block's obstruction there.
set front_end_pins {}
set notch_edge 0
foreach iterm [$macro getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend front_end_pins $iterm
  set pin_box [$iterm getBBox]
  foreach obstruction [$master getObstructions] {
    set left [expr {[$obstruction xMin] + [$block_box xMin]}]
    set right [expr {[$obstruction xMax] + [$block_box xMin]}]
    set top [expr {[$obstruction yMax] + [$block_box yMin]}]
    if {$left <= [$pin_box xMin] && [$pin_box xMax] <= $right && $top >= [$pin_box yMax]} {
      set notch_edge [expr {max($notch_edge, $top)}]
    }
  }
}
if {[llength $front_end_pins] == 0 || $notch_edge == 0} {
  error "top_views: no block pin faces the notch"
}
set pin_left [tcl::mathfunc::min {*}[lmap iterm $front_end_pins {[$iterm getBBox] xMin}]]
set pin_right [tcl::mathfunc::max {*}[lmap iterm $front_end_pins {[$iterm getBBox] xMax}]]
puts "top_views: [llength $front_end_pins] pins face the notch, its edge at\
  [ord::dbu_to_microns $notch_edge] um, from x = [ord::dbu_to_microns $pin_left] to [ord::dbu_to_microns $pin_right] um"

# Keep rows to a band in the notch above those pins
# The band starts a few rows above the edge, which leaves room for the wires
# down to the pins, and runs west to the core edge, where its rails meet the
# ring.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_box [$block getCoreArea]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set band_rows 4
set first_row [expr {([$core_box yMin] + (($notch_edge + [ord::microns_to_dbu 8.0] - [$core_box yMin] \
  + $row_height - 1) / $row_height) * $row_height)}]
set band_left [$core_box xMin]
set band_sites [expr {($pin_right + [ord::microns_to_dbu 30.0] - $band_left) / $site_width}]
for {set row 0} {$row < $band_rows} {incr row} {
  set orient [expr {$row % 2 ? "MX" : "R0"}]
  odb::dbRow_create $block front_end_$row $site $band_left [expr {$first_row + $row * $row_height}] \
    $orient HORIZONTAL $band_sites $site_width
}
puts "top_views: $band_rows rows of $band_sites sites from y = [ord::dbu_to_microns $first_row] um"

# Put each top port on the die edge facing its block pin
# South pins get a port straight below, east pins one straight beside, on
# the block pin's layer and with its size. The front end's own output goes
# to the west edge beside the band.
set die_box [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set block_pin ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $macro} {
      set block_pin $iterm
    }
  }
  if {$block_pin eq ""} {
    set y [expr {$first_row + $band_rows * $row_height / 2}]
    place_pin -pin_name $name -layer met3 -location [list 0 [ord::dbu_to_microns $y]] \
      -pin_size {1.0 0.3} -force_to_die_boundary
    continue
  }
  set shape [lindex [[lindex [[$block_pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$block_pin getBBox]
  set size [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMin] == [$block_box yMin]} {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size $size -force_to_die_boundary
  } elseif {[$box xMax] == [$block_box xMax]} {
    place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns [$die_box xMax]] $y] \
      -pin_size $size -force_to_die_boundary
  } else {
    error "top_views: block pin [$block_pin getName] of port $name is on neither the south nor the east edge"
  }
}
puts "top_views: [llength [$block getBTerms]] ports on the die edge"

# Insert taps in the band
# tapcell would cut the band rows against the block's bounding box, which
# holds the notch, so the taps are placed here every 14 um instead.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_step [expr {([ord::microns_to_dbu 14.0] / $site_width) * $site_width}]
set taps 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  for {set x [$row_box xMin]} {$x + [$tap_master getWidth] <= [$row_box xMax]} {incr x $tap_step} {
    set tap [odb::dbInst_create $block $tap_master front_end_tap_$taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$row_box yMin]
    $tap setPlacementStatus FIRM
    incr taps
  }
}
puts "top_views: $taps taps in the band"

# Save the floorplan
write_db $::env(OUT_DB)
