// Kindia-RTX top level: steering, path-quality table, transmit merge, the top
// ring node and the four slices. Registers loaded straight from a port (the
// skid buffers and the spine ends of the slice streams) run on the ungated
// clock, and everything behind them on the root-gated clock.

module kindia_rtx (
  input          core_clk,
  input          ring_clk,
  input          core_rst_n,
  input          ring_rst_n,
  input          desc_in_valid,
  input  [127:0] desc_in_data,
  output         desc_in_ready,
  input          fb_in_valid,
  input  [127:0] fb_in_data,
  output         fb_in_ready,
  output         tx_out_valid,
  output [127:0] tx_out_data,
  input          tx_out_ready,
  input  [7:0]   ring_in_data,
  input          ring_in_frame,
  output [7:0]   ring_out_data,
  output         ring_out_frame,
  input          scan_en,
  input          scan_mode,
  input  [9:0]   scan_in,
  output [9:0]   scan_out
);

  wire         core_rst;
  wire         ring_rst;
  wire         core_gclk;
  reg          root_enable_q;
  wire         cfg_loaded;
  wire         cfg_gate_override;
  wire [2:0]   cfg_gain;
  wire [7:0]   cfg_ecn_penalty;
  wire [2:0]   cfg_rtt_shift;
  wire [7:0]   cfg_age_period;
  wire         ring_wake;
  wire [15:0]  samples_accepted;
  wire [15:0]  samples_dropped_rate;
  wire [15:0]  samples_dropped_full;
  wire [15:0]  tx_sent;
  wire         walk_done;
  wire         ready_enable;
  wire         desc_busy;
  wire         fb_busy;
  wire         path_busy;
  wire         merge_busy;
  wire [3:0]   desc_valid;
  wire [40:0]  desc_data;
  wire [3:0]   desc_credit;
  wire [3:0]   fb_valid;
  wire [84:0]  fb_data;
  wire [3:0]   fb_credit;
  wire         sample_valid;
  wire [8:0]   sample_dest;
  wire [3:0]   sample_path;
  wire [11:0]  sample_rtt;
  wire         sample_ecn;
  wire [3:0]   pq_req_valid;
  wire [35:0]  pq_req_dest;
  wire [3:0]   pq_rsp_valid;
  wire [127:0] pq_rsp_data;
  wire [3:0]   tx_valid;
  wire [263:0] tx_data;
  wire [3:0]   tx_credit;
  wire [7:0]   ring_data_0;
  wire [7:0]   ring_data_1;
  wire [7:0]   ring_data_2;
  wire [7:0]   ring_data_3;
  wire         ring_frame_0;
  wire         ring_frame_1;
  wire         ring_frame_2;
  wire         ring_frame_3;
  wire [7:0]   slice_scan_out;

  // Reset synchronizers
  rtx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  rtx_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_rst)
  );

  // Root clock gate. The raw port and slice valids are terms because the
  // ungated register that captures them hands its word to gated logic at the
  // next edge, which this enable must already have opened.
  always @(posedge core_clk) begin
    root_enable_q <= core_rst | desc_in_valid | fb_in_valid | (tx_valid != 4'd0) | (pq_req_valid != 4'd0) | desc_busy | fb_busy | path_busy | merge_busy | ring_wake | cfg_gate_override;
  end

  rtx_clock_gate u_root_gate (
    .clk     (core_clk),
    .enable  (root_enable_q),
    .scan_en (scan_en),
    .gclk    (core_gclk)
  );

  // Top ring node
  rtx_top_ring u_ring (
    .core_clk                  (core_clk),
    .core_rst                  (core_rst),
    .ring_clk                  (ring_clk),
    .ring_rst                  (ring_rst),
    .ring_rst_n                (ring_rst_n),
    .scan_mode                 (scan_mode),
    .ring_in_data              (ring_in_data),
    .ring_in_frame             (ring_in_frame),
    .ring_out_data             (ring_data_0),
    .ring_out_frame            (ring_frame_0),
    .cfg_loaded                (cfg_loaded),
    .cfg_gate_override         (cfg_gate_override),
    .cfg_gain                  (cfg_gain),
    .cfg_ecn_penalty           (cfg_ecn_penalty),
    .cfg_rtt_shift             (cfg_rtt_shift),
    .cfg_age_period            (cfg_age_period),
    .stat_samples_accepted     (samples_accepted),
    .stat_samples_dropped_rate (samples_dropped_rate),
    .stat_samples_dropped_full (samples_dropped_full),
    .stat_tx_sent              (tx_sent),
    .wake                      (ring_wake)
  );

  // Traffic ports open once the path table is walked and the configuration is in
  assign ready_enable = walk_done & cfg_loaded;

  // Descriptor steering
  rtx_desc_steer u_desc_steer (
    .clk           (core_clk),
    .gclk          (core_gclk),
    .rst           (core_rst),
    .ready_enable  (ready_enable),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_in_ready (desc_in_ready),
    .slice_valid   (desc_valid),
    .slice_data    (desc_data),
    .slice_credit  (desc_credit),
    .busy          (desc_busy)
  );

  // Feedback steering
  rtx_fb_steer u_fb_steer (
    .clk          (core_clk),
    .gclk         (core_gclk),
    .rst          (core_rst),
    .ready_enable (ready_enable),
    .fb_in_valid  (fb_in_valid),
    .fb_in_data   (fb_in_data),
    .fb_in_ready  (fb_in_ready),
    .slice_valid  (fb_valid),
    .slice_data   (fb_data),
    .slice_credit (fb_credit),
    .sample_valid (sample_valid),
    .sample_dest  (sample_dest),
    .sample_path  (sample_path),
    .sample_rtt   (sample_rtt),
    .sample_ecn   (sample_ecn),
    .busy         (fb_busy)
  );

  // Path-quality table
  rtx_path_table u_path_table (
    .clk                  (core_clk),
    .gclk                 (core_gclk),
    .rst                  (core_rst),
    .scan_mode            (scan_mode),
    .cfg_gain             (cfg_gain),
    .cfg_rtt_shift        (cfg_rtt_shift),
    .cfg_ecn_penalty      (cfg_ecn_penalty),
    .cfg_age_period       (cfg_age_period),
    .sample_valid         (sample_valid),
    .sample_dest          (sample_dest),
    .sample_path          (sample_path),
    .sample_rtt           (sample_rtt),
    .sample_ecn           (sample_ecn),
    .pq_req_valid         (pq_req_valid),
    .pq_req_dest          (pq_req_dest),
    .pq_rsp_valid         (pq_rsp_valid),
    .pq_rsp_data          (pq_rsp_data),
    .walk_done            (walk_done),
    .samples_accepted     (samples_accepted),
    .samples_dropped_rate (samples_dropped_rate),
    .samples_dropped_full (samples_dropped_full),
    .busy                 (path_busy)
  );

  // Transmit merge
  rtx_tx_merge u_tx_merge (
    .clk          (core_clk),
    .gclk         (core_gclk),
    .rst          (core_rst),
    .slice_valid  (tx_valid),
    .slice_data   (tx_data),
    .slice_credit (tx_credit),
    .tx_out_valid (tx_out_valid),
    .tx_out_data  (tx_out_data),
    .tx_out_ready (tx_out_ready),
    .tx_sent      (tx_sent),
    .busy         (merge_busy)
  );

  // Slices in ring order
  rtx_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid[0]),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit[0]),
    .fb_valid       (fb_valid[0]),
    .fb_data        (fb_data),
    .fb_credit      (fb_credit[0]),
    .pq_req_valid   (pq_req_valid[0]),
    .pq_req_dest    (pq_req_dest[8:0]),
    .pq_rsp_valid   (pq_rsp_valid[0]),
    .pq_rsp_data    (pq_rsp_data),
    .tx_valid       (tx_valid[0]),
    .tx_data        (tx_data[65:0]),
    .tx_credit      (tx_credit[0]),
    .ring_in_data   (ring_data_0),
    .ring_in_frame  (ring_frame_0),
    .ring_out_data  (ring_data_1),
    .ring_out_frame (ring_frame_1),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:2]),
    .scan_out       (slice_scan_out[1:0])
  );

  rtx_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid[1]),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit[1]),
    .fb_valid       (fb_valid[1]),
    .fb_data        (fb_data),
    .fb_credit      (fb_credit[1]),
    .pq_req_valid   (pq_req_valid[1]),
    .pq_req_dest    (pq_req_dest[17:9]),
    .pq_rsp_valid   (pq_rsp_valid[1]),
    .pq_rsp_data    (pq_rsp_data),
    .tx_valid       (tx_valid[1]),
    .tx_data        (tx_data[131:66]),
    .tx_credit      (tx_credit[1]),
    .ring_in_data   (ring_data_1),
    .ring_in_frame  (ring_frame_1),
    .ring_out_data  (ring_data_2),
    .ring_out_frame (ring_frame_2),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:4]),
    .scan_out       (slice_scan_out[3:2])
  );

  rtx_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid[2]),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit[2]),
    .fb_valid       (fb_valid[2]),
    .fb_data        (fb_data),
    .fb_credit      (fb_credit[2]),
    .pq_req_valid   (pq_req_valid[2]),
    .pq_req_dest    (pq_req_dest[26:18]),
    .pq_rsp_valid   (pq_rsp_valid[2]),
    .pq_rsp_data    (pq_rsp_data),
    .tx_valid       (tx_valid[2]),
    .tx_data        (tx_data[197:132]),
    .tx_credit      (tx_credit[2]),
    .ring_in_data   (ring_data_2),
    .ring_in_frame  (ring_frame_2),
    .ring_out_data  (ring_data_3),
    .ring_out_frame (ring_frame_3),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:6]),
    .scan_out       (slice_scan_out[5:4])
  );

  rtx_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid[3]),
    .desc_data      (desc_data),
    .desc_credit    (desc_credit[3]),
    .fb_valid       (fb_valid[3]),
    .fb_data        (fb_data),
    .fb_credit      (fb_credit[3]),
    .pq_req_valid   (pq_req_valid[3]),
    .pq_req_dest    (pq_req_dest[35:27]),
    .pq_rsp_valid   (pq_rsp_valid[3]),
    .pq_rsp_data    (pq_rsp_data),
    .tx_valid       (tx_valid[3]),
    .tx_data        (tx_data[263:198]),
    .tx_credit      (tx_credit[3]),
    .ring_in_data   (ring_data_3),
    .ring_in_frame  (ring_frame_3),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[9:8]),
    .scan_out       (slice_scan_out[7:6])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 10'd0;

endmodule
