source flow/scripts/tech.tcl
source flow/backend.tcl
source scripts/block_parasitics.tcl

# SESSION
# One mode and one corner per session, named by MODE and CORNER.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "tt"}]
set block_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set window_limit [expr {[info exists ::env(WINDOW_SKEW_LIMIT_PS)] ? $::env(WINDOW_SKEW_LIMIT_PS) : 30.0}]
set failures 0

# DATABASE
# The routed database, else the clock tree stage. A placed database has no
# tree to judge, so it is taken only when ODB names it.
if {[info exists ::env(ODB)]} {
    set odb $::env(ODB)
} elseif {[file exists $build_dir/6_final.odb]} {
    set odb $build_dir/6_final.odb
} else {
    set odb [lindex [lsort [glob -nocomplain $build_dir/*_cts.odb]] end]
    if {$odb eq ""} {
        puts "FAIL no routed or clock tree database under $build_dir"
        exit 1
    }
}

foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $odb
set clock_tree_built 1
read_sdc flow/constraints/$mode.sdc

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode scan_en is left free. The tree is the same in both modes and only
# the gates' enables differ, so these arrivals are the shift-mode arrivals.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    puts "note: scan_en left free in shift mode, so the clock gates pass the clock"
}

# PARASITICS
set parasitics [read_block_parasitics $odb $corner]
puts "database $odb, mode $mode, corner $corner, parasitics $parasitics"

# CLOCK PINS
# Register clock pins and the clock pins of every macro, grouped by clock.
# The macros' pins may already be among the registers' and are taken once.
# Macros are clocked macro_lead_ps ahead of their flops on purpose, so each
# macro pin is judged at its arrival plus that lead.
puts "note: macro clock pins are judged $macro_lead_ps ps later than they arrive, their planned lead"
set sinks [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical {*u_macro/clk *u_macro/rclk *u_macro/wclk}]]
set arrivals {}
set missing {}
set seen {}
foreach pin $sinks {
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        lappend missing [get_full_name $pin]
        continue
    }
    if {[string match *u_macro/* [get_full_name $pin]]} {
        set arrival [expr {$arrival + $macro_lead_ps}]
    }
    dict lappend arrivals $clock [list [get_full_name $pin] $arrival]
}

# A clock pin that no rising clock edge reaches cannot be judged, so it fails.
if {[llength $missing]} {
    puts "FAIL [llength $missing] clock pins have no rising clock arrival, for example [lindex $missing 0]"
    incr failures
}

proc spread {items} {
    set sorted [lsort -real -index 1 $items]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc judge {what items limit} {
    lassign [spread $items] early late
    set skew [expr {[lindex $late 1] - [lindex $early 1]}]
    set verdict [expr {$skew <= $limit ? "ok  " : "FAIL"}]
    puts [format "%s %-28s %5d pins  skew %6.1f ps  limit %5.1f ps" $verdict $what [llength $items] $skew $limit]
    puts [format "       earliest %7.1f ps  %s" [lindex $early 1] [lindex $early 0]]
    puts [format "       latest   %7.1f ps  %s" [lindex $late 1] [lindex $late 0]]
    if {$skew > $limit} {
        incr ::failures
    }
    return $skew
}

# SKEW
foreach clock [lsort [dict keys $arrivals]] {
    set skew [judge "$clock whole block" [dict get $arrivals $clock] $block_limit]
    puts [format "FIGURE clock_skew_%s_%s_%s_ps %.1f" $clock $mode $corner $skew]
}

set window {}
foreach item [expr {[dict exists $arrivals clk] ? [dict get $arrivals clk] : {}}] {
    if {[string match u_window.* [lindex $item 0]]} {
        lappend window $item
    }
}
set window_macros 0
foreach item $window {
    if {[string match *u_macro/rclk [lindex $item 0]]} {
        incr window_macros
    }
}
if {$window_macros != 16} {
    puts "FAIL window subtree has $window_macros macro read clocks, expected 16"
    incr failures
}
if {[llength $window]} {
    set skew [judge "clk window subtree" $window $window_limit]
    puts [format "FIGURE clock_skew_window_%s_%s_ps %.1f" $mode $corner $skew]
} else {
    puts "FAIL no window clock pin has a clock arrival"
    incr failures
}

# CLOCK-PIN SLEW
set sdc_text [file_text flow/constraints/$mode.sdc]
if {[regexp {set_max_transition[^\n]*-clock_path} $sdc_text]} {
    puts "FAIL the SDC limits slew on clock paths, which this script does not measure yet"
    incr failures
} else {
    puts "note: flow/constraints/$mode.sdc sets no max_transition on clock paths, so clock-pin slew is not judged here"
}

if {$failures} {
    puts "FAILED: $failures"
    exit 1
}
puts "PASSED"
