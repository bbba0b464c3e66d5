# ===========================================================================
# picture.tcl    Small PNG of the placed block
# ===========================================================================

source [file dirname [info script]]/settings.tcl

set def   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/10_placed.def"}]
set image [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build_dir/dsic_placed_full.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

# Supply wires would hide the cells, and below about 1100 pixels across the
# viewer leaves the standard cells out
save_image -width 1100 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Pins false} \
  $image
puts "picture: $image"
