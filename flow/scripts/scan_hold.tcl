# Functional hold at FF with the scan flops' SI checks disabled, since they
# stay live with scan_en at 0. The chain links are left to repair_scan_hold.
proc repair_functional_hold {} {
    global hold_margin
    set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells */HB*]
    unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
}

# Delay cells on each chain link that misses hold at FF, by its slack.
# Slacks are all read before the first edit, since each edit would start
# the timing update again.
proc repair_scan_hold {prefix} {
    global scan_hold_cells hold_margin
    set block [ord::get_db_block]
    set delay_masters {}
    foreach {limit master} $scan_hold_cells {
        lappend delay_masters $limit [[ord::get_db] findMaster $master]
    }
    set failing {}
    foreach pin [get_pins -hierarchical */SI] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $hold_margin} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} continue
        lappend failing [list $iterm [expr {$hold_margin - $slack}]]
    }
    set link 0
    foreach item $failing {
        lassign $item iterm need
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        while {$need > 0} {
            set chosen ""
            foreach {limit master} $delay_masters {
                set chosen $master
                if {$need <= $limit} break
            }
            set delay [odb::dbInst_create $block $chosen ${prefix}_$link]
            $delay setLocation [expr {int($x)}] [expr {int($y)}]
            $delay setPlacementStatus PLACED
            set delayed [odb::dbNet_create $block ${prefix}_net_$link]
            [$delay findITerm A] connect $net
            [$delay findITerm Y] connect $delayed
            $iterm disconnect
            $iterm connect $delayed
            set net $delayed
            set need [expr {$need - $limit}]
            incr link
        }
    }
    puts "scan hold delay cells ($prefix) $link"
}
