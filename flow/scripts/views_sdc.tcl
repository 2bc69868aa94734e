source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/views_common.tcl
set mode $::env(MODE)
set views_dir $build_dir/views
file mkdir $views_dir

# The mode's SDC is written out resolved, so the hand-off copy does not need
# the procedures that the project's SDC sources. The port budgets then name the
# register nearest the mean clock arrival on the extracted wires at TT, the
# one the sign-off run takes at TT.
set_thread_count $thread_count

# CLOCK GATES
dict set cell_libs tt [gate_free_libraries [dict get $cell_libs tt] $build_dir/logs/views_liberty]

# CONSTRAINTS
read_libraries tt
read_db $build_dir/6_final.odb
read_spef $views_dir/ridgway_mag_tt.spef
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc

# UNITS
# The figures are in the kit's ps and fF. A set_units line states them, so a
# reader whose libraries use other units is warned instead of scaling them.
set sdc_file $views_dir/ridgway_mag_$mode.sdc
write_sdc -no_timestamp $sdc_file
set handle [open $sdc_file]
set text [read $handle]
close $handle
set handle [open $sdc_file w]
puts -nonewline $handle [string map [list "current_design $top\n" "current_design $top\nset_units -time ps -capacitance fF\n"] $text]
close $handle
check_withdrawn [list $sdc_file]
