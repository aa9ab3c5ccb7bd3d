# Placement of swath_bp

set_thread_count $::env(NUM_CORES)

# Read the design at the slow corner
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

# Set wire parasitics
# The kit's maximum-corner extraction rules, which sign-off extracts the slow
# corner with, for a minimum-width wire over the layer below with one free
# track to each neighbour: twice the coupling at that distance plus the
# capacitance down (met3 2 x 0.0477 + 0.0490 = 0.144 fF/um at 1.06 um).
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

# Route signals on met1 to met4
set_routing_layers -signal met1-met4 -clock met3-met4

# Keep the flow's cells out of repair
# Scan flip-flops are kept out of synthesis only, so repair may size them.
set_dont_use [lsearch -all -inline -not -regexp $::env(DONT_USE_CELLS) {__s(e)?df}]

switch $::env(PLACE_STEP) {
  global {
    # Spread the cells, weighting nets by slack
    # The L leaves about seven times the cell area free, and the lane clusters
    # crowded the routes at macro corners at higher densities. Buffers that
    # the placer's timing passes would keep land over macros and in the notch,
    # so the netlist is left to repair_design.
    puts "place: global placement"
    global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.3 -pad_left 1 -pad_right 1
  }
  detail {
    # Move the clock gates to their loads
    # The placer puts a gate by its enable, up to 1.3 mm from the macro or
    # lane that it clocks. A macro's gate goes beside the macro's clock pin
    # and a lane's gate to the centre of its registers, before repair, so
    # that the enables are buffered for the new places.
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
      }
      set loads {}
      set macro_pin ""
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lappend loads $iterm
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set macro_pin $iterm
        }
      }
      if {$macro_pin ne ""} {
        set pin [$macro_pin getBBox]
        set box [[$macro_pin getInst] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - 8000}] $y] \
          [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + 2000}] $y] \
          [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - 6000}]] \
          [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + 1000}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
      } else {
        set x 0
        set y 0
        foreach iterm $loads {
          set box [[$iterm getInst] getBBox]
          incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $loads]}]
          incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $loads]}]
        }
      }
      $inst setLocation $x $y
      incr moved
    }
    puts "place: $moved clock gates moved to their loads"

    # Hold the spare flip-flops out of repair
    set spare_flops 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] && [string match *__sdfrtp_* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
      }
    }
    puts "place: $spare_flops spare flip-flops held out of repair"

    # Give each tie its own cell, then repair slew, capacitance and fanout
    estimate_parasitics -placement
    repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
    repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI
    puts "place: repairing the design"
    repair_design

    # Legalize
    # Tie cells get a site of space on each side, since some neighbours break npc.2.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    puts "place: detailed placement"
    detailed_placement
    optimize_mirroring

    # Repair what legalization pushed over a limit
    # Legalizing the first repair's buffers left a scan enable leaf at 0.52 ns
    # against the 0.5 ns limit, so a second pass mends such nets and the few
    # cells it adds are legalized again.
    estimate_parasitics -placement
    repair_design
    detailed_placement
    check_placement -verbose

    # Report placed timing per path group
    estimate_parasitics -placement
    set groups {asynchronous {path delay}}
    foreach clock [all_clocks] {
      lappend groups [get_name $clock]
    }
    foreach group $groups {
      set path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1 -sort_by_slack]
      if {[llength $path] > 0} {
        puts [format "place: %-12s WNS %8.3f ns" $group [sta::time_sta_ui [[lindex $path 0] slack]]]
      }
    }
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  default {
    error "place: PLACE_STEP must be global or detail"
  }
}

# Save the placement
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
