source flow/scripts/tech.tcl
source scripts/block_parasitics.tcl

# SESSION
# Typical corner, functional constraints, activity of one window from SAIF.
set saif $::env(SAIF)
foreach lib [concat [dict get $cell_libs tt] $macro_libs] {
    read_liberty $lib
}
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    read_db $::env(ODB)
    set clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    puts "parasitics [read_block_parasitics $::env(ODB) tt]"
} else {
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $top
    read_sdc flow/constraints/func.sdc
    puts "no parasitics: pin loads only"
}
read_saif -scope power_replay_tb/dut $saif
report_activity_annotation

# POWER
# Standard cells are the total less macros and pads.
sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
puts $text
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        puts "FAIL no $group line in the power report"
        exit 1
    }
    set power($group) $total
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
puts [format "FIGURE standard_cell_power_mw %.6f" [expr {$cells * 1e3}]]
puts [format "FIGURE macro_power_mw %.6f" [expr {$power(Macro) * 1e3}]]
