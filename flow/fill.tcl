# ===========================================================================
# fill.tcl    Filler cells in the routed rows
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

read_db $build_dir/12_route.odb
set_thread_count $threads

# The fillers carry only supply pins, so the routes stay as they are. The
# kit's rules set no metal density, so no metal fill is added.
filler_placement $filler_cells
global_connect
check_placement

set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "fill: $fillers filler cells"

write_db $build_dir/13_fill.odb
