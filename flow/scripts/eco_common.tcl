# ECO SNAPSHOTS
# Masters, places and pins of every instance and the pins of every net, to
# find what a round of repair has touched. Used by the last ECO stage
# (flow/scripts/eco_fix.tcl); the ECO stage (flow/scripts/eco.tcl) still
# carries its own copies of these procedures.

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

# Nets whose pins changed or whose cells were moved or resized, routed or not.
proc touched_nets {snapshot} {
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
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
