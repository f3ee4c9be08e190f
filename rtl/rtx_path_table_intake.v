// Sample intake of the path-quality table.
// A sample is accepted when no sample was accepted in the three cycles before
// it and the two-entry update buffer has room, otherwise it is dropped and
// counted. An accepted sample enters the buffer with its quality already
// formed, the gain of the moment and the aging flag of every age_period-th
// accepted sample, so that the whole update follows one configuration.

module rtx_path_table_intake (
  input         clk,
  input         rst,
  input  [2:0]  cfg_gain,
  input  [2:0]  cfg_rtt_shift,
  input  [7:0]  cfg_ecn_penalty,
  input  [7:0]  cfg_age_period,
  input         sample_valid,
  input  [8:0]  sample_dest,
  input  [3:0]  sample_path,
  input  [11:0] sample_rtt,
  input         sample_ecn,
  input         pop,
  output        head_valid,
  output        next_valid,
  output [8:0]  head_dest,
  output [3:0]  head_path,
  output [7:0]  head_quality,
  output        head_age,
  output [2:0]  head_gain,
  output [15:0] samples_accepted,
  output [15:0] samples_dropped_rate,
  output [15:0] samples_dropped_full,
  output        busy
);

  reg  [1:0]  gap;
  reg  [1:0]  count;
  reg  [24:0] entry0;
  reg  [24:0] entry1;
  reg  [7:0]  age_count;
  reg  [15:0] accepted_count;
  reg  [15:0] dropped_rate_count;
  reg  [15:0] dropped_full_count;
  wire        rate_ok;
  wire        full;
  wire        accept;
  wire        drop_rate;
  wire        drop_full;
  wire [11:0] rtt_shifted;
  wire [7:0]  quality_rtt;
  wire [8:0]  quality_sum;
  wire [7:0]  quality;
  wire [8:0]  age_next;
  wire        age;
  wire [24:0] new_entry;
  wire [1:0]  write_index;

  // One accepted sample in four cycles
  assign rate_ok = gap == 2'd3;
  assign full = count == 2'd2;
  assign accept = sample_valid & rate_ok & ~full;
  assign drop_rate = sample_valid & ~rate_ok;
  assign drop_full = sample_valid & rate_ok & full;

  always @(posedge clk) begin
    if (rst) begin
      gap <= 2'd3;
    end
    else if (accept) begin
      gap <= 2'd0;
    end
    else if (gap != 2'd3) begin
      gap <= gap + 2'd1;
    end
  end

  // Quality
  assign rtt_shifted = sample_rtt >> cfg_rtt_shift;
  assign quality_rtt = (rtt_shifted[11:8] != 4'd0) ? 8'd255 : rtt_shifted[7:0];
  assign quality_sum = {1'b0, quality_rtt} + {1'b0, cfg_ecn_penalty};
  assign quality = !sample_ecn ? quality_rtt : (quality_sum[8] ? 8'd255 : quality_sum[7:0]);

  // Aging on every age_period-th accepted sample. The count restarts at the
  // period rather than waiting for a wrap, so that lowering age_period never
  // stops the aging for 256 samples.
  assign age_next = {1'b0, age_count} + 9'd1;
  assign age = (cfg_age_period != 8'd0) & (age_next >= {1'b0, cfg_age_period});

  always @(posedge clk) begin
    if (rst) begin
      age_count <= 8'd0;
    end
    else if (accept) begin
      age_count <= age ? 8'd0 : age_next[7:0];
    end
  end

  // Update buffer
  assign new_entry = {cfg_gain, age, quality, sample_path, sample_dest};
  assign write_index = count - {1'b0, pop};

  always @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end
    else begin
      count <= count + {1'b0, accept} - {1'b0, pop};
    end
  end

  always @(posedge clk) begin
    if (accept && write_index == 2'd0) begin
      entry0 <= new_entry;
    end
    else if (pop) begin
      entry0 <= entry1;
    end
  end

  always @(posedge clk) begin
    if (accept && write_index == 2'd1) begin
      entry1 <= new_entry;
    end
  end

  assign head_valid = count != 2'd0;
  assign next_valid = count == 2'd2;
  assign head_dest = entry0[8:0];
  assign head_path = entry0[12:9];
  assign head_quality = entry0[20:13];
  assign head_age = entry0[21];
  assign head_gain = entry0[24:22];

  // Counters
  always @(posedge clk) begin
    if (rst) begin
      accepted_count <= 16'd0;
    end
    else if (accept) begin
      accepted_count <= accepted_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      dropped_rate_count <= 16'd0;
    end
    else if (drop_rate) begin
      dropped_rate_count <= dropped_rate_count + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      dropped_full_count <= 16'd0;
    end
    else if (drop_full) begin
      dropped_full_count <= dropped_full_count + 16'd1;
    end
  end

  assign samples_accepted = accepted_count;
  assign samples_dropped_rate = dropped_rate_count;
  assign samples_dropped_full = dropped_full_count;
  assign busy = (gap != 2'd3) | (count != 2'd0);

endmodule
