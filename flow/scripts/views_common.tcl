# CLOCK GATES
# The kit's clock gates carry a when condition on their clock arcs, under
# which OpenSTA passes no edge through a gate whose SE is high, so shift mode
# would time the free-running registers alone. The sign-off run reads the SEQ
# libraries with that condition taken off the clock arcs, and so do the
# views, from copies.
proc gate_free_libraries {libs copies_dir} {
    set gate_condition {when : "(ENA) + (!ENA * SE)";}
    file mkdir $copies_dir
    set result {}
    foreach lib $libs {
        if {[string match *_SEQ_* $lib]} {
            set lines {}
            set previous ""
            foreach line [split [file_text $lib] "\n"] {
                if {[string trim $line] eq $gate_condition && [string match "*timing_type : combinational*" $previous]} {
                    set line [string map [list $gate_condition ""] $line]
                }
                lappend lines $line
                set previous $line
            }
            set lib $copies_dir/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle [join $lines "\n"]
            close $handle
        }
        lappend result $lib
    }
    return $result
}

# WRAPPER PORTS
# Verilog declarations and named connections for the block's ports, from a
# dict of name -> {direction highest_bit is_bus}.
proc wrapper_ports {buses} {
    set declarations {}
    set connections {}
    dict for {name shape} $buses {
        lassign $shape direction high is_bus
        lappend declarations "  $direction [expr {$is_bus ? "\[$high:0\] " : ""}]$name;"
        lappend connections ".$name\($name\)"
    }
    list $declarations $connections
}

# REPORT TABLE
# A simple reStructuredText table of a list of header rows and the rows.
proc rst_table {header rows} {
    set widths {}
    foreach column [lindex $header 0] {
        lappend widths [string length $column]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat $header [list $rule] $rows] {
        if {$row eq $rule} {
            lappend lines $rule
            continue
        }
        set cells {}
        foreach cell $row width $widths {
            lappend cells [format %-${width}s $cell]
        }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}
