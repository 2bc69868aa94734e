source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/scan_hold.tcl
set_thread_count $thread_count
read_libraries {ss ff}
read_db $build_dir/14_detail_route.odb
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]

# PARASITICS
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner ss $build_dir/eco.spef
read_spef -corner ff $build_dir/eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Slew and load first, then setup at SS and hold at FF, every check on the
# extracted wires of the routed block. As after the tree, functional hold is
# repaired with the SI checks disabled (with them, repair_timing made no
# progress in 17 minutes), and the chain links then get delay cells.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_functional_hold
repair_scan_hold eco_hold
detailed_placement
check_placement -verbose

# Every signal wire is taken up and the block is routed again on the global
# routes. Rerouting only the nets whose pins changed or moved left some 900,000
# markers in the router's first pass (runs b07 and b08).
global_route -end_incremental
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect

# ROUTE
detailed_route -output_drc $build_dir/reports/eco_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
write_db $build_dir/15_eco.odb
