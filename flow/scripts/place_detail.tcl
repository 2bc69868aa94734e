source flow/scripts/tech.tcl
load_stage $build_dir/8_place_global.odb ss
set_dont_use $place_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Functional mode holds scan_en at 0, which hides its port and net from repair.
# It is released here, so that the port gets its buffer and the enable its tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_tie_fanout TIELOx1_ASAP7_75t_$primary_tag/L
repair_tie_fanout TIEHIx1_ASAP7_75t_$primary_tag/H

# SPARE CELLS
# Inserted after the tie repair, which would otherwise split their tie nets.
source flow/scripts/spares.tcl
puts "spare clusters [insert_spares]"
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Repair buffers and ties join the supplies.
global_connect

# REPORT
report_spares $build_dir/reports/spares.txt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build_dir/9_place_detail.odb
