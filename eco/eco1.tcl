# ===========================================================================
# eco1.tcl    Order dropping added to the routed release 1.0 block
# ===========================================================================

source [file dirname [info script]]/../flow/backend_settings.tcl

open_stage $::env(ECO_START) $timing_corners 1
flow_constraints
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist access
# ---------------------------------------------------------------------------
set added {}
set new_flops {}

proc register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco1: no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: [$net getName] has no driving cell"
}

# Scan flops have only QN, the register's value inverted
proc state_n {name} {
  return [pin_net [register $name] QN]
}

proc next_state {name} {
  return [pin_net [register $name] D]
}

# A new cell on the given nets; its output net is made here and returned
proc gate {master name inputs {flavor R}} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_$flavor]
  if {$cell eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell eco1_$name]
  if {$inst eq "NULL"} {
    error "eco1: cell eco1_$name exists"
  }
  lappend ::added $inst
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block eco1_${name}_y]
  [$inst findITerm Y] connect $out
  return $out
}

proc invert {name net} {
  return [gate INVx1 $name [list A $net]]
}

# A register's next state through a new gate, the old next state on
# old_pin. The gate is fast and starts at the register, because the old
# next state may arrive late.
set anchors [dict create]
proc rewire_d {register master name old_pin inputs} {
  set inst [register $register]
  set old [pin_net $inst D]
  set new [gate $master $name [concat [list $old_pin $old] $inputs] SL]
  dict set ::anchors eco1_$name $inst
  [$inst findITerm D] disconnect
  [$inst findITerm D] connect $new
}

# A new scan flop of the reference register's kind and clock. Its next
# state is joined by drive, its clock and scan pins after placement.
proc flop {name reference} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[register $reference] getMaster] [string map {[ \\[ ] \\]} $name]]
  lappend ::added $inst
  lappend ::new_flops [list $inst [register $reference]]
  set qn [odb::dbNet_create $block eco1_[regsub -all {[^A-Za-z0-9]+} $name _]qn]
  [$inst findITerm QN] connect $qn
  return $qn
}

proc drive {name net} {
  [[register $name] findITerm D] connect $net
}

# ---------------------------------------------------------------------------
# Core reset and the solver's run
# ---------------------------------------------------------------------------
# The synchronized core reset is the one cell that the second stage of its
# synchronizer drives besides the scan chain. Its tree of repeaters carries
# the reset and its inverse: a new cell takes the nearest of the polarity
# that it needs.
set sync_loads {}
foreach iterm [[state_n {u_core_rst_sync.second_stage$_DFF_P_}] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    lappend sync_loads [$iterm getInst]
  }
}
if {[llength $sync_loads] != 1} {
  error "eco1: the reset synchronizer drives [llength $sync_loads] cells"
}
set reset_nets [list [list [[[lindex $sync_loads 0] findITerm Y] getNet] 1]]
for {set index 0} {$index < [llength $reset_nets]} {incr index} {
  lassign [lindex $reset_nets $index] net polarity
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A" || ![is_repeater $inst]} {
      continue
    }
    set step [string match INV* [[$inst getMaster] getName]]
    lappend reset_nets [list [pin_net $inst Y] [expr {$polarity ^ $step}]]
  }
}

proc reset_near {reference polarity} {
  lassign [[register $reference] getLocation] x y
  set nearest ""
  foreach entry $::reset_nets {
    lassign $entry net level
    if {$level != $polarity} {
      continue
    }
    lassign [[[driver $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  return $nearest
}

# Bit 0 of solve_dload is one AO32: its window-complete enable and hold
# terms are found by the pins that its data and its own state reach.
set dload_cell [[driver [next_state {u_train_capture.solve_dload[0]$_DFFE_PP_}]] getInst]
if {[[$dload_cell getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
  error "eco1: solve_dload\[0\] is not driven by an AO32"
}
proc reaches {net qn} {
  set inst [[driver $net] getInst]
  return [expr {[string match INV* [[$inst getMaster] getName]] && [pin_net $inst A] eq $qn}]
}
set dload_pins [dict create]
foreach pin {A1 A2 A3 B1 B2} {
  set net [pin_net $dload_cell $pin]
  if {[reaches $net [state_n {u_reg_file.dload[0]$_DFFE_PP_}]]} {
    dict set dload_pins data $pin
  } elseif {[reaches $net [state_n {u_train_capture.solve_dload[0]$_DFFE_PP_}]]} {
    dict set dload_pins state $pin
  }
}
if {[dict size $dload_pins] != 2} {
  error "eco1: solve_dload\[0\] has no data or state pin"
}

set core_run_capture [reset_near {u_train_capture.solve_dload[0]$_DFFE_PP_} 0]
set core_run_file    [reset_near {u_reg_file.dload[0]$_DFFE_PP_} 0]
set core_run_solver  [reset_near {u_chol_solver.pivot_bad$_DFFE_PP_} 0]
set core_reset_file   [reset_near {u_reg_file.dload[0]$_DFFE_PP_} 1]
set core_reset_solver [reset_near {u_chol_solver.pivot_bad$_DFFE_PP_} 1]

# Start of the solver (phase 3 or 5), first run of a retrain (phase 3 not
# yet seen by the solver) and the solver's own clear, inverted
set phase0_n [state_n {u_train_capture.phase[0]$_DFFE_PP_}]
set phase1_n [state_n {u_train_capture.phase[1]$_DFFE_PP_}]
set phase2_n [state_n {u_train_capture.phase[2]$_DFFE_PP_}]
set phase0      [invert phase0 $phase0_n]
set phase1      [invert phase1 $phase1_n]
set phase_odd   [gate AO22x1 phase_odd [list A1 $phase1_n A2 [invert phase2 $phase2_n] B1 $phase1 B2 $phase2_n]]
set solver_live [gate AND3x1 solver_live [list A $phase0 B $phase_odd C $core_run_solver]]
set first_run   [gate AND4x1 first_run [list A $phase0 B $phase1 C $phase2_n \
                   D [state_n {u_chol_solver.start_seen$_DFF_P_}]]]
set clear_flags [gate OR2x2 clear_flags [list A $first_run B $core_reset_solver]]

# ---------------------------------------------------------------------------
# Register file: ORDER_CTRL (0x0F) and ORDERS (0x0E)
# ---------------------------------------------------------------------------
set addr_n {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend addr_n [state_n "u_reg_file.access_addr\[$bit\]\$_DFFE_PP_"]
}
set addr_high_zero [gate AND4x1 addr_high_zero [list A [lindex $addr_n 7] B [lindex $addr_n 6] \
                      C [lindex $addr_n 5] D [lindex $addr_n 4]]]
set addr_mid_any0  [gate OR3x1 addr_mid_any0 [list A [lindex $addr_n 3] B [lindex $addr_n 2] C [lindex $addr_n 1]]]
set addr_pair      [gate AND2x2 addr_pair [list A $addr_high_zero B [invert addr_mid_ones $addr_mid_any0]]]
set taken          [invert taken [state_n {u_reg_file.taken$_DFF_P_}]]
set read_orders    [gate AND3x1 read_orders [list A $taken B $addr_pair C [lindex $addr_n 0]]]
set access_0f      [gate AND3x1 access_0f [list A $taken B $addr_pair C [invert addr0 [lindex $addr_n 0]]]]
set write_order    [gate AND2x2 write_order [list A $access_0f B [invert access_we [state_n {u_reg_file.access_we$_DFFE_PP_}]]]]

# DROP_EN: reset, written at 0x0F, held otherwise
set drop_enable_n [flop {u_reg_file.drop_enable$_DFFE_PP_} {u_reg_file.dload[0]$_DFFE_PP_}]
set drop_enable   [invert drop_enable $drop_enable_n]
set order_hold    [gate NOR2x1 order_hold [list A $core_reset_file B $write_order]]
drive {u_reg_file.drop_enable$_DFFE_PP_} [gate AO32x1 drop_enable_d [list A1 $core_run_file A2 $write_order \
  A3 [invert wdata0 [state_n {u_reg_file.access_wdata[0]$_DFFE_PP_}]] B1 $drop_enable B2 $order_hold]]

# DROP_EN taken with DLOAD when the window is complete
set solve_drop_n [flop {u_train_capture.solve_drop$_DFFE_PP_} {u_train_capture.solve_dload[0]$_DFFE_PP_}]
set solve_drop_inputs {}
foreach pin {A1 A2 A3 B1 B2} {
  if {$pin eq [dict get $dload_pins data]} {
    lappend solve_drop_inputs $pin $drop_enable
  } elseif {$pin eq [dict get $dload_pins state]} {
    lappend solve_drop_inputs $pin [invert solve_drop $solve_drop_n]
  } else {
    lappend solve_drop_inputs $pin [pin_net $dload_cell $pin]
  }
}
drive {u_train_capture.solve_drop$_DFFE_PP_} [gate AO32x1 solve_drop_d $solve_drop_inputs]

# ---------------------------------------------------------------------------
# Drop decision of the solver
# ---------------------------------------------------------------------------
set col_n {}
set col {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend col_n [state_n "u_chol_solver.col\[$bit\]\$_DFFE_PP_"]
  lappend col [invert col$bit [lindex $col_n $bit]]
}
set run_mode_n [state_n {u_chol_solver.run_mode$_DFFE_PP_}]
set run_mode   [invert run_mode $run_mode_n]

# Nonlinear columns: 24 and up in the NxN, 1 and up in the 3x3
set col_high    [gate AO21x1 col_high [list A1 [lindex $col 4] A2 [lindex $col 3] B [lindex $col 5]]]
set col_upper   [gate OR3x1 col_upper [list A [lindex $col 5] B [lindex $col 4] C [lindex $col 3]]]
set col_nonzero [gate OR4x1 col_nonzero [list A $col_upper B [lindex $col 2] C [lindex $col 1] D [lindex $col 0]]]
set nonlinear   [gate AO22x1 nonlinear [list A1 $run_mode A2 $col_high B1 $run_mode_n B2 $col_nonzero]]
set droppable   [gate NOR2x1 droppable [list A $solve_drop_n B [invert nonlinear_n $nonlinear]]]

# Forced drop: an NxN column of an order that the 3x3 dropped
set order3_n [flop {u_chol_solver.order_drop[0]$_DFFE_PP_} {u_chol_solver.pivot_bad$_DFFE_PP_}]
set order5_n [flop {u_chol_solver.order_drop[1]$_DFFE_PP_} {u_chol_solver.pivot_bad$_DFFE_PP_}]
set order_pick_n [gate AO22x1 order_pick_n [list A1 [lindex $col 5] A2 $order5_n B1 [lindex $col_n 5] B2 $order3_n]]
set forced [gate NOR3x1 forced [list A $order_pick_n B $run_mode_n C [invert col_high_n $col_high]]]

# Pivots below 2^36: bits 60 to 36 of the registered pivot are zero
set small_terms {}
for {set group 0} {$group < 5} {incr group} {
  set inputs {}
  foreach pin {A B C D E} offset {0 1 2 3 4} {
    set bit [expr {36 + 5 * $group + $offset}]
    lappend inputs $pin [state_n "u_chol_solver.root_value\[$bit\]\$_DFFE_PP_"]
  }
  lappend small_terms [gate AND5x1 small$group $inputs]
}
set small_pivot [gate AND5x1 small_pivot [list A [lindex $small_terms 0] B [lindex $small_terms 1] \
                   C [lindex $small_terms 2] D [lindex $small_terms 3] E [lindex $small_terms 4]]]

# A pivot that is not positive sets pivot_bad in release 1.0: it is
# dropped instead where it may be, and writes the zero place next cycle
set pivot_bad_old [next_state {u_chol_solver.pivot_bad$_DFFE_PP_}]
set pivot_bad_n   [state_n {u_chol_solver.pivot_bad$_DFFE_PP_}]
set drop_now_n    [flop {u_chol_solver.drop_now$_DFF_P_} {u_chol_solver.pivot_bad$_DFFE_PP_}]
set drop_allowed  [gate AND2x2 drop_allowed [list A $pivot_bad_n B $droppable]]
drive {u_chol_solver.drop_now$_DFF_P_} [gate AND2x2 drop_now_d [list A $pivot_bad_old B $drop_allowed] SL]
dict set anchors eco1_drop_now_d [register {u_chol_solver.pivot_bad$_DFFE_PP_}]
set drop_now [invert drop_now $drop_now_n]
rewire_d {u_chol_solver.pivot_bad$_DFFE_PP_} AND2x2 pivot_bad_d A \
  [list B [gate NAND2x1 pivot_bad_keep [list A $pivot_bad_n B $droppable]]]

# A small positive pivot or a forced drop: the root runs, its result is replaced
set root_start  [invert root_start [state_n {u_chol_solver.root_start$_DFF_P_}]]
set root_done_n [state_n {u_chol_solver.u_rsqrt.done$_DFF_P_}]
set root_done   [invert root_done $root_done_n]
set drop_root [gate AND3x1 drop_root [list A $root_start B $droppable \
                 C [gate OR2x2 small_or_forced [list A $small_pivot B $forced]]]]
set drop_wait_n [flop {u_chol_solver.drop_wait$_DFFE_PP_} {u_chol_solver.pivot_bad$_DFFE_PP_}]
drive {u_chol_solver.drop_wait$_DFFE_PP_} [gate OA21x2 drop_wait_d [list A1 $drop_root \
  A2 [gate NOR2x1 drop_wait_hold [list A $drop_wait_n B $root_done]] B $solver_live]]

set zero_root [gate OR2x2 zero_root [list A $drop_now B [gate NOR2x1 zero_wait [list A $drop_wait_n B $root_done_n]]]]
set col_dropped [gate OR2x2 col_dropped [list A $drop_now B $drop_root]]
rewire_d {u_chol_solver.root_write$_DFF_P_} AO21x1 root_write_d B [list A1 $drop_now A2 $solver_live]

# A dropped column's root, place and factor column are zero
set zero_groups {}
proc keep_root {} {
  if {[llength $::zero_groups] == 0 || [lindex $::zero_groups end 1] == 16} {
    set name keep_root[llength $::zero_groups]
    lappend ::zero_groups [list [gate INVx2 $name [list A $::zero_root]] 0]
  }
  lset ::zero_groups end 1 [expr {[lindex $::zero_groups end 1] + 1}]
  return [lindex $::zero_groups end 0]
}
foreach {word width} {col_r 32 col_k 5 out_re 32 out_im 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    rewire_d "u_chol_solver.$word\[$bit\]\$_DFFE_PP_" AND2x2 ${word}_$bit A [list B [keep_root]]
  }
}

# ---------------------------------------------------------------------------
# Dropped orders of the 3x3 and dropped columns of the NxN
# ---------------------------------------------------------------------------
# Each flag: cleared by the core reset and at the first run of a retrain,
# set when its column is dropped, held otherwise
set col_value {}
for {set value 0} {$value < 8} {incr value} {
  set inputs {}
  foreach pin {A B C} bit {0 1 2} {
    lappend inputs $pin [lindex [expr {($value >> $bit) & 1 ? $col : $col_n}] $bit]
  }
  lappend col_value [gate AND3x1 col_low$value $inputs]
}
set col_base {}
foreach base {0 24 32} {
  set inputs {}
  foreach pin {A B C} bit {3 4 5} {
    lappend inputs $pin [lindex [expr {($base >> $bit) & 1 ? $col : $col_n}] $bit]
  }
  dict set col_base $base [gate AND3x1 col_base$base $inputs]
}
set drop_nxn [gate AND2x2 drop_nxn [list A $col_dropped B $run_mode]]
set drop_3x3 [gate AND2x2 drop_3x3 [list A $col_dropped B $run_mode_n]]

proc flag_d {name qn dropped base value} {
  set label [regsub -all {[^A-Za-z0-9]+} $name _]
  set set_n [gate NAND3x1 ${label}set [list A $dropped B [dict get $::col_base $base] C [lindex $::col_value $value]]]
  drive $name [gate AOI21x1 ${label}d [list A1 $qn A2 $set_n B $::clear_flags]]
}
flag_d {u_chol_solver.order_drop[0]$_DFFE_PP_} $order3_n $drop_3x3 0 1
flag_d {u_chol_solver.order_drop[1]$_DFFE_PP_} $order5_n $drop_3x3 0 2
set mask_n {}
for {set bit 0} {$bit < 16} {incr bit} {
  set name "u_chol_solver.drop_mask\[$bit\]\$_DFFE_PP_"
  set qn [flop $name {u_chol_solver.pivot_bad$_DFFE_PP_}]
  flag_d $name $qn $drop_nxn [expr {$bit < 8 ? 24 : 32}] [expr {$bit % 8}]
  lappend mask_n $qn
}

# ORDERS takes the column flags at the commit, and reads at 0x0E; DROP_EN
# reads at 0x0F
set done_n [state_n {u_train_capture.done$_SDFF_PP0_}]
set done   [invert done $done_n]
for {set bit 0} {$bit < 16} {incr bit} {
  set name "u_reg_file.orders\[$bit\]\$_DFFE_PP_"
  set qn [flop $name "u_reg_file.core_rdata\[$bit\]\$_DFFE_PP_"]
  set pick [gate AOI22x1 orders_pick$bit [list A1 $done A2 [lindex $mask_n $bit] B1 $done_n B2 $qn]]
  drive $name [gate AND2x2 orders_d$bit [list A $pick B $core_run_file]]
  if {$bit == 0} {
    rewire_d "u_reg_file.core_rdata\[$bit\]\$_DFFE_PP_" AO221x1 core_rdata_$bit C \
      [list A1 $read_orders A2 [invert orders$bit $qn] B1 $access_0f B2 $drop_enable]
  } else {
    rewire_d "u_reg_file.core_rdata\[$bit\]\$_DFFE_PP_" AO21x1 core_rdata_$bit B \
      [list A1 $read_orders A2 [invert orders$bit $qn]]
  }
}
puts "eco1: [llength $added] cells added, [llength $new_flops] of them registers"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each new cell starts at the centre of the placed cells on its nets, new
# cells whose nets hold no placed cell at the centre of their placed
# neighbours. Then the placer legalizes them around every locked old cell.
set placed [dict create]
foreach inst $added {
  dict set placed [$inst getName] 0
  if {[dict exists $anchors [$inst getName]]} {
    $inst setLocation {*}[[dict get $anchors [$inst getName]] getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    if {[dict get $placed [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $before [$neighbour getName]] || [dict get $placed [$neighbour getName]]} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
dict for {name done} $placed {
  if {!$done} {
    error "eco1: $name has no placed neighbour"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set start_places [dict create]
foreach inst $added {
  dict set start_places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moved_most 0
foreach inst $added {
  lassign [dict get $start_places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved_most [expr {max($moved_most, abs($x1 - $x0) + abs($y1 - $y0))}]
}
puts [format "eco1: new cells legalized, largest move %.2f um" [um $moved_most]]

# ---------------------------------------------------------------------------
# Clock, scan enable and chains
# ---------------------------------------------------------------------------
# A new flop takes the clock leaf and scan enable of the nearest old flop on
# the same clock whose leaf has fewer than four new flops, and is stitched
# into the chain just ahead of it. Chain ends stay where they are.
proc clock_of {inst} {
  return [regsub {^clknet_leaf_[0-9]+_} [[[$inst findITerm CLK] getNet] getName] {}]
}
set chain_ends {}
set chains [open $::env(ECO_START_CHAINS)]
foreach line [split [read $chains] \n] {
  if {[regexp {^[0-9]} $line]} {
    lappend chain_ends [lindex [split $line \t] 6] [lindex [split $line \t] 7]
  }
}
close $chains

set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst findITerm SI] ne "NULL"
      && [plain_name $inst] ni $chain_ends} {
    lappend scan_flops $inst
  }
}
set inserted [dict create]
set leaf_load [dict create]
foreach entry $new_flops {
  lassign $entry inst reference
  set family [clock_of $reference]
  lassign [$inst getLocation] x y
  set nearest ""
  set distance 0
  foreach other $scan_flops {
    if {[clock_of $other] ne $family} {
      continue
    }
    set leaf [[pin_net $other CLK] getName]
    if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= 4} {
      continue
    }
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $other
      set distance $d
    }
  }
  [$inst findITerm CLK] connect [pin_net $nearest CLK]
  dict incr leaf_load [[pin_net $nearest CLK] getName]
  [$inst findITerm SE] connect [pin_net $nearest SE]
  set link [pin_net $nearest SI]
  [$nearest findITerm SI] disconnect
  [$inst findITerm SI] connect $link
  [$nearest findITerm SI] connect [pin_net $inst QN]
  dict set inserted [plain_name $inst] [plain_name $nearest]
  puts [format "eco1: %s on %s, ahead of %s (%.1f um)" [plain_name $inst] \
          [[pin_net $nearest CLK] getName] [plain_name $nearest] [um $distance]]
}

# The chain record is traced again from the ports
write_scan_record 8 $build_dir

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# Every net on a pin of a new cell is routed again: the new nets, the next
# states taken through new gates, the clock leaves, scan enables and links
# that gained a pin, and the state and reset nets that gained a load.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach entry $new_flops {
  set nearest [register [dict get $inserted [plain_name [lindex $entry 0]]]]
  dict set touched [[pin_net $nearest SI] getName] [pin_net $nearest SI]
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1: [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  -output_drc $build_dir/eco1_drc.rpt -verbose 1

filler_placement $filler_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Views of the changed block
# ---------------------------------------------------------------------------
# The stage keeps release 1.0's name, so that the views script reads it.
write_layout 15_eco
set antennas [check_antennas -report_file $build_dir/15_eco_antenna.rpt]
puts "eco1: $antennas antenna violations"
extract_stage 15_eco
report_stage 15_eco

# Cells of release 1.0 that changed master or place
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [[$inst getMaster] getName] in $filler_cells} {
    continue
  }
  lassign [dict get $before $name] master place
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$place ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco1: $resized old cells resized, $moved moved"
