source flow/scripts/views_common.tcl
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ridgway_mag"}]
set views_dir $build_dir/views
set reports_dir $build_dir/reports
set corners {ss tt ff}

# TABLE
if {![info exists ::env(SIDE)]} {
    set figures [dict create]
    foreach side {netlist block} {
        foreach corner $corners {
            set path $reports_dir/views_shift_${side}_$corner.tsv
            if {![file exists $path]} {
                error "$path is missing; run its shift session first"
            }
            set handle [open $path]
            foreach line [split [string trim [read $handle]] "\n"] {
                lassign [split $line "\t"] name value where
                dict set figures $corner $name $side [list $value $where]
            }
            close $handle
        }
    }
    set rows {}
    foreach corner $corners {
        foreach name [dict keys [dict get $figures $corner]] {
            set entry [dict get $figures $corner $name]
            if {![dict exists $entry netlist] || ![dict exists $entry block]} {
                error "$corner $name is missing on one side"
            }
            lassign [dict get $entry netlist] netlist_value
            lassign [dict get $entry block] block_value where
            lappend rows [list [string toupper $corner] $name [format %.1f $netlist_value] [format %.1f $block_value] [format %.1f [expr {$netlist_value - $block_value}]] $where]
        }
    }
    set header {corner figure "netlist and SPEF" "database and SPEF" difference "worst point of the block"}
    set handle [open $reports_dir/views_shift.rst w]
    puts $handle "Shift mode, hand-off netlist against the database (ps)\n\n[rst_table [list $header] $rows]"
    close $handle
    exit
}

# SESSION
source flow/scripts/tech.tcl
set side $::env(SIDE)
set corner $::env(CORNER)
set_thread_count $thread_count

# CLOCK GATES
# The SEQ libraries are read from copies whose clock-gate arcs carry no when
# condition, as in the resolved SDC's session, so the gated registers are
# timed while SE is high.
dict set cell_libs $corner [gate_free_libraries [dict get $cell_libs $corner] $build_dir/logs/views_liberty_$corner]
read_libraries [list $corner]

if {$side eq "block"} {
    read_db $build_dir/6_final.odb
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $views_dir/ridgway_mag.v
    link_design $top
}
read_spef $views_dir/ridgway_mag_$corner.spef
read_sdc $views_dir/ridgway_mag_shift.sdc

# FIGURES
# Scan-in setup and hold against the ideal edge, scan-out arrival late and
# early, and the worst slack of the mode.
set figure_file [open $reports_dir/views_shift_${side}_$corner.tsv w]
proc keep {name value where compare} {
    if {![info exists ::worst($name)] || [expr "$value $compare [lindex $::worst($name) 0]"]} {
        set ::worst($name) [list $value $where]
    }
}
foreach port [get_ports scan_in*] {
    set pin [sta::get_port_pin $port]
    set period [expr {[get_full_name $port] eq "scan_in\[15\]" ? [get_property [get_clocks pclk] period] : [get_property [get_clocks clk] period]}]
    foreach rf {rise fall} {
        set slack [get_property $pin slack_max_$rf]
        if {abs($slack) < 1e9} {
            keep "scan_in setup" [expr {$period - [get_property $pin arrival_max_$rf] - $slack}] [get_full_name $port] >
        }
        set slack [get_property $pin slack_min_$rf]
        if {abs($slack) < 1e9} {
            keep "scan_in hold" [expr {[get_property $pin arrival_min_$rf] - $slack}] [get_full_name $port] >
        }
    }
}
foreach port [get_ports scan_out*] {
    set pin [sta::get_port_pin $port]
    foreach rf {rise fall} {
        set late [get_property $pin arrival_max_$rf]
        if {abs($late) > 1e9} continue
        keep "scan_out clock to out max" $late [get_full_name $port] >
        keep "scan_out clock to out min" [get_property $pin arrival_min_$rf] [get_full_name $port] <
    }
}
foreach check {max min} name {"worst setup slack" "worst hold slack"} {
    set path [lindex [find_timing_paths -path_delay $check -group_path_count 1] 0]
    keep $name [sta::time_sta_ui [$path slack]] [get_full_name [[$path path] pin]] <
}
foreach name [lsort [array names worst]] {
    lassign $worst($name) value where
    puts $figure_file "$name\t$value\t$where"
}
close $figure_file
