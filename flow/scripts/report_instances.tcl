source flow/scripts/tech.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# KINDS
# By the names that each stage gives the cells it adds. Everything else came
# from synthesis, with the scan flops and the scan port cells.
set kinds {
    fill       {FILLER* DECAP*}
    spare      {spare_*}
    tap        {TAP_* PHY_EDGE_ROW*}
    clock      {clkbuf* clkload* delaybuf* clock_pad_* clock_split_* window_clock_root window_macro_clock* south_macro_clock*}
    scan_delay {scan_hold_* route_hold_* eco_hold_*}
    hold_delay {hold*}
    repair     {place* input* output* wire* load_slew* rebuffer* split* clone* enable_split_*}
}
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind logic
    if {[[$inst getMaster] isBlock]} {
        set kind macro
    } else {
        foreach {candidate patterns} $kinds {
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set kind $candidate
                    break
                }
            }
            if {$kind ne "logic"} break
        }
    }
    dict incr counts $kind
}

# REPORT
set report [open $build_dir/reports/instances_$stage.txt w]
set total 0
foreach kind {logic clock scan_delay hold_delay repair spare tap macro} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    puts $report [format "%-12s %7d" $kind $count]
    incr total $count
}
puts $report [format "%-12s %7d" total $total]
puts $report [format "%-12s %7d  (not in the total)" fill [expr {[dict exists $counts fill] ? [dict get $counts fill] : 0}]]
close $report
puts [file_text $build_dir/reports/instances_$stage.txt]
