# ===========================================================================
# pins.tcl    Port sides and stretches from the floorplan
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/2_macros.odb
set block [ord::get_db_block]

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]

set sep {[./]}
set bank_left $core_right
foreach bank [find_insts "^u_lane\\\[\[0-3\]\\\]${sep}u_coef_bank${sep}u_macro$"] {
  set bank_left [expr {min($bank_left, [um [[$bank getBBox] xMin]])}]
}

proc ports {args} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc stretch {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

# ---------------------------------------------------------------------------
# West: received samples at the south strip, transmit samples above them
# and below the delay memory
# ---------------------------------------------------------------------------
set rx_bottom [expr {$core_bottom + $pin_corner_keepout}]
set rx_top    [expr {$rx_bottom + [pin_span [port_count rx_*]]}]
set tx_top    [expr {$rx_top + [pin_span [port_count tx_*]]}]
set_io_pin_constraint -pin_names [ports rx_*] -region [stretch left $rx_bottom $rx_top]
set_io_pin_constraint -pin_names [ports tx_*] -region [stretch left $rx_top $tx_top]

# ---------------------------------------------------------------------------
# East: cancelled samples at the end of the south strip
# ---------------------------------------------------------------------------
set can_bottom [expr {$core_bottom + $pin_corner_keepout}]
set_io_pin_constraint -pin_names [ports can_*] \
  -region [stretch right $can_bottom [expr {$can_bottom + [pin_span [port_count can_*]]}]]

# ---------------------------------------------------------------------------
# North: register port and scan over the western third
# ---------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports reg_* clk_reg rst_reg_n scan_*] \
  -region [stretch top [expr {$core_left + $pin_corner_keepout}] $bank_left]

# ---------------------------------------------------------------------------
# South: core clock and reset
# ---------------------------------------------------------------------------
set_io_pin_constraint -pin_names [ports clk_core rst_core_n] -region bottom:*

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
  -min_distance $pin_spacing -corner_avoidance $pin_corner_keepout

write_db $build_dir/3_pins.odb
