source flow/scripts/tech.tcl
source flow/scripts/views_common.tcl
set views_dir $build_dir/views
set work_dir $build_dir/pin_access
file mkdir $work_dir
set_thread_count $thread_count

# ABSTRACT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $views_dir/ridgway_mag.lef
set master [[ord::get_db] findMaster $top]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]

# PARENT NETLIST
# One parent port for every signal pin of the block, of the same name.
set buses [dict create]
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend signal_pins $mterm
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $buses $name] || $bit > [lindex [dict get $buses $name] 1]} {
        dict set buses $name [list [string tolower [$mterm getIoType]] $bit [string match {*\[*} [$mterm getName]]]
    }
}
lassign [wrapper_ports $buses] declarations connections
set parent ${top}_parent
set netlist $work_dir/$parent.v
set handle [open $netlist w]
puts $handle "module $parent ([join [dict keys $buses] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $top u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $netlist
link_design $parent

# FLOORPLAN
# The block stands 9.6 um in from every side of the parent, a whole number of
# M4 and M5 track pitches, so its pins stay on the parent's tracks.
set margin 9.600
set parent_width [expr {$block_width + 2 * $margin}]
set parent_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $parent_width $parent_height] \
    -core_area [list 0 0 $parent_width $parent_height] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set inst [[ord::get_db_block] findInst u_block]
$inst setOrient R0
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM

# PARENT PORTS
# Each port faces its block pin across the margin, on the pin's layer, so
# every net is one short wire that must enter the block's pin.
foreach mterm $signal_pins {
    set name [$mterm getName]
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $margin}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $margin}]
    if {[$box xMin] == 0} {
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
    } elseif {[$box xMax] == [$master getWidth]} {
        place_pin -pin_name $name -layer $layer -location [list $parent_width $y] -pin_size {0.240 0.024} -force_to_die_boundary
    } elseif {[$box yMin] == 0} {
        place_pin -pin_name $name -layer $layer -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    } else {
        error "pin $name is not on the west, east or south edge"
    }
}

# ROUTING
set_routing_layers -signal M2-M7
global_route -verbose
set drc_report $work_dir/pin_access_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_db $work_dir/$parent.odb

# MARKERS
set markers [dict create]
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {violation type: (.*)$} $line -> type]} {
        dict incr markers [string trim $type]
    }
}
close $handle
set unrouted {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
set report [open $build_dir/reports/pin_access.txt w]
puts $report "signal pins [llength $signal_pins]"
puts $report "routed nets $routed"
puts $report "unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"
set total 0
dict for {type count} $markers {
    puts $report "markers $type $count"
    incr total $count
}
puts $report "markers total $total"
close $report
