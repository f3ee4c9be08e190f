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
set pin_heights {M4 0.024 M6 0.032}

# Tap cells
set tap_distance 25

# Power grid
set rail_pitch 0.54
set m5_pitch 5.4
# The M6 straps are also the supply pins. At twice the kit's pitch they leave
# the buses from the pins most of the M6 tracks.
set m6_pitch 10.8

# Placement
set place_density 0.62
set setup_margin 10
# Repair keeps part of the slew limit in hand, because the count-holder
# outputs, which drive their scan input as well as logic, read more slew on
# the extracted routes than repair estimates.
set design_repair {-slew_margin 15}

# Scan chains (clock, scan_in, scan_out)
set scan_chains {
  core_clk scan_in[0] scan_out[0]
  ring_clk scan_in[1] scan_out[1]
}
set block_chains {}
set synchronizer_first_stages {*_sync.stage1*}
set scan_buffer BUFx2_ASAP7_75t_L
set scan_stripe 4.0

# Clock tree
# Clock wires are estimated at M3's resistance: the slice's routed clock nets
# run about half their wire on M2 and M3, and their wire delay reads 1.9
# times the M5 estimate once extracted.
set clock_wire_layer M3
set sram_clock_pin clk
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 25
# The constraints hold every clock-tree pin to 85 ps. The tree is built to
# 65 ps on placement estimates, since a BUFx16f driving eight clock buffers
# 40 um away reads about a quarter slower once routed.
set clock_slew_tree_target 65
# Clock buffers stand at most this far apart along a branch (um), a distance
# over which a BUFx16f's edge keeps within the target
set clock_repeater_reach 40
set hold_margin 5
set block_clock_pins {}
set clock_delay_step 20
# Each fine gate's branch and leaf cluster is balanced to within this of the
# registers' mean at placement (ps), so that paths between them need few hold
# buffers.
set clock_group_target 20
# The slice uses a shorter split reach than the default, because at the
# default its ECO route stops on a pin with no access point (DRT-1231). The
# cause of the lost access is not known.
set clock_split_reach 25

# Repair at global route keeps more hold margin than the tree stage, because
# hold at FF on the extracted routes reads 10 ps or more worse than at global
# route on 1% of endpoints. The ECO then has few hold buffers to add.
set route_hold_margin 8

# Routing
set routing_layers {M1 M6}
set clock_bottom_layer M4
set routing_adjustment 0.25

# ECO on the routed database
# Clock-tree pins over 80 ps on the extracted routes are mended, which leaves
# 5 ps of the limit for the ECO's own reroutes
set eco_clock_slew_target 80
# Flat timing reads hold inside the slice 4 to 6 ps worse than the slice
# alone, which this margin and the ECO's own routing allowance cover. A larger
# margin packs in hold buffers whose router markers a full reroute keeps.
set eco_hold_margin 2
