# Settings that break the floorplan targets

set utilization 0.70
set routing_layers {M1 M8}
set macro_halo 2.0
set macro_channel 12.0
set pin_layers {M4 M6}
