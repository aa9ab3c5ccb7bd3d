# Scan flip-flop replacement of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the power grid
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable and the port clock
set scan_en [[$block findBTerm scan_en] getNet]
set port_clock [[$block findBTerm clk_bp] getNet]

# Tie the scan data inputs low until the chains are stitched
# One tie cell serves every flop, and the net is held from repair, because the
# stitching step replaces it with the chains.
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_low]
[$tie findITerm LO] connect $scan_data

# Swap each flip-flop for its scan twin, keeping its name and nets
# Flops clocked straight from the clk_bp port, ahead of the test mux, are the
# dividers, which cannot shift on scan_clk.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] - flop]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [$clock_net getName] eq [$port_clock getName]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$inst getName] ([$master getName])"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_en
  [$scan_flop findITerm SCD] connect $scan_data
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
$scan_data setDoNotTouch 1
global_connect
puts "scan: $swapped flip-flops replaced by scan flip-flops"
puts "scan: [llength $kept] flip-flops on the clk_bp port left off the chains: [join $kept {, }]"

# Check that no plain flop is left and every scan flop is powered
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df} $master_name] && [lsearch -exact $kept [$inst getName]] < 0} {
    error "scan: [$inst getName] is still $master_name"
  }
  if {[regexp {^sky130_fd_sc_hd__s(e?df)} $master_name]} {
    foreach pin {VPWR VGND SCE SCD CLK} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "scan: [$inst getName] has no net on $pin"
      }
    }
  }
}

# Save the scan netlist
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
