source flow/scripts/tech.tcl
source flow/backend.tcl
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $thread_count

# ABSTRACT, NETLIST AND GDS
# A session without a corner writes the views that are the same at every corner.
if {![info exists ::env(CORNER)]} {
    read_db $build_dir/6_final.odb

    # The tool obstructs every layer that holds a shape, the implants and M9
    # over the power pins included. Only M1 to M8 stay obstructed, so the
    # chip's M9 straps can land on the pins. M8 stays because the block's
    # own straps cross it from edge to edge.
    set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8}
    set raw_lef $build_dir/logs/views_abstract_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef
    set handle [open $raw_lef]
    set raw_lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set in_obs 0
    set keep 1
    foreach line $raw_lines {
        set word [string trim $line]
        if {$word eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^LAYER (\S+) ;} $word -> layer]} {
            set keep [expr {$layer in $obstructed_layers}]
        } elseif {$in_obs && $word eq "END"} {
            set in_obs 0
            set keep 1
        }
        if {$keep} {
            lappend kept $line
        }
    }
    set handle [open $views_dir/ridgway_mag.lef w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle

    # Fillers and taps have no Liberty and no logic, so the netlist leaves
    # them out. The GDS holds them.
    set physical_only [list $tap_master]
    foreach tag $vt_tags {
        lappend physical_only FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
    }
    write_verilog -remove_cells $physical_only $views_dir/ridgway_mag.v

    # The copy keeps the stream's date, which make would take as out of date.
    file copy -force $build_dir/6_final.gds $views_dir/ridgway_mag.gds
    file mtime $views_dir/ridgway_mag.gds [clock seconds]
    check_withdrawn [list $views_dir/ridgway_mag.lef $views_dir/ridgway_mag.v $views_dir/ridgway_mag.gds]
    exit
}

# One corner a session. With several corners loaded, a timing model of the
# fast corner was seen to take the slow clock-to-output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# PARASITICS
# The technology LEF gives the cuts no resistance. They get the ohms that the
# sign-off extraction sets, so the SPEF is the one sign-off times.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ridgway_mag_$corner.spef
read_spef $views_dir/ridgway_mag_$corner.spef

# CONSTRAINTS
# The model is written without the SDC's driving cell, which would otherwise
# be counted into every input arc of the model.
set ::clock_tree_built 1
set sdc_text [file_text flow/constraints/func.sdc]
set model_sdc $build_dir/logs/views_model_$corner.sdc
set driving_lines {}
set handle [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
    if {[string match "set_driving_cell *" $line]} {
        lappend driving_lines $line
        continue
    }
    puts $handle $line
}
close $handle
read_sdc $model_sdc

# RAW MODEL
# write_timing_model sets the SDC's derates aside while it runs, and it fills
# each clock-to-output table from the latest path alone. Its file serves only
# as the frame of the models below (ports, capacitances, arcs and load axes).
set raw_lib $build_dir/logs/views_model_raw_$corner.lib
write_timing_model -library_name ridgway_mag_$corner -cell_name ridgway_mag $raw_lib

# DERATED TIMING
# The block is timed again with its derates, the driving cell and no clock
# uncertainty, which the chip adds itself.
foreach line $driving_lines {
    eval $line
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
regexp {set_timing_derate -early (\S+)\n} $sdc_text -> early_derate
regexp {set_timing_derate -late (\S+)\n} $sdc_text -> late_derate

# The chip drives the model's clock pin itself, and its readback puts the
# same driving cell there. Each arc is therefore counted from the nearest sink
# of the clock port, early or late, so the driver is not counted twice.
set clock_driver [dict create]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set early 1e30
    set late 1e30
    foreach pin [get_pins -of_objects [get_nets $name]] {
        if {[get_property $pin direction] ne "input"} continue
        set early [expr {min($early, [get_property $pin arrival_min_rise])}]
        set late [expr {min($late, [get_property $pin arrival_max_rise])}]
    }
    if {$early > 1e29} {
        error "clock $name has no sink on its port net"
    }
    dict set clock_driver $name [list $early $late [get_property $clock period]]
    puts "clock $name driver early [format %.2f $early] late [format %.2f $late]"
}

# Check arcs are the derated required times at the input pin, against the
# ideal edge. Clock to output is the derated arrival at the output pin with
# the SDC's load, early and late.
# The driving cell sees the model's clock pin as one lumped capacitance and
# the block's clock port as its extracted net, so its delay differs between
# the two by up to 3.2 ps (run v04). Every arc is made 5 ps more demanding to
# cover that.
set clock_pin_margin 5.0
proc derated_value {port clock role rf} {
    lassign [dict get $::clock_driver $clock] early late period
    set margin $::clock_pin_margin
    set pin [sta::get_port_pin [get_ports $port]]
    switch $role {
        setup {
            set slack [get_property $pin slack_max_$rf]
            if {abs($slack) >= 1e9} { return "" }
            return [expr {$period - [get_property $pin arrival_max_$rf] - $slack + $early + $margin}]
        }
        hold {
            set slack [get_property $pin slack_min_$rf]
            if {abs($slack) >= 1e9} { return "" }
            return [expr {[get_property $pin arrival_min_$rf] - $slack - $late + $margin}]
        }
        late {
            set arrival [get_property $pin arrival_max_$rf]
            if {abs($arrival) >= 1e9} { return "" }
            return [expr {$arrival - $late + $margin}]
        }
        early {
            set arrival [get_property $pin arrival_min_$rf]
            if {abs($arrival) >= 1e9} { return "" }
            return [expr {$arrival - $early - $margin}]
        }
    }
}

proc interpolate {loads values load} {
    set count [llength $loads]
    set index 1
    while {$index < $count - 1 && [lindex $loads $index] < $load} {
        incr index
    }
    set x0 [lindex $loads [expr {$index - 1}]]
    set x1 [lindex $loads $index]
    set y0 [lindex $values [expr {$index - 1}]]
    set y1 [lindex $values $index]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# TIMING MODELS
# The late library serves setup at the chip and the early library hold. Both
# carry the same derated check arcs and differ in their clock-to-output
# tables. Each table is moved to the derated arrival at the SDC's load, and
# its slope along the load axis takes the derate of its side.
regexp {set_load (\S+) } $sdc_text -> port_load
set handle [open $raw_lib]
set raw_lines [split [read $handle] "\n"]
close $handle
set kept_raw 0
foreach side {late early} {
    set library ridgway_mag_$corner
    set lib_file $views_dir/ridgway_mag_$corner.lib
    set slope $late_derate
    if {$side eq "early"} {
        set library ridgway_mag_${corner}_early
        set lib_file $views_dir/ridgway_mag_${corner}_early.lib
        set slope $early_derate
    }
    set lines {}
    set port ""
    set clock ""
    set role ""
    set table ""
    set loads {}
    foreach line $raw_lines {
        set word [string trim $line]
        if {[regexp {^library \(} $word]} {
            set line "library ($library) \{"
        } elseif {[regexp {^pin\("([^"]+)"\)} $word -> port]} {
            set pin_cap ""
        } elseif {[regexp {^capacitance : (\S+);} $word -> pin_cap]} {
        } elseif {$word eq "timing() \{"} {
            set clock ""
            set role ""
        } elseif {[regexp {^related_pin : "(\S+)";} $word -> clock]} {
        } elseif {[regexp {^timing_type : (\S+);} $word -> timing_type]} {
            switch $timing_type {
                setup_rising { set role setup }
                hold_rising { set role hold }
                rising_edge { set role $side }
                default { set role "" }
            }
        } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)} $word -> table]} {
        } elseif {[regexp {^index_1\("([^"]+)"\)} $word -> axis]} {
            set loads [split [string map {" " ""} $axis] ,]
        } elseif {[regexp {^(\s*)values\("([^"]+)"\)} $line -> indent raw_values]} {
            set raw_values [split [string map {" " ""} $raw_values] ,]
            set rf [string map {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall} $table]
            if {$rf in {rise fall} && $role in {setup hold late early} && $clock ne ""} {
                set value [derated_value $port $clock $role $rf]
                if {$value eq ""} {
                    # Paths that the SDC leaves unclocked keep their raw arc.
                    if {$side eq "late"} {
                        puts "raw arc kept: $port $role $rf"
                        incr kept_raw
                    }
                } elseif {[llength $raw_values] == 1} {
                    set raw_values [list $value]
                } else {
                    set reference [interpolate $loads $raw_values [expr {$pin_cap + $port_load}]]
                    set raw_values [lmap raw $raw_values { expr {$value + $slope * ($raw - $reference)} }]
                }
                set line "${indent}values(\"[join [lmap value $raw_values { format %.5f $value }] ,]\");"
            }
        }
        if {$word eq "\}"} {
            set table ""
        }
        lappend lines $line
    }
    set handle [open $lib_file w]
    puts -nonewline $handle [join $lines "\n"]
    close $handle
}
puts "raw arcs kept: $kept_raw"
check_withdrawn [list $views_dir/ridgway_mag_$corner.lib $views_dir/ridgway_mag_${corner}_early.lib $views_dir/ridgway_mag_$corner.spef]
