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
# that drive one load. In run r07's idle window at TT the 154 pads, all
# BUFx12, drew 280 of the 550 uW of clock power; the clock drew 470 uW in
# run r04, whose pads and leaf splits drew 2 uW in idle against r07's 46.
# Swapped to BUFx4 on r07's routed block, with its wires, the idle clock
# power read 377 uW, and a pad's delay at SS rose from 26.4 to 31.9 ps
# (medians), and the largest output slew from 36.7 to 85.3 ps. BUFx2 read
# 336 uW, with output slews up to 157 ps. The tree builder's delay buffers
# that drive more than one load stay BUFx12.
set cts_pad_buffer BUFx4_ASAP7_75t_L
# The balance counts a pad as the median delay of the tree's pads on the
# parasitics loaded at the time (measured_pad_delay in
# flow/scripts/clock_balance.tcl); cts_pad_delay_ps stands in when fewer than
# ten pads are found.
set cts_pad_delay_ps 29                   ;# ps at SS, one pad, when too few pads are measured
# A leaf's register pins over more than cts_leaf_span (half perimeter of
# their box) are split. Run r07 had 40: its two clock-pin slew misses (72.7 ps
# at TT) sat on a leaf of three pins over 38.8 um, one of them 37 um from the
# buffer (clock_split_14). With 35, run r09's tree stage split 145 leaves
# (r07: 55), since the tree builder's clusters reach 40 um across.
set cts_leaf_span 35                      ;# um
# The window's leaves are split at a smaller span. On run r14's sign-off
# extraction, the window leaves over 30 um spread their own pins by up to
# 10.9 ps at SS (clock_split_9, 32.8 um: 525.8 to 536.7 ps, the window's
# latest pin), and those under 27 um by at most 4.0 ps; the window is held
# to 30 ps in all.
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
# The repair-only rounds of the ECO stage: the full reroute after run r07's
# repair-only round took setup from +10 to -14.5 ps, and one pin from within
# the 10% slew margin to 0.375 ns against 0.32 (flow/scripts/eco.tcl). With
# the placement estimate under the extraction, two repair-only rounds on run
# r09's block (trials b20 and b21) repaired to +25 ps and read -8.3 and +4.1
# ps after their routes: 33 and 21 ps lost, on the data paths (the worst
# path's clock arrivals moved by 2 ps in b21).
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
