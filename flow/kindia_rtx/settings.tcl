# kindia_rtx settings by stage

# Synthesis
set clock_period_ps 1250
set clock_gate_min_flops 8
set hardened_blocks {rtx_slice}

# Floorplan
set core_margin 1.08
set spine_width 50.0
set slice_channel 12.0
set macro_halo 2.0
set pin_pitch 0.16
set pin_layers {M5 M7}

# Tap cells
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_pitch 5.4
set m6_pitch 10.8
set m7_pitch 10.8
set bump_pitch 50.0

# Placement
set place_density 0.55
set setup_margin 10

# Routing
set routing_layers {M1 M7}
