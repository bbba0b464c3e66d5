# ===========================================================================
# cts.tcl    Clock trees, memory clocks and repair at SS and FF
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

open_stage $build_dir/10_placed.odb $timing_corners 0
set block [ord::get_db_block]
hold_slices

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every port that switches gets a buffer of its own between it and the
# logic. Ports that already have one keep it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] == 0
        || [$bterm getName] in $::clock_ports} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

if {[llength [unbuffered_ports]] > 0} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer
}

# Ports under case analysis are passed by, so they are buffered one by one
foreach bterm [unbuffered_ports] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
    -buffer_name port_buffer -net_name port_net
}
set left [lmap bterm [unbuffered_ports] {$bterm getName}]
puts "cts: ports without a buffer of their own: [llength $left] ($left)"
detailed_placement

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Memory clock gates beside their pins
# ---------------------------------------------------------------------------
# A clock gate whose output drives one memory clock pin and nothing else is
# that memory's gate. It is moved beside the pin, just outside the keep-out
# on the pin edge, so that the gated net is a short direct wire, and it is
# made strong enough to drive the pin alone.
proc memory_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getITermCount] != 2 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set driver [driver_inst $net]
  if {$driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
    return $driver
  }
  return {}
}

set memory_gates 0
foreach inst [memory_insts] {
  set box [$inst getBBox]
  foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"] {
    set gate [memory_gate [$inst findITerm [get_property $pin name]]]
    if {$gate eq {}} {
      continue
    }
    $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]
    lassign [[$inst findITerm [get_property $pin name]] getAvgXY] - pin_x pin_y
    set width [[$gate getMaster] getWidth]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - [dbu $macro_halo] - $width}]
    } else {
      set x [expr {[$box xMax] + [dbu $macro_halo]}]
    }
    $gate setLocation [dbu [snap [um $x] $site_width]] [dbu [snap [um $pin_y] $row_height]]
    $gate setPlacementStatus PLACED
    incr memory_gates
  }
}
detailed_placement
puts "cts: $memory_gates memory clock gates beside their pins"

# ---------------------------------------------------------------------------
# Memory clocks off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own and
# clock them well ahead of the registers. Their clock pins, or the clock
# inputs of their gates, are taken off before the tree is built and fed
# from the register tree after it.
set memory_clocks {}
foreach inst [memory_insts] {
  foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin name]]
    set gate [memory_gate $iterm]
    if {$gate ne {}} {
      set iterm [$gate findITerm CLK]
    }
    set net [$iterm getNet]
    lappend memory_clocks [list $inst $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clocks] memory clocks taken off the tree"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options
report_cts -out_file $build_dir/cts_tree.rpt

# Spare flops are held from here on, like the other spares
set held 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "cts: $held spare flops held"

# ---------------------------------------------------------------------------
# Memory clocks on the register tree
# ---------------------------------------------------------------------------
# Each memory, or the gates in front of it, is fed in parallel with the
# parent of the leaf buffer of its own clock's tree that stands nearest to
# its clock pins, so that its pin load stays off the registers' nets. Fed
# one level above the registers around it, the memory is clocked about one
# stage ahead of its writers and the 50 ps hold of its inputs needs fewer
# buffers. A leaf further than
# memory_clock_reach is tapped one more level higher where the tree has one,
# and a second buffer beside the pins drives them, so that the long wire
# carries no pin load.
proc tree_leaf_buffers {root_name} {
  set leaves {}
  set nets [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_repeater $inst]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        foreach load [$out getITerms] {
          if {[is_scan_flop [$load getInst]]} {
            lappend leaves $inst
            break
          }
        }
        lappend next $out
      }
    }
    set nets $next
  }
  return $leaves
}

proc add_clock_buffer {name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::memory_clock_buffer] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu [snap [um $x] $::site_width]] [dbu [snap [um $y] $::row_height]]
  $buffer setPlacementStatus PLACED
  return $net
}

set memory_pins [dict create]
set memory_root [dict create]
set memory_feeds {}
foreach entry $memory_clocks {
  lassign $entry inst iterm root
  dict lappend memory_pins [$inst getName] $iterm
  dict set memory_root [$inst getName] $root
}
foreach name [dict keys $memory_pins] {
  set inst [$block findInst $name]
  set iterms [dict get $memory_pins $name]
  set root [dict get $memory_root $name]
  lassign [[lindex $iterms 0] getAvgXY] - pin_x pin_y

  set nearest {}
  set best 1e30
  foreach leaf [tree_leaf_buffers $root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq {}} {
    error "cts: no leaf buffer under $root for $name"
  }

  set label clkmem_[string map {\\ {} [ _ ] _ . _} $name]
  set gated [expr {[[[lindex $iterms 0] getInst] getName] ne $name}]
  set lift [expr {$gated ? $memory_gate_lift : $memory_clock_lift}]
  set tap [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $lift} {incr level} {
    set parent [driver_inst $tap]
    if {$parent eq {} || ![is_repeater $parent]} {
      break
    }
    set tap [[$parent findITerm A] getNet]
  }
  lassign [$nearest getLocation] leaf_x leaf_y
  set stages 1
  if {[um $best] > $memory_clock_reach && [driver_inst $tap] ne {} && [is_repeater [driver_inst $tap]]} {
    set tap [[[driver_inst $tap] findITerm A] getNet]
    set tap [add_clock_buffer ${label}_0 $tap [expr {($leaf_x + $pin_x) / 2}] [expr {($leaf_y + $pin_y) / 2}]]
    set stages 2
  }
  set net [add_clock_buffer $label $tap $pin_x $pin_y]
  foreach iterm $iterms {
    $iterm connect $net
  }
  set first [$block findInst [expr {$stages == 2 ? "${label}_0" : $label}]]
  lappend memory_feeds $name [$first findITerm A]
  puts [format "cts: %s%s on the tree of %s beside %s, %.1f um from its pins, %d levels up, %d buffers" \
          [plain_name $inst] [expr {$gated ? " (its gates)" : ""}] $root [plain_name $nearest] [um $best] \
          $lift $stages]
}
detailed_placement

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# The chains were stitched by place before the tree was built, so most links
# join flops on different leaf buffers and see the skew between branches.
# Each chain keeps its flops, its clock gate groups and its last flop, and
# is ordered again so that the flops of one leaf buffer follow one another,
# each leaf and each flop in it taken nearest first. The record of
# lengths and inversions from legalization stays the one that the scan
# check reads, so the new chains are traced and held to it.
proc leaf_and_gate {flop} {
  set net [[$flop findITerm CLK] getNet]
  set leaf [driver_inst $net]
  set gate {}
  set inst $leaf
  while {$inst ne {} && [is_repeater $inst]} {
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  if {$inst ne {} && [string match ICG* [[$inst getMaster] getName]]} {
    set gate [$inst getName]
  }
  return [list [expr {$leaf eq {} ? {} : [$leaf getName]}] $gate]
}

# Removes repeaters that drive nothing, back along their inputs
proc sweep_repeaters {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq {} || ![is_repeater $driver]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [sweep_repeaters $input]}]
}

# Leaf and flop nearest to a point, from a dict of leaves of flops of places
proc nearest_flop {leaves x y} {
  set best {}
  set least 1e30
  dict for {leaf flops} $leaves {
    dict for {flop place} $flops {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $least} {
        set least $distance
        set best [list $leaf $flop]
      }
    }
  }
  return $best
}

proc connect_held {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $held
}

proc disconnect_held {iterm} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $held
}

set chain_count [expr {$scan_chains_core + $scan_chains_reg}]
set removed 0
set link_buffers 0
set leaf_changes_before 0
set leaf_changes_after 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set old_order {}
  while {1} {
    set stop [next_in_chain $net $port]
    if {$stop eq {}} {
      error "cts: scan chain $chain breaks after [llength $old_order] flops"
    }
    set inst [lindex $stop 0]
    if {$inst eq $port} {
      break
    }
    lappend old_order $inst
    set net [[$inst findITerm QN] getNet]
  }

  # Walk of each group: from the end of the chain so far to the nearest
  # leaf, through all its flops nearest first, and on to the next leaf
  set last [lindex $old_order end]
  set parts [dict create]
  set previous_leaf {}
  foreach flop [lrange $old_order 0 end-1] {
    lassign [leaf_and_gate $flop] leaf gate
    lassign [$flop getLocation] x y
    dict set parts $gate $leaf $flop [list $x $y]
    if {$leaf ne $previous_leaf} {
      incr leaf_changes_before
    }
    set previous_leaf $leaf
  }
  lassign [[lindex $old_order 0] getLocation] at_x at_y
  set new_order {}
  dict for {gate leaves} $parts {
    while {[dict size $leaves] > 0} {
      lassign [nearest_flop $leaves $at_x $at_y] leaf
      set flops [dict get $leaves $leaf]
      dict unset leaves $leaf
      while {[dict size $flops] > 0} {
        lassign [nearest_flop [dict create $leaf $flops] $at_x $at_y] - flop
        lassign [dict get $flops $flop] at_x at_y
        dict unset flops $flop
        lappend new_order $flop
      }
    }
  }
  lappend new_order $last

  # Links undone, and what only drove them removed
  set head [[[lindex $old_order 0] findITerm SI] getNet]
  set stale {}
  foreach flop $old_order {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne $head} {
      lappend stale [[$iterm getNet] getName]
    }
    disconnect_held $iterm
  }
  foreach name [lsort -unique $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [sweep_repeaters $net]
    }
  }

  # Links in the new order
  set previous $head
  set source {}
  set previous_leaf {}
  foreach flop $new_order {
    if {$source ne {}} {
      set previous [[$source findITerm QN] getNet]
      lassign [$source getLocation] x1 y1
      lassign [$flop getLocation] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) > [dbu $scan_link_limit]} {
        set name "scan_leaf_link_${chain}_[incr link_buffers]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_link_buffer] "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x1 $y1
        $buffer setPlacementStatus PLACED
        set previous $net
      }
    }
    connect_held [$flop findITerm SI] $previous
    set leaf [lindex [leaf_and_gate $flop] 0]
    if {$leaf ne $previous_leaf} {
      incr leaf_changes_after
    }
    set previous_leaf $leaf
    set source $flop
  }
}
puts "cts: scan links change leaf $leaf_changes_before times before and $leaf_changes_after after, $removed repeaters removed, $link_buffers links buffered"

# The new chains against the record of legalization
file mkdir $build_dir/scan_by_leaf
set chain_records [dict create]
write_scan_record $chain_count $build_dir/scan_by_leaf
foreach file [list $build_dir/scan_chains.tsv $build_dir/scan_by_leaf/scan_chains.tsv] {
  set records [open $file]
  foreach line [split [read $records] \n] {
    if {[regexp {^(\d+)\t\S+\t(\d+)\t(\d+)\t} $line -> chain length inversions]} {
      dict lappend chain_records $chain [list $length [expr {$inversions % 2}]]
    }
  }
  close $records
}
dict for {chain pair} $chain_records {
  if {[llength $pair] != 2 || [lindex $pair 0] ne [lindex $pair 1]} {
    error "cts: chain $chain differs from its record in length or parity: $pair"
  }
}

# ---------------------------------------------------------------------------
# Memory clock lead
# ---------------------------------------------------------------------------
# Each memory must be clocked at least memory_clock_lead ahead of the mean
# arrival of the registers that write it at SS, as one tree level gives.
# Where the branch that feeds it is later, as a gate's own delay or a deep
# gated tree can make it, the feed moves up one tree level at a time.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
foreach {name feed} $memory_feeds {
  set inst [$block findInst $name]
  set inputs {}
  set clock_pin {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [get_pins [pin_name $iterm] -filter "is_clock==1"]] > 0} {
      set clock_pin [pin_name $iterm]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  set writers [register_cone $inputs back]
  if {[llength $writers] == 0 || $clock_pin eq {}} {
    continue
  }
  set sum 0.0
  foreach writer $writers {
    set sum [expr {$sum + [rise_arrival [plain_name $writer]/CLK]}]
  }
  set writer_mean [expr {$sum / [llength $writers]}]
  set raised 0
  while {1} {
    set lead [expr {$writer_mean - [rise_arrival $clock_pin]}]
    set parent [driver_inst [$feed getNet]]
    if {$lead >= $memory_clock_lead || $parent eq {} || ![is_repeater $parent]} {
      break
    }
    set up [[$parent findITerm A] getNet]
    $feed disconnect
    $feed connect $up
    incr raised
    estimate_parasitics -placement
  }
  puts [format "cts: %s clocked %.1f ps ahead of its %d writers at SS, fed %d levels higher" \
          [plain_name $inst] $lead [llength $writers] $raised]
}

# ---------------------------------------------------------------------------
# Delay at the clk_reg root
# ---------------------------------------------------------------------------
# In shift and capture the bridge's crossing paths are timed for hold
# between the two clocks, and clk_reg's tree is far shorter than clk_core's.
# Buffers between the clk_reg pin and its tree root are added one at a time
# until its mean arrival at FF is within half a stage of clk_core's, so that
# those paths need no hold buffers.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set reg_root_net [[$block findBTerm clk_reg] getNet]
set reg_root_loads {}
foreach iterm [$reg_root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend reg_root_loads $iterm
  }
}
if {[llength $reg_root_loads] != 1 || ![is_repeater [[lindex $reg_root_loads 0] getInst]]} {
  error "cts: clk_reg must drive one root buffer, not [llength $reg_root_loads] loads"
}
set reg_root [[lindex $reg_root_loads 0] getInst]
lassign [$reg_root getLocation] root_x root_y

set gap [expr {[mean_clock_arrival clk_core ff] - [mean_clock_arrival clk_reg ff]}]
set stage_delay 0.0
set stages 0
puts [format "cts: clk_reg %.1f ps ahead of clk_core at FF" $gap]
while {$gap > $stage_delay / 2 && $stages < $clock_reg_stage_limit} {
  set root_input [$reg_root findITerm A]
  set name clkreg_delay_[incr stages]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $clock_reg_delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$stage findITerm A] connect [$root_input getNet]
  $root_input disconnect
  [$stage findITerm Y] connect $net
  $root_input connect $net
  $stage setLocation [expr {$root_x - $stages * [dbu 1.0]}] $root_y
  $stage setPlacementStatus PLACED

  estimate_parasitics -placement
  set before $gap
  set gap [expr {[mean_clock_arrival clk_core ff] - [mean_clock_arrival clk_reg ff]}]
  set stage_delay [expr {$before - $gap}]
  puts [format "cts: %d delay stages at the clk_reg root, %.1f ps ahead at FF" $stages $gap]
}
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------
# Port budgets follow the tree, so the mode file is read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
flow_constraints
estimate_parasitics -placement
report_stage cts_built

repair_design
repair_timing -setup -setup_margin $setup_margin
restore_slices
repair_timing -hold -hold_margin $hold_margin
restore_slices
check_placement
estimate_parasitics -placement
report_stage cts

write_db $build_dir/11_cts.odb
