# ===========================================================================
# scan_stitch.tcl    Scan chains by location and the scan enable tree
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/8_1_spares.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_chain_flop $inst]} {
    lappend flops $inst
  } elseif {[is_scan_flop $inst]} {
    incr spare_flops
  }
}
puts "scan_stitch: [llength $flops] scan flops, $spare_flops spare flops left off the chains"

set by_clock [dict create]
foreach flop $flops {
  dict lappend by_clock [clock_port [$flop findITerm CLK]] $flop
}
dict for {clock members} $by_clock {
  puts [format "scan_stitch: %6d flops on %s" [llength $members] [expr {$clock eq {} ? "no clock port" : $clock}]]
}
if {[lsort [dict keys $by_clock]] ne {clk_core clk_reg}} {
  error "scan_stitch: scan flops must be clocked from clk_core and clk_reg alone"
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------
# A flop inside a synchronizer instance is a first stage when no flop of the
# same instance lies in the fan-in of its D input within six cells: the
# reset gating and the buffers of placement may sit between the stages. No
# chain may end on one.
proc fanin_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set found {}
  foreach candidate [$net getITerms] {
    if {![$candidate isOutputSignal]} {
      continue
    }
    set driver [$candidate getInst]
    if {[is_scan_flop $driver]} {
      lappend found $driver
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[fanin_flops $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

proc parent {inst} {
  set name [plain_name $inst]
  return [string range $name 0 [expr {[string last . $name] - 1}]]
}

set first_stage [dict create]
foreach flop $flops {
  set owner [parent $flop]
  if {![regexp $sync_instance [lindex [split $owner .] end]]} {
    continue
  }
  set same 0
  foreach source [fanin_flops [$flop findITerm D] 6] {
    if {[parent $source] eq $owner} {
      set same 1
    }
  }
  if {!$same} {
    dict set first_stage [$flop getName] 1
  }
}
puts "scan_stitch: [dict size $first_stage] synchronizer first stages: [lmap name [dict keys $first_stage] {string map {\\ {}} $name}]"

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# clk_core flops are cut by x into stripes of equal count, one a chain.
# Each chain runs south down the west half of its stripe and back north up
# the east half, snaking in bins of scan_bin_height, so that both its ends
# lie near the scan pins on the north edge.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {members descending} {
  set bin [dbu $::scan_bin_height]
  set rows [dict create]
  foreach inst $members {
    lassign [center $inst] x y
    dict lappend rows [expr {$y / $bin}] [list $x $inst]
  }
  set order {}
  set east 1
  set keys [lsort -integer [dict keys $rows]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc chain_order {members} {
  set sorted {}
  foreach inst $members {
    lappend sorted [list [lindex [center $inst] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set west {}
  set east {}
  foreach item [lrange $sorted 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $sorted $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [snake $west 1] [snake $east 0]]
}

# A chain must not end on a first stage: the last such flops move to the
# chain's middle.
proc clear_end {order} {
  set tail {}
  while {[llength $order] > 1 && [dict exists $::first_stage [[lindex $order end] getName]]} {
    lappend tail [lindex $order end]
    set order [lrange $order 0 end-1]
  }
  set middle [expr {[llength $order] / 2}]
  return [concat [lrange $order 0 [expr {$middle - 1}]] $tail [lrange $order $middle end]]
}

# ---------------------------------------------------------------------------
# Clock gate domains
# ---------------------------------------------------------------------------
# A scan link between flops under different clock gates, or none, sees the
# skew between two branches of the tree, and most such links needed hold
# buffers. The clk_core flops are therefore kept together by the gate that
# clocks them: the domains are ordered west to east by their mean x, and
# the stripes cut from that order, so that a chain changes domain at most
# at a domain boundary.
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [plain_name $driver]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
  return {}
}

set domains [dict create]
foreach flop [dict get $by_clock clk_core] {
  dict lappend domains [clock_gate_of [$flop findITerm CLK]] [list [lindex [center $flop] 0] $flop]
}
set domain_order {}
dict for {gate members} $domains {
  set sum 0.0
  foreach item $members {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  lappend domain_order [list [expr {$sum / [llength $members]}] $gate]
  puts [format "scan_stitch: %6d clk_core flops under %s" [llength $members] \
          [expr {$gate eq {} ? "no clock gate" : $gate}]]
}
set core_flops {}
foreach item [lsort -real -index 0 $domain_order] {
  set gate [lindex $item 1]
  foreach member [lsort -integer -index 0 [dict get $domains $gate]] {
    lappend core_flops [list $gate [lindex $member 1]]
  }
}

# Each domain's part of a chain is ordered on its own, so that the chain
# leaves a domain once
set total [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set from [expr {$chain * $total / $scan_chains_core}]
  set to   [expr {($chain + 1) * $total / $scan_chains_core - 1}]
  set parts [dict create]
  foreach item [lrange $core_flops $from $to] {
    dict lappend parts [lindex $item 0] [lindex $item 1]
  }
  set order {}
  dict for {gate members} $parts {
    lappend order {*}[chain_order $members]
  }
  lappend chains [list $chain clk_core [clear_end $order]]
}
lappend chains [list $scan_chain_reg clk_reg [clear_end [chain_order [dict get $by_clock clk_reg]]]]

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads, with the cells that only drive it
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep $input
    }
  }
}

# Net of a scan port. An output still tied off, or sharing a net with other
# ports, gets a net of its own, and what drove it alone is removed.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
      && [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 0} {
    return $net
  }
  if {$net ne "NULL"} {
    $bterm disconnect
    sweep $net
  }
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_chain"]
  }
  $bterm connect $net
  return $net
}

# A link longer than scan_link_limit gets a buffer beside its source flop,
# so that the long scan wire does not load the flop's functional net.
proc place_beside {inst other} {
  lassign [center $other] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set link_buffers 0
foreach item $chains {
  lassign $item chain clock order
  set previous [port_net "scan_in\[$chain\]"]
  set source {}
  foreach flop $order {
    if {$source ne {}} {
      lassign [center $source] x1 y1
      lassign [center $flop] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) > [dbu $scan_link_limit]} {
        set name "scan_link_${chain}_[incr link_buffers]"
        set buffer [odb::dbInst_create $block [$db findMaster $scan_link_buffer] "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        place_beside $buffer $source
        set previous $net
      }
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    set source $flop
  }

  set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [port_net "scan_out\[$chain\]"]
  place_beside $buffer $source
}
puts "scan_stitch: $link_buffers links longer than $scan_link_limit um buffered"

# Every SDFH passes its stored value on through QN, so each flop inverts
# once; the record counts these and any inverters on the way.
write_scan_record [expr {$scan_chains_core + $scan_chains_reg}] $build_dir

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------
# Loads are cut across the wider side until each group has at most
# scan_enable_fanout; a buffer at each group's centre drives it. The
# buffers' inputs are grouped again, level by level, up to the port. Each
# cut gives either side a whole share of the groups that the loads need,
# so that the groups fill to nearly scan_enable_fanout. Cutting in halves
# left most groups with 12 to 20 loads and about twice the buffers.
proc split_groups {sinks} {
  set count [llength $sinks]
  if {$count <= $::scan_enable_fanout} {
    return [list $sinks]
  }
  set groups [expr {($count + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {$count * ($groups / 2) / $groups}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_groups [lrange $sorted $half end]]]
}

set enable_net [$block findNet scan_en]
if {$enable_net eq "NULL"} {
  set enable_net [port_net scan_en]
}
set sinks {}
foreach iterm [$enable_net getITerms] {
  lassign [center [$iterm getInst]] x y
  lappend sinks [list $iterm $x $y]
  $iterm disconnect
}
foreach flop $flops {
  lassign [center $flop] x y
  lappend sinks [list [$flop findITerm SE] $x $y]
}

set level 0
set buffers 0
while {[llength $sinks] > $scan_enable_fanout} {
  set inputs {}
  set index 0
  foreach group [split_groups $sinks] {
    set name "scan_enable_${level}_${index}"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "${name}_buffer"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      [lindex $sink 0] connect $net
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  puts "scan_stitch: scan enable level $level, $index buffers"
  set sinks $inputs
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
puts "scan_stitch: scan enable tree of $level levels, $buffers buffers, [llength $sinks] loads on the port"

global_connect

write_db $build_dir/9_scan_stitch.odb
