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
# Gap between the path-table banks: whole M4 tracks and whole rows
set table_gap 2.16
set pin_pitch 0.16
set pin_layers {M5 M7}
# The deck flags an M7 shape shorter than 0.641 um by the width of its ends
# (M7.W.3), so M7 pins are longer than that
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
# The feedback broadcast runs 195 um from the south pins to all four slices and
# read 453 ps of slew at SS once extracted, so repair keeps 20% of the slew
# limit in hand for the extraction. Its nets still left 323 to 328 ps at their
# INVx3 drivers (release run, top route 5), so repair also breaks wires over
# 120 um, at which an M4 wire's own delay reaches about 25 ps.
set design_repair {-slew_margin 20 -max_wire_length 120}

# Scan: the top's own chains by clock, then each slice's chains by instance,
# chain, scan_in and scan_out
set scan_chains {
  core_clk scan_in[0] scan_out[0]
  ring_clk scan_in[1] scan_out[1]
}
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
set sram_clock_pin clk
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 25
# Hold read 37 ps worse on the extracted routes than at global route in a
# route trial (the spine's long clock branches), and top route 1 kept 19.1 ps
# of its 30 at sign-off. At 30 ps the tree stage's hold repair found about
# 7,000 endpoints inside the margin and stopped at its buffer limit
# (RSZ-0060, top route 2), so the margin is 15 ps.
set hold_margin 15
# On the release run's slice views the tree stage found 3,437 hold endpoints,
# worst -120 ps at the feedback steering counters, and stopped at the
# resizer's default limit of 4,246 buffers (RSZ-0060, -16.7 ps left)
set hold_repair {-max_buffer_percent 50}
set block_clock_pins {core_clk ring_clk}
set clock_delay_step 20
# Every fine gate's branch and leaf cluster within this of the registers' mean
# at placement, leaving the rest of our 62.5 ps skew bound to routing
set clock_group_target 30
# Buffers on the slices' clock branch stand at most this far apart (um)
set clock_branch_reach 60
# The tree stage put the slices' registers 3 ps after ours, and flat timing
# on the routed layout read them 25 ps before ours: the slices' pins went
# from 254 ps at the tree stage to 215 once routed, our registers' mean from
# 656 to 650 (SS, closure run 5). The tree stage allows for that gain (ps).
set clock_branch_routed_gain 28
set tree_stage_mending 1

# Routing
set routing_layers {M1 M7}
set clock_bottom_layer M4
set routing_adjustment 0.25

# ECO on the routed database. Flat timing, with the slices read in full,
# reads hold at FF worse than the top's sign-off on the slice views: 6 ps on
# a port path (tx_out_ready to tx_sent[0], -0.7 against +5.2, closure run 2)
# and 12 ps on a slice-to-top path (u_slice3 tx_data[3] to a tx_merge entry,
# -1.3 against at least +11.0, closure run 3). The top's ECO keeps that
# much more hold margin than the slice's.
set eco_hold_margin 15
# The ECO's hold buffers took the worst setup from +23.1 ps on the extracted
# route to +9.8 (closure run 6), on a port path (tx_out_ready to tx_sent[15])
# that the top's sign-off then read at +7.8 and flat timing at -1.5. Flat
# timing counts the port budgets from the register nearest the mean arrival
# of all registers, the slices' included, and that register stood 9.2 ps
# after the top's own reference (641.0 against 631.8 ps at SS). So the hold
# buffers leave setup the ECO's own 10 ps margin and that offset in hand.
set eco_hold_setup_margin 20
# That alone did not hold the path: the hold buffers' new nets carry no
# parasitics in the round that inserts them, and the second round read the
# path at -16.9 ps on its extraction, then mended it to +10.3 only, its own
# margin (top trial on commit bd7188a). So the top's setup repair in the ECO
# keeps the same 20 ps, and 30 since release 1.1's trial: there flat timing
# counted the port budgets 18.1 ps after the top's own reference and read
# desc_in_valid into the root gate's enable at -0.1 ps, against +18.0 at
# sign-off.
set eco_setup_margin 30
# The first of the top's two ECO rounds splits leaf drivers at their largest
# size whose clock pins stay slow: route 7's top read 58.1 ps at TT against
# 60 behind one BUFx16f that the ECO could only leave as it was.
set eco_clock_splits 1
# The ECO's new cells keep one free site on each side. On release 1.1's
# first trial, 1,565 hold buffers packed into the north end of the spine
# left 323 router markers that neither rerouting the named nets nor a full
# route cleared; with the padding the first round routed clean.
set eco_cell_padding 1
