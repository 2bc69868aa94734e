source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/scan_hold.tcl
set ::clock_tree_built 1
load_stage $build_dir/12_repair.odb {ss ff}
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ROUTE
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ELECTRICAL REPAIR
# The routes are longer than the placement estimate, above all in the window's
# decision logic, so slew and load are repaired again on them.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

# TIMING REPAIR
# Setup at SS and functional hold at FF, then the chain links, as after the tree.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_functional_hold
# The delay cells are made while incremental routing is open, so the router
# knows their nets when detailed_placement moves them (it crashed otherwise).
global_route -start_incremental
repair_scan_hold route_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt
check_placement -verbose
global_connect

# REPORT
# Timing is judged here, on wires from the routes, before detailed routing.
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_guides $build_dir/13_global_route.guide
write_db $build_dir/13_global_route.odb
