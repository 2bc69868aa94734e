# SCAN CHAINS
set scan_chains_core 15                   ;# chains 0 to 14 on clk, the last chain on pclk
set scan_band_height 5.4                  ;# rows of flops walked in turn, east then west
set scan_gate_master AND2x2_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L
set sync_first_pattern {*sync.first*}

# CLOCK TREE
set cts_buffer BUFx12_ASAP7_75t_L
set cts_cluster_size 20
set cts_cluster_diameter 40
# Delay pads: the balance's clock_pad_* and the tree builder's delaybuf_*
# that drive one load. BUFx4 is used because BUFx12 pads draw about half of
# the clock power in the idle window, and BUFx2 pads have output slews far
# over the limit. The tree builder's delay buffers that drive more than one
# load stay BUFx12.
set cts_pad_buffer BUFx4_ASAP7_75t_L
# The balance counts a pad as the median delay of the tree's pads on the
# parasitics loaded at the time (measured_pad_delay in
# flow/scripts/clock_balance.tcl); cts_pad_delay_ps stands in when fewer than
# ten pads are found.
set cts_pad_delay_ps 29                   ;# ps at SS, one pad, when too few pads are measured
# A leaf's register pins over more than cts_leaf_span (half perimeter of
# their box) are split. The span is kept under the tree builder's cluster
# diameter (40 um), because a leaf that wide can leave a pin so far from its
# buffer that its clock-pin slew misses the limit at TT.
set cts_leaf_span 35                      ;# um
# The window's leaves are split at a smaller span, because a window leaf over
# 30 um spreads its own pins by about a third of the window's 30 ps skew
# budget at SS.
set cts_window_leaf_span 25               ;# um, leaves whose pins are all u_window.*
set cts_leaf_distance 15                  ;# um, x plus y from a leaf buffer to its pins' centre
set cts_gate_distance 6                   ;# um, x plus y from a clock gate to its only buffer
# Balance groups: a scope on instance names and the band either side of the
# median that its clock pins are held to (flow/scripts/clock_balance.tcl).
set clock_balance_groups {* 20 u_window.* 10}
set macro_lead_ps 20                       ;# macros clocked ahead of their flops
set clock_port_nets {clk pclk}
set root_gate_name u_clock_ctrl.u_root_gate.u_cell
set window_flop_pattern u_window.e*      ;# decision flops on the root gate's net
set window_channels 4                     ;# channel w holds word w of every bank

# TIMING REPAIR
set hold_margin 10
set eco_slew_margin 10                    ;# percent, on extracted wires before the reroute
set eco_setup_margin 10                   ;# ps, on extracted wires before the reroute
# The repair-only rounds of the ECO stage work to wider margins, because the
# full reroute after each gives back some 20 to 35 ps of setup on the data
# paths and can push a pin from within the 10% slew margin over its limit.
set eco_last_setup_margin 40              ;# ps
set eco_last_slew_margin 20               ;# percent

# ROUTING
set route_signal_layers {M2 M7}
set route_clock_layers {M4 M7}
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set drt_end_iteration 30
set antenna_iterations 3

# PARASITICS
# The platform gives M8 and M9 no resistance, which stops the drop and final reports.
set layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN HOLD
# Delay cells for failing chain links, each with the hold slack it is taken
# to make up at FF, the largest used again while more is needed.
set scan_hold_cells {
    10 HB1xp67_ASAP7_75t_L
    16 HB2xp67_ASAP7_75t_L
    22 HB3xp67_ASAP7_75t_L
    28 HB4xp67_ASAP7_75t_L
}
