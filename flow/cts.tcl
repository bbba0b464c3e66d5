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

# ---------------------------------------------------------------------------
# Memory clock pins off the tree
# ---------------------------------------------------------------------------
# The tree builder would put the memories on a macro tree of their own and
# clock them well ahead of the registers. Their clock pins are taken off
# before the tree is built and fed from the register tree after it.
set memory_clocks {}
foreach inst [memory_insts] {
  foreach pin [get_pins -of_objects [get_cells [plain_name $inst]] -filter "is_clock==1"] {
    set iterm [$inst findITerm [get_property $pin name]]
    set net [$iterm getNet]
    lappend memory_clocks [list $inst $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off the tree"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options
report_cts -out_file $build_dir/cts_tree.rpt

# ---------------------------------------------------------------------------
# Memory clocks on the register tree
# ---------------------------------------------------------------------------
# Each memory is fed in parallel with the parent of the leaf buffer of its
# own clock's tree that stands nearest to its clock pins, so that its pin
# load stays off the registers' nets. Fed one level above the registers
# around it, the memory is clocked about one stage ahead of its writers and
# the 50 ps hold of its inputs needs fewer buffers. A leaf further than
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

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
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
  set tap [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $memory_clock_lift} {incr level} {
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
  puts [format "cts: %s on the tree of %s beside %s, %.1f um from its pins, %d buffers" \
          [plain_name $inst] $root [plain_name $nearest] [um $best] $stages]
}
detailed_placement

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
