# ===========================================================================
# legalize.tcl    Repair, legal placement and placed timing
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/9_scan_stitch.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_thread_count $threads
set_dont_use $dont_use
set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$route_layer_max
set block [ord::get_db_block]

# Slice registers are released for repair, so that the sizer may strengthen
# them. Those left at their size are held again while the legalizer runs,
# so that only new and resized cells move, and then released for the stages
# after placement. The slice check holds them to two rows.
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend slices [list $inst [[$inst getMaster] getName]]
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
repair_design

# Setup repair here, ahead of the clock tree, because the solver's carry-save
# trees of full-adder cells (one size only) reach 216 ps of slew once placed.
# Slice registers keep their size, so that they stay on their rows.
foreach item $slices {
  [lindex $item 0] setDoNotTouch 1
}
repair_timing -setup -setup_margin 0 -skip_pin_swap
foreach item $slices {
  [lindex $item 0] setDoNotTouch 0
}

set resized 0
foreach item $slices {
  lassign $item inst master
  if {[[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus FIRM
  } else {
    incr resized
  }
}
detailed_placement
foreach item $slices {
  [lindex $item 0] setPlacementStatus PLACED
}
puts "legalize: [llength $slices] slice registers, $resized resized by repair and legalized again"

check_placement
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    incr cells
  }
}
puts [format "legalize: %d placed cells, cell area %.1f um2" $cells $cell_area]

report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $build_dir/place_paths.rpt

if {[info exists ::env(ROUTE_ESTIMATE)] && $::env(ROUTE_ESTIMATE)} {
  set routable [check_routability -allow_congestion -report_file $build_dir/place_congestion.rpt]
  puts "legalize: routability estimate [expr {$routable ? "clean" : "congested"}]"
}

# Repair may put buffers on the scan paths: the chains are traced again
write_scan_record [expr {$scan_chains_core + $scan_chains_reg}] $build_dir

write_db $build_dir/10_placed.odb
write_def $build_dir/10_placed.def
write_verilog $build_dir/10_placed.v
