source flow/scripts/views_common.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ridgway_mag"}]
set views_dir $build_dir/views
set reports_dir $build_dir/reports
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss tt ff}}]
set model_side [expr {[info exists ::env(MODEL_SIDE)] ? $::env(MODEL_SIDE) : "model"}]
set report_name [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "views_compare.rst"}]

# The model may be later than the block on a late figure and earlier on an
# early one, by no more than this.
set pessimism_limit 20.0

# PORT GROUPS
# name, clock, inputs, outputs
set port_groups {
    descriptor clk {in_valid in_data[*]} {in_ready}
    record     clk {out_ready}           {out_valid out_data[*]}
    APB        pclk {psel penable pwrite paddr[*] pwdata[*]} {prdata[*] pready pslverr}
}

# TABLE
# Without a side the script only gathers the figures of every session into the
# table of the run record.
if {![info exists ::env(SIDE)]} {
    proc read_figures {path} {
        if {![file exists $path]} {
            error "$path is missing; run its readback session first"
        }
        set handle [open $path]
        set rows [lmap line [split [string trim [read $handle]] "\n"] { split $line "\t" }]
        close $handle
        return $rows
    }

    proc ps {value} {
        format %.1f $value
    }

    # figures: side corner group figure -> value
    set figures [dict create]
    set pins {}
    set obstructions {}
    set latencies {}
    set slacks [dict create]
    foreach side {model block} {
        foreach corner $corners {
            set file_side [expr {$side eq "model" ? $model_side : $side}]
            foreach row [read_figures $reports_dir/views_${file_side}_$corner.tsv] {
                switch [lindex $row 0] {
                    figure {
                        lassign $row kind group figure value port
                        dict set figures $side $corner $group $figure [list $value $port]
                    }
                    pin {
                        if {$side eq "model" && $corner eq "tt"} {
                            lappend pins [lrange $row 1 end]
                        }
                    }
                    obstruction {
                        if {$side eq "model" && $corner eq "tt"} {
                            lappend obstructions [lindex $row 1]
                        }
                    }
                    latency {
                        lappend latencies [list $corner {*}[lrange $row 1 end]]
                    }
                    slack {
                        dict set slacks $side $corner [lindex $row 1] [lindex $row 2]
                    }
                }
            }
        }
    }
    set chains {}
    foreach row [read_figures $reports_dir/views_netlist_tt.tsv] {
        switch [lindex $row 0] {
            chain {
                lappend chains [lrange $row 1 end]
            }
            figure {
                lassign $row kind group figure value port
                dict set figures netlist tt $group $figure [list $value $port]
            }
            slack {
                dict set slacks netlist tt [lindex $row 1] [lindex $row 2]
            }
        }
    }

    # Model against block
    # Pessimism is how much more the model demands than the block. A later
    # setup or hold and a later late clock to output demand more, and so does
    # an earlier early clock to output.
    set rows {}
    set failures {}
    foreach corner $corners {
        foreach {group clock inputs outputs} $port_groups {
            foreach figure {setup hold clock_to_out_max clock_to_out_min} {
                set label "[string toupper $corner] $group [string map {_ " "} $figure]"
                if {![dict exists $figures block $corner $group $figure]} {
                    lappend failures "$label: the block has no figure"
                    continue
                }
                lassign [dict get $figures block $corner $group $figure] block_value port
                if {![dict exists $figures model $corner $group $figure]} {
                    lappend rows [list [string toupper $corner] $group [string map {_ " "} $figure] "no arc" [ps $block_value] "" "" $port]
                    lappend failures "$label: the model has no arc"
                    continue
                }
                set model_value [lindex [dict get $figures model $corner $group $figure] 0]
                set pessimism [expr {$model_value - $block_value}]
                if {$figure eq "clock_to_out_min"} {
                    set pessimism [expr {-$pessimism}]
                }
                if {$pessimism < 0} {
                    lappend failures "$label: optimistic by [ps [expr {-$pessimism}]] ps"
                } elseif {$pessimism > $pessimism_limit} {
                    lappend failures "$label: pessimism [ps $pessimism] ps over $pessimism_limit"
                }
                lappend rows [list [string toupper $corner] $group [string map {_ " "} $figure] [ps $model_value] [ps $block_value] [ps [expr {$model_value - $block_value}]] [ps $pessimism] $port]
            }
        }
    }
    set comparison [rst_table {{corner group figure model block "model - block" pessimism "worst port of the block"}} $rows]

    # Netlist and SPEF against the database at TT
    set rows {}
    foreach {group clock inputs outputs} $port_groups {
        foreach figure {setup hold clock_to_out_max clock_to_out_min} {
            if {![dict exists $figures block tt $group $figure]} continue
            set block_value [lindex [dict get $figures block tt $group $figure] 0]
            set netlist_value [lindex [dict get $figures netlist tt $group $figure] 0]
            lappend rows [list $group [string map {_ " "} $figure] [ps $netlist_value] [ps $block_value]]
        }
    }
    foreach check {setup hold} {
        lappend rows [list block "worst $check slack" [ps [dict get $slacks netlist tt $check]] [ps [dict get $slacks block tt $check]]]
    }
    set netlist_table [rst_table {{group figure "netlist and SPEF" "database and SPEF"}} $rows]

    # Pins of the abstract
    set by_place [dict create]
    foreach pin $pins {
        lassign $pin name use edge layer
        regsub {\[\d+\]$} $name "" bus
        dict lappend by_place [list $edge $layer] $bus
    }
    set rows {}
    foreach place [lsort [dict keys $by_place]] {
        set buses {}
        set names [dict get $by_place $place]
        foreach bus [lsort -unique $names] {
            set count [llength [lsearch -all -exact $names $bus]]
            lappend buses [expr {$count > 1 ? "$bus ($count)" : $bus}]
        }
        lappend rows [list {*}$place [llength $names] [join $buses ", "]]
    }
    set pin_table [rst_table {{edge layer shapes ports}} $rows]

    # Mean clock arrival of the port budgets
    set rows {}
    foreach latency $latencies {
        lassign $latency corner clock pin early late
        lappend rows [list [string toupper $corner] $clock $pin [ps $early] [ps $late]]
    }
    set latency_table [rst_table {{corner clock "reference pin" "early (ps)" "late (ps)"}} $rows]

    # Scan chains of the hand-off netlist
    set rows {}
    foreach chain [lsort -dictionary -index 0 $chains] {
        lappend rows $chain
    }
    set chain_table [rst_table {{input output clock flops}} $rows]

    set verdict "PASS every figure of the model is within 0 to $pessimism_limit ps of pessimism"
    if {[llength $failures]} {
        set verdict "FAIL [join $failures "\nFAIL "]"
    }
    set report [open $reports_dir/$report_name w]
    puts $report "Timing model against the block (ps)\n\n$comparison\n\n$verdict\n"
    puts $report "Hand-off netlist against the database, TT (ps)\n\n$netlist_table\n"
    puts $report "Abstract pins\n\n$pin_table\n"
    puts $report "Obstructed layers: [join [lsort -unique $obstructions] {, }]\n"
    puts $report "Reference pins of the port budgets\n\n$latency_table\n"
    puts $report "Scan chains of the hand-off netlist\n\n$chain_table"
    close $report
    puts $verdict
    exit [expr {[llength $failures] > 0}]
}

# READBACK SESSION
source flow/scripts/tech.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set figure_file [open $reports_dir/views_${side}_$corner.tsv w]

proc emit {args} {
    puts $::figure_file [join $args "\t"]
}

# Unread inputs have no net, and the timer gives them a slack of minus their arrival.
proc has_fanout {pin} {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    set found [$edges has_next]
    $edges finish
    return $found
}

# Setup and hold are what the port needs against the ideal clock edge at the
# clock port, taken from the required times. Clock to output is the arrival
# at the port after that edge.
proc port_figures {group clock inputs outputs} {
    set period [get_property [get_clocks $clock] period]
    set worst [dict create]
    foreach port [get_ports $inputs] {
        set pin [sta::get_port_pin $port]
        if {![has_fanout $pin]} continue
        foreach rf {rise fall} {
            set slack [get_property $pin slack_max_$rf]
            if {abs($slack) < 1e9} {
                set setup [expr {$period - [get_property $pin arrival_max_$rf] - $slack}]
                if {![dict exists $worst setup] || $setup > [lindex [dict get $worst setup] 0]} {
                    dict set worst setup [list $setup [get_full_name $port]]
                }
            }
            set slack [get_property $pin slack_min_$rf]
            if {abs($slack) < 1e9} {
                set hold [expr {[get_property $pin arrival_min_$rf] - $slack}]
                if {![dict exists $worst hold] || $hold > [lindex [dict get $worst hold] 0]} {
                    dict set worst hold [list $hold [get_full_name $port]]
                }
            }
        }
    }
    foreach port [get_ports $outputs] {
        set pin [sta::get_port_pin $port]
        foreach rf {rise fall} {
            set late [get_property $pin arrival_max_$rf]
            set early [get_property $pin arrival_min_$rf]
            if {abs($late) > 1e9} continue
            if {![dict exists $worst clock_to_out_max] || $late > [lindex [dict get $worst clock_to_out_max] 0]} {
                dict set worst clock_to_out_max [list $late [get_full_name $port]]
            }
            if {![dict exists $worst clock_to_out_min] || $early < [lindex [dict get $worst clock_to_out_min] 0]} {
                dict set worst clock_to_out_min [list $early [get_full_name $port]]
            }
        }
    }
    dict for {figure value} $worst {
        emit figure $group $figure {*}$value
    }
}

# LIBRARIES
# The cell libraries give the SDC its driving cell and the SRAM libraries its
# derated library cells.
read_libraries [list $corner]
set sdc_file $views_dir/ridgway_mag_func.sdc

# MODEL
# The model is placed alone in a top level whose ports carry the block's
# names, so the block's SDC applies to it. Its reference pins lie inside the
# block, so they are dropped and the budgets count from the clock port.
# The late model serves setup and the early model hold. Both carry the OCV
# derate already, so the SDC's derate is taken off the model cell. The raw
# model, as write_timing_model gives it, is read alone and derated by the SDC,
# as an input that the comparison must reject.
if {$side eq "raw"} {
    read_liberty -corner $corner $build_dir/logs/views_model_raw_$corner.lib
}
if {$side eq "model"} {
    read_liberty -corner $corner -max $views_dir/ridgway_mag_$corner.lib
    read_liberty -corner $corner -min $views_dir/ridgway_mag_${corner}_early.lib
}
if {$side in {model raw}} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $views_dir/ridgway_mag.lef

    set master [[ord::get_db] findMaster $top]
    set width [$master getWidth]
    set height [$master getHeight]
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set edge inside
                if {[$box xMin] == 0} { set edge west }
                if {[$box xMax] == $width} { set edge east }
                if {[$box yMin] == 0} { set edge south }
                if {[$box yMax] == $height} { set edge north }
                emit pin $name [$mterm getSigType] $edge [[$box getTechLayer] getName]
            }
        }
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        set direction [string tolower [$mterm getIoType]]
        if {![dict exists $buses $name] || $bit > [lindex [dict get $buses $name] 1]} {
            dict set buses $name [list $direction $bit [string match {*\[*} [$mterm getName]]]
        }
    }
    foreach box [$master getObstructions] {
        emit obstruction [[$box getTechLayer] getName]
    }

    lassign [wrapper_ports $buses] declarations connections
    set wrapper $build_dir/logs/views_top_${side}_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${top}_top ([join [dict keys $buses] {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  $top u_block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_top

    set handle [open $sdc_file]
    set text [read $handle]
    close $handle
    set dropped [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text "" text]
    regsub {current_design \S+\n} $text "" text
    set model_sdc $build_dir/logs/views_model_func_${side}_$corner.sdc
    set handle [open $model_sdc w]
    puts -nonewline $handle $text
    close $handle
    puts "reference pins dropped from $dropped port delays"
    read_sdc $model_sdc
    if {$side eq "model"} {
        set model_cells [get_lib_cells [list ridgway_mag_$corner/$top ridgway_mag_${corner}_early/$top]]
        set_timing_derate -early -cell_delay 1.0 $model_cells
        set_timing_derate -late -cell_delay 1.0 $model_cells
    }
}

# BLOCK
if {$side eq "block"} {
    read_db $build_dir/6_final.odb
}

# NETLIST
if {$side eq "netlist"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $views_dir/ridgway_mag.v
    link_design $top
}

# BLOCK AND NETLIST TIMING
if {$side in {block netlist}} {
    read_spef $views_dir/ridgway_mag_$corner.spef
    read_sdc $sdc_file
    report_parasitic_annotation
    set handle [open $sdc_file]
    set references [dict create]
    foreach {match clock name} [regexp -all -inline {get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]*)\}\]} [read $handle]] {
        dict set references $name $clock
    }
    close $handle
    dict for {name clock} $references {
        set pin [get_pins $name]
        emit latency $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the SI pins, past the
# buffers and delay cells between flops, to the port it ends on. The clock is
# traced back from the first flop through the tree to a clock port.
proc next_nets {nets masters} {
    set found {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set wanted 0
            foreach pattern $masters {
                if {[string match $pattern [[$inst getMaster] getName]]} {
                    set wanted 1
                }
            }
            if {!$wanted} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

proc next_scan_flop {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        foreach candidate $nets {
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
            }
        }
        set nets [next_nets $nets {HB* BUF*}]
    }
    return NULL
}

proc port_reached {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
        foreach candidate $nets {
            foreach bterm [$candidate getBTerms] {
                return [$bterm getName]
            }
        }
        set nets [next_nets $nets {AND* HB* BUF*}]
    }
    return ""
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set driver_inst [$driver getInst]
        set input [$driver_inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver_inst findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

if {$side eq "netlist"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match {scan_in*} [$bterm getName]]} continue
        set length 0
        set flop [next_scan_flop [$bterm getNet]]
        set first $flop
        while {$flop ne "NULL"} {
            incr length
            set last $flop
            set flop [next_scan_flop [[$flop findITerm QN] getNet]]
        }
        emit chain [$bterm getName] [port_reached [[$last findITerm QN] getNet]] [clock_port $first] $length
    }
}

# FIGURES
foreach {group clock inputs outputs} $port_groups {
    port_figures $group $clock $inputs $outputs
}
emit slack setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
emit slack hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
close $figure_file
