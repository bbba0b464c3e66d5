# ===========================================================================
# macros.tcl    Memory placement from the data flow, taps
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/1_floorplan.odb
set block  [ord::get_db_block]

# Every macro pin lies on the west edge of the LEF view: R0 faces west, MY east
proc place_memory {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  puts [format "macros: %-42s %-4s at %8.3f %8.3f" [$inst getName] $orient \
          [um [$box xMin]] [um [$box yMin]]]
}

set core        [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]
set core_top    [um [$core yMax]]
set core_width  [expr {$core_right - $core_left}]

set sep {[./]}
set delay_ram   [find_macro "^u_ref_align${sep}u_delay_ram${sep}u_macro$"]
set capture_ram [find_macro "^u_train_capture${sep}u_capture_ram${sep}u_macro$"]
foreach lane {0 1 2 3} {
  set bank($lane) [find_macro "^u_lane\\\[$lane\\\]${sep}u_coef_bank${sep}u_macro$"]
}
foreach index {0 1 2} {
  set gram_ram($index) [find_macro "^u_gram_engine${sep}u_gram_ram\\\[$index\\\]${sep}u_macro$"]
}

# ---------------------------------------------------------------------------
# Unit areas
# ---------------------------------------------------------------------------
set areas [unit_areas]
proc area_of {units} {
  set sum 0.0
  foreach unit $units {
    if {[dict exists $::areas $unit]} {
      set sum [expr {$sum + [dict get $::areas $unit]}]
    }
  }
  return $sum
}
set training_units {u_train_capture u_gram_engine u_chol_solver}
set realtime_area 0.0
dict for {unit area} $areas {
  if {$unit ni $training_units && $unit ne "u_rx_path"} {
    set realtime_area [expr {$realtime_area + $area}]
  }
}
dict for {unit area} $areas {
  puts [format "macros: unit %-18s %8.1f um2" $unit $area]
}

# ---------------------------------------------------------------------------
# Real-time path: west part and south strip
# ---------------------------------------------------------------------------
# The south strip holds the lane sum and the receive path at the placement
# density. Above it the banks stand in a column up to the north zone, pins
# west, each lane's band one bank pitch tall and level with its bank.
set core_height [expr {$core_top - $core_bottom}]
set strip       [expr {max($south_strip_min, ceil([area_of u_rx_path] / ($core_width * $place_density) / $macro_step) * $macro_step)}]
set bank_y      [expr {ceil(($core_bottom + $strip) / $macro_step) * $macro_step}]
set bank_pitch  [expr {floor(($core_top - $north_zone - $bank_y) / 4 / $macro_step) * $macro_step}]

# The west part ends with the bank column. It holds the rest of the
# real-time path, the delay memory and the banks at the placement density,
# and it is at least as wide as a band's slice columns with a zone west of
# them. That zone holds the delay memory and, around it, the basis
# generator at the placement density over the four bands.
set bank_width  [um [[$bank(0) getMaster] getWidth]]
set bank_height [um [[$bank(0) getMaster] getHeight]]
set delay_width [um [[$delay_ram getMaster] getWidth]]
set west_area   [expr {$realtime_area / $place_density + [inst_area $delay_ram] + 4 * [inst_area $bank(0)]}]
set by_area     [expr {$west_area / ($core_top - $bank_y)}]
set span        0.0
foreach lane {0 1 2 3} {
  set span [expr {max($span, [slice_span $lane])}]
}
set delay_height [um [[$delay_ram getMaster] getHeight]]
set basis_zone  [expr {max($delay_width, ([area_of u_basis_gen] / $place_density + [inst_area $delay_ram]) / (4 * $bank_pitch))}]
set by_slices   [expr {$basis_zone + $span + 2 * $macro_halo + $bank_width}]
set west_end    [expr {$core_left + max($by_area, $by_slices)}]
puts [format "macros: west part %.2f um by area, %.2f um by slices (columns %.2f um, delay memory and basis zone %.2f um)" \
        $by_area $by_slices $span $basis_zone]
set bank_x      [snap [expr {$west_end - $bank_width}] $site_width]
puts [format "macros: south strip %.2f um, bank pitch %.2f um, west part %.2f um wide" \
        $strip $bank_pitch [expr {$west_end - $core_left}]]
if {$bank_pitch < $bank_height + 2 * $macro_halo} {
  error "macros: bank pitch $bank_pitch um leaves no room between the banks"
}
set slot 0
foreach lane $lane_order {
  place_memory $bank($lane) $bank_x [expr {$bank_y + $slot * $bank_pitch}] R0
  incr slot
}

# The delay memory sits at the west edge level with the two lower bands,
# pins east towards the basis generator, which feeds the tap line heads in
# the lowest band. It stays clear of the received and transmit pins below.
set west_pins    [expr {$core_bottom + $pin_corner_keepout + [pin_span [port_count rx_*]] + [pin_span [port_count tx_*]]}]
set delay_y      [expr {max($bank_y + $bank_pitch - $delay_height / 2, $west_pins + $macro_halo)}]
place_memory $delay_ram $core_left [expr {ceil($delay_y / $macro_grid) * $macro_grid}] MY

# ---------------------------------------------------------------------------
# Training path: eastern two thirds
# ---------------------------------------------------------------------------
# Two back-to-back pairs flush with the north edge leave three channels:
#   west    capture memory pins, window capture
#   middle  Gram memories 0 and 1 pins, Gram engine and solver
#   east    Gram memory 2 pins
# Each channel is at least channel_min wide. The west and middle channels
# share the rest in proportion to the cell area of the units they hold.
set ram_width   [um [[$capture_ram getMaster] getWidth]]
set ram_height  [um [[$capture_ram getMaster] getHeight]]
set free_width  [expr {$core_right - $west_end - $macro_halo - 4 * $ram_width - 3 * $channel_min}]
if {$free_width < 0} {
  error "macros: the memory pairs leave no room for the channels"
}
set area_west   [area_of u_train_capture]
set area_middle [area_of {u_gram_engine u_chol_solver}]
set west_share  [expr {$area_west + $area_middle > 0 ? $area_west / ($area_west + $area_middle) : 0.5}]
set channel_west [expr {$channel_min + $free_width * $west_share}]
puts [format "macros: channels hold %.0f um2 west and %.0f um2 middle, west channel %.2f um" \
        $area_west $area_middle $channel_west]

# The pairs stay in the eastern two thirds, which may widen the west channel
set ram_y   [expr {floor(($core_top - $ram_height) / $macro_grid) * $macro_grid}]
set pair_a  [expr {max($west_end + $macro_halo + $channel_west, $core_left + $core_width / 3)}]
set pair_a  [expr {ceil($pair_a / $site_width) * $site_width}]
set pair_b  [snap [expr {$core_right - $channel_min - 2 * $ram_width}] $site_width]
if {$pair_b - $pair_a - 2 * $ram_width < $channel_min} {
  error "macros: the middle channel is narrower than [format %.2f $channel_min] um"
}
place_memory $capture_ram  $pair_a                              $ram_y R0
place_memory $gram_ram(0)  [expr {$pair_a + $ram_width}]        $ram_y MY
place_memory $gram_ram(1)  $pair_b                              $ram_y R0
place_memory $gram_ram(2)  [expr {$pair_b + $ram_width}]        $ram_y MY

# ---------------------------------------------------------------------------
# Rows, end caps and taps
# ---------------------------------------------------------------------------
tapcell -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

write_db $build_dir/2_macros.odb
