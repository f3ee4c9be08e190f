// Descriptor steering into the four slices.
// desc_in enters a DEPTH-entry buffer on the ungated clock, so desc_in_ready is
// a plain register. Each cycle the oldest entry whose slice holds a credit goes
// out on the data bus shared by all slices, with a valid for that slice, and
// the entries behind it move up one place. A slice without credit therefore
// holds back only its own descriptors, and each queue pair keeps its order
// because its descriptors all go to one slice.

module rtx_desc_steer #(
  parameter DEPTH = 16
) (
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

  localparam COUNT_BITS = $clog2(DEPTH + 1);

  reg  [40:0]           entry_data [0:DEPTH-1];
  reg  [1:0]            entry_slice [0:DEPTH-1];
  reg  [COUNT_BITS-1:0] count;
  reg                   ready_q;
  reg  [2:0]            credit0;
  reg  [2:0]            credit1;
  reg  [2:0]            credit2;
  reg  [2:0]            credit3;
  reg  [3:0]            steer_valid;
  reg  [40:0]           steer_data;
  reg  [40:0]           pick_data;
  reg  [1:0]            pick_slice;

  wire                  take;
  wire                  pop;
  wire [COUNT_BITS-1:0] count_next;
  wire [COUNT_BITS-1:0] fill_index;
  wire [15:0]           qp;
  wire [1:0]            in_slice;
  wire [3:0]            has_credit;
  wire [DEPTH-1:0]      eligible;
  wire [DEPTH-1:0]      move_up;
  wire [DEPTH-1:0]      first;
  wire [3:0]            pick_onehot;

  integer i;

  // Queue pair hash of the incoming descriptor
  assign qp = desc_in_data[15:0];
  assign in_slice = qp[1:0] ^ qp[3:2] ^ qp[5:4] ^ qp[7:6] ^ qp[9:8] ^ qp[11:10] ^ qp[13:12] ^ qp[15:14];

  // Oldest entry whose slice holds a credit
  assign has_credit = {credit3 != 3'd0, credit2 != 3'd0, credit1 != 3'd0, credit0 != 3'd0};

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      assign eligible[e] = (e < count) & has_credit[entry_slice[e]];
      if (e == 0) begin : g_head
        assign move_up[e] = eligible[e];
        assign first[e] = eligible[e];
      end
      else begin : g_rest
        assign move_up[e] = move_up[e-1] | eligible[e];
        assign first[e] = eligible[e] & ~move_up[e-1];
      end
    end
  endgenerate

  assign pop = move_up[DEPTH-1];

  always @(*) begin
    pick_data = 41'd0;
    pick_slice = 2'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      pick_data = pick_data | ({41{first[i]}} & entry_data[i]);
      pick_slice = pick_slice | ({2{first[i]}} & entry_slice[i]);
    end
  end

  assign pick_onehot = 4'b0001 << pick_slice;

  // Buffer: the picked entry leaves, those behind it move up, and a new one
  // lands behind the last
  assign take = desc_in_valid & ready_q;
  assign count_next = count + {{(COUNT_BITS-1){1'b0}}, take} - {{(COUNT_BITS-1){1'b0}}, pop};
  assign fill_index = count - {{(COUNT_BITS-1){1'b0}}, pop};

  always @(posedge clk) begin
    if (rst) begin
      count <= {COUNT_BITS{1'b0}};
      ready_q <= 1'b0;
    end
    else begin
      count <= count_next;
      ready_q <= ready_enable & (count_next != DEPTH);
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (take && fill_index == i[COUNT_BITS-1:0]) begin
        entry_data[i] <= desc_in_data[40:0];
        entry_slice[i] <= in_slice;
      end
      else if (move_up[i] && i < DEPTH - 1) begin
        entry_data[i] <= entry_data[i+1];
        entry_slice[i] <= entry_slice[i+1];
      end
    end
  end

  assign desc_in_ready = ready_q;

  // Credits, one per free intake entry of each slice
  always @(posedge clk) begin
    if (rst) begin
      credit0 <= 3'd0;
      credit1 <= 3'd0;
      credit2 <= 3'd0;
      credit3 <= 3'd0;
    end
    else begin
      credit0 <= credit0 + {2'd0, slice_credit[0]} - {2'd0, pop & pick_onehot[0]};
      credit1 <= credit1 + {2'd0, slice_credit[1]} - {2'd0, pop & pick_onehot[1]};
      credit2 <= credit2 + {2'd0, slice_credit[2]} - {2'd0, pop & pick_onehot[2]};
      credit3 <= credit3 + {2'd0, slice_credit[3]} - {2'd0, pop & pick_onehot[3]};
    end
  end

  // Steering register, the spine end of the slice ports
  always @(posedge gclk) begin
    if (rst) begin
      steer_valid <= 4'd0;
    end
    else begin
      steer_valid <= pop ? pick_onehot : 4'd0;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      steer_data <= 41'd0;
    end
    else if (pop) begin
      steer_data <= pick_data;
    end
  end

  assign slice_valid = steer_valid;
  assign slice_data = steer_data;
  assign busy = (count != {COUNT_BITS{1'b0}}) | (steer_valid != 4'd0);

endmodule
