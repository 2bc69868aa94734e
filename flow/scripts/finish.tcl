source flow/scripts/tech.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $build_dir/16_eco_vt.odb

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing unless
# that changes.
check_antennas -report_file $build_dir/reports/antenna.rpt

# NET NAMES
# A net that shares its name with an instance loses its parasitics when the
# SPEF is read back. The tree stage names every net apart from its buffer,
# and this check stops the flow if any stage after it brings a shared name
# back.
set block [ord::get_db_block]
set shared {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend shared [$net getName]
    }
}
if {[llength $shared]} {
    error "[llength $shared] nets share their names with instances: [lrange $shared 0 9]"
}

# FILL
# Each threshold voltage has its own implant layer, so every flavour needs its
# own fillers.
set fill_masters {}
foreach tag $vt_tags {
    lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
set lef_list [open $build_dir/6_final.lefs w]
puts $lef_list [join [concat $tech_lef $cell_lefs $macro_lefs] "\n"]
close $lef_list
