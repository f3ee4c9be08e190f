// Descriptor steering into the four slices.
// A two-entry skid buffer takes desc_in on the ungated clock, so desc_in_ready
// is a plain register. The head descriptor goes to the slice given by the hash
// of its queue pair, over one data bus shared by all slices with a valid per
// slice, once that slice holds a credit. Until then it blocks the descriptors
// behind it, which keeps the order of each queue pair.

module rtx_desc_steer (
  input          clk,
  input          gclk,
  input          rst,
  input          ready_enable,
  input          desc_in_valid,
  input  [127:0] desc_in_data,
  output         desc_in_ready,
  output [3:0]   slice_valid,
  output [40:0]  slice_data,
  input  [3:0]   slice_credit,
  output         busy
);

  reg  [40:0] entry0;
  reg  [40:0] entry1;
  reg  [1:0]  count;
  reg         ready_q;
  wire        take;
  wire        pop;
  wire [1:0]  count_next;
  wire [15:0] qp;
  wire [1:0]  target;
  wire [3:0]  target_onehot;
  reg  [2:0]  credit0;
  reg  [2:0]  credit1;
  reg  [2:0]  credit2;
  reg  [2:0]  credit3;
  wire [3:0]  has_credit;
  reg  [3:0]  steer_valid;
  reg  [40:0] steer_data;

  // Skid buffer
  assign take = desc_in_valid & ready_q;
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
      entry0 <= desc_in_data[40:0];
    end
    else if (pop) begin
      entry0 <= entry1;
    end
  end

  always @(posedge clk) begin
    if (take && count == 2'd1 && !pop) begin
      entry1 <= desc_in_data[40:0];
    end
  end

  assign desc_in_ready = ready_q;

  // Queue pair hash
  assign qp = entry0[15:0];
  assign target = qp[1:0] ^ qp[3:2] ^ qp[5:4] ^ qp[7:6] ^ qp[9:8] ^ qp[11:10] ^ qp[13:12] ^ qp[15:14];
  assign target_onehot = 4'b0001 << target;

  // Credits, one per free intake entry of each slice
  assign has_credit = {credit3 != 3'd0, credit2 != 3'd0, credit1 != 3'd0, credit0 != 3'd0};
  assign pop = (count != 2'd0) & ((has_credit & target_onehot) != 4'd0);

  always @(posedge clk) begin
    if (rst) begin
      credit0 <= 3'd0;
      credit1 <= 3'd0;
      credit2 <= 3'd0;
      credit3 <= 3'd0;
    end
    else begin
      credit0 <= credit0 + {2'd0, slice_credit[0]} - {2'd0, pop & target_onehot[0]};
      credit1 <= credit1 + {2'd0, slice_credit[1]} - {2'd0, pop & target_onehot[1]};
      credit2 <= credit2 + {2'd0, slice_credit[2]} - {2'd0, pop & target_onehot[2]};
      credit3 <= credit3 + {2'd0, slice_credit[3]} - {2'd0, pop & target_onehot[3]};
    end
  end

  // Steering register, the spine end of the slice ports
  always @(posedge gclk) begin
    if (rst) begin
      steer_valid <= 4'd0;
    end
    else begin
      steer_valid <= pop ? target_onehot : 4'd0;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      steer_data <= 41'd0;
    end
    else if (pop) begin
      steer_data <= entry0;
    end
  end

  assign slice_valid = steer_valid;
  assign slice_data = steer_data;
  assign busy = (count != 2'd0) | (steer_valid != 4'd0);

endmodule
