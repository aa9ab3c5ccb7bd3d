# Spare cells of the final database

# Read the final database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)

# List the spares with their dont_touch flags
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares [list [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]]
  }
}
if {[llength $spares] == 0} {
  error "spare_dump: no instance named spare_* in $::env(IN_DB)"
}

# Write one line per spare
set report [open $::env(REPORT) w]
puts $report "# instance master dont_touch"
foreach spare [lsort -index 0 $spares] {
  puts $report [join $spare " "]
}
close $report
puts "spare_dump: [llength $spares] spares written to $::env(REPORT)"
