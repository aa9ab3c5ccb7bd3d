# Netlist of a placed stage

# Read the stage
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# Write the netlist
# Taps, fill and decaps have no signal pin and stay out.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {__(tapvpwrvgnd|fill|decap)} $name] && [lsearch -exact $physical $name] < 0} {
    lappend physical $name
  }
}
puts "write_netlist: leaving out [join $physical {, }]"
write_verilog -remove_cells $physical $::env(OUT_NETLIST)
puts "write_netlist: wrote $::env(OUT_NETLIST)"
