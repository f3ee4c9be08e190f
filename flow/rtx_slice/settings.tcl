# rtx_slice settings by stage

# Synthesis
set clock_period_ps 1250
set clock_gate_min_flops 8
set hardened_blocks {}

# Floorplan
set utilization 0.53
set core_margin 1.08
set macro_halo 2.0
set macro_channel 12.0
set count_macros {*u_count.*}
set psn_macros {*u_psn_table.*}
set replay_macros {*u_replay_queue.*}
set pin_pitch 0.192
set pin_layers {M4 M6}

# Tap cells
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_pitch 5.4
# M6 straps are the supply pins. At twice the kit's pitch they leave the buses
# between the pins and the logic band over nine tenths of the M6 tracks.
set m6_pitch 10.8

# Placement
set place_density 0.62
set setup_margin 10

# Routing
set routing_layers {M1 M6}
