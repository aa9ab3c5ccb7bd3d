# Picture of the gated register groups

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Highlight the registers of each kind of gate
# Registers behind a group gate in one color, those behind a lane gate in
# another, traced from each gate's output through the tree's buffers.
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_} $master]} {
      set out [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      lappend sinks {*}[sinks_of [$out getNet]]
    } elseif {[regexp {__s?df} $master]} {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}
set group_sinks {}
set lane_sinks {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [sinks_of [[$inst findITerm GCLK] getNet]]
  if {[string match *_group_gate.* [$inst getName]]} {
    lappend group_sinks {*}$sinks
  } elseif {[string match *lane* [$inst getName]]} {
    lappend lane_sinks {*}$sinks
  }
}
if {[llength $group_sinks] == 0} {
  error "picture: no register behind a group gate"
}
foreach name $lane_sinks {
  select -type Inst -name $name -highlight 0
}
foreach name $group_sinks {
  select -type Inst -name $name -highlight 1
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the whole die
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 4 $::env(IMAGE)
puts "picture: [llength $group_sinks] registers behind group gates and [llength $lane_sinks] behind lane gates\
  drawn in $::env(IMAGE)"
