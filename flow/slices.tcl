# ===========================================================================
# slices.tcl    Lane and tap registers on their bit-slice rows
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/6_scan_swap.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Row of a register bit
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

# ---------------------------------------------------------------------------
# Occupied sites: taps and end caps
# ---------------------------------------------------------------------------
set occupied [dict create]
proc occupy {y x1 x2} {
  dict lappend ::occupied $y [list $x1 $x2]
}
proc is_free {y x1 x2} {
  if {![dict exists $::occupied $y]} {
    return 1
  }
  foreach span [dict get $::occupied $y] {
    if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
      return 0
    }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    occupy [$box yMin] [$box xMin] [$box xMax]
  }
}

set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_orient {y x1 x2} {
  if {![dict exists $::rows_by_y $y]} {
    return {}
  }
  foreach row [dict get $::rows_by_y $y] {
    lassign $row left right orient
    if {$x1 >= $left && $x2 <= $right} {
      return $orient
    }
  }
  return {}
}

# Nearest legal site to x in the row at y, searching west then east
proc legal_x {y x width} {
  set site [dbu $::site_width]
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
      if {[row_orient $y $candidate [expr {$candidate + $width}]] ne {}
          && [is_free $y $candidate [expr {$candidate + $width}]]} {
        return $candidate
      }
    }
  }
  error "slices: no free site near [um $x] [um $y]"
}

# ---------------------------------------------------------------------------
# Columns west of each bank
# ---------------------------------------------------------------------------
# Columns run from the bank's pins westward in the order of slice_groups.
# A group with several bits on one row, or a tap group with one word per
# slot, takes several columns.
set positions [open $build_dir/slices.tsv w]
puts $positions "instance\tlane\tgroup\tindex\trow\tx_um\ty_um"
set sep {[./]}
set delay_ram  [find_macro "^u_ref_align${sep}u_delay_ram${sep}u_macro$"]
set west_limit [expr {[um [[$delay_ram getBBox] xMax]] + $macro_halo}]
set placed 0
foreach lane $lane_order {
  set bank [find_macro "^u_lane\\\[$lane\\\]${sep}u_coef_bank${sep}u_macro$"]
  set bank_box [$bank getBBox]
  set x [expr {[$bank_box xMin] - [dbu $macro_halo]}]
  set y0 [$bank_box yMin]

  foreach group $slice_groups {
    lassign $group name scope pattern layout gap
    set pattern [string map [list LANE $lane] $pattern]
    set columns [dict create]
    foreach inst [find_insts $pattern] {
      set captures [lrange [regexp -inline $pattern [plain_name $inst]] 1 end]
      if {[lindex $scope 0] eq "tap"} {
        lassign $scope - offset count
        lassign $captures word bit
        set k [expr {$offset + $word}]
        if {$word >= $count || $k % 4 != $lane} {
          continue
        }
        set column [expr {$slice_slots - 1 - $k / 4}]
        set row [slice_row $layout $bit]
        set index "$k.$bit"
      } elseif {[llength $captures] == 2} {
        lassign $captures part bit
        set column 0
        set row [slice_row $layout $bit $part]
        set index "$part$bit"
      } else {
        set bit [lindex $captures 0]
        set column 0
        set row [slice_row $layout $bit]
        set index $bit
      }
      dict lappend columns $column [list $inst $row $index]
    }
    if {[dict size $columns] == 0} {
      error "slices: lane $lane group $name matches no register"
    }

    # Bits that share a row go to further columns
    set split [dict create]
    dict for {column cells} $columns {
      set count [dict create]
      foreach cell $cells {
        lassign $cell inst row index
        dict incr count $row
        dict lappend split [list $column [expr {[dict get $count $row] - 1}]] $cell
      }
    }

    foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $split]]] {
      set cells [dict get $split $key]
      set width 0
      foreach cell $cells {
        set width [expr {max($width, [[[lindex $cell 0] getMaster] getWidth])}]
      }
      set x [expr {$x - $width}]
      foreach cell $cells {
        lassign $cell inst row index
        set y [expr {$y0 + $row * [dbu $row_height]}]
        set cell_width [[$inst getMaster] getWidth]
        set cell_x [legal_x $y $x $cell_width]
        $inst setOrient [row_orient $y $cell_x [expr {$cell_x + $cell_width}]]
        $inst setLocation $cell_x $y
        $inst setPlacementStatus FIRM
        occupy $y $cell_x [expr {$cell_x + $cell_width}]
        puts $positions [format "%s\t%d\t%s\t%s\t%d\t%.3f\t%.3f" \
          [plain_name $inst] $lane $name $index $row [um $cell_x] [um $y]]
        incr placed
      }
      if {[lindex $scope 0] eq "tap"} {
        set x [expr {$x - [dbu $gap]}]
      }
    }
    if {[lindex $scope 0] ne "tap"} {
      set x [expr {$x - [dbu $gap]}]
    }
  }
  puts [format "slices: lane %d band from x = %.3f to %.3f um, rows from y = %.3f um" \
          $lane [um $x] [um [$bank_box xMin]] [um $y0]]
  if {[um $x] < $west_limit} {
    error "slices: lane $lane columns run past the delay memory"
  }
}
close $positions
puts "slices: $placed registers fixed on their slice positions, written to $build_dir/slices.tsv"

write_db $build_dir/7_slices.odb
