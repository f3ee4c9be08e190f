// Path selection takes the least of 16 sums of score and newest count. The
// first stage registers each sum with its mask bit on top (count at 255, or
// the failed path of a replay), so a plain 10-bit compare orders them. The
// second keeps the least of each group of four, and the last two compare
// levels feed the transmit register directly. Ties go to the lower path.

module rtx_slice_select (
  input          clk,
  input          rst,
  input          in_valid,
  input  [1:0]   in_slot,
  input  [127:0] in_scores,
  input  [127:0] in_counts,
  input          in_replay,
  input  [3:0]   in_old_path,
  output         pick_valid,
  output [1:0]   pick_slot,
  output [3:0]   pick_path
);

  reg         sum_valid;
  reg [1:0]   sum_slot;
  reg [159:0] sum_value;
  reg         group_valid;
  reg [1:0]   group_slot;
  reg [39:0]  group_value;
  reg [7:0]   group_index;

  wire [159:0] lane_value;
  wire [39:0]  group_best;
  wire [7:0]   group_best_index;

  // Sums with mask
  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_sum
      wire [7:0] count;
      wire [7:0] score;
      wire       mask;

      assign count = in_counts[8*p+7:8*p];
      assign score = in_scores[8*p+7:8*p];
      assign mask = (count == 8'hff) | (in_replay & (in_old_path == p));
      assign lane_value[10*p+9:10*p] = {mask, {1'b0, score} + {1'b0, count}};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end
    else begin
      sum_valid <= in_valid;
    end
  end

  always @(posedge clk) begin
    if (in_valid) begin
      sum_slot <= in_slot;
      sum_value <= lane_value;
    end
  end

  // Least of each group of four
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      wire [9:0] v0;
      wire [9:0] v1;
      wire [9:0] v2;
      wire [9:0] v3;
      wire       take_1;
      wire       take_3;
      wire [9:0] low_pair;
      wire [9:0] high_pair;
      wire [1:0] low_index;
      wire [1:0] high_index;
      wire       take_high;

      assign v0 = sum_value[40*g+9:40*g];
      assign v1 = sum_value[40*g+19:40*g+10];
      assign v2 = sum_value[40*g+29:40*g+20];
      assign v3 = sum_value[40*g+39:40*g+30];
      assign take_1 = (v1 < v0);
      assign take_3 = (v3 < v2);
      assign low_pair = take_1 ? v1 : v0;
      assign high_pair = take_3 ? v3 : v2;
      assign low_index = take_1 ? 2'd1 : 2'd0;
      assign high_index = take_3 ? 2'd3 : 2'd2;
      assign take_high = (high_pair < low_pair);
      assign group_best[10*g+9:10*g] = take_high ? high_pair : low_pair;
      assign group_best_index[2*g+1:2*g] = take_high ? high_index : low_index;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end
    else begin
      group_valid <= sum_valid;
    end
  end

  always @(posedge clk) begin
    if (sum_valid) begin
      group_slot <= sum_slot;
      group_value <= group_best;
      group_index <= group_best_index;
    end
  end

  // Least of the four groups
  wire [9:0] w0;
  wire [9:0] w1;
  wire [9:0] w2;
  wire [9:0] w3;
  wire       take_group_1;
  wire       take_group_3;
  wire [9:0] low_group;
  wire [9:0] high_group;
  wire [3:0] low_path;
  wire [3:0] high_path;
  wire       take_high_group;

  assign w0 = group_value[9:0];
  assign w1 = group_value[19:10];
  assign w2 = group_value[29:20];
  assign w3 = group_value[39:30];
  assign take_group_1 = (w1 < w0);
  assign take_group_3 = (w3 < w2);
  assign low_group = take_group_1 ? w1 : w0;
  assign high_group = take_group_3 ? w3 : w2;
  assign low_path = take_group_1 ? {2'd1, group_index[3:2]} : {2'd0, group_index[1:0]};
  assign high_path = take_group_3 ? {2'd3, group_index[7:6]} : {2'd2, group_index[5:4]};
  assign take_high_group = (high_group < low_group);

  assign pick_valid = group_valid;
  assign pick_slot = group_slot;
  assign pick_path = take_high_group ? high_path : low_path;

endmodule
