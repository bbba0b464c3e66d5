# ===========================================================================
# pdn.tcl    Power grid from M1 rails to the M7 supply pins
# ===========================================================================

source [file dirname [info script]]/settings.tcl
source $flow_dir/helpers.tcl

read_db $build_dir/4_tracks.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# M7 strap positions
# ---------------------------------------------------------------------------
# Of each group of three M7 tracks the first is the top's, so VDD takes the
# second and VSS the third: minimum width at the track pitch keeps both
# clear of the reserved tracks. A strap pair repeats every strap_m7_groups
# groups, and the first pair starts at the first group inside the core.
set m7          [$tech findLayer M7]
set tracks      [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set track_pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set group_pitch [expr {$reserved_period * $track_pitch}]
set strap_pitch [expr {$strap_m7_groups * $group_pitch}]
set core_left   [um [[$block getCoreArea] xMin]]
set core_right  [um [[$block getCoreArea] xMax]]
set first_track [um [lindex $tracks 0]]
set group       [expr {int(ceil(($core_left + $strap_m7_width - $first_track) / $group_pitch))}]
set vdd_track   [expr {$first_track + ($group * $reserved_period + $reserved_phase + 1) * $track_pitch}]
set m7_offset   [expr {$vdd_track - $core_left}]
set m7_pairs    [expr {int(floor(($core_right - $strap_m7_width - $vdd_track - $track_pitch) / $strap_pitch)) + 1}]
puts [format "pdn: M7 strap pitch %.3f um (%d groups of %d tracks), %d pairs, first VDD track at x = %.3f um" \
        $strap_pitch $strap_m7_groups $reserved_period $m7_pairs $vdd_track]

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M7

lassign $rail_m1 width - pitch offset
add_pdn_stripe -grid core -layer M1 -width $width -pitch $pitch -offset $offset -followpins
lassign $rail_m2 width - pitch offset
add_pdn_stripe -grid core -layer M2 -width $width -pitch $pitch -offset $offset -followpins
lassign $strap_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $strap_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -starts_with POWER \
  -spacing [expr {$track_pitch - $strap_m7_width}] -pitch $strap_pitch -offset $m7_offset

# Each coefficient bank draws about 10 mA from 6 x 17 um, so the bank
# column gets an M7 pair every bank_m7_groups groups: a top M8 strap that
# lands between two M6 straps of its net then still feeds the banks through
# many short M7 runs in parallel.
set bank_lefts  {}
set bank_rights {}
foreach inst [find_insts {u_coef_bank[./]u_macro$}] {
  lappend bank_lefts  [um [[$inst getBBox] xMin]]
  lappend bank_rights [um [[$inst getBBox] xMax]]
}
set bank_left  [expr {[tcl::mathfunc::min {*}$bank_lefts] - $macro_halo}]
set bank_right [expr {[tcl::mathfunc::max {*}$bank_rights] + $macro_halo}]
set bank_pitch [expr {$bank_m7_groups * $group_pitch}]
set bank_group [expr {int(ceil(($bank_left - $first_track) / $group_pitch))}]
set bank_track [expr {$first_track + ($bank_group * $reserved_period + $reserved_phase + 1) * $track_pitch}]
set bank_pairs [expr {int(floor(($bank_right - $bank_track - $track_pitch) / $bank_pitch)) + 1}]
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -starts_with POWER \
  -spacing [expr {$track_pitch - $strap_m7_width}] -pitch $bank_pitch \
  -offset [expr {$bank_track - $core_left}] -number_of_straps $bank_pairs
puts [format "pdn: bank column %.3f to %.3f um, %d M7 pairs at %.3f um from x = %.3f um" \
        $bank_left $bank_right $bank_pairs $bank_pitch $bank_track]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays between M6 and M7 stand 34 nm apart, below the 45 nm
# that the deck asks for (V6.S), so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_m6_m7_pitch

# ---------------------------------------------------------------------------
# Memories: M5 straps over the M4 supply pins
# ---------------------------------------------------------------------------
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo {0 0 0 0}
lassign $strap_macro_m5 width spacing pitch offset
add_pdn_stripe -grid memories -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# pdngen keeps more than the rules' spacing from an obstruction and drops
# every M7 strap between two reserved tracks. The reserved-track
# obstructions are lifted while it runs and put back after, and the check
# below holds each M7 supply shape to a block-owned track.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}

pdngen

foreach box $reserved {
  odb::dbObstruction_create $block $m7 {*}$box
}

# ---------------------------------------------------------------------------
# Every M7 supply shape must lie on a track that the block owns
# ---------------------------------------------------------------------------
set misplaced 0
set m7_straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} {
        continue
      }
      incr m7_straps
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      set index  [lsearch -exact -integer $tracks $center]
      if {$index < 0 || $index % $reserved_period == $reserved_phase} {
        incr misplaced
      }
    }
  }
}
puts "pdn: $m7_straps M7 supply shapes, $misplaced off the block's tracks"
if {$misplaced > 0} {
  error "pdn: $misplaced M7 supply shapes are not on block-owned tracks"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/5_pdn.odb
