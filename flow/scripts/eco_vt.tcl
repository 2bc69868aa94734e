# THRESHOLD-VOLTAGE ECO ON THE ROUTED BLOCK
# The ECO stage repairs on each round's extraction and then routes every
# signal net again, and that reroute moves the near-critical paths by tens of
# picoseconds: in run r12 the third round repaired setup to +40.1 ps and the
# fourth round's extraction read -8.3 ps; in r11 the last round's +26.0 ps
# read -24.6 ps at sign-off. This stage changes no wire. It only swaps cells
# for flavours of another threshold voltage, whose layouts in the kit differ
# from each other in the implant layers alone (the cell LEFs of the three
# flavours differ only there), so the routed wires and their extraction stay
# valid and the slack it reaches on them is the slack that sign-off reads.
# Each pass repairs setup by swaps only, then reads the extraction again for
# every net (the resizer estimates the nets of a swapped cell by placement
# while it works), until setup meets eco_vt_target_ps or eco_vt_passes have
# run. Hold has no repair here: a swap can only speed a cell up, and the
# stage prints the hold slack that it leaves.
source flow/scripts/tech.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_libraries {ss ff}
read_db $build_dir/15_eco.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
set block [ord::get_db_block]

set eco_vt_target_ps 5                    ;# setup at SS that ends the passes
set eco_vt_margin_ps 15                   ;# the repair's own setup margin
set eco_vt_passes 4

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_vt.spef
proc load_extraction {} {
    read_spef -corner ss $::build_dir/eco_vt.spef
    read_spef -corner ff $::build_dir/eco_vt.spef
}
# Worst slack in ps (the session's time unit).
proc slack {min_max} {
    sta::format_time [sta::worst_slack_cmd $min_max] 2
}
estimate_parasitics -placement
load_extraction

# Masters and routed nets before the passes, to list and check every swap.
proc routed_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set routed_before [routed_nets]

puts [format "start: setup %.1f ps, hold %.1f ps" [slack max] [slack min]]
# The resizer marks a swapped cell's nets for the global router, which then
# needs an incremental session: without one the first swap ended in a
# segmentation fault in GlobalRouter::addDirtyNet (trial b25). The session is
# never ended: ending it took up the wires of the 67 nets of 22 swapped cells
# (trial b25), and the swaps need no new route.
global_route -start_incremental
for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
    if {[slack max] >= $eco_vt_target_ps} break
    if {[catch {repair_timing -setup -setup_margin $eco_vt_margin_ps -sequence vt_swap -skip_last_gasp \
                -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down} message]} {
        puts "pass $pass: setup repair stopped: $message"
    }
    estimate_parasitics -placement
    load_extraction
    puts [format "pass %d: setup %.1f ps, hold %.1f ps on the extraction" $pass [slack max] [slack min]]
}

# Every change must be a swap within a cell's own layout: the same cell name
# with another flavour's suffix, and no instance added or removed.
set swaps 0
set bad {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend bad "$name added"
        continue
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old ""] ne [regsub {_ASAP7_75t_(L|R|SL)$} $new ""]} {
        lappend bad "$name $old to $new"
        continue
    }
    incr swaps
    puts "swap $name $old -> $new"
}
if {[llength [$block getInsts]] != [dict size $before]} {
    lappend bad "instances [dict size $before] before, [llength [$block getInsts]] after"
}
if {[routed_nets] != $routed_before} {
    lappend bad "routed nets $routed_before before, [routed_nets] after"
}
if {[llength $bad]} {
    error "changes other than threshold-voltage swaps: [lrange $bad 0 9]"
}
puts [format "final: %d swaps, setup %.1f ps, hold %.1f ps on the routed wires" $swaps [slack max] [slack min]]
report_check_types -max_slew -max_capacitance
write_db $build_dir/16_eco_vt.odb
