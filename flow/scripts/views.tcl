source flow/scripts/tech.tcl
source flow/backend.tcl
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session. With several corners loaded, a timing model of the
# fast corner was seen to take the slow clock-to-output.
set_thread_count $thread_count
read_libraries [list $corner]
read_db $build_dir/6_final.odb

# CONSTRAINTS
# The model is written without the SDC's driving cell, which would otherwise
# be counted into every input arc of the model.
set ::clock_tree_built 1
set sdc_text [read [open flow/constraints/func.sdc]]
set model_sdc $views_dir/model_$corner.sdc
set handle [open $model_sdc w]
foreach line [split $sdc_text "\n"] {
    if {[string match "set_driving_cell *" $line]} continue
    puts $handle $line
}
close $handle
read_sdc $model_sdc

# PARASITICS
source $platform_dir/setRC.tcl
foreach {layer resistance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ridgway_mag_$corner.spef
read_spef $views_dir/ridgway_mag_$corner.spef

# VIEWS
write_timing_model -library_name ridgway_mag_$corner -cell_name ridgway_mag $views_dir/ridgway_mag_$corner.lib
if {$corner eq "tt"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/ridgway_mag.lef
    write_verilog $views_dir/ridgway_mag.v
    file copy -force $build_dir/6_final.gds $views_dir/ridgway_mag.gds
}
