# CLOCK TREE WALKS AND BALANCE
# Procedures shared by the tree and repair stages (on placement estimates)
# and the ECO stages (on extracted wires). Sourced after flow/backend.tcl.

proc clock_pin_arrival {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

proc clock_pin_slew {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin slew_max_rise]
}

# The output pin that drives a net, and its instance.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq "NULL"} {
        return NULL
    }
    $iterm getInst
}

# The clock input of a tree cell: CLK on a clock gate, A on a buffer.
proc clock_input {inst} {
    expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}
}

proc is_tree_cell {inst} {
    regexp {^(BUF|ICG)} [[$inst getMaster] getName]
}

# A pad is a buffer that only adds delay: the tree builder's delaybuf_* and
# the clock_pad_* of this balance.
proc is_pad_buffer {inst} {
    expr {$inst ne "NULL" && ([string match delaybuf_* [$inst getName]] || [string match clock_pad_* [$inst getName]])}
}

proc is_clock_sink {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
    }
    expr {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

# Nets below a net, through buffers and, unless gates is 0, clock gates; the
# net first.
proc clock_nets_below {net {gates 1}} {
    set nets [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] || $iterm ne [clock_input $inst]} continue
            if {!$gates && [string match ICG* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Register clock pins at or below a net (macro clock pins too, with macros).
proc register_pins {net {macros 0}} {
    set pins {}
    foreach net [clock_nets_below $net] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![is_clock_sink $iterm]} continue
            if {!$macros && [[[$iterm getInst] getMaster] isBlock]} continue
            lappend pins $iterm
        }
    }
    return $pins
}

# Register clock pins at or below every net of the tree under a net, macro
# clock pins among them, by net name. One walk, from the leaves up.
proc sinks_by_net {root_net} {
    set table {}
    foreach net [lreverse [clock_nets_below $root_net]] {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_clock_sink $iterm]} {
                lappend sinks $iterm
                continue
            }
            set inst [$iterm getInst]
            if {![is_tree_cell $inst] || $iterm ne [clock_input $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[dict get $table [[$output getNet] getName]]
                }
            }
        }
        dict set table [$net getName] $sinks
    }
    return $table
}

# The mean of a list of numbers.
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# The average location of instances or iterms, in database units.
proc centroid {objects} {
    set xs {}
    set ys {}
    foreach object $objects {
        if {[string match *dbITerm* $object]} {
            lassign [$object getAvgXY] found x y
        } else {
            lassign [$object getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    list [expr {int([mean $xs])}] [expr {int([mean $ys])}]
}

# The tree builder's dummy loads (clkload*, inverters with no fanout).
proc is_dummy_load {inst} {
    string match clkload* [$inst getName]
}

# The dummy loads of a net go to its driver. A dummy load stands for wire
# that the tree builder expected. Left behind when the leaf split or move
# takes its buffer away, it adds a long wire of its own, enough to push the
# buffer's flops over the clock-pin slew limit.
proc follow_dummy_loads {net} {
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_dummy_load $inst]} {
            $inst setLocation {*}[$driver getLocation]
        }
    }
}

# LEAVES
# The register clock pins of a leaf net: a net that a buffer drives and whose
# loads, the tree builder's dummy loads apart, are all register clock pins
# (no macro). Empty for any other net.
proc leaf_pins {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        return {}
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [is_dummy_load [$iterm getInst]]} continue
        if {![is_clock_sink $iterm] || [[[$iterm getInst] getMaster] isBlock]} {
            return {}
        }
        lappend sinks $iterm
    }
    return $sinks
}

# The box of some pins and their split at the median along its longer side:
# width and height in database units, then the pins below the median and the
# rest.
proc median_split {iterms} {
    set points {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $points] / 2}]
    list $width $height [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}] \
        [lmap point [lrange $points $half end] {lindex $point 0}]
}

# A new buffer of the given master, driven from input_net, that takes the
# given loads onto a new net and stands at their centre. Returns the new net.
proc clone_buffer {master input_net name net_name loads} {
    global block
    set clone [odb::dbInst_create $block $master $name]
    set clone_net [odb::dbNet_create $block $net_name]
    [$clone findITerm A] connect $input_net
    [$clone findITerm Y] connect $clone_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $clone_net
    }
    $clone setLocation {*}[centroid $loads]
    $clone setPlacementStatus PLACED
    return $clone_net
}

# The next number for an instance named PREFIX followed by a number: one past
# the highest such name in the database, counted on from there in the session.
proc next_instance_number {prefix} {
    global block instance_numbers
    if {![info exists instance_numbers($prefix)]} {
        set highest 0
        foreach inst [$block getInsts] {
            if {[regexp "^${prefix}(\[0-9\]+)\$" [$inst getName] -> number] && $number > $highest} {
                set highest $number
            }
        }
        set instance_numbers($prefix) $highest
    }
    incr instance_numbers($prefix)
}

# LEAF SPLIT
# A leaf buffer whose register pins spread wider than span_um (half
# perimeter of their box) is cloned: a copy on the same input drives the half
# of the pins on one side of the median along the box's longer side, and the
# original keeps the other half, each moved to its half's centre. The pins keep
# their depth in the tree, and a dummy load stays with the original and goes
# with it. A leaf spread over the tree builder's full cluster diameter gives
# its far pins nearly twice the clock-pin slew limit at TT. Dummy loads are
# not counted as pins, so that a leaf holding one is still split.
# With a scope (a pattern on instance names), only leaves whose pins all
# belong to it are split.
proc split_wide_leaves {root_net span_um report {scope *}} {
    global block
    set dbu [$block getDefUnits]
    set split 0
    set pending [clock_nets_below $root_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks [leaf_pins $net]
        if {[llength $sinks] < 2} continue
        set inside 1
        foreach iterm $sinks {
            if {![string match $scope [[$iterm getInst] getName]]} {
                set inside 0
                break
            }
        }
        if {!$inside} continue
        lassign [median_split $sinks] width height kept moved
        if {($width + $height) / double($dbu) <= $span_um} continue

        set driver [driver_of $net]
        set number [next_instance_number clock_split_]
        set clone_net [clone_buffer [$driver getMaster] [[$driver findITerm A] getNet] \
            clock_split_$number clock_split_net_$number $moved]
        $clone_net setSigType CLOCK
        $driver setLocation {*}[centroid $kept]
        follow_dummy_loads $net
        puts $report [format "split %-44s %3d pins over %5.1f x %5.1f um" [$driver getName] [llength $sinks] \
            [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
        incr split
        # Either half may still be too wide.
        lappend pending $net $clone_net
    }
    return $split
}

# An instance more than distance_um (x plus y) from the point x y (database
# units) moves there. Returns the distance in um if it moved, else "".
proc move_if_far {inst x y distance_um} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {(abs($x - $inst_x) + abs($y - $inst_y)) / double($dbu)}]
    if {$distance <= $distance_um} {
        return ""
    }
    $inst setLocation $x $y
    return $distance
}

# LEAF PLACE
# A leaf buffer more than distance_um (x plus y) from the centre of its
# register pins moves to that centre. The tree builder can leave a buffer
# tens of um from a tight group of pins, and the wire to the pins, not the
# buffer, then sets their slew, well over the limit at TT. Dummy loads go
# with their buffers. Returns the number moved.
# The tree stage moves them after the leaf split, and the ECO stage again in
# its first round, on the routed placement.
proc center_leaves {root_net distance_um report} {
    set moved 0
    foreach net [clock_nets_below $root_net] {
        set sinks [leaf_pins $net]
        if {![llength $sinks]} continue
        set driver [driver_of $net]
        set distance [move_if_far $driver {*}[centroid $sinks] $distance_um]
        if {$distance eq ""} continue
        follow_dummy_loads $net
        puts $report [format "moved %-44s %3d pins, %5.1f um to their centre" [$driver getName] [llength $sinks] $distance]
        incr moved
    }
    return $moved
}

# GATE BUFFERS
# Each clock gate (ICGx1, the weakest driver in the tree) drives one buffer,
# the first of its subtree, which the tree builder may place far from it. A
# gate's only buffer more than distance_um (x plus y) from the gate moves to
# it, so that the buffer drives the long wire. A gate left to drive that wire
# itself has a slow output edge and a long delay, and its flops come far
# after the block's median. Returns the number moved.
proc move_gate_buffers {root_net distance_um report} {
    set moved 0
    foreach net [clock_nets_below $root_net] {
        set gate [driver_of $net]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} continue
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
        set buffer [lindex $loads 0]
        set distance [move_if_far $buffer {*}[$gate getLocation] $distance_um]
        if {$distance eq ""} continue
        puts $report [format "moved %-44s %5.1f um to its gate %s" [$buffer getName] $distance [$gate getName]]
        incr moved
    }
    return $moved
}

# BALANCE
# Judged arrival of a sink: macros are clocked macro_lead_ps ahead of their
# flops on purpose, so a macro pin counts that much later.
proc judged_arrival {iterm} {
    set arrival [clock_pin_arrival $iterm]
    if {$arrival eq ""} {
        return ""
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set arrival [expr {$arrival + $::macro_lead_ps}]
    }
    return $arrival
}

proc remove_pad {inst} {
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

# Pads inserted ahead of a tree cell's clock input, beside the cell.
proc insert_pads {inst count} {
    global block cts_pad_buffer
    set master [[ord::get_db] findMaster $cts_pad_buffer]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [clock_input $inst]
        set upstream [$input getNet]
        set number [next_instance_number clock_pad_]
        set pad [odb::dbInst_create $block $master clock_pad_$number]
        set net [odb::dbNet_create $block clock_pad_net_$number]
        $net setSigType CLOCK
        [$pad findITerm A] connect $upstream
        [$pad findITerm Y] connect $net
        $input disconnect
        $input connect $net
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        set inst $pad
    }
}

# PAD DELAY
# The delay that one pad adds, measured on the parasitics loaded now: for
# each pad in the tree below root_net that drives one load, the arrival at
# that load's clock input less the arrival at the pad's input; the median of
# these, or fallback_ps when fewer than pad_samples pads are found. The
# balance moves a subtree by this much a pad. A fixed figure is used only as
# the fallback, because a pad's delay follows its master and its wires, and a
# figure that falls short makes the balance pad leaves just under the band
# past the other side of it.
set pad_samples 10

proc measured_pad_delay {root_net fallback_ps report} {
    global pad_samples
    set delays {}
    foreach net [clock_nets_below $root_net] {
        set pad [driver_of $net]
        if {![is_pad_buffer $pad]} continue
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {![is_tree_cell [$load getInst]] || $load ne [clock_input [$load getInst]]} continue
        set before [clock_pin_arrival [$pad findITerm A]]
        set after [clock_pin_arrival $load]
        if {$before eq "" || $after eq ""} continue
        lappend delays [expr {$after - $before}]
    }
    if {[llength $delays] < $pad_samples} {
        puts $report [format "pad delay: %d pads measured, fewer than %d; %.1f ps counted" \
            [llength $delays] $pad_samples $fallback_ps]
        return $fallback_ps
    }
    set delays [lsort -real $delays]
    set median [lindex $delays [expr {[llength $delays] / 2}]]
    puts $report [format "pad delay: median %.1f ps over %d pads (%.1f to %.1f ps), counted a pad" \
        $median [llength $delays] [lindex $delays 0] [lindex $delays end]]
    return $median
}

# The arrivals of the given sinks that have one, their earliest, latest and
# mean.
proc spread {iterms arrival} {
    set values [lmap iterm $iterms {
        expr {[dict exists $arrival $iterm] ? [dict get $arrival $iterm] : [continue]}
    }]
    list $values [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]
}

# One pass over the tree below root_net with the parasitics loaded now.
# groups is a list of scope patterns (on instance names) and bands, judged in
# turn. In each, every sink in scope is judged against the median M of them,
# within band_ps either side, and only subtrees whose sinks are all in scope
# are changed:
# - a chain of pads with a sink past M + band, or whose sinks are late by
#   three quarters of a pad on average, loses pads, as many as fit without
#   pulling its earliest sink below M - band;
# - a subtree with a sink before M - band, or early by three quarters of a pad
#   on average, gets pads ahead of its top cell, as many as fit without pushing
#   its latest sink past M + band, tried from the top so that one pad serves a
#   whole early branch.
# A branch a little off the median is left, since one pad would only move it
# to the other side.
# Each change moves the arrivals that the next decisions see by pad_ps a pad,
# so a later group works on the tree as the earlier ones leave it. With remove
# 0 no pad is taken out. Returns the number of pads inserted and removed.
proc balance_pass {root_net groups pad_ps report {remove 1}} {
    set nets [clock_nets_below $root_net]
    set children {}
    set own {}
    foreach net $nets {
        set kids {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_sink $iterm]} {
                lappend sinks $iterm
            } elseif {[is_tree_cell $inst] && $iterm eq [clock_input $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend kids [$output getNet]
                    }
                }
            }
        }
        dict set children $net $kids
        dict set own $net $sinks
    }
    # Sinks below each net, summed bottom-up (the nets come top-down).
    set below {}
    foreach net [lreverse $nets] {
        set sinks [dict get $own $net]
        foreach kid [dict get $children $net] {
            lappend sinks {*}[dict get $below $kid]
        }
        dict set below $net $sinks
    }
    set arrival {}
    foreach iterm [dict get $below $root_net] {
        set value [judged_arrival $iterm]
        if {$value ne ""} {
            dict set arrival $iterm $value
        }
    }

    set removals {}
    set insertions {}
    set blocked {}
    set scopes [lmap {scope band_ps} $groups {set scope}]
    set scope_sinks {}
    foreach scope $scopes {
        dict set scope_sinks $scope 0
        foreach iterm [dict get $below $root_net] {
            if {[string match $scope [[$iterm getInst] getName]]} {
                dict incr scope_sinks $scope
            }
        }
    }
    set group_index 0
    foreach {scope band_ps} $groups {
        set later_scopes [lrange $scopes [incr group_index] end]
        # The arrivals of a net's sinks, or nothing when one is out of scope
        # or when all of them are in a later group's scope and are not all of
        # its sinks. Such a part of the later group's tree is left to that
        # group and its narrower band, and only the whole of it is moved here.
        # Otherwise the wide band pads window leaves that sit just under it,
        # and they come last in the window.
        set in_scope {}
        foreach net $nets {
            set sinks [dict get $below $net]
            set owned 0
            foreach later $later_scopes {
                set owned [llength $sinks]
                foreach iterm $sinks {
                    if {![string match $later [[$iterm getInst] getName]]} {
                        set owned 0
                        break
                    }
                }
                if {$owned == [dict get $scope_sinks $later]} {
                    set owned 0
                }
                if {$owned} break
            }
            if {$owned} {
                dict set in_scope $net 0
                continue
            }
            set values {}
            foreach iterm $sinks {
                if {![string match $scope [[$iterm getInst] getName]]} {
                    set values {}
                    break
                }
                if {[dict exists $arrival $iterm]} {
                    lappend values [dict get $arrival $iterm]
                }
            }
            dict set in_scope $net [llength $values]
        }
        set all {}
        dict for {iterm value} $arrival {
            if {[string match $scope [[$iterm getInst] getName]]} {
                lappend all $value
            }
        }
        set all [lsort -real $all]
        set median [lindex $all [expr {[llength $all] / 2}]]
        set low [expr {$median - $band_ps}]
        set high [expr {$median + $band_ps}]
        puts $report [format "  %s: sinks %d  min %.1f  median %.1f  max %.1f ps  band %.1f to %.1f ps" \
            $scope [llength $all] [lindex $all 0] $median [lindex $all end] $low $high]

        # Late pad chains, each found from its last pad (whose net feeds no lone
        # pad) up through nets that join one pad to the next.
        foreach net [expr {$remove ? $nets : {}}] {
            set driver [driver_of $net]
            if {![is_pad_buffer $driver] || $driver in $removals || ![dict get $in_scope $net]} continue
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads [$iterm getInst]
                }
            }
            if {[llength $loads] == 1 && [is_pad_buffer [lindex $loads 0]]} continue
            set chain [list $driver]
            while 1 {
                set up_net [[[lindex $chain end] findITerm A] getNet]
                set upstream [driver_of $up_net]
                if {![is_pad_buffer $upstream] || [llength [$up_net getITerms]] != 2} break
                lappend chain $upstream
            }
            lassign [spread [dict get $below $net] $arrival] values first last average
            set needed [expr {max(int(ceil(($last - $high) / $pad_ps)), int(floor(($average - $median) / $pad_ps + 0.25)))}]
            set count [expr {min([llength $chain], int(floor(($first - $low) / $pad_ps)), $needed)}]
            if {$count < 1} continue
            puts $report [format "  %d of %d pads removed at %-30s %5d sinks %7.1f to %7.1f ps, mean %.1f" \
                $count [llength $chain] [$driver getName] [llength $values] $first $last $average]
            lappend removals {*}[lrange $chain 0 [expr {$count - 1}]]
            foreach iterm [dict get $below $net] {
                if {[dict exists $arrival $iterm]} {
                    dict set arrival $iterm [expr {[dict get $arrival $iterm] - $count * $pad_ps}]
                }
            }
            # The nets above the chain get no pads.
            set up_net [[[lindex $chain end] findITerm A] getNet]
            while {$up_net ne "NULL" && ![dict exists $blocked $up_net]} {
                dict set blocked $up_net 1
                set upstream [driver_of $up_net]
                if {$upstream eq "NULL" || ![is_tree_cell $upstream]} break
                set up_net [[clock_input $upstream] getNet]
            }
        }

        # Early subtrees, top-down.
        set pending [dict get $children $root_net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            set driver [driver_of $net]
            if {[dict get $in_scope $net] && ![dict exists $blocked $net] && $driver ne "NULL" && [is_tree_cell $driver]
                    && $driver ni $removals} {
                lassign [spread [dict get $below $net] $arrival] values first last average
                set needed [expr {max(int(ceil(($low - $first) / $pad_ps)), int(floor(($median - $average) / $pad_ps + 0.25)))}]
                set count [expr {min(int(floor(($high - $last) / $pad_ps)), $needed)}]
                if {$count >= 1} {
                    dict incr insertions $driver $count
                    puts $report [format "  %d pads ahead of %-40s %5d sinks %7.1f to %7.1f ps, mean %.1f" \
                        $count [$driver getName] [llength $values] $first $last $average]
                    foreach iterm [dict get $below $net] {
                        if {[dict exists $arrival $iterm]} {
                            dict set arrival $iterm [expr {[dict get $arrival $iterm] + $count * $pad_ps}]
                        }
                    }
                    continue
                }
            }
            lappend pending {*}[dict get $children $net]
        }
    }

    set changes [llength $removals]
    foreach pad $removals {
        remove_pad $pad
    }
    dict for {driver count} $insertions {
        insert_pads $driver $count
        incr changes $count
    }
    return $changes
}
