# CLUSTER CONTENTS
# The kit has no 2:1 mux, so the AO22 stands in for one, with a spare
# inverter on its select. Every cell is RVT, as the ties are.
set spare_cells {
    inv   INVx2_ASAP7_75t_R    3
    buf   BUFx2_ASAP7_75t_R    2
    nand  NAND2x1_ASAP7_75t_R  3
    nor   NOR2x1_ASAP7_75t_R   3
    aoi21 AOI21x1_ASAP7_75t_R  1
    oai21 OAI21x1_ASAP7_75t_R  1
    aoi22 AOI22x1_ASAP7_75t_R  1
    oai22 OAI22x1_ASAP7_75t_R  1
    mux   AO22x1_ASAP7_75t_R   1
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_high_kinds {nand mux}           ;# inputs on the TIEHI, all others on the TIELO

# CLUSTER CENTRES
# In um, by the free areas of the floorplan: the band under the south row,
# its channels, the band between the macro rows, and the columns west and
# east of the window. None lies in the window row or in the band just below
# it, where the decision logic is placed.
set spare_sites {
    7.3   {25.0 58.3 106.9 155.5 192.4}
    34.0  {26.5 58.3 106.9 155.5 192.4}
    68.0  {14.0 40.0 66.0 92.0 118.0 144.0 170.0 194.0}
    90.0  {20.0 186.0}
    112.0 {20.0 186.0}
    131.0 {20.0 186.0}
}
set spare_window_margin 6.0               ;# decision logic below the window row

# A centre must lie in the core and keep clear of every macro's blockage, and
# of the window row down to the margin.
proc spare_site_free {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    if {$x * $dbu < [$core xMin] + 2 * $dbu || $x * $dbu > [$core xMax] - 2 * $dbu ||
        $y * $dbu < [$core yMin] + 2 * $dbu || $y * $dbu > [$core yMax] - 2 * $dbu} {
        return 0
    }
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
            return 0
        }
    }
    set window_lx 1e12
    set window_ux -1e12
    set window_ly 1e12
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::window_master} continue
        set box [$inst getBBox]
        set window_lx [expr {min($window_lx, [$box xMin])}]
        set window_ux [expr {max($window_ux, [$box xMax])}]
        set window_ly [expr {min($window_ly, [$box yMin])}]
    }
    set margin [expr {round($::spare_window_margin * $dbu)}]
    if {$point_x >= $window_lx - $margin && $point_x <= $window_ux + $margin && $point_y >= $window_ly - $margin} {
        return 0
    }
    return 1
}

proc spare_cell {block master name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        switch [[$iterm getMTerm] getSigType] {
            POWER {$iterm connect [$block findNet VDD]}
            GROUND {$iterm connect [$block findNet VSS]}
        }
    }
    return $inst
}

# INSERT
# Every cell starts at its cluster's centre and is legalized among the logic
# by the detailed placement that follows. Inputs go to the cluster's own tie
# cells and outputs stay open. Cells and tie nets are marked dont-touch only
# once connected, since the database refuses any connection to a dont-touch
# instance.
proc insert_spares {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cluster 0
    foreach {y columns} $::spare_sites {
        foreach x $columns {
            if {![spare_site_free $x $y]} {
                error "spare cluster centre ($x, $y) is under a macro, in the window or outside the core"
            }
            set prefix [format spare_%02d $cluster]
            set location_x [expr {round($x * $dbu)}]
            set location_y [expr {round($y * $dbu)}]

            set ties {}
            set cluster_insts {}
            foreach {level master} [list low $::spare_tie_low high $::spare_tie_high] {
                set tie [spare_cell $block $master ${prefix}_tie_$level $location_x $location_y]
                set net [odb::dbNet_create $block ${prefix}_$level]
                [$tie findITerm [expr {$level eq "low" ? "L" : "H"}]] connect $net
                dict set ties $level $net
                lappend cluster_insts $tie
            }

            foreach {kind master count} $::spare_cells {
                set level [expr {$kind in $::spare_high_kinds ? "high" : "low"}]
                for {set index 0} {$index < $count} {incr index} {
                    set inst [spare_cell $block $master ${prefix}_${kind}_$index $location_x $location_y]
                    foreach iterm [$inst getITerms] {
                        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
                        $iterm connect [dict get $ties $level]
                    }
                    lappend cluster_insts $inst
                }
            }
            foreach inst $cluster_insts {
                $inst setDoNotTouch 1
            }
            dict for {level net} $ties {
                $net setDoNotTouch 1
            }
            incr cluster
        }
    }
    return $cluster
}

# REPORT
# Cells and spread of each cluster, after legalization.
proc report_spares {path} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} continue
        dict lappend clusters $cluster $inst
    }
    set report [open $path w]
    puts $report [format "%-10s %5s %9s %9s %7s %7s %s" cluster cells x y width height "dont touch"]
    set total 0
    foreach cluster [lsort [dict keys $clusters]] {
        set insts [dict get $clusters $cluster]
        set lx 1e12
        set ly 1e12
        set ux -1e12
        set uy -1e12
        set kept 0
        foreach inst $insts {
            set box [$inst getBBox]
            set lx [expr {min($lx, [$box xMin])}]
            set ly [expr {min($ly, [$box yMin])}]
            set ux [expr {max($ux, [$box xMax])}]
            set uy [expr {max($uy, [$box yMax])}]
            incr kept [$inst isDoNotTouch]
        }
        puts $report [format "%-10s %5d %9.2f %9.2f %7.2f %7.2f %d" $cluster [llength $insts] \
            [expr {($lx + $ux) / 2.0 / $dbu}] [expr {($ly + $uy) / 2.0 / $dbu}] \
            [expr {double($ux - $lx) / $dbu}] [expr {double($uy - $ly) / $dbu}] $kept]
        incr total [llength $insts]
    }
    puts $report "spare cells $total in [dict size $clusters] clusters"
    close $report
    puts [file_text $path]
}
