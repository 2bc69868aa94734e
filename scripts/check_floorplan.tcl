source flow/config.tcl
set placed_odb [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$build_dir/8_place_global.odb"}]
set floorplan_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build_dir/2_floorplan.odb"}]
set placement [expr {[info exists ::env(PLACEMENT)] ? $::env(PLACEMENT) : "detail"}]
set failures 0

proc result {ok what} {
    puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
    if {!$ok} {
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc near {value grid offset} {
    set steps [expr {($value - $offset) / $grid}]
    return [expr {abs($steps - round($steps)) < 1e-3}]
}

# SETTINGS
result [expr {$core_utilization == 0.53}] "starting utilization is set to 53 %"
result [expr {$aspect_width / $aspect_height == 1.5}] "outline is set to 3:2"
set layer_number [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9]
result [expr {[dict get $layer_number [lindex $signal_layers 1]] <= 7 && [dict get $layer_number [lindex $clock_layers 1]] <= 7}] \
    "signal and clock routing end at M7 ($signal_layers, $clock_layers)"
result [expr {$pdn_pin_layer eq "M9" && [dict exists $pdn_straps M8] && [dict exists $pdn_straps M9]}] \
    "supply straps on M8 and M9, block pins on M9"

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDefUnits]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
result [expr {abs($utilization - $core_utilization) <= 0.005}] \
    [format "utilization at the floorplan %.1f %% from the synthesized netlist" [expr {100 * $utilization}]]
set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio - 1.5) <= 0.01}] [format "core %.2f x %.2f um, ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]

# PLACED DESIGN
read_db $placed_odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set masters {}
foreach inst $macros {
    dict incr masters [[$inst getMaster] getName]
}
result [expr {[dict get $masters fakeram_256x64] == 7 && [dict get $masters fakeregfile_64x64] == 16 && [dict size $masters] == 2}] \
    "macros by master: $masters"
set withdrawn_found {}
foreach lib [[ord::get_db] getLibs] {
    foreach name $withdrawn_macros {
        if {[$lib findMaster $name] ne "NULL"} {
            lappend withdrawn_found $name
        }
    }
}
result [expr {![llength $withdrawn_found]}] "no withdrawn macro in the libraries ($withdrawn_found)"

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MY}}] "$name orientation $orient"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
    result [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name lies inside the core"
    result [near [um [expr {[$box xMin] - [$core xMin]}]] $site_width 0] "$name x on the site grid"

    # Every signal pin on an M4 track.
    set off 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set center [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        if {![near $center $pin_track_pitch $pin_track_offset]} {
            incr off
        }
    }
    result [expr {$off == 0}] "$name signal pins on M4 tracks ($off off)"
}

# Macros overlap nothing, and no cell or row lies within a halo.
foreach a $macros {
    foreach b $macros {
        if {[$a getId] >= [$b getId]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            result 0 "[$a getName] overlaps [$b getName]"
        }
    }
}
# A global placement is not legal yet and may still spread cells over the
# macros, so cells are held out of the halos only after legalization.
set halo [expr {round($macro_halo * $dbu) - 1}]
set in_halo 0
set rows_in_halo 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr rows_in_halo
        }
    }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set cell_box [$cell getBBox]
        if {$placement eq "detail" && [$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            incr in_halo
        }
    }
}
result [expr {$rows_in_halo == 0}] "no row within $macro_halo um of a macro ($rows_in_halo)"
if {$placement eq "detail"} {
    result [expr {$in_halo == 0}] "no cell within $macro_halo um of a macro ($in_halo)"
} else {
    puts "note: cells in halos are judged on the legalized placement only"
}

# Each pin edge faces a channel with full rows. Pins are on the west edge in
# R0 and on the east edge in MY.
set channel [expr {$min_row_length + 2 * $macro_halo}]
foreach inst $macros {
    set box [$inst getBBox]
    set facing_east [expr {[$inst getOrient] eq "MY"}]
    set gap [expr {$facing_east ? [um [expr {[$core xMax] - [$box xMax]}]] : [um [expr {[$box xMin] - [$core xMin]}]]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin] || $other eq $inst} continue
        if {$facing_east && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {min($gap, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
        }
        if {!$facing_east && [$other_box xMax] <= [$box xMin]} {
            set gap [expr {min($gap, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
    }
    result [expr {$gap >= $channel - 1e-3}] [format "%s faces %.2f um in front of its pins" [$inst getName] $gap]
}
set short 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $min_row_length - 1e-3} {
        incr short
    }
}
result [expr {$short == 0}] "no row piece under $min_row_length um ($short)"

# Rows of macros: the 256x64 macros share one row in the south half, above a
# band of rows; the window macros form two rows at the north edge.
set south_y {}
set north_y {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        dict incr south_y [$box yMin]
    } else {
        dict incr north_y [$box yMax]
    }
}
set band [expr {[um [expr {[lindex [dict keys $south_y] 0] - [$core yMin]}]]}]
result [expr {[dict size $south_y] == 1 && $band >= $south_band - 1e-3 && $band < [um [$core dy]] / 2}] \
    [format "256x64 macros in one row, %.2f um above the core's south edge" $band]
set top_edge [tcl::mathfunc::max {*}[dict keys $north_y]]
result [expr {[dict size $north_y] == 2 && [um [expr {[$core yMax] - $top_edge}]] < $macro_grid_y}] \
    "window macros in two rows against the north edge"

# PINS
set edges {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected south
    if {[string match in_* $name]} { set expected west }
    if {[string match out_* $name]} { set expected east }
    set edge none
    set layer none
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == [$die xMin]} { set edge west }
            if {[$box xMax] == [$die xMax]} { set edge east }
            if {[$box yMin] == [$die yMin]} { set edge south }
            if {[$box yMax] == [$die yMax]} { set edge north }
        }
    }
    if {$edge ne $expected || [dict get $layer_number $layer] > 7} {
        result 0 "port $name on the $edge edge on $layer, expected the $expected edge"
    }
    dict incr edges $edge
}
result [expr {![dict exists $edges none] && ![dict exists $edges north]}] "ports by edge: $edges"

# ROUTING LAYERS
set signal_high 0
foreach net [$block getNets] {
    set special [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set number [dict get $layer_number [[$box getTechLayer] getName]]
            if {$number >= 8 && !$special} { incr signal_high }
        }
    }
}
set power_layers {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set power_layers [[$box getTechLayer] getName] 1
        }
    }
    set pin_layers {}
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
        }
    }
    result [expr {[dict keys $pin_layers] eq {M9}}] "$name block pins on [dict keys $pin_layers]"
}
result [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}] "supply straps on [lsort [dict keys $power_layers]]"
result [expr {$signal_high == 0}] "no signal wire on M8 or M9 ($signal_high)"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
        }
    }
}
result [expr {$unconnected == 0}] "every supply pin on its net ($unconnected unconnected)"

# SCAN
set plain 0
set scan 0
set enable_bad 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        # Follow the enable back through buffers to the port.
        set net [[$inst findITerm SE] getNet]
        while {$net ne "NULL" && $net ne $scan_enable} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            incr enable_bad
        }
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        incr plain
    }
}
result [expr {$scan > 0 && $plain == 0}] "every flop is a scan flop ($scan scan, $plain plain)"
result [expr {$enable_bad == 0}] "every scan enable comes from scan_en ($enable_bad not)"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
if {$failures} {
    exit 1
}
