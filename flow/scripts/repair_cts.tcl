source flow/scripts/tech.tcl
source flow/backend.tcl
source flow/scripts/clock_balance.tcl
source flow/scripts/scan_hold.tcl
source flow/scripts/scan_order.tcl

# Port budgets count from the clock arrival at the registers, so the SDC is
# read with the tree built, which gives each port delay its reference pin.
set ::clock_tree_built 1
load_stage $build_dir/11_cts.odb {ss ff}
set_dont_use $place_dont_use
set_routing_layers -signal [join $route_signal_layers -] -clock [join $route_clock_layers -]
estimate_parasitics -placement

# SCAN ORDER
reorder_scan_chains

# ELECTRICAL REPAIR
# Functional mode holds scan_en at 0, which hides its net from repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# SETUP, SS
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# HOLD, FF
# The scan flops' checks on SI stay live with scan_en at 0, and after the tree
# thousands of chain links miss hold, far too many for repair_timing to finish.
# It repairs the functional paths with those checks disabled, and each failing
# link then gets delay cells by its slack.
repair_functional_hold
estimate_parasitics -placement

repair_scan_hold scan_hold
detailed_placement
check_placement -verbose
global_connect

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $build_dir/12_repair.odb
