# ===========================================================================
# views.tcl    Hand-off views of the routed block
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

# VIEW is corner (VIEW_CORNER), abstract or mode (VIEW_MODE, MODE_SDC)
set view   $::env(VIEW)
set stage  15_eco
file mkdir $handoff_dir

# ---------------------------------------------------------------------------
# Timing model and parasitics of one corner
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, the fast model would take the
# slow clock-to-output. The constraints (SDC) are a copy of the mode file
# without port drivers, whose delay the model would add to every arc.
if {$view eq "corner"} {
  set corner $::env(VIEW_CORNER)
  open_stage $build_dir/$stage.odb [list $corner] 1
  extract_parasitics -ext_model_file $rc_rules
  write_spef $handoff_dir/dsic_$corner.spef
  read_spef $handoff_dir/dsic_$corner.spef

  write_timing_model -library_name dsic_$corner -cell_name dsic $handoff_dir/dsic_$corner.lib
  puts [format "views: %s setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------
if {$view eq "abstract"} {
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  write_abstract_lef $handoff_dir/dsic.lef

  # The abstract blocks all of M7, but every third track is the top's. Its
  # M7 obstruction is drawn again as one rectangle for each run of block
  # tracks that no pin covers, so the reserved tracks stay open. A block
  # track that a pin covers is blocked above and below the pin, where the
  # block may route past the end of a supply strap.
  set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
  set half [expr {[$m7 getWidth] / 2}]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m7} {
          lappend pins [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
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
    set covers {}
    foreach pin $pins {
      if {$free && $x >= [lindex $pin 0] && $x <= [lindex $pin 1]} {
        lappend covers [lrange $pin 2 3]
      }
    }
    if {$covers ne {}} {
      set free 0
      set low [$die yMin]
      foreach cover [lsort -integer -index 0 $covers] {
        if {[lindex $cover 0] > $low} {
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
            [um [expr {$x - $half - [$die xMin]}]] [um [expr {$low - [$die yMin]}]] \
            [um [expr {$x + $half - [$die xMin]}]] [um [expr {[lindex $cover 0] - [$die yMin]}]]]
        }
        set low [expr {max($low, [lindex $cover 1])}]
      }
      if {$low < [$die yMax]} {
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [um [expr {$x - $half - [$die xMin]}]] [um [expr {$low - [$die yMin]}]] \
          [um [expr {$x + $half - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
      }
    }
    if {$free} {
      if {$run eq {}} {
        set run [list [expr {$x - $half}]]
      }
      set run [list [lindex $run 0] [expr {$x + $half}]]
    } elseif {$run ne {}} {
      lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [um [expr {[lindex $run 0] - [$die xMin]}]] 0.0 \
        [um [expr {[lindex $run 1] - [$die xMin]}]] [um [expr {[$die yMax] - [$die yMin]}]]]
      set run {}
    }
  }

  set file [open $handoff_dir/dsic.lef]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set kept {}
  set in_obs 0
  set in_m7 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*(LAYER|END)\M} $line]} {
      set in_m7 [regexp "^\\s*LAYER $reserved_layer ;" $line]
      if {$in_m7} {
        lappend kept $line {*}$rects
        incr replaced
        continue
      }
    }
    if {!$in_m7} {
      lappend kept $line
    }
  }
  if {$replaced != 1} {
    error "views: the abstract has $replaced $reserved_layer obstructions, one expected"
  }
  set file [open $handoff_dir/dsic.lef w]
  puts $file [join $kept \n]
  close $file
  puts "views: $reserved_layer obstruction in [llength $rects] rectangles, reserved tracks open"

  # Taps, fillers, decaps and end caps carry no logic
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  set removed [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
      dict incr removed $master
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/dsic.v
  dict for {master count} $removed {
    puts "views: $count $master left out of the netlist"
  }
}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------
# The mode file with its port drivers, read as sign-off reads it (SS, the
# routed parasitics, the tree built) and written out flat, so that the port
# budgets keep their reference pins and the file reads without the
# sign-off helper.
if {$view eq "mode"} {
  set mode $::env(VIEW_MODE)
  foreach lib [corner_libs ss] {
    read_liberty $lib
  }
  read_db $build_dir/$stage.odb
  read_spef $handoff_dir/dsic_ss.spef
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  write_sdc -no_timestamp $handoff_dir/dsic_$mode.sdc
  puts "views: $mode constraints written, [llength [all_clocks]] clocks"
}
