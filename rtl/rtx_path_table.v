// Path-quality table: 512 rows of 16 scores in two 256x128 banks (bank dest[0],
// row dest[8:1]), with a four-row write-back cache in flops.
// Each cycle one slice request is granted round-robin, and the grant answers
// every slice whose head request names the same row, from the cache or from a
// bank, so the response register loads two edges after the request enters its
// queue. Samples change a row only in the cache: the update engine allocates a
// way, fills it from the bank in a cycle that no grant uses there (or ahead of
// the slices after a short wait), forms the new score and marks the row dirty. Dirty rows go back to their
// bank in cycles that the slices leave free.

module rtx_path_table (
  input          clk,
  input          gclk,
  input          rst,
  input          scan_mode,
  input  [2:0]   cfg_gain,
  input  [2:0]   cfg_rtt_shift,
  input  [7:0]   cfg_ecn_penalty,
  input  [7:0]   cfg_age_period,
  input          sample_valid,
  input  [8:0]   sample_dest,
  input  [3:0]   sample_path,
  input  [11:0]  sample_rtt,
  input          sample_ecn,
  input  [3:0]   pq_req_valid,
  input  [35:0]  pq_req_dest,
  output [3:0]   pq_rsp_valid,
  output [127:0] pq_rsp_data,
  output         walk_done,
  output [15:0]  samples_accepted,
  output [15:0]  samples_dropped_rate,
  output [15:0]  samples_dropped_full,
  output         busy
);

  integer i;
  integer j;
  integer w;
  integer k;
  integer lane;

  // Request queues
  wire [3:0]   head_valid;
  wire [35:0]  head_dest;
  reg  [3:0]   grant_mask;

  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : request
      rtx_top_queue #(
        .WIDTH (9)
      ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .push       (pq_req_valid[slice]),
        .push_data  (pq_req_dest[slice*9 +: 9]),
        .pop        (grant_mask[slice]),
        .head_valid (head_valid[slice]),
        .head_data  (head_dest[slice*9 +: 9])
      );
    end
  endgenerate

  // Cache ways
  reg  [3:0]   way_valid;
  reg  [3:0]   way_filling;
  reg  [3:0]   way_dirty;
  reg  [35:0]  way_tag;
  reg  [511:0] way_data;

  // Init walk
  reg          walk_active;
  reg  [7:0]   walk_row;

  always @(posedge gclk) begin
    if (rst) begin
      walk_active <= 1'b1;
      walk_row <= 8'd0;
    end
    else if (walk_active) begin
      walk_active <= walk_row != 8'd255;
      walk_row <= walk_row + 8'd1;
    end
  end

  assign walk_done = ~walk_active;

  // Sample intake
  wire         update_valid;
  wire         update_next_valid;
  wire [8:0]   update_dest;
  wire [3:0]   update_path;
  wire [7:0]   update_quality;
  wire         update_age;
  wire [2:0]   update_gain;
  wire         update_pop;
  wire         intake_busy;

  rtx_path_table_intake u_intake (
    .clk                  (gclk),
    .rst                  (rst),
    .cfg_gain             (cfg_gain),
    .cfg_rtt_shift        (cfg_rtt_shift),
    .cfg_ecn_penalty      (cfg_ecn_penalty),
    .cfg_age_period       (cfg_age_period),
    .sample_valid         (sample_valid),
    .sample_dest          (sample_dest),
    .sample_path          (sample_path),
    .sample_rtt           (sample_rtt),
    .sample_ecn           (sample_ecn),
    .pop                  (update_pop),
    .head_valid           (update_valid),
    .next_valid           (update_next_valid),
    .head_dest            (update_dest),
    .head_path            (update_path),
    .head_quality         (update_quality),
    .head_age             (update_age),
    .head_gain            (update_gain),
    .samples_accepted     (samples_accepted),
    .samples_dropped_rate (samples_dropped_rate),
    .samples_dropped_full (samples_dropped_full),
    .busy                 (intake_busy)
  );

  // Update engine registers
  reg          fill_wait;
  reg  [1:0]   fill_age;
  reg          fill_data;
  reg  [1:0]   fill_way;
  reg  [8:0]   fill_dest;
  reg          force_writeback;
  reg  [1:0]   victim_pointer;
  reg          back_old_valid;
  reg          back_new_valid;
  reg  [1:0]   back_way;
  reg  [3:0]   back_path;
  reg  [7:0]   back_quality;
  reg          back_age;
  reg  [2:0]   back_gain;
  reg  [7:0]   back_old;
  reg  [7:0]   back_new;
  wire         back_busy;
  reg  [3:0]   locked;

  assign back_busy = back_old_valid | back_new_valid;

  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      locked[w] = back_busy & (back_way == w[1:0]);
    end
  end

  // Write-back candidate, chosen a cycle ahead
  reg          writeback_valid;
  reg  [1:0]   writeback_way;
  wire         writeback_bank;
  wire [7:0]   writeback_row;
  wire [127:0] writeback_data;

  assign writeback_bank = way_tag[writeback_way*9];
  assign writeback_row = way_tag[writeback_way*9+1 +: 8];
  assign writeback_data = way_data[writeback_way*128 +: 128];

  // Bank reserved for the update engine this cycle
  wire         reserve_valid;
  wire         reserve_bank;

  // A fill read takes a cycle that no grant uses on its bank. It reserves the
  // bank ahead of the slices only after FILL_PATIENCE cycles, or at once while
  // another sample waits behind it, which keeps every accepted sample inside
  // the 16 cycles. A reserved bank costs a grant whenever every waiting head is
  // on it, and at full rate the response bus has no spare grant to make up.
  localparam FILL_PATIENCE = 2'd3;

  wire         fill_claim;
  wire         fill_read;

  assign fill_claim = fill_wait & ((fill_age == FILL_PATIENCE) | update_next_valid);
  assign reserve_valid = fill_claim | (force_writeback & writeback_valid);
  assign reserve_bank = fill_claim ? fill_dest[0] : writeback_bank;

  // Slice heads against the cache and each other
  reg  [3:0]   slice_hit;
  reg  [7:0]   slice_hit_way;
  reg  [15:0]  same_row;
  reg  [3:0]   eligible;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      slice_hit[i] = 1'b0;
      slice_hit_way[i*2 +: 2] = 2'd0;
      for (w = 0; w < 4; w = w + 1) begin
        if (way_valid[w] && way_tag[w*9 +: 9] == head_dest[i*9 +: 9]) begin
          slice_hit[i] = 1'b1;
          slice_hit_way[i*2 +: 2] = w[1:0];
        end
      end
    end
  end

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      for (j = 0; j < 4; j = j + 1) begin
        same_row[i*4+j] = head_dest[i*9 +: 9] == head_dest[j*9 +: 9];
      end
    end
  end

  // Every request on the reserved bank waits, hits included. Leaving the cache
  // lookup out of the grant keeps the path from the queue heads to the bank
  // address short, and a reservation takes at most one cycle per sample.
  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      eligible[i] = head_valid[i] & ~walk_active & ~(reserve_valid & (head_dest[i*9] == reserve_bank));
    end
  end

  // Round-robin grant
  reg  [1:0]   round_robin;
  reg  [3:0]   grant;
  reg  [1:0]   grant_index;
  reg  [1:0]   grant_candidate;
  reg          grant_found;
  wire         grant_any;
  wire [8:0]   grant_dest;
  wire         grant_hit;
  wire [1:0]   grant_way;

  always @(*) begin
    grant = 4'd0;
    grant_index = 2'd0;
    grant_found = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      grant_candidate = round_robin + k[1:0];
      if (!grant_found && eligible[grant_candidate]) begin
        grant_found = 1'b1;
        grant_index = grant_candidate;
      end
    end
    if (grant_found) begin
      grant[grant_index] = 1'b1;
    end
  end

  assign grant_any = grant_found;
  assign grant_dest = head_dest[grant_index*9 +: 9];
  assign grant_hit = slice_hit[grant_index];
  assign grant_way = slice_hit_way[grant_index*2 +: 2];

  // Every slice whose head names the granted row is answered by this grant
  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      grant_mask[i] = 1'b0;
      for (j = 0; j < 4; j = j + 1) begin
        if (grant[j] && same_row[i*4+j]) begin
          grant_mask[i] = head_valid[i];
        end
      end
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      round_robin <= 2'd0;
    end
    else if (grant_any) begin
      round_robin <= grant_index + 2'd1;
    end
  end

  // Bank accesses
  wire         read_valid;
  wire         read_bank;
  wire [1:0]   bank_grant;
  wire [1:0]   bank_read;
  wire [1:0]   bank_fill;
  wire         writeback_go;
  wire [1:0]   bank_writeback;
  wire [1:0]   bank_ce;
  wire [1:0]   bank_we;
  wire [7:0]   bank0_addr;
  wire [7:0]   bank1_addr;
  wire [127:0] bank_wdata;
  wire [127:0] bank0_rdata;
  wire [127:0] bank1_rdata;

  // A grant owns its bank's address in that cycle, even when the cache
  // answers it, so the address never waits for the cache lookup.
  assign read_valid = grant_any & ~grant_hit;
  assign read_bank = grant_dest[0];
  assign bank_grant = {grant_any & read_bank, grant_any & ~read_bank};
  assign bank_read = bank_grant & {2{~grant_hit}};
  assign fill_read = fill_claim | (fill_wait & ~bank_grant[fill_dest[0]]);
  assign bank_fill = {fill_read & fill_dest[0], fill_read & ~fill_dest[0]};
  assign writeback_go = writeback_valid & way_dirty[writeback_way] & ~walk_active & ~bank_grant[writeback_bank] & ~bank_fill[writeback_bank];
  assign bank_writeback = {writeback_go & writeback_bank, writeback_go & ~writeback_bank};
  assign bank_ce = {2{walk_active}} | bank_read | bank_fill | bank_writeback;
  assign bank_we = {2{walk_active}} | bank_writeback;
  assign bank0_addr = walk_active ? walk_row : bank_grant[0] ? grant_dest[8:1] : bank_fill[0] ? fill_dest[8:1] : writeback_row;
  assign bank1_addr = walk_active ? walk_row : bank_grant[1] ? grant_dest[8:1] : bank_fill[1] ? fill_dest[8:1] : writeback_row;
  assign bank_wdata = walk_active ? 128'd0 : writeback_data;

  rtx_sram_256x128 u_bank0 (
    .clk       (gclk),
    .scan_mode (scan_mode),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank0_addr),
    .wdata     (bank_wdata),
    .rdata     (bank0_rdata)
  );

  rtx_sram_256x128 u_bank1 (
    .clk       (gclk),
    .scan_mode (scan_mode),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank1_addr),
    .wdata     (bank_wdata),
    .rdata     (bank1_rdata)
  );

  // Response: grant edge, then the response register that drives all slices
  reg          response_pending;
  reg  [3:0]   response_mask;
  reg          response_hit;
  reg  [1:0]   response_way;
  reg          response_bank;
  reg  [3:0]   response_valid;
  reg  [127:0] response_data;

  always @(posedge gclk) begin
    if (rst) begin
      response_pending <= 1'b0;
      response_mask <= 4'd0;
    end
    else begin
      response_pending <= grant_any;
      response_mask <= grant_mask;
    end
  end

  always @(posedge gclk) begin
    if (grant_any) begin
      response_hit <= grant_hit;
      response_way <= grant_way;
      response_bank <= read_bank;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      response_valid <= 4'd0;
    end
    else begin
      response_valid <= response_pending ? response_mask : 4'd0;
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      response_data <= 128'd0;
    end
    else if (response_pending) begin
      response_data <= response_hit ? way_data[response_way*128 +: 128] : (response_bank ? bank1_rdata : bank0_rdata);
    end
  end

  assign pq_rsp_valid = response_valid;
  assign pq_rsp_data = response_data;

  // Update lookup
  wire         front_idle;
  wire         lookup;
  reg          update_hit;
  reg  [1:0]   update_way;
  reg  [3:0]   victim_ok;
  reg  [1:0]   victim_way;
  reg  [1:0]   victim_candidate;
  reg          victim_found;
  wire         allocate;
  wire         back_start;

  assign front_idle = ~fill_wait & ~fill_data;
  assign lookup = update_valid & front_idle & ~walk_active;

  // Each way's score for the sample's path is picked before the tag compare
  // ends, so the compare only steers the last AND-OR.
  reg  [3:0]   update_match;
  reg  [7:0]   old_score;

  always @(*) begin
    update_hit = 1'b0;
    update_way = 2'd0;
    old_score = 8'd0;
    for (w = 0; w < 4; w = w + 1) begin
      update_match[w] = way_valid[w] & (way_tag[w*9 +: 9] == update_dest);
      if (update_match[w]) begin
        update_hit = 1'b1;
        update_way = w[1:0];
      end
      old_score = old_score | ({8{update_match[w]}} & way_data[w*128 + update_path*8 +: 8]);
    end
  end

  // A victim is clean or empty, and not the row of the update in progress.
  // A way that a slice read hits at this edge may still be taken, because the
  // response register reads it at the next edge and fill data arrives only two
  // edges after the allocation.
  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      victim_ok[w] = ~locked[w] & ~way_filling[w] & (~way_valid[w] | ~way_dirty[w]);
    end
    victim_way = 2'd0;
    victim_found = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      victim_candidate = victim_pointer + k[1:0];
      if (!victim_found && victim_ok[victim_candidate]) begin
        victim_found = 1'b1;
        victim_way = victim_candidate;
      end
    end
  end

  assign allocate = lookup & ~update_hit & victim_found;
  assign back_start = lookup & update_hit & ~back_busy;
  assign update_pop = back_start;

  // Fill sequence: allocate, bank read, data into the way
  always @(posedge gclk) begin
    if (rst) begin
      fill_wait <= 1'b0;
      fill_age <= 2'd0;
      fill_data <= 1'b0;
      force_writeback <= 1'b0;
      victim_pointer <= 2'd0;
    end
    else begin
      if (allocate) begin
        fill_wait <= 1'b1;
        fill_age <= 2'd0;
      end
      else if (fill_read) begin
        fill_wait <= 1'b0;
      end
      else if (fill_wait) begin
        fill_age <= fill_age + 2'd1;
      end
      fill_data <= fill_read;
      force_writeback <= lookup & ~update_hit & ~victim_found & ~writeback_go;
      if (allocate) begin
        victim_pointer <= victim_way + 2'd1;
      end
    end
  end

  always @(posedge gclk) begin
    if (allocate) begin
      fill_way <= victim_way;
      fill_dest <= update_dest;
    end
  end

  // Score arithmetic: old score, new score, row write
  wire         rise;
  wire [7:0]   distance;
  wire [7:0]   step;
  wire [127:0] back_row;
  reg  [127:0] updated_row;

  assign rise = back_quality >= back_old;
  assign distance = rise ? back_quality - back_old : back_old - back_quality;
  assign step = distance >> back_gain;
  assign back_row = way_data[back_way*128 +: 128];

  always @(posedge gclk) begin
    if (rst) begin
      back_old_valid <= 1'b0;
      back_new_valid <= 1'b0;
    end
    else begin
      back_old_valid <= back_start;
      back_new_valid <= back_old_valid;
    end
  end

  always @(posedge gclk) begin
    if (back_start) begin
      back_way <= update_way;
      back_path <= update_path;
      back_quality <= update_quality;
      back_age <= update_age;
      back_gain <= update_gain;
      back_old <= old_score;
    end
  end

  always @(posedge gclk) begin
    if (back_old_valid) begin
      back_new <= rise ? back_old + step : back_old - step;
    end
  end

  // Aging lowers every other score of the row by one, stopping at zero
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (lane[3:0] == back_path) begin
        updated_row[lane*8 +: 8] = back_new;
      end
      else if (back_age && back_row[lane*8 +: 8] != 8'd0) begin
        updated_row[lane*8 +: 8] = back_row[lane*8 +: 8] - 8'd1;
      end
      else begin
        updated_row[lane*8 +: 8] = back_row[lane*8 +: 8];
      end
    end
  end

  // Way state
  wire [127:0] fill_row;

  assign fill_row = fill_dest[0] ? bank1_rdata : bank0_rdata;

  always @(posedge gclk) begin
    for (w = 0; w < 4; w = w + 1) begin
      if (rst) begin
        way_valid[w] <= 1'b0;
        way_filling[w] <= 1'b0;
        way_dirty[w] <= 1'b0;
      end
      else if (allocate && victim_way == w[1:0]) begin
        way_valid[w] <= 1'b0;
        way_filling[w] <= 1'b1;
        way_dirty[w] <= 1'b0;
      end
      else if (fill_data && fill_way == w[1:0]) begin
        way_valid[w] <= 1'b1;
        way_filling[w] <= 1'b0;
      end
      else if (back_new_valid && back_way == w[1:0]) begin
        way_dirty[w] <= 1'b1;
      end
      else if (writeback_go && writeback_way == w[1:0]) begin
        way_dirty[w] <= 1'b0;
      end
    end
  end

  always @(posedge gclk) begin
    for (w = 0; w < 4; w = w + 1) begin
      if (allocate && victim_way == w[1:0]) begin
        way_tag[w*9 +: 9] <= update_dest;
      end
    end
  end

  always @(posedge gclk) begin
    for (w = 0; w < 4; w = w + 1) begin
      if (fill_data && fill_way == w[1:0]) begin
        way_data[w*128 +: 128] <= fill_row;
      end
      else if (back_new_valid && back_way == w[1:0]) begin
        way_data[w*128 +: 128] <= updated_row;
      end
    end
  end

  // Next write-back candidate: the next dirty way after the current one, taken
  // in turn so that both banks get their chance. The choice does not wait for
  // this cycle's grant, so a way written back now can be picked again and
  // then finds its dirty bit clear. A way that the update in progress holds,
  // or takes at this edge, is skipped, because writing it back would not give
  // the engine a victim.
  reg  [3:0]   writeback_ok;
  reg  [1:0]   writeback_next;
  reg  [1:0]   writeback_candidate;
  reg          writeback_found;

  always @(*) begin
    for (w = 0; w < 4; w = w + 1) begin
      writeback_ok[w] = way_dirty[w] & ~locked[w] & ~(back_start & (update_way == w[1:0]));
    end
    writeback_next = 2'd0;
    writeback_found = 1'b0;
    for (k = 1; k < 5; k = k + 1) begin
      writeback_candidate = writeback_way + k[1:0];
      if (!writeback_found && writeback_ok[writeback_candidate]) begin
        writeback_found = 1'b1;
        writeback_next = writeback_candidate;
      end
    end
  end

  always @(posedge gclk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
      writeback_way <= 2'd0;
    end
    else begin
      writeback_valid <= writeback_found;
      writeback_way <= writeback_next;
    end
  end

  // Dirty rows do not hold the root gate open. Reads of them hit the cache, so
  // their write-back can wait for the next busy period.
  assign busy = (head_valid != 4'd0) | response_pending | (response_valid != 4'd0) | walk_active | fill_wait | fill_data | force_writeback | back_busy | intake_busy;

endmodule
