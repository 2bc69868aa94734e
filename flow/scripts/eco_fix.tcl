source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/scan_hold.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/eco_trim.tcl
source flow/scripts/eco_common.tcl
set_thread_count $thread_count
read_libraries {ss ff}
read_db $build_dir/15_eco.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]

# LAST ECO
# The ECO stage routes every signal net again after each round, so its last
# repair is judged on wires that the last routing then replaces. Trial b13
# (the ECO stage of commit 1224d85 on run r02's routed block) ended at +10.7
# ps of setup on the stage's own extraction, and sign-off read -1.7 ps at one
# port budget and -4.6 to -9.2 ps of hold at one chain link, and slews up to
# 0.37 ns on nets that the stage had repaired. Its last round had also put
# pads into the tree, whose new nets had no extracted wires when the round
# judged hold. This stage repairs on the extracted wires of the routed block
# without touching the tree (no pads, no resizing of clock buffers), with
# every unchanged cell locked while the placement is legalized, routes the
# block again, and starts again on a new extraction until a round changes
# nothing or fix_rounds have run. Routing only the touched nets was tried
# first (trial b14a, 271 nets and 147 new cells on b13's database) and left
# 813,542 router markers at 30% of the first pass, as in run b10, so every
# signal net is routed again.
set fix_rounds 2

# Router markers in a report of detailed_route; a missing report fails.
proc marker_count {file} {
    if {![file exists $file]} {
        error "no router report $file"
    }
    set count 0
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {[string match "*violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}

proc route_all {report} {
    global block drt_end_iteration
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report -droute_end_iter $drt_end_iteration -verbose 1
}

# Global routing is kept out of the repair: with incremental global routing
# open, as in the ECO stage, run r03's first repair here stopped on a net
# whose new global route reached one of its five pins (RSZ-0074), also after
# a new global route of the whole block. The repair therefore judges the nets
# it changes without wires (OpenROAD's wire load fallback, EST-0027), and the
# block gets a new global route, with the global route stage's settings,
# before it is routed again.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

for {set round 1} {$round <= $fix_rounds} {incr round} {
    # The kit has one set of extraction rules, which serves both corners.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_fix_$round.spef
    read_spef -corner ss $build_dir/eco_fix_$round.spef
    read_spef -corner ff $build_dir/eco_fix_$round.spef
    puts "last ECO round $round on extracted wires"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance
    set_case_analysis 0 [get_ports scan_en]

    set snapshot [placement_snapshot]
    set instances [llength [$block getInsts]]

    # REPAIR
    # As in the ECO stage: slew and load with the scan enable free and its
    # wide nets split, setup at SS, functional hold at FF, then the chain links.
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
    set split_report [open $build_dir/reports/eco_fix_enable_split_$round.txt w]
    puts $split_report "scan enable nets split: [split_enable_nets scan_en $split_report]"
    close $split_report
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
    repair_functional_hold
    repair_scan_hold eco_fix_hold_$round

    # Only new and resized cells move: every cell that the repair left as it
    # was is locked while the placement is legalized.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $snapshot inst [$inst getName]] && [dict get $snapshot inst [$inst getName]] eq [inst_place $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched [touched_nets $snapshot]
    puts [format "last ECO round %d: %d instances added, %d nets touched" $round \
        [expr {[llength [$block getInsts]] - $instances}] [llength $touched]]
    if {![llength $touched] && [llength [$block getInsts]] == $instances} {
        puts "last ECO round $round changed nothing"
        break
    }

    # ROUTE
    global_route -allow_congestion -congestion_report_file $build_dir/reports/eco_fix_congestion_$round.rpt
    global_connect
    set report $build_dir/reports/eco_fix_drc_$round.rpt
    route_all $report
    puts "last ECO round $round: [marker_count $report] router markers"
}
write_db $build_dir/16_eco_fix.odb
