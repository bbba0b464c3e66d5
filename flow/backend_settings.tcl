# ===========================================================================
# backend_settings.tcl    Corners and settings of the back-end stages
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# The flow times SS for setup and FF for hold, and both for both. The views
# add TT. The memories have one typical view, read at every corner.
set timing_corners      {ss ff}
set view_corners        {ss tt ff}
set corner_tag          {ss SS tt TT ff FF}
set rc_rules            $platform_dir/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
set port_buffer         BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_root_buffer   BUFx12_ASAP7_75t_L
set clock_buffers       {BUFx12_ASAP7_75t_L}
set clock_wire_layer    M5
# Skew budget of the tree in ps: port registers must stay within 5% of the
# period (47 ps) of the mean arrival
set clock_max_skew      25
# Memory clock pins are fed by a buffer of their own beside the leaf buffer
# nearest to them, and by a second one beside the pins where that leaf is
# further away than the reach in um
set memory_clock_buffer BUFx12_ASAP7_75t_L
set memory_clock_reach  20.0
# Levels above the nearest leaf buffer's input at which a memory, or the
# clock gates in front of it, are fed. A gated memory is fed one level
# higher, so that with the gate's delay its pin stays about one stage ahead
# of its writers. Fed at the memory pin's own level, the banks were clocked
# with their writers and setup at SS fell by 3 ps.
set memory_clock_lift   1
set memory_gate_lift    2
# Least lead in ps of a memory's clock over the mean arrival of its writers
# at SS; a memory fed later is fed from higher up the tree
set memory_clock_lead   20
# A memory's own clock gate drives the memory's 25 fF clock pin alone. The
# wrapper's ICGx1 gives it about 250 ps of slew at SS, so the gate is
# swapped for the strongest one, LVT like the tree: about 40 ps of slew and
# 33 ps of delay at SS.
set memory_gate_cell    ICGx8DC_ASAP7_75t_L
# clk_reg's root is delayed to clk_core's mean arrival by a chain of these,
# at most this many. LVT like the tree, so that the match holds at SS too.
set clock_reg_delay_buffer  BUFx2_ASAP7_75t_L
set clock_reg_stage_limit   16

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
#                       ps
set setup_margin        0
set hold_margin         10
# Detailed routing takes up to 10 ps of the hold margin, so the ECO repairs
# again below this
set eco_hold_floor      5
# The memories' hold check is 50 ps of the view itself; this is kept in
# hand on top of it, because sign-off extracts the long wires to the pins
set memory_hold_margin  10

# Slice registers that repair moved further than this many rows from
# their slice positions are put back; the target allows two
set slice_row_limit     1

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Share of each layer's global routing capacity held back for detailed
# routing. M7 has already lost a third of its tracks to the top.
set route_adjustments {
  M2  0.30
  M3  0.15
  M4  0.20
  M5  0.10
  M6  0.15
  M7  0.15
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# One pair for each threshold voltage, since a gap takes the implant of
# the cells beside it
set filler_cells        {FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
set cell_gds            [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
# The memories are abstracts without layout; their cells stay empty
set gds_allow_empty     {^fake}
set klayout_tech        $platform_dir/KLayout/asap7.lyt

# ---------------------------------------------------------------------------
# Tool options
# ---------------------------------------------------------------------------
# Options that only the router in use takes come from tools/
set cts_options         {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------
proc corner_libs {corner} {
  set tag [dict get $::corner_tag $corner]
  set libs {}
  foreach lib $::slow_libs {
    lappend libs [string map [list _SS_ _${tag}_] $lib]
  }
  return [concat $libs $::macro_libs]
}

# Liberty of the given corners, the database and the constraints. After
# the tree the mode file is read with clock_tree_built set, which makes the
# clocks propagated and counts the port budgets from the mean arrival.
proc open_stage {odb corners tree_built} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
  }
  read_db $odb
  set ::clock_tree_built $tree_built
  read_sdc $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer

  set_thread_count $::threads
  set_dont_use $::dont_use
  set_routing_layers -signal $::route_layer_min-$::route_layer_max \
    -clock $::clock_layer_min-$::route_layer_max
}

# Constraints of the flow's own repairs, on top of the mode file. scan_en
# and scan_mode are left free and scan_in is timed for hold, so that hold
# repair also sees the shift paths, and the memory inputs keep extra hold
# margin.
proc flow_constraints {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -hold -from [get_ports {scan_in[*]}]

  # In shift and capture both clocks come from the tester in one phase, so
  # the bridge's crossing paths get a hold check with the clocks' latencies
  # and no edge of the functional periods.
  unset_path_exceptions -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
  unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
  set_min_delay 0 -from [get_clocks clk_reg] -to [get_clocks clk_core]
  set_min_delay 0 -from [get_clocks clk_core] -to [get_clocks clk_reg]

  set pins [memory_clock_pins]
  set_clock_uncertainty -hold [expr {8 + $::memory_hold_margin}] [get_pins $pins]
}

proc memory_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc memory_clock_pins {} {
  set pins {}
  foreach inst [memory_insts] {
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"] {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

# Setup at SS, hold at FF and SS, skew and latency of the clocks
proc report_stage {stage} {
  set report $::build_dir/${stage}_timing.rpt
  set setup_wns [sta::worst_slack -max -scene ss]
  set setup_tns [sta::total_negative_slack -max -scene ss]
  set hold_ff   [sta::worst_slack -min -scene ff]
  set hold_ss   [sta::worst_slack -min -scene ss]
  set hold_tns  [sta::total_negative_slack -min -scene ff]
  puts [format "%s: setup SS WNS %.1f ps TNS %.1f ps, hold FF WNS %.1f ps TNS %.1f ps, hold SS WNS %.1f ps" \
          $stage $setup_wns $setup_tns $hold_ff $hold_tns $hold_ss]
  report_clock_skew -scenes ss
  report_clock_skew -hold -scenes ff
  report_clock_latency -scenes ss
  report_clock_latency -scenes ff
  report_checks -path_delay max -scenes ss -group_path_count 10 -format end > $report
  report_checks -path_delay min -scenes ff -group_path_count 10 -format end >> $report
  report_checks -path_delay max -scenes ss -group_path_count 3 -fields {slew cap fanout} >> $report
  report_checks -path_delay min -scenes ff -group_path_count 3 -fields {slew cap fanout} >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/${stage}_limits.rpt
}

# Database, DEF, netlist and the inputs of the GDS merge (LEF views, cell
# layouts and the cells that may stay empty). Written before any
# extraction, which drops the router's patches.
proc write_layout {stage} {
  set path $::build_dir/$stage
  write_db $path.odb
  write_def $path.def
  write_verilog -remove_cells [list $::tap_master {*}$::filler_cells] $path.v

  set inputs [open $path.gds_inputs w]
  puts $inputs "# written by flow/[file tail [info script]]"
  puts $inputs "design [[ord::get_db_block] getName]"
  puts $inputs "tech $::klayout_tech"
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    puts $inputs "lef $lef"
  }
  foreach gds $::cell_gds {
    puts $inputs "gds $gds"
  }
  puts $inputs "empty $::gds_allow_empty"
  close $inputs
}

# Parasitics of the routed wires, read back for timing
proc extract_stage {stage} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::build_dir/$stage.spef
  read_spef $::build_dir/$stage.spef
}

# Slice registers keep their cells and places from legalization on: repair
# neither resizes nor moves them, and the placer works around them
proc hold_slices {} {
  set block [ord::get_db_block]
  set held 0
  set records [open $::build_dir/slices.tsv]
  foreach line [split [read $records] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance\t* $line]} {
      continue
    }
    set name [lindex [split $line \t] 0]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "hold_slices: no instance $name"
    }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    incr held
  }
  close $records
  puts "slices: $held registers held in place"
}

# Slice registers moved by repair further than slice_row_limit rows are put
# back on their slice positions before the cells are legalized again
proc restore_slices {} {
  set block [ord::get_db_block]
  set row [dbu $::row_height]
  set moved 0
  set count 0
  set records [open $::build_dir/slices.tsv]
  foreach line [split [read $records] \n] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match instance\t* $line]} {
      continue
    }
    lassign [split $line \t] name - - - - x y
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "restore_slices: no instance $name"
    }
    incr count
    lassign [$inst getLocation] - now_y
    if {abs($now_y - [dbu $y]) > $::slice_row_limit * $row && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setLocation [dbu $x] [dbu $y]
      incr moved
    }
  }
  close $records
  detailed_placement
  puts "slices: $moved of $count registers put back on their slice rows"
}
