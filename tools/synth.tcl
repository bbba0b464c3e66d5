# ===========================================================================
# synth.tcl    Synthesis of dsic with gatesyn
# ===========================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

set start_time [clock seconds]

lassign $argv out_dir sdc_file
set sources  [lrange $argv 2 end]
set threads  [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
file mkdir $out_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set macros       {fakeram7_256x32 fakeregfile_32x46 fakeram_256x128}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Slow corner, LVT first, since the first library sets the units (ps, fF).
# The memories' Liberty is in ns and pF, so it comes last.
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                   OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# ---------------------------------------------------------------------------
# Cells barred
# ---------------------------------------------------------------------------
# Weak cells as in the platform, scan flops (swapped in after the
# floorplan) and the flops that have no scan twin. Flops are LVT only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Every register of the RTL keeps its name and its polarity, constant and
# equal ones too, so that sign-off and the equivalence checker pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_rtl -top dsic {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates that the RTL instantiates stay, always-enabled ones too.
set clock_gates [get_cells -quiet *u_icg]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The longest search on the sized cells. Against the default effort it gave
# 2.4% fewer cells and 1.4% less area on revision 2's RTL, for about five
# times the run time, which is still under two minutes.
synthesize -effort max -stages $out_dir/stages

report_results
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 5 > $out_dir/timing.txt
write_register_record $out_dir/registers.txt

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 inverters 0 slvt 0 lvt 0 rvt 0 macros 0]
set cell_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match fake* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property [get_lib_cells -of_objects $cell] area]}]
    switch -glob $master {
        *_SL    { dict incr counts slvt }
        *_L     { dict incr counts lvt }
        *_R     { dict incr counts rvt }
    }
    switch -glob $master {
        DFF* - SDF* { dict incr counts flops }
        ICG*        { dict incr counts clock_gates }
        BUF* - HB*  { dict incr counts buffers }
        INV*        { dict incr counts inverters }
    }
}
set slvt_pct [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]

set figures [open $out_dir/figures.txt w]
dict for {name value} $counts {
    puts $figures [format "%-18s %d" $name $value]
}
puts $figures [format "%-18s %.1f" cell_area_um2 $cell_area]
puts $figures [format "%-18s %.1f" slvt_pct $slvt_pct]
puts $figures [format "%-18s %.1f" worst_slack_ps [worst_slack -max]]
puts $figures [format "%-18s %d" runtime_s [expr {[clock seconds] - $start_time}]]
close $figures

# SLVT is at most 28% of the standard cells, so no netlist is written above
# that. SLVT_MAX_PCT can only tighten the bound.
set slvt_max 28.0
if {[info exists ::env(SLVT_MAX_PCT)]} {
    set slvt_max [expr {min($slvt_max, $::env(SLVT_MAX_PCT))}]
}
if {$slvt_pct > $slvt_max} {
    error [format "SLVT cells are %.1f%% of the standard cells, above %.1f%%" $slvt_pct $slvt_max]
}

write_netlist $out_dir/dsic.v
