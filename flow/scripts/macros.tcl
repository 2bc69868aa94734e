source flow/scripts/tech.tcl
set_thread_count $thread_count
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# Rows are cut to whole sites, so the channel gets one more site each side.
set channel [expr {$min_row_length + 2 * ($macro_halo + $site_width)}]

# Pins of every macro are on its west edge in R0 and on its east edge in MY.
# Two neighbours abut only back to back, so every pin edge faces a channel.
proc row_gap {left_orient right_orient} {
    if {$left_orient eq "R0" && $right_orient eq "MY"} {
        return 0.0
    }
    return $::channel
}

proc place_row {insts orients x y} {
    set previous ""
    foreach inst $insts orient $orients {
        if {$previous ne ""} {
            set x [snap [expr {$x + [row_gap $previous $orient]}] $::macro_grid_x up]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set x [expr {$x + [lindex [macro_size $inst] 0]}]
        set previous $orient
    }
}

proc row_length {insts orients} {
    set length 0.0
    set previous ""
    foreach inst $insts orient $orients {
        if {$previous ne ""} {
            set length [expr {$length + [row_gap $previous $orient]}]
        }
        set length [expr {$length + [lindex [macro_size $inst] 0]}]
        set previous $orient
    }
    return $length
}

# SOUTH ROW
# VLAN, class and flow-table macros, west to east, lifted off the south edge.
set south_insts {}
set south_orients {}
foreach {name orient} $south_row {
    lappend south_insts [find_macro *.$name.*]
    lappend south_orients $orient
}

# Centred, unless that leaves rows too short for taps on the west; the row
# then starts flush with the core's west edge.
set length [row_length $south_insts $south_orients]
set side [expr {($core_ux - $core_lx - $length) / 2}]
if {$side < $min_row_length + $macro_halo} {
    set side 0.0
}
if {$core_ux - $core_lx - $length - $side < $min_row_length + $macro_halo} {
    error [format "the south row needs %.1f um, the core is %.1f um wide" $length [expr {$core_ux - $core_lx}]]
}
set x [snap [expr {$core_lx + $side}] $macro_grid_x down]
set y [snap [expr {$core_ly + $south_band}] $macro_grid_y up]
place_row $south_insts $south_orients $x $y

# WINDOW ROW
# Eight columns by two rows along the north edge. Word w of every bank sits
# round channel w, in columns 2w (MY) and 2w+1 (R0): bank b in column
# 2w + b%2, row b/2 counted from the north. The bank select of a word then
# stays in its channel, and each word of a new set writes only the four
# macros round its own channel. With one bank to a channel instead, all
# 1,024 read bits would meet at the centre and the write data of every word
# would run to all four channels on the nets of the decision loop.
set columns [expr {2 * $window_words}]
set rows [expr {$window_banks / 2}]
set grid {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $window_master} continue
    if {![regexp {g_ram\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        error "window macro [$inst getName] has no index"
    }
    set bank [expr {$index / $window_words}]
    set word [expr {$index % $window_words}]
    dict set grid [expr {$bank / 2}] [expr {2 * $word + $bank % 2}] $inst
}
if {[dict size $grid] != $rows || [llength [concat {*}[dict values $grid]]] != 2 * $columns * $rows} {
    error "expected $window_banks x $window_words window macros"
}

set orients {}
for {set column 0} {$column < $columns} {incr column} {
    lappend orients [expr {$column % 2 ? "R0" : "MY"}]
}
set row_insts [lmap column [lsort -integer [dict keys [dict get $grid 0]]] {dict get $grid 0 $column}]
set length [row_length $row_insts $orients]
set x [snap [expr {$core_lx + ($core_ux - $core_lx - $length) / 2}] $macro_grid_x down]
set height [lindex [macro_size [lindex $row_insts 0]] 1]
set y [snap [expr {$core_uy - $height}] $macro_grid_y down]
for {set row 0} {$row < $rows} {incr row} {
    set insts [lmap column [lsort -integer [dict keys [dict get $grid $row]]] {dict get $grid $row $column}]
    place_row $insts $orients $x $y
    set y [snap [expr {$y - $height}] $macro_grid_y down]
}

# HALOS
# No rows under the macros or within their halo, and a placement blockage over
# both, since the global placer looks at neither rows nor halos.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# REPORT
set report [open $build_dir/reports/macros.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $report [format "%-40s %-18s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $build_dir/3_macros.odb
