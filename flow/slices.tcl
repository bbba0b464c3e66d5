# ===========================================================================
# slices.tcl    Lane and tap registers on their bit-slice rows
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/6_scan_swap.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
set positions [open $build_dir/slices.tsv w]
puts $positions "# written by flow/slices.tcl"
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

  foreach column [slice_plan $lane] {
    lassign $column name width gap cells
    set x [expr {$x - [dbu $width]}]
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
    set x [expr {$x - [dbu $gap]}]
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
