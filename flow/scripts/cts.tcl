source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/clock_balance.tcl
load_stage $build_dir/10_scan_chains.odb ss
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well apart from
# the flops. Their clock pins leave the net here and join buffers of their
# own after it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend macro_pins $iterm
        $iterm disconnect
    }
}
puts "macro clock pins taken off their nets: [llength $macro_pins]"

# WINDOW SUBTREE
# The window's decision flops leave the root gate's net for a net of their
# own, driven by one buffer at their centre, so the tree builder gives the
# loop one branch and its launch and capture flops share the path down to it.
# Left to the register tree, they land on branches far apart on the routed
# wires.
set root_gate [$block findInst $root_gate_name]
set gated_net [[$root_gate findITerm GCLK] getNet]
set window_sinks {}
foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $window_flop_pattern [$inst getName]]} {
        lappend window_sinks $iterm
    }
}
if {![llength $window_sinks]} {
    error "no window flop on [$gated_net getName]"
}
set window_root [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] window_clock_root]
$window_root setLocation {*}[centroid [lmap iterm $window_sinks {$iterm getInst}]]
$window_root setPlacementStatus PLACED
[$window_root findITerm A] connect $gated_net
set window_net [odb::dbNet_create $block window_clock]
$window_net setSigType CLOCK
[$window_root findITerm Y] connect $window_net
foreach iterm $window_sinks {
    $iterm disconnect
    $iterm connect $window_net
}
detailed_placement
puts "window subtree flops: [llength $window_sinks]"

# TREE
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -repair_clock_nets -apply_ndr none

# DELAY PADS
# The tree builder's delay buffers that drive one load become the pad master
# (cts_pad_buffer in flow/backend.tcl), as the balance's own pads are.
set pad_master [[ord::get_db] findMaster $cts_pad_buffer]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    if {[[[$inst findITerm Y] getNet] getITermCount] != 2} continue
    $inst swapMaster $pad_master
    incr swapped
}
puts "delay buffers made [$pad_master getName]: $swapped"

# TREE LEGALIZE
# The tree's cells are legalized before the leaf and gate moves below, so
# that those moves start from legal places. The tree builder can leave a
# clock gate on a macro, and the gate-buffer move then puts the buffer there
# too. A single legalization after both moves can push the two to opposite
# sides of the macro.
detailed_placement

# LEAF SPLIT
set split_report [open $build_dir/reports/clock_balance.txt w]
foreach name $clock_port_nets {
    puts $split_report "leaves of $name split: [split_wide_leaves [[$block findBTerm $name] getNet] $cts_leaf_span $split_report]"
    puts $split_report "leaves of $name moved to their pins: [center_leaves [[$block findBTerm $name] getNet] $cts_leaf_distance $split_report]"
    puts $split_report "gate buffers of $name moved to their gates: [move_gate_buffers [[$block findBTerm $name] getNet] $cts_gate_distance $split_report]"
}
# The window's leaves again, at their own smaller span (flow/backend.tcl).
puts $split_report "window leaves split: [split_wide_leaves [[$block findBTerm clk] getNet] $cts_window_leaf_span $split_report u_window.*]"
detailed_placement

# BALANCE
# The tree builder pads the free-running branch and some gated branches with
# delay buffers, by its own estimate of the latency behind the clock gates.
# That estimate leaves the free-running flops well after the gated ones, and
# the counters' branches far apart.
# Each pass judges every register against the median and pads early branches
# or shortens late pad chains (flow/scripts/clock_balance.tcl).
set_propagated_clock [all_clocks]
foreach pass {1 2 3 4} {
    estimate_parasitics -placement
    puts $split_report "pass $pass"
    set pad_ps [measured_pad_delay [[$block findBTerm clk] getNet] $cts_pad_delay_ps $split_report]
    set changes [balance_pass [[$block findBTerm clk] getNet] $clock_balance_groups $pad_ps $split_report]
    if {!$changes} break
    detailed_placement
}
close $split_report
puts [file_text $build_dir/reports/clock_balance.txt]
estimate_parasitics -placement

# MACRO ROWS
# Each row of macros gets a clock structure of its own. One buffer serves the
# clock pins that face one place (a channel side of the window row, or one
# macro of the south row), and one buffer at the centre of these drives them
# all. Where a place holds several macros, each macro gets a buffer of its own
# below that place's buffer, because a macro clock pin loads 25 fF and four on
# one buffer are well over the 60 ps slew limit at TT. The root's input goes to
# the candidate net that clocks the macros closest to macro_lead_ps ahead of
# the median of the given flops. The macros are kept off the register tree's
# root net, which they would load across the die, skewing the window's flops.
proc clock_buffer {name location input} {
    global block cts_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_buffer] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    if {$input ne ""} {
        [$buffer findITerm A] connect $input
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

proc build_macro_row {name pin_groups candidates flops report} {
    set root_net [clock_buffer ${name}_clock_root {0 0} ""]
    set root [driver_of $root_net]
    set places {}
    set index 0
    dict for {group iterms} $pin_groups {
        set location [centroid $iterms]
        set place_net [clock_buffer ${name}_clock_$index $location $root_net]
        set macros {}
        foreach iterm $iterms {
            dict lappend macros [[$iterm getInst] getName] $iterm
        }
        if {[dict size $macros] == 1} {
            foreach iterm $iterms {
                $iterm connect $place_net
            }
        } else {
            set count 0
            dict for {macro pins} $macros {
                set macro_net [clock_buffer ${name}_clock_${index}_$count [centroid $pins] $place_net]
                foreach iterm $pins {
                    $iterm connect $macro_net
                }
                incr count
            }
        }
        lappend places [driver_of $place_net]
        incr index
    }
    $root setLocation {*}[centroid $places]
    detailed_placement

    set pins [concat {*}[dict values $pin_groups]]
    set feeds {}
    foreach net $candidates {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $net
        estimate_parasitics -placement
        set flop_arrivals [lsort -real [lmap iterm $flops {clock_pin_arrival $iterm}]]
        set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
        set arrivals [lsort -real [lmap iterm $pins {clock_pin_arrival $iterm}]]
        set arrival [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2}]
        lappend feeds [list $net $arrival [expr {$median - $::macro_lead_ps}]]
        puts $report [format "%s feed %-36s macros %7.1f to %7.1f ps, flops median %7.1f ps" $name [$net getName] \
            [lindex $arrivals 0] [lindex $arrivals end] $median]
    }
    # The latest feed that clocks the macros no later than their target, else
    # the earliest. Whole pads ahead of the root make up what they can of the
    # rest, so the macros are never later than the target. A feed only a few
    # ps late takes away the lead that the window loop's read paths rely on,
    # and they miss setup after the repair that follows the tree.
    set best ""
    foreach feed $feeds {
        lassign $feed net arrival target
        if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 1])} {
            set best $feed
        }
    }
    if {$best eq ""} {
        set best [lindex [lsort -real -index 1 $feeds] 0]
    }
    lassign $best best_net arrival target
    [$root findITerm A] disconnect
    [$root findITerm A] connect $best_net
    set pad_ps [measured_pad_delay [[$::block findBTerm clk] getNet] $::cts_pad_delay_ps $report]
    set pads [expr {max(0, int(floor(($target - $arrival) / $pad_ps)))}]
    if {$pads} {
        insert_pads $root $pads
    }
    puts $report [format "%s: %d pads ahead of the root, macros %.1f ps before them, target %.1f ps" $name $pads $arrival $target]
    puts $report "$name chosen feed [$best_net getName]"
}

set row_report [open $build_dir/reports/macro_rows.txt w]

# Window row: the branch above the window subtree, up to the root gate, then
# the subtree's own net and the nets one level below it.
set window_groups {}
set south_groups {}
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    if {[regexp {u_window.g_ram\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        dict lappend window_groups "[expr {$index % $window_channels}] [$inst getOrient]" $iterm
    } else {
        dict lappend south_groups [$inst getName] $iterm
    }
}
if {[dict size $window_groups] != 2 * $window_channels} {
    error "window macro clock pins found on [dict size $window_groups] channel sides"
}
set candidates {}
set net [[$window_root findITerm A] getNet]
while 1 {
    set candidates [linsert $candidates 0 $net]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
}
lappend candidates $window_net
foreach iterm [$window_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend candidates [[$inst findITerm Y] getNet]
}
build_macro_row window_macro $window_groups $candidates $window_sinks $row_report

# South row: nets of the root gate's branch whose driver lies within
# south_feed_reach of the row's centre, judged against every gated flop.
set south_feed_reach 40.0                 ;# um
lassign [centroid [concat {*}[dict values $south_groups]]] centre_x centre_y
set candidates {}
foreach net [clock_nets_below $gated_net 0] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [string match *macro* [$driver getName]]} continue
    lassign [$driver getLocation] x y
    if {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) <= $south_feed_reach} {
        lappend candidates $net
    }
}
if {![llength $candidates]} {
    error "no net of the root gate's branch within $south_feed_reach um of the south row"
}
build_macro_row south_macro $south_groups $candidates [register_pins $gated_net] $row_report
close $row_report
puts [file_text $build_dir/reports/macro_rows.txt]
detailed_placement

# One more pass with the macros on their rows, judged with their lead.
estimate_parasitics -placement
set balance_report [open $build_dir/reports/clock_balance.txt a]
puts $balance_report "with the macro rows"
set pad_ps [measured_pad_delay [[$block findBTerm clk] getNet] $cts_pad_delay_ps $balance_report]
balance_pass [[$block findBTerm clk] getNet] $clock_balance_groups $pad_ps $balance_report
close $balance_report
detailed_placement
estimate_parasitics -placement
set macro_report [open $build_dir/reports/macro_clocks.txt w]
foreach iterm $macro_pins {
    puts $macro_report [format "%-40s %-5s %7.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [clock_pin_arrival $iterm]]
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
puts "clock pads [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_pad_*]]"
report_clock_skew -digits 1
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/11_cts.odb
