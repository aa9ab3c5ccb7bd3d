# Abstract and netlist of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the layout
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
puts "handoff: reading [file tail $::env(IN_DB)]"

# Write the abstract
# Each used layer is blocked over the whole bounding box, notch included, and
# flow/handoff_lef.py cuts the blockage back to the L.
write_abstract_lef -bloat_occupied_layers $::env(OUT_ABSTRACT)
puts "handoff: wrote [file tail $::env(OUT_ABSTRACT)]"

# Write the netlist
# Taps, fill and decaps have no signal pin and stay out.
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__(tapvpwrvgnd|fill|decap)_} $name] && [lsearch -exact $physical $name] < 0} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
puts "handoff: wrote [file tail $::env(OUT_NETLIST)] without [join $physical {, }]"
