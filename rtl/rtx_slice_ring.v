// Configuration ring node of a slice (hops 1 to 4).
// The frame engine reads and writes the node's registers on the ring clock.
// The control, timeout and retry limit registers are copied to the core
// clock domain continuously, and the status counters come back the same way.

module rtx_slice_ring (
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
  output        cfg_scan_enable,
  output [11:0] cfg_timeout,
  output [2:0]  cfg_retry_limit,
  input  [15:0] stat_sent_new,
  input  [15:0] stat_sent_replay,
  input  [15:0] stat_timeouts,
  input  [15:0] stat_nacks,
  input  [15:0] stat_failed,
  input  [15:0] stat_stale,
  input  [15:0] stat_nack_dropped,
  input  [15:0] stat_base,
  input  [15:0] stat_next,
  output        wake
);

  localparam [7:0] NODE_ID = 8'h53;

  wire         ring_reset_core;
  wire [7:0]   reg_address;
  wire         reg_write;
  wire [7:0]   reg_write_data;
  reg  [7:0]   reg_read_data;
  reg  [1:0]   control;
  reg  [11:0]  timeout;
  reg  [2:0]   retry_limit;
  wire [16:0]  ring_config;
  wire [16:0]  core_config;
  wire [143:0] core_status;
  wire [143:0] ring_status;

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
      control <= 2'b01;
      timeout <= 12'h080;
      retry_limit <= 3'd3;
    end
    else if (reg_write) begin
      case (reg_address)
        8'h01: control <= reg_write_data[1:0];
        8'h02: timeout[7:0] <= reg_write_data;
        8'h03: timeout[11:8] <= reg_write_data[3:0];
        8'h04: retry_limit <= reg_write_data[2:0];
        default: ;
      endcase
    end
  end

  // Register read
  always @(*) begin
    case (reg_address)
      8'h00: reg_read_data = NODE_ID;
      8'h01: reg_read_data = {6'd0, control};
      8'h02: reg_read_data = timeout[7:0];
      8'h03: reg_read_data = {4'd0, timeout[11:8]};
      8'h04: reg_read_data = {5'd0, retry_limit};
      8'h10: reg_read_data = ring_status[7:0];
      8'h11: reg_read_data = ring_status[15:8];
      8'h12: reg_read_data = ring_status[23:16];
      8'h13: reg_read_data = ring_status[31:24];
      8'h14: reg_read_data = ring_status[39:32];
      8'h15: reg_read_data = ring_status[47:40];
      8'h16: reg_read_data = ring_status[55:48];
      8'h17: reg_read_data = ring_status[63:56];
      8'h18: reg_read_data = ring_status[71:64];
      8'h19: reg_read_data = ring_status[79:72];
      8'h1a: reg_read_data = ring_status[87:80];
      8'h1b: reg_read_data = ring_status[95:88];
      8'h1c: reg_read_data = ring_status[103:96];
      8'h1d: reg_read_data = ring_status[111:104];
      8'h1e: reg_read_data = ring_status[119:112];
      8'h1f: reg_read_data = ring_status[127:120];
      8'h20: reg_read_data = ring_status[135:128];
      8'h21: reg_read_data = ring_status[143:136];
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
  assign ring_config = {retry_limit, timeout, control};

  rtx_ring_config_link #(
    .WIDTH       (17),
    .RESET_VALUE ({3'd3, 12'h080, 2'b01})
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

  assign cfg_scan_enable = core_config[0];
  assign cfg_gate_override = core_config[1];
  assign cfg_timeout = core_config[13:2];
  assign cfg_retry_limit = core_config[16:14];

  // Status from the core, in register address order
  assign core_status = {stat_next, stat_base, stat_nack_dropped, stat_stale, stat_failed, stat_nacks, stat_timeouts, stat_sent_replay, stat_sent_new};

  rtx_ring_status_link #(
    .WIDTH (144)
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
