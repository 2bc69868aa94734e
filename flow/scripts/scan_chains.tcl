source flow/scripts/tech.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $build_dir/9_place_detail.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# CLOCK DOMAINS
# Flops are found by walking each clock port's net through buffers, inverters
# and clock gates. Macro clock pins end the walk.
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set nets [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks $inst
                }
            } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $sinks
}

set core_flops [clock_sinks clk]
set apb_flops [clock_sinks pclk]
set flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flop_count
    }
}
if {[llength $core_flops] + [llength $apb_flops] != $flop_count} {
    error "[llength $core_flops] clk and [llength $apb_flops] pclk flops found, of $flop_count"
}

# SYNCHRONIZERS
# Each first stage is followed in its chain by its own second stage, so that it
# drives nothing else and no chain ends on it.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    foreach level {0 1 2 3 4} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
                    lappend next [output_net $inst]
                }
            }
        }
        set nets $next
    }
    error "no second stage behind [$first getName]"
}

set partner {}
set followers {}
foreach inst [concat $core_flops $apb_flops] {
    if {[string match $sync_first_pattern [$inst getName]]} {
        set second [second_stage $inst]
        dict set partner [$inst getName] $second
        dict set followers [$second getName] 1
    }
}

# PLACEMENT ORDER
# Bands of rows are walked alternately east and west, and the walk is cut
# into chains of equal length between units (a flop, or a synchronizer pair).
proc sort_by_band {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::scan_band_height * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $sorted {lindex $item 2}]
}

proc units_of {insts} {
    set units {}
    foreach inst [sort_by_band $insts] {
        if {[dict exists $::followers [$inst getName]]} continue
        if {[dict exists $::partner [$inst getName]]} {
            lappend units [list $inst [dict get $::partner [$inst getName]]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

proc split_units {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set index 0
    foreach unit $units {
        lappend chain {*}$unit
        if {[llength $chains] < $count - 1 && [llength $chain] >= ($total * ([llength $chains] + 1)) / $count - $index} {
            lappend chains $chain
            incr index [llength $chain]
            set chain {}
        }
    }
    lappend chains $chain
    return $chains
}

set chains [split_units [units_of $core_flops] $scan_chains_core]
lappend chains [lindex [split_units [units_of $apb_flops] 1] 0]

# SCAN ENABLE
# The gates take the enable behind its port buffer.
set enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable_net [output_net $enable_buffer]

proc place_near {inst iterm} {
    lassign [$iterm getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_cell {master name near} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    place_near $inst $near
    return $inst
}

# STITCH
set report [open $build_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %6s  %-44s %s" chain flops first last]
set removed_ties 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    # Scan input buffer
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set input_buffer [new_cell $scan_buffer_master scan_in_buffer_$chain [[lindex $flops 0] findITerm SI]]
    [$input_buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$input_buffer findITerm Y] connect $previous

    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # Scan output gate
    # The synthesized port buffer is kept, and its tie-low input is replaced
    # by the gate, which holds the port low while scan_en is 0.
    set last [lindex $flops end]
    set gate [new_cell $scan_gate_master scan_out_gate_$chain [$last findITerm QN]]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $gated
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_buffer [$iterm getInst]
        }
    }
    if {$out_buffer eq "" || ![string match BUF* [[$out_buffer getMaster] getName]]} {
        error "scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$out_buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $gated
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
            incr removed_ties
        }
    }
    puts $report [format "%-6d %6d  %-44s %s" $chain [llength $flops] [[lindex $flops 0] getName] [$last getName]]
}
puts $report "synchronizer pairs kept together [dict size $partner], tie cells removed $removed_ties"
close $report
puts [file_text $build_dir/reports/scan_chains.txt]

# LEGALIZE
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/10_scan_chains.odb
