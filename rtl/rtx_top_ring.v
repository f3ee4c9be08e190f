// Configuration ring node of the top (hop 0).
// The frame engine reads and writes the node's registers on the ring clock.
// The path-table settings and the clock-gate override are copied to the core
// clock domain continuously, and the top's counters come back the same way.

module rtx_top_ring (
  input         core_clk,
  input         core_rst,
  input         ring_clk,
  input         ring_rst,
  input         ring_rst_n,
  input         scan_mode,
  input  [7:0]  ring_in_data,
  input         ring_in_frame,
  output [7:0]  ring_out_data,
  output        ring_out_frame,
  output        cfg_loaded,
  output        cfg_gate_override,
  output [2:0]  cfg_gain,
  output [7:0]  cfg_ecn_penalty,
  output [2:0]  cfg_rtt_shift,
  output [7:0]  cfg_age_period,
  input  [15:0] stat_samples_accepted,
  input  [15:0] stat_samples_dropped_rate,
  input  [15:0] stat_samples_dropped_full,
  input  [15:0] stat_tx_sent,
  output        wake
);

  localparam [7:0] NODE_ID = 8'h54;

  wire        ring_reset_core;
  wire [7:0]  reg_address;
  wire        reg_write;
  wire [7:0]  reg_write_data;
  reg  [7:0]  reg_read_data;
  reg         gate_override;
  reg  [2:0]  gain;
  reg  [7:0]  ecn_penalty;
  reg  [2:0]  rtt_shift;
  reg  [7:0]  age_period;
  wire [22:0] ring_config;
  wire [22:0] core_config;
  wire [63:0] core_status;
  wire [63:0] ring_status;

  // Frame engine
  rtx_ring_frame u_frame (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .in_data        (ring_in_data),
    .in_frame       (ring_in_frame),
    .out_data       (ring_out_data),
    .out_frame      (ring_out_frame),
    .reg_address    (reg_address),
    .reg_write      (reg_write),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  // Configuration registers
  always @(posedge ring_clk) begin
    if (ring_rst) begin
      gate_override <= 1'b0;
      gain <= 3'd2;
      ecn_penalty <= 8'h40;
      rtt_shift <= 3'd0;
      age_period <= 8'h10;
    end
    else if (reg_write) begin
      case (reg_address)
        8'h01: gate_override <= reg_write_data[1];
        8'h02: gain <= reg_write_data[2:0];
        8'h03: ecn_penalty <= reg_write_data;
        8'h04: rtt_shift <= reg_write_data[2:0];
        8'h05: age_period <= reg_write_data;
        default: ;
      endcase
    end
  end

  // Register read
  always @(*) begin
    case (reg_address)
      8'h00: reg_read_data = NODE_ID;
      8'h01: reg_read_data = {6'd0, gate_override, 1'b0};
      8'h02: reg_read_data = {5'd0, gain};
      8'h03: reg_read_data = ecn_penalty;
      8'h04: reg_read_data = {5'd0, rtt_shift};
      8'h05: reg_read_data = age_period;
      8'h10: reg_read_data = ring_status[7:0];
      8'h11: reg_read_data = ring_status[15:8];
      8'h12: reg_read_data = ring_status[23:16];
      8'h13: reg_read_data = ring_status[31:24];
      8'h14: reg_read_data = ring_status[39:32];
      8'h15: reg_read_data = ring_status[47:40];
      8'h16: reg_read_data = ring_status[55:48];
      8'h17: reg_read_data = ring_status[63:56];
      default: reg_read_data = 8'd0;
    endcase
  end

  // Ring reset as the core sees it
  rtx_reset_sync u_ring_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (ring_rst_n),
    .scan_mode (scan_mode),
    .rst       (ring_reset_core)
  );

  // Configuration to the core
  assign ring_config = {age_period, rtt_shift, ecn_penalty, gain, gate_override};

  rtx_ring_config_link #(
    .WIDTH       (23),
    .RESET_VALUE ({8'h10, 3'd0, 8'h40, 3'd2, 1'b0})
  ) u_config_link (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_config     (ring_config),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ring_reset_core (ring_reset_core),
    .core_config     (core_config),
    .core_loaded     (cfg_loaded),
    .wake            (wake)
  );

  assign cfg_gate_override = core_config[0];
  assign cfg_gain = core_config[3:1];
  assign cfg_ecn_penalty = core_config[11:4];
  assign cfg_rtt_shift = core_config[14:12];
  assign cfg_age_period = core_config[22:15];

  // Status from the core, in register address order
  assign core_status = {stat_tx_sent, stat_samples_dropped_full, stat_samples_dropped_rate, stat_samples_accepted};

  rtx_ring_status_link #(
    .WIDTH (64)
  ) u_status_link (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ring_reset_core (ring_reset_core),
    .core_status     (core_status),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_status     (ring_status)
  );

endmodule
