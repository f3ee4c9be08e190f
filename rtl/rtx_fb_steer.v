// Feedback steering into the four slices and the path-quality table.
// A two-entry skid buffer takes fb_in on the ungated clock, so fb_in_ready is
// a plain register. The head message goes to the slice named in it, once that
// slice holds a credit, and a sample-only message is dropped at the head.
// The sample fields are taken at the transfer itself into a register of their
// own, so a blocked head never delays a score update.

module rtx_fb_steer (
  input          clk,
  input          gclk,
  input          rst,
  input          ready_enable,
  input          fb_in_valid,
  input  [127:0] fb_in_data,
  output         fb_in_ready,
  output [3:0]   slice_valid,
  output [84:0]  slice_data,
  input  [3:0]   slice_credit,
  output         sample_valid,
  output [8:0]   sample_dest,
  output [3:0]   sample_path,
  output [11:0]  sample_rtt,
  output         sample_ecn,
  output         busy
);

  reg  [86:0] entry0;
  reg  [86:0] entry1;
  reg  [1:0]  count;
  reg         ready_q;
  wire        take;
  wire        pop;
  wire [1:0]  count_next;
  wire [86:0] message;
  wire [1:0]  target;
  wire        sample_only;
  wire [3:0]  target_onehot;
  reg  [2:0]  credit0;
  reg  [2:0]  credit1;
  reg  [2:0]  credit2;
  reg  [2:0]  credit3;
  wire [3:0]  has_credit;
  wire        send;
  reg  [3:0]  steer_valid;
  reg  [84:0] steer_data;
  reg         sample_valid_q;
  reg  [25:0] sample_q;

  // Slice number, then the slice bus {sack, retry, psn, type}
  assign message = {fb_in_data[3:2], fb_in_data[127:64], fb_in_data[22:20], fb_in_data[19:4], fb_in_data[1:0]};

  // Skid buffer
  assign take = fb_in_valid & ready_q;
  assign count_next = count + {1'b0, take} - {1'b0, pop};

  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end
    else begin
      count <= count_next;
      ready_q <= ready_enable & (count_next != 2'd2);
    end
  end

  always @(posedge clk) begin
    if (take && (count == 2'd0 || (count == 2'd1 && pop))) begin
      entry0 <= message;
    end
    else if (pop) begin
      entry0 <= entry1;
    end
  end

  always @(posedge clk) begin
    if (take && count == 2'd1 && !pop) begin
      entry1 <= message;
    end
  end

  assign fb_in_ready = ready_q;

  // Sample register
  always @(posedge clk) begin
    if (rst) begin
      sample_valid_q <= 1'b0;
    end
    else begin
      sample_valid_q <= take & fb_in_data[23];
    end
  end

  always @(posedge clk) begin
    if (take && fb_in_data[23]) begin
      sample_q <= fb_in_data[49:24];
    end
  end

  assign sample_valid = sample_valid_q;
  assign sample_dest = sample_q[8:0];
  assign sample_path = sample_q[12:9];
  assign sample_rtt = sample_q[24:13];
  assign sample_ecn = sample_q[25];

  // Head of the skid buffer
  assign target = entry0[86:85];
  assign sample_only = entry0[1:0] == 2'd3;
  assign target_onehot = 4'b0001 << target;
  assign has_credit = {credit3 != 3'd0, credit2 != 3'd0, credit1 != 3'd0, credit0 != 3'd0};
  assign pop = (count != 2'd0) & (sample_only | ((has_credit & target_onehot) != 4'd0));
  assign send = pop & ~sample_only;

  // Credits, one per free feedback entry of each slice
  always @(posedge clk) begin
    if (rst) begin
      credit0 <= 3'd0;
      credit1 <= 3'd0;
      credit2 <= 3'd0;
      credit3 <= 3'd0;
    end
    else begin
      credit0 <= credit0 + {2'd0, slice_credit[0]} - {2'd0, send & target_onehot[0]};
      credit1 <= credit1 + {2'd0, slice_credit[1]} - {2'd0, send & target_onehot[1]};
      credit2 <= credit2 + {2'd0, slice_credit[2]} - {2'd0, send & target_onehot[2]};
      credit3 <= credit3 + {2'd0, slice_credit[3]} - {2'd0, send & target_onehot[3]};
    end
  end

  // Steering register, the spine end of the slice ports
  always @(posedge gclk) begin
    if (rst) begin
      steer_valid <= 4'd0;
    end
    else begin
      steer_valid <= send ? target_onehot : 4'd0;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      steer_data <= 85'd0;
    end
    else if (send) begin
      steer_data <= entry0[84:0];
    end
  end

  assign slice_valid = steer_valid;
  assign slice_data = steer_data;
  assign busy = (count != 2'd0) | (steer_valid != 4'd0) | sample_valid_q;

endmodule
