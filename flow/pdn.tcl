# Power grid of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the floorplan
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]

# Connect cells and macros to the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Straps of 1.6 um at a 27.2 um pitch cross every row piece of 29 um or more
# with both a VDD and a VSS strap on met4. Fed only at the ends of the met5
# straps, 100 mW spread over the L drops about 8 mV per rail on met5 (0.0285
# ohm/sq, 3.76 mm long), and under 0.1 mV more on met4, vias and followpins.
# The met5 straps are the block's supply pins and met5 is the top metal, so
# they run out to the west and east edges, where the top's grid meets them.
# Those of the northeast arm stop at the notch.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM supply pins to the met5 straps that cross them
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary \
  -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram -layers {met4 met5}

puts "pdn: building the grid"
pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Save the grid
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
