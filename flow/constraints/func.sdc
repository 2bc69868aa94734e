source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# MODE
# Functional mode runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DESCRIPTOR INTERFACE
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 450 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# RECORD INTERFACE
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_output_delay {*}$core_outside -max 400 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_valid out_data[*]}]

# APB INTERFACE
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Outside shift the scan inputs reach only the first flop of each chain, whose
# SI checks stay live, and scan_en holds the outputs low. They get the budgets
# of the descriptor and record ports, against the clock of their chain.
proc scan_bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}
set_input_delay {*}$core_outside -max 450 [get_ports [scan_bits scan_in 0 14]]
set_input_delay {*}$core_outside -min 0 [get_ports [scan_bits scan_in 0 14]]
set_output_delay {*}$core_outside -max 400 [get_ports [scan_bits scan_out 0 14]]
set_output_delay {*}$core_outside -min 0 [get_ports [scan_bits scan_out 0 14]]
set_input_delay {*}$apb_outside -max 450 [get_ports scan_in[15]]
set_input_delay {*}$apb_outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$apb_outside -max 400 [get_ports scan_out[15]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[15]]

# RESETS
# Both resets are asynchronous and pass a two-stage synchronizer in their own
# domain. Bound the wire to the first stage to one core period and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB request and acknowledge cross through two-stage synchronizers, and the
# address, data and read data they qualify are held while they cross. Bound each
# crossing path to one core period and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
