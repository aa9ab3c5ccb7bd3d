# Picture of the ECO 1 layout

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the new cells
select -type Inst -name {eco1_*} -highlight 0
select -type Inst -name {u_ping_sequencer.samples_sent*} -highlight 0
select -type Inst -name {u_ping_sequencer.irq_*\[2*} -highlight 0
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the whole die
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 4 $::env(IMAGE)

# Draw the box around the new cells, with a margin
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]] || [string match *samples_sent* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  error "picture: no ECO cells found"
}
set margin [ord::microns_to_dbu 50]
set area [lmap value [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]] {ord::dbu_to_microns $value}]
puts "picture: new cells within $area"
save_image -area $area -resolution 2.5 [file rootname $::env(IMAGE)]_cells.png
