# ===========================================================================
# scan_swap.tcl    Every flop replaced by its scan twin
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/5_pdn.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# The twin keeps the flop's name and its CLK, D and output nets. SE and SI
# stay open until the chains are stitched after the first placement.
# A twin has only QN: where the flop had Q, an inverter behind QN drives
# the old Q net, so that the function and the stored value are unchanged.
set swapped   [dict create]
set inverters 0
set missing   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(D[A-Z]+x\d+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![string match DFF* $base] && ![string match DHL* $base] && ![string match DLL* $base]} {
    continue
  }
  if {![dict exists $scan_twin $base]} {
    lappend missing "[plain_name $inst] ($base)"
    continue
  }

  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin $base]_$suffix]
  $inst rename "${name}_unswapped"
  set scan_flop [odb::dbInst_create $block $twin $name]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm isSpecial] || $pin in {VDD VSS}} {
      continue
    }
    if {$pin eq "Q"} {
      set inverter [odb::dbInst_create $block \
                      [$db findMaster [string map [list _ASAP7_75t_R _$suffix] $scan_inverter]] \
                      "${name}_q_inverter"]
      set state [odb::dbNet_create $block "${name}_qn"]
      [$scan_flop findITerm QN] connect $state
      [$inverter findITerm A] connect $state
      [$inverter findITerm Y] connect $net
      incr inverters
    } else {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  dict incr swapped "$base -> [$twin getName]"
}

if {[llength $missing] > 0} {
  error "scan_swap: [llength $missing] sequential cells have no scan twin: [lrange $missing 0 9]"
}

global_connect

set total 0
dict for {pair count} $swapped {
  puts [format "scan_swap: %6d  %s" $count $pair]
  incr total $count
}
puts "scan_swap: $total flops swapped, $inverters output inverters added"

write_db $build_dir/6_scan_swap.odb
write_def $build_dir/6_scan_swap.def
