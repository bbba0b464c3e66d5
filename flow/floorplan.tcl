# ===========================================================================
# floorplan.tcl    Core outline sized from the synthesized netlist
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design dsic

set block  [ord::get_db_block]

# ---------------------------------------------------------------------------
# Area after the scan flop swap
# ---------------------------------------------------------------------------
# Each flop counts with the area of its scan twin, which replaces it after
# the floorplan, so that the 52% holds for the netlist that is placed.
set cell_area   0.0
set macro_area  0.0
set flop_count  0
set cell_count  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
    continue
  }
  if {[scan_master $master] ne $master} {
    incr flop_count
  }
  incr cell_count
  set cell_area [expr {$cell_area + [scan_area $inst]}]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# The spares are placed after global placement, but their area is counted
# here. The count is kept in the database for the spare stage.
set spare_clusters [spare_cluster_count $cell_count]
set spare_area     [expr {$spare_clusters * [spare_cluster_area]}]
odb::dbIntProperty_create $block spare_clusters $spare_clusters
puts [format "floorplan: %d spare clusters of %d cells, %.1f um2" \
        $spare_clusters [spare_cluster_cells] $spare_area]

# ---------------------------------------------------------------------------
# Core and die
# ---------------------------------------------------------------------------
set core_area   [expr {($cell_area + $spare_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]
set rows        [expr {int(round($core_height / $row_height))}]
set sites       [expr {int(round($core_width / $site_width))}]
puts [format "floorplan: the rule gives a core of %d sites by %d rows (%.3f x %.3f um)" \
        $sites $rows [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# A pinned outline, from the make variable or the settings, replaces the
# rule's. It lays out a netlist at a size planned for another, or keeps the
# outline frozen for later netlists.
set outline [expr {[info exists ::env(CORE_OUTLINE)] && $::env(CORE_OUTLINE) ne ""
                   ? $::env(CORE_OUTLINE) : $core_outline}]
set pinned  0
if {$outline ne ""} {
  if {![regexp {^(\d+)x(\d+)$} $outline -> sites rows]} {
    error "floorplan: outline $outline is not SITESxROWS"
  }
  set pinned 1
  puts [format "floorplan: outline pinned at %d sites by %d rows" $sites $rows]
}
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set die_width   [expr {$core_width + 2 * $die_margin}]
set die_height  [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin $die_margin \
                   [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $spare_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d cells (%d flops), cell area %.1f um2 after scan swap, spares %.1f um2, macro area %.1f um2" \
        $cell_count $flop_count $cell_area $spare_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.2f%%" \
        $core_width $core_height $rows $sites $die_width $die_height [expr {100 * $utilization}]]

set figures [open $build_dir/floorplan.txt w]
puts $figures [format "cells           %d" $cell_count]
puts $figures [format "flops           %d" $flop_count]
puts $figures [format "cell_area_um2   %.3f" $cell_area]
puts $figures [format "spare_clusters  %d" $spare_clusters]
puts $figures [format "spare_area_um2  %.3f" $spare_area]
puts $figures [format "macro_area_um2  %.3f" $macro_area]
puts $figures [format "core_width_um   %.3f" $core_width]
puts $figures [format "core_height_um  %.3f" $core_height]
puts $figures [format "utilization     %.4f" $utilization]
puts $figures [format "core_sites      %d" $sites]
puts $figures [format "core_rows       %d" $rows]
puts $figures [format "outline_pinned  %d" $pinned]
close $figures

write_db $build_dir/1_floorplan.odb
