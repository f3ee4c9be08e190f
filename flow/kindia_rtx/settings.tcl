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
# Path-table bank gap in whole M4 tracks and rows
set table_gap 2.16
set pin_pitch 0.16
set pin_layers {M5 M7}
# M7 pins are longer than 0.641 um, because the deck's M7.W.3 flags any
# shorter M7 shape whose width is an even multiple of the minimum width.
set pin_heights {M5 0.192 M7 0.704}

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
# The feedback broadcast runs from the south pins to all four slices and reads
# more slew on the extracted routes than repair estimates. Repair therefore
# keeps part of the slew limit in hand and breaks the longest wires.
set design_repair {-slew_margin 20 -max_wire_length 120}

# Scan chains (clock, scan_in, scan_out)
set scan_chains {
  core_clk scan_in[0] scan_out[0]
  ring_clk scan_in[1] scan_out[1]
}
# Slice chains (instance, chain, scan_in, scan_out)
set block_chains {
  u_slice0 0 scan_in[2] scan_out[2]
  u_slice0 1 scan_in[3] scan_out[3]
  u_slice1 0 scan_in[4] scan_out[4]
  u_slice1 1 scan_in[5] scan_out[5]
  u_slice2 0 scan_in[6] scan_out[6]
  u_slice2 1 scan_in[7] scan_out[7]
  u_slice3 0 scan_in[8] scan_out[8]
  u_slice3 1 scan_in[9] scan_out[9]
}
set synchronizer_first_stages {*_sync.stage1*}
set scan_buffer BUFx2_ASAP7_75t_L
set scan_stripe 4.0

# Clock tree
# Clock wires are estimated at M5's resistance. Under the M3 estimate the
# top's tree stage does not converge: its group balancing shifts the same
# leaf clusters back and forth by 30 to 90 ps, slew repair leaves tree pins
# up to 196 ps, and hold repair stops on port registers clocked 139 ps apart.
# Routed tree pins read up to a third slower than the M5 estimate, which the
# 65 ps tree target and the ECO's splits of slow drivers cover.
set clock_wire_layer M5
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
# Hold reads worse on the extracted routes than at global route along the
# spine's long clock branches, and the ECO repairs what this margin leaves.
# A margin of 30 ps puts most of the top's endpoints into the tree stage's
# hold repair.
set hold_margin 15
# The tree stage's hold repair may add buffers up to half the top's cell
# count, since on the slice views the misses at the feedback steering counters
# can need more than the resizer's default limit (RSZ-0060).
set hold_repair {-max_buffer_percent 50}
set block_clock_pins {core_clk ring_clk}
set clock_delay_step 20
# Each fine gate's branch and leaf cluster is balanced to within this of the
# registers' mean at placement (ps), which leaves the rest of the 62.5 ps skew
# bound to routing.
set clock_group_target 30
# The slices' clock branch is a chain of buffers at most this far apart (um)
set clock_branch_reach 60
# The tree stage aims the slices' registers this much (ps) after ours, so a
# negative value aims them before. Routing moved the slices 2.5 ps later
# against our tree, and flat timing reads their registers about 5 ps later
# than their views, so the tree stage aims them 7 ps early.
set clock_branch_routed_gain -7
set tree_stage_mending 1

# Routing
set routing_layers {M1 M7}
set clock_bottom_layer M4
set routing_adjustment 0.25

# ECO on the routed database
# Clock-tree pins over 80 ps on the extracted routes are mended, which leaves
# 5 ps of the limit for the ECO's own reroutes
set eco_clock_slew_target 80
# Flat timing, which reads the slices in full, finds hold at FF up to 14.4 ps
# worse than timing on the slice views on the registers that the slices'
# outputs load (the merge entries and the path-table request queues), and at
# most 2.5 ps worse on every other register (release 1.2, trial 1's routed
# top). Those registers keep 15 ps in the ECO's hold repair, the rest 3 ps.
set eco_hold_margin 3
set eco_block_fed_hold_margin 15
# Flat timing counts the port budgets from the register nearest the mean
# arrival of all registers, the slices' included. With the top's tree
# balanced to the slices, that reference stood 4.1 ps after the top's own at
# SS, and setup on the top's registers read at most 4.1 ps worse flat than on
# the slice views (release 1.2, trial 1's routed top). Hold buffers may spend
# setup only down to that offset plus the ECO's 10 ps routing allowance.
set eco_hold_setup_margin 15
# Setup repair keeps at least the hold buffers' setup margin, because their
# new nets carry no parasitics in the round that inserts them and only the
# next round mends the setup that they cost.
set eco_setup_margin 15
# The first of the top's two ECO rounds may split slow leaf drivers that are
# at their largest size, since the second round reads the split nets
# extracted. Sizing alone leaves such a driver's clock pins near the slew
# limit.
set eco_clock_splits 1
# The ECO's new cells keep one free site on each side while they are
# legalized. Hold buffers packed against the spine's crowded logic leave
# router markers that a full reroute does not clear.
set eco_cell_padding 1
