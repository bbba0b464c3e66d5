# ===========================================================================
# clock_report.tcl    Memory clocks, clock gates and port registers
# ===========================================================================

source [file dirname [info script]]/backend_settings.tcl

# One corner a session, so that each arrival is that corner's alone
set corner  $::env(CLOCK_REPORT_CORNER)
set stage   [expr {[info exists ::env(CLOCK_REPORT_STAGE)] ? $::env(CLOCK_REPORT_STAGE) : "15_eco"}]
open_stage $build_dir/$stage.odb [list $corner] 1
read_spef $build_dir/$stage.spef
set block [ord::get_db_block]
set out [open $build_dir/${stage}_clocks_$corner.txt w]
puts $out "# written by flow/[file tail [info script]] from $stage at [string toupper $corner], times in ps"

proc spread {values} {
  if {[llength $values] == 0} {
    return {0 - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [llength $values] [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc clock_arrivals {insts} {
  set times {}
  foreach inst $insts {
    lappend times [rise_arrival [plain_name $inst]/CLK]
  }
  return $times
}

# ---------------------------------------------------------------------------
# Memory clocks against their writers and readers
# ---------------------------------------------------------------------------
# Hold buffers on a memory input are counted back from the pin through
# repeaters.
puts $out "\nmemory clock pins: arrival, writers and readers (count, mean, least, most), hold buffers and worst hold slack of the inputs"
puts $out [format "%-44s %-6s %7s  %-28s %-28s %8s %8s %6s %8s" \
             memory pin arrival writers readers "mem-wr" "rd-mem" hold "hold_ps"]
set hold_total 0
foreach inst [memory_insts] {
  set inputs {}
  set outputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set name [pin_name $iterm]
    if {[llength [get_pins $name -filter "is_clock==1"]] > 0} {
      lappend clocks $iterm
    } elseif {[is_signal $iterm] && [$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[is_signal $iterm] && [$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  lassign [spread [clock_arrivals [register_cone $inputs back]]] writers writer_mean writer_least writer_most
  lassign [spread [clock_arrivals [register_cone $outputs forward]]] readers reader_mean reader_least reader_most

  set buffers [dict create]
  set worst 1e30
  foreach iterm $inputs {
    set worst [expr {min($worst, [get_property [get_pins [pin_name $iterm]] slack_min])}]
    set net [$iterm getNet]
    while {[set driver [driver_of $net]] ne {} && [is_repeater [$driver getInst]]} {
      set repeater [$driver getInst]
      if {[regexp {^hold\d+$} [$repeater getName]]} {
        dict set buffers [$repeater getName] 1
      }
      set net [[$repeater findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  incr hold_total [dict size $buffers]

  foreach clock $clocks {
    set at [rise_arrival [pin_name $clock]]
    puts $out [format "%-44s %-6s %7.1f  %4d %6.1f %6.1f %6.1f   %4d %6.1f %6.1f %6.1f   %8.1f %8.1f %6d %8.1f" \
                 [plain_name $inst] [[$clock getMTerm] getName] $at \
                 $writers $writer_mean $writer_least $writer_most $readers $reader_mean $reader_least $reader_most \
                 [expr {$at - $writer_mean}] [expr {$reader_mean - $at}] [dict size $buffers] $worst]
  }
}
puts $out "hold buffers on memory inputs: $hold_total"

# ---------------------------------------------------------------------------
# Clock gates
# ---------------------------------------------------------------------------
# Enable slack at this corner, clock arrival, the registers and memories
# under each gate, the repeaters of its tree and the worst clock-pin slew
# below it
puts $out "\nclock gates: enable setup and hold slack, clock arrival, sinks, tree buffers, worst sink slew"
puts $out [format "%-52s %9s %9s %8s %6s %6s %6s %8s" gate setup_ps hold_ps clk_ps sinks memory buffers slew_ps]
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  set name [plain_name $inst]
  set enable [get_pins $name/ENA]
  set sinks 0
  set memories 0
  set buffers 0
  set slew 0.0
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set sink [$load getInst]
        if {[is_repeater $sink]} {
          incr buffers
          lappend next [[$sink findITerm Y] getNet]
          continue
        }
        if {[[$sink getMaster] isBlock]} {
          incr memories
        } else {
          incr sinks
        }
        set slew [expr {max($slew, [get_property [get_pins [pin_name $load]] slew_max])}]
      }
    }
    set nets $next
  }
  puts $out [format "%-52s %9.1f %9.1f %8.1f %6d %6d %6d %8.1f" $name \
               [get_property $enable slack_max] [get_property $enable slack_min] [rise_arrival $name/CLK] \
               $sinks $memories $buffers $slew]
}

# ---------------------------------------------------------------------------
# Clock pins and port registers
# ---------------------------------------------------------------------------
# Every register clock pin against the mean of its clock, and the registers
# that take a data input port or drive a data output port through logic.
# Clocks, resets and the scan ports are left out.
set by_clock [dict create]
set slew_worst 0.0
set slew_pin {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [is_spare $inst]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  set pin [plain_name $inst]/CLK
  dict set by_clock $clock [$inst getName] [rise_arrival $pin]
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin $pin
  }
}
puts $out [format "\nworst register clock-pin slew %.1f ps at %s" $slew_worst $slew_pin]

set port_regs [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk_|rst_|scan_)} [$bterm getName]]} {
    continue
  }
  set iterms {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      lappend iterms $iterm
    }
    set cone [register_cone $iterms forward]
  } else {
    set driver [driver_of $net]
    if {$driver eq {}} {
      continue
    }
    set cone [register_cone [list $driver] back]
  }
  foreach inst $cone {
    dict set port_regs [$inst getName] 1
  }
}
puts $out "port registers against the mean arrival of their clock"
puts $out [format "%-10s %8s %8s %8s %8s %10s" clock registers mean_ps port_regs worst_ps "limit_ps"]
dict for {clock times} $by_clock {
  set mean [lindex [spread [dict values $times]] 1]
  set worst 0.0
  set count 0
  dict for {name time} $times {
    if {[dict exists $port_regs $name]} {
      incr count
      set worst [expr {max($worst, abs($time - $mean))}]
    }
  }
  set limit [expr {0.05 * [get_property [get_clocks $clock] period]}]
  puts $out [format "%-10s %8d %8.1f %8d %8.1f %10.1f" $clock [dict size $times] $mean $count $worst $limit]
}
close $out
puts "clock_report: $build_dir/${stage}_clocks_$corner.txt"
