# Picture of the ECO 2 layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the used spares and the changed nets
# Used spares in one color, the new and rerouted nets in another, over the
# cells without their other nets.
set used 0
foreach name $::env(CELLS) {
  if {[$block findInst $name] eq "NULL"} {
    error "picture: no used spare $name"
  }
  select -type Inst -name $name -highlight 0
  incr used
}
set nets 0
set in [open $::env(NETS)]
foreach name [split [read $in] \n] {
  if {$name ne "" && [$block findNet $name] ne "NULL"} {
    select -type Net -name $name -highlight 1
    incr nets
  }
}
close $in
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the whole die
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 4 $::env(IMAGE)
puts "picture: $used used spares and $nets changed nets drawn in $::env(IMAGE)"

# Draw the sequencer's end, with the status, enable and count
set xs {}
set ys {}
foreach name $::env(CELLS) {
  if {[regexp {^spare_(seq|g23|g32)_} $name]} {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [ord::microns_to_dbu 60]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.5 [file rootname $::env(IMAGE)]_sequencer.png
puts "picture: the sequencer's end within $area"
