# The flop or scan_in buffer behind a scan pin, and any buffers between them
# that drive nothing else.
proc scan_source {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while 1 {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no scan source"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $inst $buffers]
        }
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]]} {
            return [list $inst $buffers]
        }
        if {![regexp {^(BUF|HB)} $master] || [llength [$net getITerms]] != 2} {
            error "scan path into [[$iterm getInst] getName] passes [$inst getName] ($master)"
        }
        lappend buffers $inst
        set net $input
    }
}

# Each chain as its scan_in buffer, flops in shift order, scan_out gate and
# link buffers.
proc trace_scan_chains {} {
    set block [ord::get_db_block]
    set next {}
    set link_buffers {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [scan_source [$inst findITerm SI]] source buffers
        dict set next [$source getName] $inst
        lappend link_buffers {*}$buffers
    }

    set chains {}
    for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
        set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set input_buffer [[lindex [$port_net getITerms] 0] getInst]
        set flops {}
        set current $input_buffer
        while {[dict exists $next [$current getName]]} {
            set current [dict get $next [$current getName]]
            lappend flops $current
        }

        set out_buffer [driver_iterm [[$block findBTerm "scan_out\[$chain\]"] getNet]]
        set gate [[driver_iterm [[[$out_buffer getInst] findITerm A] getNet]] getInst]
        lassign [scan_source [$gate findITerm A]] last buffers
        if {$last ne [lindex $flops end]} {
            error "chain $chain ends on [$last getName], traced to [[lindex $flops end] getName]"
        }
        lappend link_buffers {*}$buffers
        lappend chains [dict create input_buffer $input_buffer flops $flops gate $gate]
    }
    return [list $chains $link_buffers]
}

proc distance_um {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDefUnits])}
}

proc chain_length {input_buffer flops gate} {
    set length 0.0
    set previous $input_buffer
    foreach inst [concat $flops [list $gate]] {
        set length [expr {$length + [distance_um $previous $inst]}]
        set previous $inst
    }
    return $length
}

# Nets from a leaf up to its clock port, each with the early arrival at its driver.
proc clock_path {leaf} {
    set path {}
    set net $leaf
    while {[set driver [driver_iterm $net]] ne "NULL"} {
        set inst [$driver getInst]
        set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
        dict set path [$net getName] [get_property $pin arrival_min_rise]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    dict set path [$net getName] 0.0
    return $path
}

# Hold slack at FF of a link between flops on two leaves, estimated from the
# tree. The OCV derates act on the clock path the leaves do not share, which
# CRPR does not credit back, and a longer link adds wire delay. The figures
# were fitted to the chain links of a clock-tree database, to about 4.6 ps rms.
proc link_slack {from to leaf_of arrival paths} {
    set distance [distance_um $from $to]
    set from_leaf [dict get $leaf_of [$from getName]]
    set to_leaf [dict get $leaf_of [$to getName]]
    if {$from_leaf eq $to_leaf} {
        return [expr {18.0 + 0.5 * $distance}]
    }
    set shared 0.0
    set to_path [dict get $paths $to_leaf]
    dict for {net net_arrival} [dict get $paths $from_leaf] {
        if {[dict exists $to_path $net]} {
            set shared $net_arrival
            break
        }
    }
    set from_arrival [dict get $arrival [$from getName]]
    set to_arrival [dict get $arrival [$to getName]]
    set unshared [expr {$from_arrival + $to_arrival - 2 * $shared}]
    expr {16.0 + $from_arrival - $to_arrival - 0.06 * $unshared + 0.5 * $distance}
}

proc links_under_margin {flops leaf_of arrival paths} {
    set count 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        if {[link_slack $from $to $leaf_of $arrival $paths] < $::hold_margin} {
            incr count
        }
    }
    return $count
}

# Flops within each chain are ordered by clock leaf. A walk from the scan_in
# buffer takes the leaves one at a time, each by nearest neighbour, and picks
# the next leaf among the next few of the old order by distance, with a
# penalty for each delay cell the link into it would need.
proc reorder_scan_chains {} {
    global build_dir sync_first_pattern hold_margin
    set block [ord::get_db_block]
    set leaf_window 40                    ;# leaves of the old order open to the walk
    set hold_guard 3.0                    ;# ps over hold_margin, for the estimate's error
    set hold_penalty 60.0                 ;# um of link worth one delay cell saved
    set cell_delay [lindex $::scan_hold_cells end-1]

    lassign [trace_scan_chains] chains link_buffers

    # CLOCK LEAVES
    set leaf_of {}
    set arrival {}
    set paths {}
    foreach chain $chains {
        foreach flop [dict get $chain flops] {
            set leaf [[$flop findITerm CLK] getNet]
            dict set leaf_of [$flop getName] [$leaf getName]
            dict set arrival [$flop getName] [get_property [get_pins -quiet [$flop getName]/CLK] arrival_min_rise]
            if {![dict exists $paths [$leaf getName]]} {
                dict set paths [$leaf getName] [clock_path $leaf]
            }
        }
    }

    set report [open $build_dir/reports/scan_order.txt w]
    puts $report [format "%-6s %6s %7s %15s %19s %17s" chain flops leaves "leaf runs" "link length, um" "links at risk"]
    puts $report [format "%-6s %6s %7s %7s %7s %9s %9s %8s %8s" "" "" "" before after before after before after]
    set orders {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set input_buffer [dict get [lindex $chains $chain] input_buffer]
        set gate [dict get [lindex $chains $chain] gate]
        set flops [dict get [lindex $chains $chain] flops]

        # Units
        # A synchronizer's first stage keeps its second stage behind it, so
        # that it drives no other flop and no chain ends on it.
        set units {}
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set flop [lindex $flops $index]
            if {[string match $sync_first_pattern [$flop getName]]} {
                if {$index == [llength $flops] - 1} {
                    error "chain $chain ends on the synchronizer stage [$flop getName]"
                }
                incr index
                lappend units [list $flop [lindex $flops $index]]
            } else {
                lappend units [list $flop]
            }
        }

        # Leaves by mean position in the old order
        set members {}
        set position_sum {}
        for {set index 0} {$index < [llength $units]} {incr index} {
            set unit [lindex $units $index]
            set leaf [dict get $leaf_of [[lindex $unit 0] getName]]
            dict lappend members $leaf $unit
            dict incr position_sum $leaf $index
        }
        set ranked {}
        dict for {leaf unit_list} $members {
            lappend ranked [list [expr {double([dict get $position_sum $leaf]) / [llength $unit_list]}] $leaf]
        }
        set pending [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]

        # Walk
        set order {}
        set here $input_buffer
        while {[llength $pending]} {
            set best ""
            foreach leaf [lrange $pending 0 [expr {$leaf_window - 1}]] {
                set entry ""
                foreach unit [dict get $members $leaf] {
                    set distance [distance_um $here [lindex $unit 0]]
                    if {$entry eq "" || $distance < $entry_distance} {
                        set entry $unit
                        set entry_distance $distance
                    }
                }
                set cost $entry_distance
                if {[llength $order]} {
                    set need [expr {$hold_margin + $hold_guard - [link_slack $here [lindex $entry 0] $leaf_of $arrival $paths]}]
                    if {$need > 0} {
                        set cost [expr {$cost + $hold_penalty * ceil($need / $cell_delay)}]
                    }
                }
                if {$best eq "" || $cost < $best_cost} {
                    set best $leaf
                    set best_cost $cost
                }
            }
            set pending [lsearch -all -inline -exact -not $pending $best]

            set left [dict get $members $best]
            while {[llength $left]} {
                set nearest 0
                for {set index 1} {$index < [llength $left]} {incr index} {
                    if {[distance_um $here [lindex $left $index 0]] < [distance_um $here [lindex $left $nearest 0]]} {
                        set nearest $index
                    }
                }
                set unit [lindex $left $nearest]
                set left [lreplace $left $nearest $nearest]
                lappend order {*}$unit
                set here [lindex $unit end]
            }
        }
        lappend orders $order

        set runs_before 1
        set runs_after 1
        foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] new_from [lrange $order 0 end-1] new_to [lrange $order 1 end] {
            if {[dict get $leaf_of [$from getName]] ne [dict get $leaf_of [$to getName]]} {
                incr runs_before
            }
            if {[dict get $leaf_of [$new_from getName]] ne [dict get $leaf_of [$new_to getName]]} {
                incr runs_after
            }
        }
        puts $report [format "%-6d %6d %7d %7d %7d %9.0f %9.0f %8d %8d" $chain [llength $flops] [dict size $members] \
            $runs_before $runs_after [chain_length $input_buffer $flops $gate] [chain_length $input_buffer $order $gate] \
            [links_under_margin $flops $leaf_of $arrival $paths] \
            [links_under_margin $order $leaf_of $arrival $paths]]
    }

    # REWIRE
    # The flops' own QN nets carry the new links, so only the head and the
    # scan_out gate change nets besides the SI pins.
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set previous [[[dict get [lindex $chains $chain] input_buffer] findITerm Y] getNet]
        foreach flop [lindex $orders $chain] {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set gate_input [[dict get [lindex $chains $chain] gate] findITerm A]
        $gate_input disconnect
        $gate_input connect $previous
    }
    foreach buffer $link_buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    puts $report "link buffers removed [llength $link_buffers]"

    # CHECK
    lassign [trace_scan_chains] traced
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set old [dict get [lindex $chains $chain] flops]
        set new [dict get [lindex $traced $chain] flops]
        if {$new ne [lindex $orders $chain] || [lsort $new] ne [lsort $old]} {
            error "chain $chain traces to [llength $new] flops after reordering, [llength $old] before"
        }
        if {[dict get [lindex $traced $chain] gate] ne [dict get [lindex $chains $chain] gate]} {
            error "chain $chain reaches another scan_out gate after reordering"
        }
        if {[string match $sync_first_pattern [[lindex $new end] getName]]} {
            error "chain $chain ends on the synchronizer stage [[lindex $new end] getName]"
        }
    }
    close $report
    puts [file_text $build_dir/reports/scan_order.txt]
    estimate_parasitics -placement
}
