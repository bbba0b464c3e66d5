# ===========================================================================
# views.tcl    Hand-off views of the routed block at one corner
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output. The constraints (SDC) are a copy of the mode file
# without port drivers, whose delay the model would add to every arc.
set corner $::env(VIEW_CORNER)
set stage  15_eco
file mkdir $handoff_dir

open_stage $build_dir/$stage.odb [list $corner] 1
extract_parasitics -ext_model_file $rc_rules
write_spef $handoff_dir/dsic_$corner.spef
read_spef $handoff_dir/dsic_$corner.spef

write_timing_model -library_name dsic_$corner -cell_name dsic $handoff_dir/dsic_$corner.lib
puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# The abstract, netlist and constraints do not depend on the corner
if {$corner eq [lindex $view_corners 0]} {
  write_abstract_lef $handoff_dir/dsic.lef

  # The abstract blocks all of M7, but every third track is the top's. Its
  # M7 obstruction is drawn again as one rectangle for each run of block
  # tracks that no supply pin covers, so the reserved tracks stay open.
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set half [expr {[$m7 getWidth] / 2}]
  set die [$block getDieArea]
  set pins {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend pins [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  set rects {}
  set run {}
  set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
  for {set index 0} {$index <= [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    set free [expr {$x ne "" && ($index - $reserved_phase) % $reserved_period != 0}]
    foreach pin $pins {
      if {$free && $x >= [lindex $pin 0] && $x <= [lindex $pin 1]} {
        set free 0
      }
    }
    if {$free} {
      if {$run eq {}} {
        set run [list [expr {$x - $half}]]
      }
      set run [list [lindex $run 0] [expr {$x + $half}]]
    } elseif {$run ne {}} {
      lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
        [um [lindex $run 0]] [um [$die yMin]] [um [lindex $run 1]] [um [$die yMax]]]
      set run {}
    }
  }

  set file [open $handoff_dir/dsic.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_obs 0
  set in_m7 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*(LAYER|END)\M} $line]} {
      set in_m7 [regexp "^\\s*LAYER $reserved_layer ;" $line]
      if {$in_m7} {
        lappend kept $line {*}$rects
        continue
      }
    }
    if {!$in_m7} {
      lappend kept $line
    }
  }
  set file [open $handoff_dir/dsic.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  puts "views: $reserved_layer obstruction in [llength $rects] rectangles, reserved tracks open"
  write_verilog -remove_cells [list $tap_master {*}$filler_cells] $handoff_dir/dsic.v
  # The mode file itself, with its port drivers, for timing at the top
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $handoff_dir/dsic.sdc
}
