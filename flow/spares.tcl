# ===========================================================================
# spares.tcl    Spare cell clusters for metal-only changes
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/8_place.odb
set db    [ord::get_db]
set block [ord::get_db_block]

set property [odb::dbIntProperty_find $block spare_clusters]
if {$property eq "NULL"} {
  error "spares: the floorplan left no spare cluster count"
}
set cluster_count [$property getValue]

# ---------------------------------------------------------------------------
# Free points
# ---------------------------------------------------------------------------
# Macros with their keep-outs and the read register fences are blocked. A
# point is free where it lies spare_margin inside the core and as far from
# every blocked box, so that the cells of a cluster placed there stay clear.
set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                          [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc is_free {x y} {
  set margin $::spare_margin
  if {$x < $::core_x0 + $margin || $x > $::core_x1 - $margin
      || $y < $::core_y0 + $margin || $y > $::core_y1 - $margin} {
    return 0
  }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

set step 1.08
set free_points {}
for {set y [expr {$core_y0 + $step / 2}]} {$y < $core_y1} {set y [expr {$y + $step}]} {
  for {set x [expr {$core_x0 + $step / 2}]} {$x < $core_x1} {set x [expr {$x + $step}]} {
    if {[is_free $x $y]} {
      lappend free_points [list $x $y]
    }
  }
}

proc nearest_free {points x y} {
  set best {}
  set least 1e30
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $least} {
      set least $distance
      set best $point
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
# The core is cut into a grid of nearly square cells (sides within 1.4 of
# each other), and every cell that is free enough holds one cluster at its
# free point nearest to the centre. Of the grids whose clusters, with one for
# each control unit, do not exceed the count that the floorplan set aside,
# the one with the most clusters is taken, and the squarest of those. Clusters
# left over go to the control units.
set width  [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set grid_target [expr {$cluster_count - [llength $spare_units]}]

proc grid_cells {columns rows} {
  set pitch_x [expr {$::width / $columns}]
  set pitch_y [expr {$::height / $rows}]
  set cells [dict create]
  foreach point $::free_points {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - $::core_x0) / $pitch_x))}]
    set row    [expr {min($rows - 1, int(($y - $::core_y0) / $pitch_y))}]
    dict lappend cells [list $column $row] $point
  }
  set full [expr {$pitch_x * $pitch_y / ($::step * $::step)}]
  set usable [dict create]
  dict for {key points} $cells {
    if {[llength $points] >= $::spare_free_share * $full} {
      dict set usable $key $points
    }
  }
  return [list $pitch_x $pitch_y $usable]
}

set grid {}
set best_count 0
set best_skew 1e30
for {set columns 1} {$columns <= 3 * $grid_target} {incr columns} {
  for {set rows 1} {$columns * $rows <= 3 * $grid_target} {incr rows} {
    set skew [expr {abs(log(($width / $columns) / ($height / $rows)))}]
    if {$skew > log(1.4) || $columns * $rows < $grid_target} {
      continue
    }
    set candidate [grid_cells $columns $rows]
    set count [dict size [lindex $candidate 2]]
    if {$count > $grid_target || $count < $best_count || ($count == $best_count && $skew >= $best_skew)} {
      continue
    }
    set grid [list $columns $rows {*}$candidate]
    set best_count $count
    set best_skew $skew
  }
}
if {$grid eq {}} {
  error "spares: $cluster_count clusters are too few for a grid and [llength $spare_units] units"
}
lassign $grid columns rows pitch_x pitch_y usable
puts [format "spares: grid of %d x %d cells, %.2f x %.2f um, %d of them free enough" \
        $columns $rows $pitch_x $pitch_y [dict size $usable]]

set places {}
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $usable]]] {
  lassign $key column row
  set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
  set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
  lappend places [list grid [nearest_free [dict get $usable $key] $x $y]]
}

# ---------------------------------------------------------------------------
# Control units
# ---------------------------------------------------------------------------
# Each unit's clusters stand side by side at the median of its named
# cells, which keeps them off the few cells that a unit has far away.
set extra [expr {$cluster_count - [llength $places]}]
set unit_count [llength $spare_units]
set index 0
foreach unit $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![string match "${unit}.*" [plain_name $inst]]} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set cells [llength $xs]
  if {$cells == 0} {
    error "spares: no cell of $unit"
  }
  set centre_x [lindex [lsort -real $xs] [expr {$cells / 2}]]
  set centre_y [lindex [lsort -real $ys] [expr {$cells / 2}]]
  set share [expr {$extra / $unit_count + ($index < $extra % $unit_count)}]
  for {set k 0} {$k < $share} {incr k} {
    set x [expr {$centre_x + 4.32 * ($k - ($share - 1) / 2.0)}]
    lappend places [list $unit [nearest_free $free_points $x $centre_y]]
  }
  puts [format "spares: %s, %d cells, median at %.2f, %.2f um, %d clusters" \
          $unit $cells $centre_x $centre_y $share]
  incr index
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------
# Every input of a cluster is tied low by its own tie cell, and every output
# is left open. The cells start in rows about 2.7 um wide around the point,
# and the detailed placer makes them legal. Gates, tie cells and tie nets are
# kept from repair. The flops are held only once the clock trees are built,
# because a flop held before stops the tree builder.
proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

set counts [dict create]
proc add_cluster {cluster x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set name [format "%stie_%04d" $::spare_prefix $cluster]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] $name]
  # The net takes a name of its own: a netlist cannot give a wire and an
  # instance the same name.
  set net [odb::dbNet_create $block [format "%stie_net_%04d" $::spare_prefix $cluster]]
  [output_pin $tie] connect $net
  set cells [list $tie]
  foreach {kind master} $::spare_cells {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "spares: no cell $master"
    }
    set index [expr {[dict exists $::counts $kind] ? [dict get $::counts $kind] : 0}]
    dict set ::counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block $cell [format "%s%s_%04d" $::spare_prefix $kind $index]]
    foreach iterm [input_pins $inst] {
      $iterm connect $net
    }
    lappend cells $inst
  }
  $net setDoNotTouch 1

  set row_width 2.7
  set left [expr {$x - $row_width / 2}]
  set at_x $left
  set at_y [expr {$y - $::row_height}]
  foreach inst $cells {
    set cell_width [um [[$inst getMaster] getWidth]]
    if {$at_x + $cell_width > $left + $row_width && $at_x > $left} {
      set at_x $left
      set at_y [expr {$at_y + $::row_height}]
    }
    $inst setLocation [dbu [snap $at_x $::site_width]] [dbu [snap $at_y $::row_height]]
    $inst setPlacementStatus PLACED
    if {![is_scan_flop $inst]} {
      $inst setDoNotTouch 1
    }
    set at_x [expr {$at_x + $cell_width}]
  }
}

set cluster 0
foreach place $places {
  lassign $place owner point
  lassign $point x y
  add_cluster $cluster $x $y
  puts [format "spares: cluster %d at %.2f, %.2f um (%s)" $cluster $x $y $owner]
  incr cluster
}
if {$cluster != $cluster_count} {
  error "spares: $cluster clusters placed against $cluster_count planned"
}

global_connect
detailed_placement
check_placement

set total 0
dict for {kind count} $counts {
  puts [format "spares: %6d  %s" $count $kind]
  incr total $count
}
puts "spares: $cluster clusters, $total spare cells and $cluster tie cells"

write_db $build_dir/8_1_spares.odb
