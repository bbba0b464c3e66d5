# ===========================================================================
# view_sdc.tcl    Constraints of one SDC as the timer takes them
# ===========================================================================

# Reads the netlist (VIEW_NETLIST) with the SS Liberty of the flow settings
# and the constraints of VIEW_SDC, and writes one line per constraint and
# object to VIEW_KEYS. With VIEW_FRESH set, nothing under /opt/signoff may
# be read.

namespace eval ::view {
  variable keys {}
  variable refused {}
}

proc ::view::names {objects} {
  set found {}
  foreach object [concat {*}$objects] {
    if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
      set name $object
    }
    lappend found $name
  }
  return [lsort $found]
}

proc ::view::number {value} {
  return [format %.4f $value]
}

proc ::view::add {args} {
  lappend ::view::keys [join $args \t]
}

# Flags, keyed options and the rest of a command's arguments
proc ::view::parse {arguments flag_names key_names} {
  set flags {}
  set options [dict create]
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $key_names} {
      incr index
      dict lappend options $word [lindex $arguments $index]
    } elseif {$word in $flag_names} {
      lappend flags $word
    } else {
      lappend rest $word
    }
  }
  return [list $flags $options $rest]
}

proc ::view::sides {flags first second} {
  set chosen {}
  foreach flag [list $first $second] {
    if {"-$flag" in $flags} {
      lappend chosen $flag
    }
  }
  return [expr {$chosen eq {} ? [list $first $second] : $chosen}]
}

proc ::view::option {options name} {
  return [expr {[dict exists $options $name] ? [names [dict get $options $name]] : "*"}]
}

# ---------------------------------------------------------------------------
# Recorders
# ---------------------------------------------------------------------------
proc ::view::create_clock {arguments} {
  lassign [parse $arguments {-add} {-name -period -waveform -comment}] flags options rest
  set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] : [names $rest]}]
  set period [lindex [dict get $options -period] 0]
  set waveform [list 0 [expr {$period / 2.0}]]
  if {[dict exists $options -waveform]} {
    set waveform [lindex [dict get $options -waveform] 0]
  }
  add clock $name [number $period] [lmap value $waveform {number $value}] [names $rest]
}

proc ::view::set_propagated_clock {arguments} {
  foreach name [names $arguments] {
    add propagated $name
  }
}

proc ::view::set_clock_uncertainty {arguments} {
  lassign [parse $arguments {-setup -hold -rise -fall} \
                            {-from -to -rise_from -fall_from -rise_to -fall_to}] flags options rest
  foreach side [sides $flags setup hold] {
    foreach name [names [lrange $rest 1 end]] {
      add uncertainty $side [number [lindex $rest 0]] $name
    }
  }
}

proc ::view::set_case_analysis {arguments} {
  foreach name [names [lrange $arguments 1 end]] {
    add case $name [lindex $arguments 0]
  }
}

proc ::view::port_delay {kind arguments} {
  lassign [parse $arguments {-max -min -rise -fall -add_delay -clock_fall -network_latency_included
                             -source_latency_included} {-clock -reference_pin}] flags options rest
  set clock [option $options -clock]
  set reference [expr {[dict exists $options -reference_pin] ? "reference" : "clock"}]
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  foreach name [names [lrange $rest 1 end]] {
    foreach side [sides $flags max min] {
      foreach transition [sides $flags rise fall] {
        add $kind $name $clock $edge $reference $side $transition [number [lindex $rest 0]]
      }
    }
    if {$reference eq "reference"} {
      add reference_pin $kind $name [lindex [names [dict get $options -reference_pin]] 0]
    }
  }
}

proc ::view::exception {kind arguments} {
  lassign [parse $arguments {-setup -hold -rise -fall -ignore_clock_latency -start -end -reset_path} \
                            {-from -to -through -rise_from -fall_from -rise_to -fall_to -comment}] flags options rest
  set value [expr {$kind eq "set_false_path" ? "-" : [number [lindex $rest end]]}]
  if {$kind eq "set_multicycle_path"} {
    set value [lindex $rest end]
  }
  set latency [expr {"-ignore_clock_latency" in $flags ? "ignore_latency" : "latency"}]
  set through [option $options -through]
  foreach side [sides $flags setup hold] {
    foreach from [option $options -from] {
      foreach to [option $options -to] {
        add exception $kind $side $from $to $through $latency $value
      }
    }
  }
}

proc ::view::set_timing_derate {arguments} {
  lassign [parse $arguments {-early -late -rise -fall -clock -data -cell_delay -cell_check -net_delay} {}] \
    flags options rest
  set types {}
  foreach type {cell_delay cell_check net_delay} {
    if {"-$type" in $flags} {
      lappend types $type
    }
  }
  if {$types eq {}} {
    set types {cell_delay net_delay}
  }
  set objects [expr {[llength $rest] > 1 ? [names [lrange $rest 1 end]] : "design"}]
  foreach side [sides $flags early late] {
    foreach type $types {
      foreach name $objects {
        add derate $side $type [number [lindex $rest 0]] $name
      }
    }
  }
}

proc ::view::set_load {arguments} {
  lassign [parse $arguments {-pin_load -wire_load -subtract_pin_load -max -min -rise -fall} {-corner}] flags options rest
  foreach name [names [lrange $rest 1 end]] {
    add load $name [number [lindex $rest 0]]
  }
}

proc ::view::set_driving_cell {arguments} {
  lassign [parse $arguments {-rise -fall -max -min -dont_scale -no_design_rule} \
                            {-lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall}] \
    flags options rest
  foreach name [names $rest] {
    add driver $name [lindex [dict get $options -lib_cell] 0] [lindex [dict get $options -pin] 0]
  }
}

set recorded {create_clock set_propagated_clock set_clock_uncertainty set_case_analysis set_input_delay
              set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
              set_timing_derate set_load set_driving_cell}
foreach command $recorded {
  rename ::$command ::view::sta_$command
  switch $command {
    set_input_delay       { set recorder [list ::view::port_delay input] }
    set_output_delay      { set recorder [list ::view::port_delay output] }
    set_false_path        -
    set_max_delay         -
    set_min_delay         -
    set_multicycle_path   { set recorder [list ::view::exception $command] }
    default               { set recorder ::view::$command }
  }
  proc ::$command {args} [string map [list RECORDER $recorder COMMAND $command] {
    RECORDER $args
    tailcall ::view::sta_COMMAND {*}$args
  }]
}

# ---------------------------------------------------------------------------
# Session
# ---------------------------------------------------------------------------
# A fresh session refuses the sign-off helper, as a top without the
# sign-off command installed would.
if {[info exists ::env(VIEW_FRESH)]} {
  rename ::source ::view::tcl_source
  proc ::source {args} {
    if {[string match */opt/signoff* [file normalize [lindex $args end]]]} {
      lappend ::view::refused [lindex $args end]
      error "view_sdc: [lindex $args end] may not be read in a fresh session"
    }
    uplevel 1 [list ::view::tcl_source {*}$args]
  }
}

source [file dirname [info script]]/../flow/settings.tcl
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design [expr {[info exists ::env(VIEW_TOP)] ? $::env(VIEW_TOP) : "dsic"}]
set ::clock_tree_built 1
puts "view_sdc: reading $::env(VIEW_SDC)"
if {[info exists ::env(VIEW_FRESH)]} {
  # A read that stops is reported with what it took so far
  if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
    puts "Error: view_sdc: $message"
  }
} else {
  read_sdc $::env(VIEW_SDC)
}

set file [open $::env(VIEW_KEYS) w]
puts $file "# [llength $::view::keys] constraints of $::env(VIEW_SDC)"
puts $file [join [lsort -unique $::view::keys] \n]
close $file
puts "view_sdc: [llength $::view::keys] constraints read, [llength [lsort -unique $::view::keys]] distinct"
if {[info exists ::env(VIEW_FRESH)]} {
  set helpers [concat [info procs ::at_mean_arrival] [info procs ::mean_clock_arrival]]
  puts "view_sdc: helper procedures defined: [llength $helpers], refused reads: [llength $::view::refused]"
}
