# DESIGN
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ridgway_mag"}]
set thread_count 8

# TECHNOLOGY
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_list {LVT RVT SLVT}                ;# the first gives flops, ties and clock buffers
set withdrawn_macros {fakeregfile_128x64}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# SYNTHESIS
set clock_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* SDF* ICG* DHL* DLL*}
set synth_driver_cell BUFx4_ASAP7_75t_L
set synth_load_ff 3.9                     ;# four BUFx2 inputs

# FLOORPLAN
set core_utilization 0.53                 ;# cells and macros over the core, from the synthesized netlist
set aspect_width 3.0
set aspect_height 2.0
set core_margin 2.16                      ;# die edge to core edge, room for the pins
set min_row_length 14.0                   ;# shorter row pieces beside a macro get no taps

# MACROS
set macro_halo 0.5                        ;# rows cut around every macro
set macro_grid_x 0.054                    ;# placement sites
set macro_grid_y 0.048                    ;# M4 tracks, where the macro pins lie
set south_band 10.8                       ;# rows under the south row, for the south pins
set south_row {
    u_vlan_ram0   MY
    u_vlan_ram1   R0
    u_class_ram   R0
    u_key_ram0    MY
    u_bitmap_ram0 R0
    u_key_ram1    MY
    u_bitmap_ram1 R0
}
set window_master fakeregfile_64x64
set window_banks 4
set window_words 4

# PINS
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_track_offset 0.012               ;# M4 rows and M5 columns alike
set pin_track_pitch 0.048

# POWER GRID
set pdn_rail_width 0.018
set pdn_straps {
    M5 {width 0.120 spacing 0.072 pitch 5.40  offset 0.300}
    M6 {width 0.288 spacing 0.096 pitch 5.40  offset 0.513}
    M7 {width 0.544 spacing 0.192 pitch 10.80 offset 1.000}
    M8 {width 1.600 spacing 0.400 pitch 21.60 offset 2.000}
    M9 {width 1.600 spacing 0.400 pitch 21.60 offset 2.000}
}
set pdn_pin_layer M9
set pdn_cut_pitch_m6_m7 0.078
set pdn_cut_pitch_m8_m9 0.114
set pdn_macro_halo 0.5

# TAPS
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L

# SCAN
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# PLACEMENT
set place_density 0.62
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set signal_layers {M2 M7}
set clock_layers {M4 M7}
# Resistance and capacitance of a clock wire, kohm and fF per um, averaged
# over the layers that the router gives the tree (about 22% M2, 37% M3, 22%
# M4 and 19% M5 to M7). The kit's M5 figure alone is too low by a third.
set clock_wire_rc {0.0314 0.172}
set route_adjustment 0.25
set setup_margin 0
set slvt_share_limit 0.32
