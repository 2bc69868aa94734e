read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A window macro turned upside down.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        set macro $inst
        break
    }
}

# A descriptor port moved to the east edge.
set die [$block getDieArea]
place_pin -pin_name {in_data[0]} -layer M4 -location [list [expr {double([$die xMax]) / $dbu}] 50.012] \
    -pin_size {0.240 0.024} -force_to_die_boundary -placed_status

# A 256x64 macro moved off the site grid.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] + 10}] [$box yMin]
        $inst setPlacementStatus FIRM
        break
    }
}

# One supply pin left open.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
