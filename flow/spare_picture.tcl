# Picture of the spare cells

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the spares
# Gates in one color and flip-flops in another, over the cells without nets.
set spares [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] spare_*]]
if {$spares == 0} {
  error "picture: no spare cells found"
}
select -type Inst -name {spare_*} -highlight 0
select -type Inst -name {spare_*_sdfrtp_2_*} -highlight 1
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the whole die
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 4 $::env(IMAGE)
puts "picture: $spares spare cells drawn in $::env(IMAGE)"
