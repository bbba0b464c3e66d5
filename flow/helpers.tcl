# ===========================================================================
# helpers.tcl    Small procedures shared by the stage scripts
# ===========================================================================

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Instance names keep the netlist's escapes (u_lane\[0\].x); match without them
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc find_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {pattern} {
  set found {}
  foreach inst [find_insts $pattern] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# Edge length that a group of pins takes, with a quarter to spare
proc pin_span {count} {
  return [expr {1.25 * $count * $::pin_spacing}]
}

proc port_count {pattern} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

proc inst_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Scan twin of a flop master, or the master itself
proc scan_master {master} {
  if {[regexp {^([^_]+)_(.*)$} [$master getName] -> base suffix]
      && [dict exists $::scan_twin $base]} {
    return [[ord::get_db] findMaster [dict get $::scan_twin $base]_$suffix]
  }
  return $master
}

# Area that a cell takes once its flops are scan flops
proc scan_area {inst} {
  set master [scan_master [$inst getMaster]]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Area of each top-level unit. Synthesis names registers and macros by
# their hierarchy but not the logic between them, so each unnamed cell is
# given to the unit of the nearest named cell, by a breadth-first search
# from all named cells at once over nets of modest fanout.
proc unit_areas {{max_fanout 32}} {
  set unit [dict create]
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [plain_name $inst]
    if {[regexp {^(u_[a-z_]+)[\[.]} $name -> owner]} {
      dict set unit [$inst getId] $owner
      lappend queue $inst
    }
  }
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      set owner [dict get $unit [$inst getId]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $max_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {![dict exists $unit [$neighbour getId]]} {
            dict set unit [$neighbour getId] $owner
            lappend next $neighbour
          }
        }
      }
    }
    set queue $next
  }
  set areas [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set owner [expr {[dict exists $unit [$inst getId]] ? [dict get $unit [$inst getId]] : "top"}]
    dict set areas $owner [expr {([dict exists $areas $owner] ? [dict get $areas $owner] : 0.0) + [scan_area $inst]}]
  }
  return $areas
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
proc is_spare {inst} {
  return [string match "${::spare_prefix}*" [plain_name $inst]]
}

# Cells of one cluster, the tie cell included
proc spare_cluster_cells {} {
  return [expr {[llength $::spare_cells] / 2 + 1}]
}

proc spare_cluster_area {} {
  set masters [list $::spare_tie]
  foreach {kind master} $::spare_cells {
    lappend masters $master
  }
  set area 0.0
  foreach master $masters {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no cell $master"
    }
    set area [expr {$area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
  }
  return $area
}

# Clusters for a netlist of the given number of standard cells
proc spare_cluster_count {cells} {
  return [expr {int(ceil($::spare_share * $cells / [spare_cluster_cells]))}]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Spare flops stay off the chains: their inputs are tied until a change
# takes one.
proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_chain_flop {inst} {
  return [expr {[is_scan_flop $inst] && ![is_spare $inst]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Port that drives a clock pin, back through clock gates and repeaters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Next stop of a chain from a net: the one scan input that it reaches
# through repeaters, or the chain's scan output port. Returns the flop (or
# the port name) and the inverters passed.
proc next_in_chain {net port} {
  set frontier [list [list $net 0]]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach item $frontier {
      lassign $item net inverters
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          lappend found [list $port $inverters]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
          lappend found [list $inst $inverters]
        } elseif {$pin eq "A" && [is_repeater $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            set step [string match INV* [[$inst getMaster] getName]]
            lappend next [list $out [expr {$inverters + $step}]]
          }
        }
      }
    }
    set frontier $next
  }
  if {[llength $found] != 1} {
    return {}
  }
  return [lindex $found 0]
}

# Traces every chain from its scan input port and writes its length and
# inversion count (flops and inverters between scan_in and scan_out), and
# the order of its flops.
proc write_scan_record {chains directory} {
  set block [ord::get_db_block]
  set writer "# written by flow/[file tail [info script]]"
  set report [open $directory/scan_chains.tsv w]
  puts $report $writer
  puts $report "chain\tclock\tlength\tinversions\tscan_in\tscan_out\tfirst\tlast"
  set order [open $directory/scan_order.tsv w]
  puts $order $writer
  puts $order "chain\tposition\tinstance\tinversions_before"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    set clocks {}
    while {1} {
      set stop [next_in_chain $net $port]
      if {$stop eq {}} {
        error "scan chain $chain breaks after [llength $flops] flops"
      }
      lassign $stop inst passed
      incr inversions $passed
      if {$inst eq $port} {
        break
      }
      puts $order "$chain\t[llength $flops]\t[plain_name $inst]\t$inversions"
      lappend flops $inst
      dict set clocks [clock_port [$inst findITerm CLK]] 1
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
    puts $report [format "%d\t%s\t%d\t%d\tscan_in\[%d\]\tscan_out\[%d\]\t%s\t%s" \
      $chain [join [dict keys $clocks] ,] [llength $flops] $inversions $chain $chain \
      [plain_name [lindex $flops 0]] [plain_name [lindex $flops end]]]
    puts [format "scan: chain %d on %s, %d flops, %d inversions" \
            $chain [join [dict keys $clocks] ,] [llength $flops] $inversions]
  }
  close $report
  close $order
}

# ---------------------------------------------------------------------------
# Clocks and register cones
# ---------------------------------------------------------------------------
# Late arrival of the rising clock edge at a pin
proc rise_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [expr {[$path arrival] * 1e12}]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "SIGNAL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# Registers that feed the given input pins through logic, or that the given
# output pins feed, by a walk over the netlist
proc register_cone {iterms direction} {
  set found [dict create]
  set seen [dict create]
  while {[llength $iterms] > 0} {
    set next {}
    foreach iterm $iterms {
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $seen [$net getId]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getId] 1
      if {$direction eq "back"} {
        set driver [driver_of $net]
        set others [expr {$driver eq {} ? {} : [list $driver]}]
      } else {
        set others {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend others $load
          }
        }
      }
      foreach other $others {
        set inst [$other getInst]
        set pin [[$other getMTerm] getName]
        if {[is_scan_flop $inst]} {
          if {$direction eq "back" || $pin eq "D"} {
            dict set found [$inst getName] $inst
          }
          continue
        }
        if {[[$inst getMaster] isBlock] || [is_gate $inst]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[is_signal $iterm] && ($direction eq "back" ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
            lappend next $iterm
          }
        }
      }
    }
    set iterms $next
  }
  return [dict values $found]
}

# ---------------------------------------------------------------------------
# Slices
# ---------------------------------------------------------------------------
# Row r of a band holds bit r of the bank word {I[22:0], Q[22:0]}, counted
# from the bank's lower edge in the order of its read-data pins. A part of
# another width spreads over its half of the rows by significance.
set half_rows 23
proc slice_row {layout bit {part {}}} {
  lassign $layout kind width
  switch $kind {
    word { return $bit }
    q    { return [expr {int(($bit + 0.5) * $::half_rows / $width)}] }
    i    { return [expr {$::half_rows + int(($bit + 0.5) * $::half_rows / $width)}] }
    iq   {
      if {$bit < $width / 2} {
        return [slice_row [list q [expr {$width / 2}]] $bit]
      }
      return [slice_row [list i [expr {$width / 2}]] [expr {$bit - $width / 2}]]
    }
    part {
      set half [string tolower [dict get $::slice_parts $part]]
      return [slice_row [list $half $width] $bit]
    }
  }
  error "slices: unknown layout $layout"
}

# Register columns of one lane's band, from the bank's pins westward in the
# order of slice_groups: each is {group width gap cells}, a cell {inst row
# index}. A group with several bits on one row, or a tap group with one
# word per slot, takes several columns. Widths are those of the scan twins.
proc slice_plan {lane} {
  set plan {}
  foreach group $::slice_groups {
    lassign $group name scope pattern layout gap
    set pattern [string map [list LANE $lane] $pattern]
    set columns [dict create]
    foreach inst [find_insts $pattern] {
      set captures [lrange [regexp -inline $pattern [plain_name $inst]] 1 end]
      set column 0
      if {[lindex $scope 0] eq "tap"} {
        lassign $scope - offset count
        lassign $captures word bit
        set k [expr {$offset + $word}]
        if {$word >= $count || $k % 4 != $lane} {
          continue
        }
        set column [expr {$::slice_slots - 1 - $k / 4}]
        set row [slice_row $layout $bit]
        set index "$k.$bit"
      } elseif {[llength $captures] == 2} {
        lassign $captures part bit
        set row [slice_row $layout $bit $part]
        set index "$part$bit"
      } else {
        set bit [lindex $captures 0]
        set row [slice_row $layout $bit]
        set index $bit
      }
      dict lappend columns $column [list $inst $row $index]
    }
    if {[dict size $columns] == 0} {
      error "slices: lane $lane group $name matches no register"
    }

    set split [dict create]
    dict for {column cells} $columns {
      set count [dict create]
      foreach cell $cells {
        set row [lindex $cell 1]
        dict incr count $row
        dict lappend split [list $column [expr {[dict get $count $row] - 1}]] $cell
      }
    }
    set keys [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $split]]]
    foreach key $keys {
      set cells [dict get $split $key]
      set width 0.0
      foreach cell $cells {
        set width [expr {max($width, [um [[scan_master [[lindex $cell 0] getMaster]] getWidth]])}]
      }
      set after [expr {[lindex $scope 0] eq "tap" || $key eq [lindex $keys end] ? $gap : 0.0}]
      lappend plan [list $name $width $after $cells]
    }
  }
  return $plan
}

# Width that the band's columns take
proc slice_span {lane} {
  set span 0.0
  foreach column [slice_plan $lane] {
    set span [expr {$span + [lindex $column 1] + [lindex $column 2]}]
  }
  return $span
}
