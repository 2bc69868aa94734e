# CLOCK LEAVES REPORT
# A report, not a check: the clock pins of a scope grouped by the tree cell
# that drives them, each leaf with its master, place, pin count and earliest
# and latest judged arrival (macros count macro_lead_ps later, as in
# scripts/clock_skew.tcl), and the chain of tree cells above it with each
# cell's clock-input arrival. It serves to trace a spread to its branch.
# SCOPE (an instance-name pattern, u_window.* unless given), CORNER (ss, tt or
# ff) and ODB as in scripts/clock_skew.tcl; func mode.
source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/clock_balance.tcl
source scripts/block_parasitics.tcl

set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "u_window.*"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
foreach lib [concat [dict get $cell_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $odb
set clock_tree_built 1
read_sdc flow/constraints/func.sdc
puts "database $odb, corner $corner, parasitics [read_block_parasitics $odb $corner], scope $scope"
set block [ord::get_db_block]

proc short_master {inst} {
    string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} [[$inst getMaster] getName]
}

# The tree cells above a leaf, each with its clock-input arrival.
proc chain {inst} {
    set cells {}
    while {$inst ne "NULL" && [is_tree_cell $inst]} {
        set input [clock_input $inst]
        lappend cells [format "%s %s %.1f" [$inst getName] [short_master $inst] [clock_pin_arrival $input]]
        set inst [driver_of [$input getNet]]
    }
    return $cells
}

set leaves {}
set unjudged 0
foreach inst [$block getInsts] {
    if {![string match $scope [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![is_clock_sink $iterm]} continue
        set arrival [judged_arrival $iterm]
        if {$arrival eq ""} {
            incr unjudged
            continue
        }
        set leaf [driver_of [$iterm getNet]]
        set name [expr {$leaf eq "NULL" ? "(no driver)" : [$leaf getName]}]
        dict lappend leaves $name [list [$inst getName] $arrival]
    }
}
if {![dict size $leaves]} {
    puts "FAIL no clock pin in scope $scope has an arrival"
    exit 1
}
set rows {}
dict for {name items} $leaves {
    set sorted [lsort -real -index 1 $items]
    lappend rows [list $name [llength $items] [lindex $sorted 0 1] [lindex $sorted end 1]]
}
set all [lsort -real [concat {*}[lmap row $rows {lrange $row 2 3}]]]
puts [format "%d leaves, clock pins from %.1f to %.1f ps, spread %.1f ps; %d pins without an arrival" \
    [llength $rows] [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] $unjudged]
puts [format "%-52s %-8s %5s %8s %8s %14s" leaf master pins earliest latest "place (um)"]
foreach row [lsort -real -index 2 $rows] {
    lassign $row name count early late
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts [format "%-52s %-8s %5d %8.1f %8.1f" $name - $count $early $late]
        continue
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDefUnits]
    puts [format "%-52s %-8s %5d %8.1f %8.1f %6.1f %6.1f" $name [short_master $inst] $count $early $late \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "    [join [lrange [chain $inst] 1 end] { <- }]"
}
