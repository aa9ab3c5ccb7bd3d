# Scan enable tree of swath_bp

# Read the placement at the slow corner
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Set wire parasitics as the placement step does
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
estimate_parasitics -placement

# Walk the tree from the scan_en port through buffers and inverters
# Synthesis may leave an inverter pair, so each net keeps its polarity and
# every scan enable must see the port's own value. On the routed layout
# the repair after the clock tree can leave a bufbuf, which is a plain
# buffer too, and antenna diodes hang on the tree's nets.
set port_net [[$block findBTerm scan_en] getNet]
set frontier [list $port_net 0 0]
set buffers {}
set enables 0
set direct 0
set deepest 0
set widest 0
while {[llength $frontier] > 0} {
  set frontier [lassign $frontier net depth inverted]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__(clk)?(buf|bufbuf)_} $master] && $pin eq "A"} {
      lappend buffers $inst
      lappend frontier [[$inst findITerm X] getNet] [expr {$depth + 1}] $inverted
    } elseif {[regexp {__(clk)?inv_} $master] && $pin eq "A"} {
      lappend buffers $inst
      lappend frontier [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {!$inverted}]
    } elseif {[regexp {__diode_} $master] && $pin eq "DIODE"} {
      continue
    } elseif {$pin eq "SCE" && !$inverted} {
      incr enables
      incr direct [expr {$depth == 0}]
    } else {
      error "scan_en: [$inst getName]/$pin ($master) takes scan_en[expr {$inverted ? { inverted} : {}}]"
    }
  }
  set deepest [expr {max($deepest, $depth)}]
  set widest [expr {max($widest, $loads)}]
}
puts "scan_en: $enables scan enable pins, $direct on the port net, behind [llength $buffers] buffers and\
  inverters in $deepest levels, largest fanout $widest"

# Find limit violations on the tree
# The cell library sets no fanout limit, so the limits that bind are each
# driver's maximum capacitance and the SDC's maximum transition.
with_output_to_variable violations {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set pins [list scan_en]
foreach buffer $buffers {
  lappend pins [$buffer getName]/A [$buffer getName]/X [$buffer getName]/Y
}
set failed {}
foreach line [split $violations "\n"] {
  if {[lsearch -exact $pins [lindex $line 0]] >= 0} {
    lappend failed [string trim $line]
  }
}
puts "scan_en: [llength $failed] limit violations on the tree"
foreach line $failed {
  puts "scan_en:   $line"
}

# Judge the tree
if {[llength $buffers] == 0} {
  error "scan_en: all $direct scan enable pins hang on the port net, so the tree is missing"
}
if {[llength $failed] > 0} {
  error "scan_en: the tree breaks a slew, capacitance or fanout limit"
}
puts "scan_en: PASS"
