# Floorplan of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design swath_bp
set block [ord::get_db_block]

# List macros and ports for the plan
set plan_dir [file dirname $::env(OUT_DB)]
set listing [open $plan_dir/floorplan_objects.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $listing "macro [$inst getName] [$master getName]\
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
  }
}
foreach bterm [$block getBTerms] {
  puts $listing "port [$bterm getName] [$bterm getIoType]"
}

# Add up the cell area the scan flops will have
set db [ord::get_db]
set port_clock [[$block findBTerm clk_bp] getNet]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] - flop]
      && [[$inst findITerm CLK] getNet] ne $port_clock} {
    set master [$db findMaster sky130_fd_sc_hd__s$flop]
  }
  set width [ord::dbu_to_microns [$master getWidth]]
  set cell_area [expr {$cell_area + $width * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $listing "cells $cell_area"
close $listing

# Compute the plan
puts "floorplan: computing the plan"
exec python3 [file dirname [info script]]/floorplan.py \
  $plan_dir/floorplan_objects.txt $plan_dir/floorplan_plan.tcl >@ stdout 2>@ stderr
source $plan_dir/floorplan_plan.tcl

# Make the L-shaped die and its rows
initialize_floorplan -site unithd -die_area $die_polygon -core_area $core_polygon
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
puts "floorplan: [llength [$block getRows]] rows"

# Keep every layer out of the notch
# The die is a polygon, but the router's grid spans its bounding box. On met2
# the obstruction starts 0.5 um above the edge to clear the ingest pins.
set tech [ord::get_db_tech]
lassign $die_polygon - - - - - die_height notch_x - - notch_y
foreach layer_name {li1 met1 met2 met3 met4 met5} {
  set bottom [expr {$layer_name eq "met2" ? $notch_y + 0.5 : $notch_y}]
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    0 [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $die_height]
}

# Place the macros
foreach place $macro_places {
  lassign $place name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep the placer out of the channel mouths
foreach box $soft_blockages {
  create_blockage -region $box -soft
}

# Hold the clock unit at the sink centroid
set region [odb::dbRegion_create $block clock_unit]
lassign $clock_unit_box x0 y0 x1 y1
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
  [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
set group [odb::dbGroup_create $region clock_unit]
set clock_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset*" [$inst getName]]} {
    $group addInst $inst
    incr clock_cells
  }
}
if {$clock_cells == 0} {
  error "floorplan: no clock unit cells found"
}
puts "floorplan: $clock_cells clock unit cells held in $clock_unit_box"

# Hold the ping sequencer above the coefficient macro
# The sequencer drives the coefficient, sector and merge macros' controls and
# the engines' starts. Left free, the bus read path of its status and count
# pulled it 360 um east into the beam lanes' field, whose clock trees then
# became the latest clk_bp ends, and its nets crowded the column between the
# clock unit and the coefficient macro.
set coefficients [[$block findInst u_coefficients.u_macro] getBBox]
set middle [expr {([$coefficients xMin] + [$coefficients xMax]) / 2}]
set top [$coefficients yMax]
set region [odb::dbRegion_create $block ping_sequencer]
odb::dbBox_create $region [expr {$middle - [ord::microns_to_dbu 150]}] [expr {$top + [ord::microns_to_dbu 56]}] \
  [expr {$middle + [ord::microns_to_dbu 150]}] [expr {$top + [ord::microns_to_dbu 356]}]
set group [odb::dbGroup_create $region ping_sequencer]
set sequencer_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_ping_sequencer.*" [$inst getName]]} {
    $group addInst $inst
    incr sequencer_cells
  }
}
if {$sequencer_cells == 0} {
  error "floorplan: no ping sequencer cells found"
}
puts "floorplan: $sequencer_cells ping sequencer cells held above the coefficient macro"

# Place the pins
foreach place $pin_places {
  lassign $place name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Hold the bus registers along the AHB pins
# The AHB pins run along the south edge below the coefficient macro and east
# of it. Left free, the bus side's read data registers stood beside the
# sequencer above the macro, and their 32 nets to the HRDATA drivers turned
# round the macro's northeast corner, where the global route before the tree
# overflowed the east channel.
set ahb_x0 [ord::microns_to_dbu 1e9]
set ahb_x1 0
foreach bterm [$block getBTerms] {
  if {[regexp {^H(ADDR|WDATA|RDATA|SEL|TRANS|WRITE|SIZE|READY|READYOUT|RESP|CLK|RESETn)\M} [$bterm getName]]} {
    set box [$bterm getBBox]
    set ahb_x0 [expr {min($ahb_x0, [$box xMin])}]
    set ahb_x1 [expr {max($ahb_x1, [$box xMax])}]
  }
}
# The region leaves the 25 um of rows along the edge to the port buffers,
# which must stand at their pins: held out of the region, they had stood 187
# um north of them, and the abstract gave those pins antenna ratios up to 360.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block ahb_regs]
odb::dbBox_create $region $ahb_x0 [expr {[$core yMin] + [ord::microns_to_dbu 25]}] $ahb_x1 \
  [expr {[$coefficients yMin] - [ord::microns_to_dbu 25]}]
set group [odb::dbGroup_create $region ahb_regs]
set bus_cells 0
foreach inst [$block getInsts] {
  if {[string match "u_ahb_regs.*" [$inst getName]]} {
    $group addInst $inst
    incr bus_cells
  }
}
if {$bus_cells == 0} {
  error "floorplan: no bus register cells found"
}
puts "floorplan: $bus_cells bus register cells held along the AHB pins"

# Insert well taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2

# Save the floorplan
puts "floorplan: [llength [$block getInsts]] instances"
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
