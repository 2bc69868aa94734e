source flow/scripts/tech.tcl
source flow/backend.tcl
set_thread_count $thread_count
read_db $build_dir/13_global_route.odb
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

# The global routes come with the database.
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $drt_end_iteration \
    -drc_report_iter_step 5 -verbose 1
write_db $build_dir/14_detail_route.odb
