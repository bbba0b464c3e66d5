# ===========================================================================
# eco.tcl    Timing ECO on the routed block
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

open_stage $build_dir/14_final.odb $timing_corners 1
flow_constraints
read_spef $build_dir/14_final.spef
set block [ord::get_db_block]
report_stage eco_start

# The ECO runs where extracted timing fails setup or leaves less hold
# slack than the floor, and then repairs up to the flow's own margins
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set repair [expr {$setup_slack < 0 || $hold_slack < $eco_hold_floor}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %s" $setup_slack $hold_slack \
        [expr {$repair ? "repair" : "nothing to repair"}]]

if {$repair} {
  remove_fillers

  # -------------------------------------------------------------------------
  # Repair with the placed cells locked
  # -------------------------------------------------------------------------
  # Unchanged cells stay where they are: only new and resized cells move.
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend changed $inst
    }
  }
  restore_slices
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # -------------------------------------------------------------------------
  # Reroute the touched nets
  # -------------------------------------------------------------------------
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets rerouted"

  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
    -output_drc $build_dir/eco_drc.rpt -verbose 1

  filler_placement $filler_cells
  global_connect
  check_placement
}

write_layout 15_eco
set antennas [check_antennas -report_file $build_dir/15_eco_antenna.rpt]
puts "eco: $antennas antenna violations"
extract_stage 15_eco
report_stage 15_eco
