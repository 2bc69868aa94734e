source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/scan_hold.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/eco_trim.tcl
set_thread_count $thread_count
read_libraries {ss ff}
read_db $build_dir/14_detail_route.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]

# Masters, places and pins of every instance and the pins of every net, to
# find what a round of repair has touched.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc inst_place {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot inst [$inst getName] [inst_place $inst]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set snapshot net [$net getName] [net_pins $net]
    }
    return $snapshot
}

# PARASITICS FOR THE REPAIRS
# The resizer drops the extracted parasitics of each net that it changes (a
# resized driver, swapped pins, a buffer), and with no estimate loaded it
# times such a net by wire load models, of which the kit has none (warning
# EST-0027). In run r09's last round, 17 resized cells and 34 pin swaps took
# setup from -28.3 to +25.3 ps on the round's extraction, and sign-off read
# -15.0 ps on the rerouted block; each of its rounds lost 40 to 57 ps between
# its repair and the next extraction. Here the placement estimate is made for
# every net and the extraction read over it, so that a net that the resizer
# changes is estimated again from its placement, and a net that the round
# created is estimated. An edit made outside the resizer after the estimate
# stops the next repair with EST-0104 (run r08), so the estimate follows the
# tree and enable edits and comes ahead of the repairs after them.
proc load_parasitics {spef} {
    estimate_parasitics -placement
    read_spef -corner ss $spef
    read_spef -corner ff $spef
}

# Routed nets whose pins changed or whose cells were moved or resized.
proc touched_nets {snapshot} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        if {![dict exists $snapshot net [$net getName]] || [dict get $snapshot net [$net getName]] ne [net_pins $net]} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $snapshot inst [$inst getName]] || [dict get $snapshot inst [$inst getName]] ne [inst_place $inst]} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

# ROUNDS
# Each round repairs on the extracted wires of the block as routed, then
# routes it again, so the next round judges the wires that the router really
# made. The stage ends when a round changes nothing. Run b09 repaired once and
# routed every signal net again after it, so its last slack and slew figures
# came from wires that no repair had seen.
set eco_rounds 4

# The last round repairs only and leaves the tree's cells and pads where
# they are (its buffers are only resized by the window trim). Run r03 changed
# the tree in its last round (pads and resized buffers, whose new nets had no
# extracted wires when the round judged timing) and lost 16 ps of setup and
# 12 ps of hold between that round's extraction and sign-off (+10 to -6.3 ps
# at u_regs.counter_read, +10 to -2.3 ps at four chain links). A repair-only
# round on trial b13's routed block (trial b14) lost 3.1 ps of setup (+12.8 to
# +9.7) and 1.3 ps of hold (+10.1 to +8.8) to the routing after it.
# Two rounds change the tree, and two repair and trim the window's buffers
# (and only they trim).
# In run r07 (two tree rounds and one repair-only round) the full reroute
# after each round moved the worst setup slack from the repair's +10 ps to
# -37.3, -19.1 and -14.5 ps, and the repair-only round lost the least. The
# repair-only rounds repair with the wider margins eco_last_setup_margin and
# eco_last_slew_margin.
set tree_rounds 2

for {set round 1} {$round <= $eco_rounds} {incr round} {
    # The kit has one set of extraction rules, which serves both corners.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_$round.spef
    read_spef -corner ss $build_dir/eco_$round.spef
    read_spef -corner ff $build_dir/eco_$round.spef
    puts "round $round on extracted wires"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance

    # Slew and load first, then setup at SS and hold at FF. Functional hold is
    # repaired with the SI checks disabled, and the chain links then get
    # delay cells, as after the tree.
    set snapshot [placement_snapshot]
    set instances [llength [$block getInsts]]
    global_route -start_incremental

    # TREE
    # Only in the rounds before the last (tree_rounds).
    set balance_report [open $build_dir/reports/eco_balance_$round.txt w]
    if {$round <= $tree_rounds} {
        # LEAF PLACE
        # In the first round, leaf buffers far from their pins move to them
        # again, and clock gates' buffers to their gates, as in the tree
        # stage (flow/scripts/clock_balance.tcl); the balance below judges
        # the moved buffers on their old wires, and the second round on the
        # new ones.
        if {$round == 1} {
            set move_report [open $build_dir/reports/eco_leaf_moves.txt w]
            puts $move_report "leaves moved to their pins: [center_leaves [[$block findBTerm clk] getNet] $cts_leaf_distance $move_report]"
            puts $move_report "gate buffers moved to their gates: [move_gate_buffers [[$block findBTerm clk] getNet] $cts_gate_distance $move_report]"
            close $move_report
        }

        # CLOCK BALANCE
        # One balance pass on the extracted wires (flow/scripts/clock_balance.tcl).
        # The tree stage balanced on placement estimates, and in run r01 the
        # routed block's clock pins then spread over 98 ps at SS against 88 on
        # those estimates, with different branches moving by 2 to 24 ps.
        # Pads are taken out only in the first round: once the router has run in
        # this session, a deleted instance made the next global route stop with a
        # segmentation fault in pin access (a test on run r01's routed database).
        # From the second round on the balance only inserts.
        set pad_ps [measured_pad_delay [[$block findBTerm clk] getNet] $cts_pad_delay_ps $balance_report]
        puts $balance_report "pads inserted and removed: [balance_pass [[$block findBTerm clk] getNet] \
            $clock_balance_groups $pad_ps $balance_report [expr {$round == 1}]]"
    }
    # WINDOW TRIM
    # In the repair-only rounds the window's buffers are sized to its median
    # (flow/scripts/eco_trim.tcl); these rounds insert and remove no pad. A
    # resized buffer keeps the extracted wires of its nets (tried on run r11's
    # routed database), so the repair after the trim times it on them, and the
    # trim judges a tree whose every net has the wires that the router made.
    # The tree rounds do not trim: their leaf moves and pads leave nets whose
    # wires the round's extraction does not hold, and a trim judged on them
    # missed by 20 ps and more at the next extraction. Run r15 (commit
    # 9a54613) resized 144 window buffers in its first round and read the
    # window at 510.5 to 556.3 ps at the start of its second; run r16 (commit
    # 91d47f4) resized 91, among them the window's root and its first level
    # (BUFx12 to BUFx6f, BUFx16f and BUFx24), judged the window's median at
    # 513.4 ps, and read the decision flops' leaves at 475 to 500 ps and the
    # seen bits' at 522 to 528 at the start of its second round. In run r11
    # the window's leaves also drifted between the second round's trim and the
    # extraction of sign-off (the older-entry leaves 10 to 17 ps earlier than
    # that trim had measured; 33.6 ps at SS against 30).
    if {$round > $tree_rounds} {
        puts $balance_report "buffers resized: [trim_tree [[$block findBTerm clk] getNet] $trim_groups $balance_report]"
    }
    close $balance_report
    puts [read [open $build_dir/reports/eco_balance_$round.txt]]

    # Slew and load with a margin, since the router changes the wires that
    # this repair judges: run r01 left 4 to 19 pins up to 0.35 ns at sign-off
    # after a repair without one.
    # The scan enable's last nets are then split by span, and nets that
    # repair_design left over the margin by their slowest pin
    # (flow/scripts/eco_trim.tcl).
    if {$round <= $tree_rounds} {
        set setup_margin $eco_setup_margin
        set slew_margin $eco_slew_margin
    } else {
        set setup_margin $eco_last_setup_margin
        set slew_margin $eco_last_slew_margin
    }
    puts "round $round margins: setup $setup_margin ps, slew and load $slew_margin%"
    unset_case_analysis [get_ports scan_en]
    load_parasitics $build_dir/eco_$round.spef
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set split_report [open $build_dir/reports/eco_enable_split_$round.txt w]
    set split [split_enable_nets scan_en $split_report]
    puts $split_report "scan enable nets split: $split"
    set slow [split_slow_nets $data_slew_limit_ps $slew_margin $split_report]
    puts $split_report "slow nets split: $slow"
    incr split $slow
    close $split_report
    if {$split} {
        load_parasitics $build_dir/eco_$round.spef
    }
    set_case_analysis 0 [get_ports scan_en]
    # Run r06 stopped in its third round's setup repair with RSZ-0074 (a net
    # whose global route reached 1 of its 8 pins), and a retry without
    # buffering stopped on the same net (trial b17). Such an error now ends
    # the round's setup repair, not the stage; it is printed and the round goes
    # on with the changes made before it.
    if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_last_gasp} message]} {
        puts "round $round: setup repair stopped: $message"
    }
    repair_functional_hold
    repair_scan_hold eco_hold_$round
    detailed_placement
    check_placement -verbose
    set touched [touched_nets $snapshot]
    puts [format "round %d: %d instances added, %d routed nets touched" $round \
        [expr {[llength [$block getInsts]] - $instances}] [llength $touched]]
    # The incremental global route may end with congestion, which the
    # detailed router then resolves: a repair-only round on run r07's ECO
    # database stopped there with GRT-0116 (trial b18) and, with
    # -allow_congestion, went on with warning GRT-0115 (trial b19).
    global_route -end_incremental -allow_congestion
    global_connect
    if {![llength $touched] && [llength [$block getInsts]] == $instances} {
        puts "round $round changed nothing"
        break
    }

    # ROUTE
    # Every signal wire is taken up and the block is routed again on the
    # global routes. Taking up only the touched nets (1,531 nets and 467 new
    # cells on the routed database of run b09) left 904,688 markers at 30% of
    # the router's first pass and 1,972,335 at 80%. Trial b19 took up the 36
    # nets that a repair-only round touched on run r07's ECO database: the
    # track assignment took up the guides of every net, and the first pass
    # read 905,209 markers at 30% again.
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $build_dir/reports/eco_drc_$round.rpt -droute_end_iter $drt_end_iteration -verbose 1
    # Each round's routed block is kept, so that a drift between one round's
    # judgement and the next extraction can be traced to its round.
    write_db $build_dir/eco_round_$round.odb
}
write_db $build_dir/15_eco.odb
