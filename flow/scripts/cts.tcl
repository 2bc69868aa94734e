source flow/scripts/tech.tcl
source flow/backend.tcl
load_stage $build_dir/10_scan_chains.odb ss
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well apart from
# the flops. Their clock pins leave the net here and join the register tree
# after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set flops {}
        foreach sink [$net getITerms] {
            set sink_inst [$sink getInst]
            if {[string match SDFH* [[$sink_inst getMaster] getName]]} {
                lappend flops $sink_inst
            }
        }
        lappend macro_pins [list $iterm $flops]
        $iterm disconnect
    }
}
puts "macro clock pins taken off their nets: [llength $macro_pins]"

# TREE
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none

# BALANCE
# The tree builder pads the free-running branch and some gated branches with
# delay buffers, by its own estimate of the latency behind the clock gates.
# That left the free-running flops up to 150 ps after the gated ones. Buffers
# are taken out of each padded chain until the registers behind it sit near
# the median arrival of their clock.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_pin_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_pad_buffer {inst} {
    expr {$inst ne "NULL" && [string match delaybuf_* [$inst getName]]}
}

# Register clock pins at or below a net, through buffers and clock gates.
proc register_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend pins $iterm
                }
            } elseif {[regexp {^(BUF|ICG)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set balance_report [open $build_dir/reports/clock_balance.txt w]
foreach pass {1 2 3} {
    estimate_parasitics -placement
    set arrivals {}
    foreach iterm [register_pins [[$block findBTerm clk] getNet]] {
        set arrival [clock_pin_arrival $iterm]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    puts $balance_report [format "pass %d  clk registers %d  min %.1f  median %.1f  max %.1f ps" $pass \
        [llength $sorted] [lindex $sorted 0] $median [lindex $sorted end]]

    # Chain heads, outermost first on the first pass.
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_pad_buffer $inst]} continue
        if {[is_pad_buffer [driver_of [[$inst findITerm A] getNet]]]} continue
        if {$pass == 1} {
            set upstream [driver_of [[$inst findITerm A] getNet]]
            set nested 0
            while {$upstream ne "NULL" && [regexp {^(BUF|ICG)} [[$upstream getMaster] getName]]} {
                if {[is_pad_buffer $upstream]} {
                    set nested 1
                }
                set input [expr {[string match ICG* [[$upstream getMaster] getName]] ? "CLK" : "A"}]
                set upstream [driver_of [[$upstream findITerm $input] getNet]]
            }
            if {$nested} continue
        }
        set chain [list $inst]
        while 1 {
            set next ""
            set output [[[lindex $chain end] findITerm Y] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && [is_pad_buffer [$iterm getInst]] && [llength [$output getITerms]] == 2} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            lappend chain $next
        }
        set total 0.0
        set count 0
        foreach iterm [register_pins [[[lindex $chain end] findITerm Y] getNet]] {
            set arrival [clock_pin_arrival $iterm]
            if {$arrival ne ""} {
                set total [expr {$total + $arrival}]
                incr count
            }
        }
        if {!$count} continue
        set excess [expr {$total / $count - $median}]
        set cut [expr {min([llength $chain], int(round($excess / $cts_pad_delay_ps)))}]
        if {$cut <= 0} continue
        puts $balance_report [format "  chain at %s, %d buffers, %d registers %.1f ps late, %d removed" \
            [$inst getName] [llength $chain] $count $excess $cut]
        foreach buffer [lrange $chain end-[expr {$cut - 1}] end] {
            remove_buffer $buffer
        }
        incr removed $cut
    }
    if {!$removed} break
}
close $balance_report
puts [read [open $build_dir/reports/clock_balance.txt]]
estimate_parasitics -placement

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own beside its clock pins, fed from the
# branch above the leaf buffer of the nearest flop of its unit. A window macro
# thus shares its part of the tree with the decision flops. The feed then
# moves up the branch, never past a clock gate, until the macro is clocked
# about macro_lead_ps ahead of that flop, since the paths into the macros
# have room and the paths out of them do not. It moves only to drivers within
# macro_feed_reach of the macro. Run b06 let it climb to a root net, which
# then ran to 18 macros across the die, and global routing made that net's
# slew 1.5 ns.
set macro_feed_reach 25.0                 ;# um, driver to macro buffer
proc output_arrival {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [clock_pin_arrival $iterm]
        }
    }
}

set macro_feeds {}
foreach pair $macro_pins {
    lassign $pair iterm flops
    set inst [$iterm getInst]
    set unit [lindex [split [$inst getName] .] 0]
    if {![dict exists $macro_feeds [$inst getName]]} {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach preferred {1 0} {
            foreach flop $flops {
                if {$preferred && [lindex [split [$flop getName] .] 0] ne $unit} continue
                lassign [$flop getLocation] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $flop
                    set best_distance $distance
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            error "no flop shares the clock of [$inst getName]"
        }

        # Branch nets above the flop, up to the first clock gate
        set feeds {}
        set net [[$best findITerm CLK] getNet]
        set driver [driver_of $net]
        while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm A] getNet]
            lappend feeds $net
            set driver [driver_of $net]
        }
        if {![llength $feeds]} {
            lappend feeds [[$best findITerm CLK] getNet]
        }

        set index [dict size $macro_feeds]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] macro_clock_buffer_$index]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [lindex $feeds 0]
        set net [odb::dbNet_create $block macro_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set macro_feeds [$inst getName] [list $buffer $best $feeds $net]
    }
    $iterm connect [lindex [dict get $macro_feeds [$inst getName]] 3]
}

detailed_placement
estimate_parasitics -placement
set macro_report [open $build_dir/reports/macro_clocks.txt w]
dict for {name feed} $macro_feeds {
    lassign $feed buffer flop feeds net
    set target [expr {[clock_pin_arrival [$flop findITerm CLK]] - $macro_lead_ps}]
    set first_driver [driver_of [lindex $feeds 0]]
    set own_delay [expr {[output_arrival $buffer] - [output_arrival $first_driver]}]
    set chosen [lindex $feeds 0]
    set chosen_error ""
    lassign [$buffer getLocation] buffer_x buffer_y
    foreach candidate $feeds {
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] driver_x driver_y
        set reach [expr {(abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y)) / double($dbu)}]
        if {$candidate ne [lindex $feeds 0] && $reach > $macro_feed_reach} continue
        set estimate [expr {[output_arrival $driver] + $own_delay}]
        set error [expr {abs($estimate - $target)}]
        if {$chosen_error eq "" || $error < $chosen_error} {
            set chosen $candidate
            set chosen_error $error
        }
    }
    if {$chosen ne [lindex $feeds 0]} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $chosen
    }
    puts $macro_report [format "%-40s level %d of %d, flop %s" $name [expr {[lsearch $feeds $chosen] + 1}] \
        [llength $feeds] [$flop getName]]
}
# MACRO CLOCK GROUPS
# Macro buffers that share a feed get a buffer of their own on the net above
# that feed, placed at their centre. In run b07 eight window macro buffers on
# one branch of the register tree slowed that branch by 60 ps at global route,
# and its flops then missed setup against their neighbours on the other branch.
set groups {}
dict for {name feed} $macro_feeds {
    set buffer [lindex $feed 0]
    dict lappend groups [[[$buffer findITerm A] getNet] getName] $buffer
}
set group_index 0
dict for {net_name buffers} $groups {
    if {[llength $buffers] < 2} continue
    set driver [driver_of [$block findNet $net_name]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set total_x 0
    set total_y 0
    foreach buffer $buffers {
        lassign [$buffer getLocation] buffer_x buffer_y
        incr total_x $buffer_x
        incr total_y $buffer_y
    }
    set group [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] macro_clock_group_$group_index]
    $group setLocation [expr {$total_x / [llength $buffers]}] [expr {$total_y / [llength $buffers]}]
    $group setPlacementStatus PLACED
    [$group findITerm A] connect [[$driver findITerm A] getNet]
    set group_net [odb::dbNet_create $block macro_clock_group_net_$group_index]
    $group_net setSigType CLOCK
    [$group findITerm Y] connect $group_net
    foreach buffer $buffers {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $group_net
    }
    puts $macro_report [format "group %d: %d macro buffers from %s" $group_index [llength $buffers] $net_name]
    incr group_index
}
detailed_placement

estimate_parasitics -placement
foreach pair $macro_pins {
    lassign $pair iterm flops
    set name [[$iterm getInst] getName]
    lassign [dict get $macro_feeds $name] buffer flop
    puts $macro_report [format "%-40s %-5s %7.1f ps, flop %7.1f ps" $name [[$iterm getMTerm] getName] \
        [clock_pin_arrival $iterm] [clock_pin_arrival [$flop findITerm CLK]]]
}
close $macro_report

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr buffers
    }
}
puts "clock buffers $buffers"
report_clock_skew -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/11_cts.odb
