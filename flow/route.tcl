# ===========================================================================
# route.tcl    Global route, repair, antennas and detailed route
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

open_stage $build_dir/11_cts.odb $timing_corners 1
flow_constraints
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route_global

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
restore_slices
repair_timing -hold -hold_margin $hold_margin
restore_slices
check_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage route_repaired
write_db $build_dir/12_global_route.odb

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# The technology LEF has no antenna rules, so the check is expected to find
# nothing. The detailed router cures what it does find with bridges.
set antennas [check_antennas -report_file $build_dir/route_antenna_global.rpt]
puts "route: $antennas antenna violations on global routes"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  -output_drc $build_dir/route_drc.rpt -verbose 1

set antennas [check_antennas -report_file $build_dir/route_antenna.rpt]
puts "route: $antennas antenna violations after detailed route"

# The database and DEF are written before any extraction, which drops the
# router's patches
write_db $build_dir/12_route.odb
write_def $build_dir/12_route.def

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
drt::check_drc -output_file $build_dir/route_check_drc.rpt
check_placement

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/12_route.spef
read_spef $build_dir/12_route.spef
report_stage route
