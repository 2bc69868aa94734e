source flow/scripts/tech.tcl
source flow/backend.tcl
set mode $::env(MODE)
file mkdir $build_dir/views

# The mode's SDC is written out resolved, so the hand-off copy does not need
# the helpers that the project's SDC sources.
read_libraries tt
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
write_sdc $build_dir/views/ridgway_mag_$mode.sdc
