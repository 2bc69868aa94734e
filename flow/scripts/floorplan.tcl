source flow/scripts/tech.tcl
set_thread_count $thread_count

read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $top
read_sdc flow/constraints/func.sdc

# CORE SIZE
# Fixed at RTL freeze: 53% of this core was covered by the frozen netlist's
# cells and macros at its first floorplan, 3:2 and wider than tall.
set core_width 202.932
set core_height 135.540

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# REPORT
set report [open $build_dir/reports/floorplan.txt w]
puts $report [format "standard cells      %10.1f um2" $cell_area]
puts $report [format "macros              %10.1f um2" $macro_area]
puts $report [format "core                %10.3f x %.3f um" $core_width $core_height]
puts $report [format "die                 %10.3f x %.3f um" $die_width $die_height]
puts $report [format "utilization         %10.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts [file_text $build_dir/reports/floorplan.txt]

write_db $build_dir/2_floorplan.odb
