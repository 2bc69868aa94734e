# ECO TRIMS
# Fine corrections that the ECO stage makes on extracted wires
# (flow/scripts/eco.tcl). Sourced after flow/scripts/clock_balance.tcl,
# whose tree walks they use.

# CLOCK TREE TRIM
# The balance moves whole subtrees by pads of about 24 ps at SS, which is more
# than the window's band of 10 ps either side. On run r02's extracted wires the
# window's clock pins spread over 39.0 ps at SS: its leaf buffers took their
# inputs at 479 to 497 ps, and a BUFx12 took 30 ps to its pins with five
# loads and 48 ps with twenty, so the decision flops' heavy leaves came last
# (about 545 ps) and the seen-bit and older-entry leaves first (about 511).
# The trim resizes the buffers of a scope's subtrees, top-down, one at a time,
# each to the buffer of the list whose subtree's clock pins come nearest the
# scope's median on average, as measured on the loaded parasitics after the
# swap; a subtree already within the tolerance is left. A buffer is
# taken only while the slew at SS on its own net's pins stays at or under the
# larger of trim_slew_ps and the slew it had. Leaves alone were not enough on
# run r02's final database: each larger leaf buffer loaded the shared buffer
# above, and the decision flops' leaves gained 10 ps each while the buffer
# above lost as much (a test with leaves only: 39.0 to 36.7 ps). Top-down, the
# shared buffer is sized first.
# Every master of the list is tried, whichever way the subtree is off, since
# a buffer's delay does not follow its drive: on run r14's sign-off
# extraction at SS, window leaf clkbuf_leaf_15_window_clock (BUFx8, five
# pins, 13.7 ps before the median) clocked its pins at a mean of 503.6 ps
# with BUFx4, 499.6 with BUFx8, 498.8 with BUFx5, 493.4 with BUFx4f and 491.0
# with BUFx6f, so the smaller masters that a list ordered by drive offered
# it were all earlier, and the trim left it. BUFx2 to BUFx4 (BUFx4 is the
# pad master, so pads are sized too) give the early subtrees later choices;
# the slew cap holds them to light loads.
set trim_masters {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
    BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
    BUFx24_ASAP7_75t_L
}
set trim_groups {u_window.* 3}            ;# scope on instance names, tolerance in ps
set trim_slew_ps 50                       ;# ps at SS, pins of a downsized buffer's net

proc clock_pin_slew {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin slew_max_rise]
}

# Mean judged arrival of the given clock pins, and the worst slew on a net's
# own input pins.
proc subtree_reading {sinks net} {
    set slews {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_dummy_load [$iterm getInst]]} {
            set slew [clock_pin_slew $iterm]
            if {$slew ne ""} {
                lappend slews $slew
            }
        }
    }
    list [mean [lmap iterm $sinks {judged_arrival $iterm}]] [tcl::mathfunc::max {*}$slews]
}

proc trim_tree {root_net groups report} {
    global trim_masters trim_slew_ps
    set db [ord::get_db]
    set changed 0
    foreach {scope tolerance} $groups {
        set all {}
        foreach iterm [register_pins $root_net 1] {
            if {[string match $scope [[$iterm getInst] getName]]} {
                set value [judged_arrival $iterm]
                if {$value ne ""} {
                    lappend all $value
                }
            }
        }
        set all [lsort -real $all]
        set median [lindex $all [expr {[llength $all] / 2}]]
        puts $report [format "  %s: %d pins %.1f to %.1f ps, median %.1f" \
            $scope [llength $all] [lindex $all 0] [lindex $all end] $median]
        foreach net [clock_nets_below $root_net] {
            set driver [driver_of $net]
            if {$driver eq "NULL"} continue
            set original [[$driver getMaster] getName]
            set position [lsearch -exact $trim_masters $original]
            if {$position < 0} continue
            set sinks [register_pins $net 1]
            if {![llength $sinks]} continue
            set inside 1
            foreach iterm $sinks {
                if {![string match $scope [[$iterm getInst] getName]] || [judged_arrival $iterm] eq ""} {
                    set inside 0
                    break
                }
            }
            if {!$inside} continue
            lassign [subtree_reading $sinks $net] before slew
            if {abs($before - $median) <= $tolerance} continue
            set best $original
            set best_error [expr {abs($before - $median)}]
            set best_mean $before
            set slew_cap [expr {max($slew, $trim_slew_ps)}]
            foreach name [lreplace $trim_masters $position $position] {
                $driver swapMaster [$db findMaster $name]
                lassign [subtree_reading $sinks $net] after after_slew
                if {$after_slew <= $slew_cap && abs($after - $median) < $best_error} {
                    set best $name
                    set best_error [expr {abs($after - $median)}]
                    set best_mean $after
                }
            }
            $driver swapMaster [$db findMaster $best]
            if {$best ne $original} {
                incr changed
                puts $report [format "  %-44s %4d pins %-20s -> %-20s mean %6.1f -> %6.1f ps" \
                    [$driver getName] [llength $sinks] $original $best $before $best_mean]
            }
        }
    }
    return $changed
}

# ENABLE NET SPLIT
# The scan enable reaches 10,591 pins through 183 buffers, the port's and
# repair_design's (run r02). In r02 one of its nets had 67 pins over 34 x 30 um,
# and the counter clock gates at its far end saw 0.37 ns at sign-off against
# the Liberty limit of 0.32 ns: the first ECO round's repair mended it on its
# extraction, and the next routing undid it. A net of the enable's tree whose
# pins other than buffers spread wider than split_span_um (half perimeter of
# their box) or number more than split_loads is split: those on one side of
# the median along the box's longer side move to a new buffer, placed at
# their centre and driven from the net itself, and the rest stay, with the
# buffers. Each half is judged again. The far pins thus hang
# behind one short-wired buffer, and the nets above are left as repair made
# them. Splitting from the net's input instead gathered the copies on the
# input net, whose slew then rose to 0.53 ns on estimates (a test on run r02's
# final database); splitting only nets that drive no buffer left the net of
# the worst pins, which also drives two of repair's buffers, as it was (trial
# b13, 0.360 ns on the second round's extraction).
set split_span_um 50
set split_loads 48
set split_master BUFx6f_ASAP7_75t_L       ;# the new buffers; a half drives at most 48 pins in the box

proc split_enable_nets {port report} {
    global block split_span_um split_loads split_master
    set dbu [$block getDefUnits]
    set split 0
    # The enable's tree is walked as a clock tree is: through buffers' inputs
    # only, since it meets clock gates at SE, not at their clock pins.
    set pending [clock_nets_below [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
            lappend loads $iterm
        }
        if {[llength $loads] < 2} continue
        lassign [median_split $loads] width height - moved   ;# the pins below the median stay
        if {($width + $height) / double($dbu) <= $split_span_um && [llength $loads] <= $split_loads} continue

        set number [next_instance_number enable_split_]
        set clone_net [clone_buffer [[ord::get_db] findMaster $split_master] $net \
            enable_split_$number enable_split_net_$number $moved]
        puts $report [format "split %-40s %4d pins over %5.1f x %5.1f um" [$net getName] [llength $loads] \
            [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
        incr split
        # Either half may still be too wide.
        lappend pending $net $clone_net
    }
    return $split
}

# SLOW NET SPLIT
# repair_design places its buffers by its own estimate of a net's wire, so a
# net that the router made far more resistive than that estimate keeps its
# slow pins: in run r11, net9415 (wire9417, BUFx16f, 41 loads over 34.8 x
# 28.9 um in u_balancer) read a pi model of 2.4 kOhm on its extraction,
# 101 ps of wire delay and up to 0.374 ns of slew at its far pins in each of
# the four rounds, and 0.331 ns at sign-off against 0.32; repair_design with
# a 20% margin on sign-off's extraction inserted nothing on it (a test on
# r11's routed database), and two more nets stood over that margin (0.298
# and 0.257 ns). After repair_design, each net (clock nets apart) whose
# worst load pin reads more slew than the limit less slew_margin percent,
# at any loaded corner, is split as the scan enable's nets are: the loads on
# one side of the median along the longer side of their box move to a new
# buffer at their centre, driven from the net itself. The new nets are
# estimated after the split, and the next round judges them on their wires.
set data_slew_limit_ps 320                ;# max_transition of the kit's cell pins, SS and FF

proc split_slow_nets {limit_ps margin_percent report} {
    global block split_master
    set threshold [expr {$limit_ps * (1.0 - $margin_percent / 100.0)}]
    set dbu [$block getDefUnits]
    set slow {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        set loads {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} continue
            lappend loads $iterm
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
        if {[llength $loads] >= 2 && $worst > $threshold} {
            lappend slow [list $net $loads $worst]
        }
    }
    foreach item $slow {
        lassign $item net loads worst
        lassign [median_split $loads] width height - moved
        set number [next_instance_number slow_split_]
        clone_buffer [[ord::get_db] findMaster $split_master] $net slow_split_$number slow_split_net_$number $moved
        puts $report [format "split %-30s %4d loads over %5.1f x %5.1f um, worst slew %.1f ps (threshold %.1f)" \
            [$net getName] [llength $loads] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $worst $threshold]
    }
    return [llength $slow]
}
