// The send window unit keeps the SACK bitmap, the replay-pending vector and the
// base. Feedback, failed-packet retirements and timeout pushes share a two-stage
// pipeline. The first stage turns the PSN range into a mask of PSNs in the
// window, and the second sets bitmap bits or queues a replay. A replay sets its
// pending bit when it starts. Bits are cleared when their PSN is allocated, and
// the base steps over one acknowledged PSN per cycle.

module rtx_slice_window #(
  parameter WINDOW = 512
) (
  input         clk,
  input         rst,
  input         fb_valid,
  input  [84:0] fb_data,
  output        fb_taken,
  input         inject_valid,
  input  [15:0] inject_psn,
  output        inject_free,
  input         scan_push_valid,
  input  [15:0] scan_push_psn,
  input  [2:0]  scan_push_retry,
  output        scan_push_taken,
  input         alloc,
  input         written_valid,
  input  [15:0] written_psn,
  output [15:0] base,
  output [15:0] next,
  output [15:0] written,
  output        window_full,
  output        replay_push,
  output [15:0] replay_push_psn,
  output [2:0]  replay_push_retry,
  output        replay_push_timeout,
  input         replay_can_push,
  output        direct_valid,
  output [15:0] direct_psn,
  output [2:0]  direct_retry,
  output        direct_timeout,
  input         direct_taken,
  output        direct_accept,
  input         set_valid,
  input  [15:0] set_psn,
  input         clear_valid,
  input  [15:0] clear_psn,
  input  [15:0] query_psn,
  output        query_acked,
  output        query_in_window,
  output        query_retiring,
  output        query_own,
  output        retire_push,
  output [15:0] retire_push_psn,
  output [63:0] retire_push_mask,
  input         retire_can_push,
  input         base_block,
  output        stale_event,
  output        drop_event,
  output        busy
);

  localparam IDX = (WINDOW == 512) ? 9 : (WINDOW == 1024) ? 10 : 11;
  localparam WORDS = WINDOW / 64;

  localparam KIND_ACK = 2'd0;
  localparam KIND_SACK = 2'd1;
  localparam KIND_NACK = 2'd2;
  localparam KIND_TIMEOUT = 2'd3;

  reg [WINDOW-1:0] acked;
  reg [WINDOW-1:0] pending;
  reg [15:0]       base_psn;
  reg [15:0]       next_psn;
  reg [15:0]       written_ptr;
  reg [11:0]       outstanding;

  reg        scan_waited;
  reg        inject_held;
  reg [15:0] inject_held_psn;

  reg        f1_valid;
  reg        f1_inject;
  reg [1:0]  f1_kind;
  reg [15:0] f1_psn;
  reg [2:0]  f1_retry;
  reg [63:0] f1_sack;
  reg [15:0] f1_ahead;
  reg [15:0] f1_behind;
  reg [11:0] f1_span;
  reg [15:0] f1_room;

  reg        f2_valid;
  reg        f2_inject;
  reg [1:0]  f2_kind;
  reg [15:0] f2_psn;
  reg [2:0]  f2_retry;
  reg [63:0] f2_mask;
  reg [63:0] f2_bits;

  // Feedback queue with bypass
  wire        queue_valid;
  wire [84:0] queue_data;
  wire [84:0] fb_source;
  wire        f1_free;
  wire        take_inject;
  wire        take_fb;
  wire        take_scan;
  wire        f1_load;
  wire        base_advance;
  wire        f2_stall;
  wire        f2_done;
  wire        f1_move;

  assign fb_source = queue_valid ? queue_data : fb_data;
  assign take_inject = inject_held & f1_free;
  // A timeout push that has waited a cycle goes ahead of feedback, so that we
  // never hold the scan off behind a steady feedback stream.
  assign take_scan = ~inject_held & f1_free & scan_push_valid & (scan_waited | (~queue_valid & ~fb_valid));
  assign take_fb = ~inject_held & f1_free & (queue_valid | fb_valid) & ~take_scan;
  assign f1_load = take_inject | (take_fb & (fb_source[1:0] != 2'd3)) | take_scan;

  assign fb_taken = take_fb;
  assign scan_push_taken = take_scan;
  assign inject_free = ~inject_held;

  rtx_slice_fifo #(
    .WIDTH (85)
  ) u_fb_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (fb_valid & ~(take_fb & ~queue_valid)),
    .push_data  (fb_data),
    .pop        (take_fb & queue_valid),
    .head_valid (queue_valid),
    .head_data  (queue_data)
  );

  always @(posedge clk) begin
    if (rst) begin
      scan_waited <= 1'b0;
    end
    else begin
      scan_waited <= scan_push_valid & ~take_scan;
    end
  end

  // Failed packet retirement, taken ahead of feedback
  always @(posedge clk) begin
    if (rst) begin
      inject_held <= 1'b0;
    end
    else if (inject_valid) begin
      inject_held <= 1'b1;
    end
    else if (take_inject) begin
      inject_held <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (inject_valid) begin
      inject_held_psn <= inject_psn;
    end
  end

  // First stage: distances from the base
  wire [15:0] source_psn;
  wire [1:0]  source_kind;

  assign source_psn = take_inject ? inject_held_psn :
                      take_fb ? fb_source[17:2] :
                      scan_push_psn;
  assign source_kind = take_inject ? KIND_ACK :
                       take_fb ? fb_source[1:0] :
                       KIND_TIMEOUT;

  always @(posedge clk) begin
    if (rst) begin
      f1_valid <= 1'b0;
    end
    else if (f1_load) begin
      f1_valid <= 1'b1;
    end
    else if (f1_move) begin
      f1_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (f1_load) begin
      f1_inject <= take_inject;
      f1_kind <= source_kind;
      f1_psn <= source_psn;
      f1_retry <= take_fb ? fb_source[20:18] : scan_push_retry;
      f1_sack <= fb_source[84:21];
      f1_ahead <= source_psn - base_psn;
      f1_behind <= base_psn - source_psn;
      f1_span <= written_ptr[11:0] - base_psn[11:0];
      f1_room <= written_ptr - source_psn;
    end
  end

  // Window mask in block space: bit i stands for PSN f1_psn + i. The block's
  // last PSN in the window is written - 1, so written - f1_psn bounds it from
  // above whether the block starts inside the window or up to 63 PSNs behind.
  wire        in_front;
  wire        just_behind;
  wire [6:0]  room_high;
  wire [63:0] window_mask;
  wire [63:0] sack_bits;

  assign in_front = (f1_ahead[15:12] == 4'd0) & (f1_ahead[11:0] < f1_span);
  assign just_behind = (f1_behind[15:6] == 10'd0) & (f1_behind[5:0] != 6'd0);
  assign room_high = (f1_room[15:6] != 10'd0) ? 7'd64 : {1'b0, f1_room[5:0]};

  genvar i;
  generate
    for (i = 0; i < 64; i = i + 1) begin : g_window_bit
      assign window_mask[i] = (in_front | just_behind) & (i < room_high) &
                              ~(just_behind & (i < f1_behind[5:0]));
    end
  endgenerate

  assign sack_bits = (f1_kind == KIND_SACK) ? f1_sack : 64'd1;

  // Second stage
  wire [IDX-1:0]    f2_index;
  wire [IDX-7:0]    word_0;
  wire [IDX-7:0]    word_1;
  wire [63:0]       acked_word_0;
  wire [63:0]       acked_word_1;
  wire [127:0]      acked_pair;
  wire [63:0]       acked_block;
  wire [63:0]       new_bits;
  wire              ack_kind;
  wire              pending_here;
  wire              acked_here;
  wire              retiring_here;
  wire              f2_stale;
  wire              accept;
  wire [127:0]      set_pair;
  wire [WINDOW-1:0] set_vector;
  wire [WINDOW-1:0] pending_set;
  wire [WINDOW-1:0] pending_clear;
  wire              f2_free;
  wire [IDX-1:0]    base_index;
  wire [15:0]       query_offset;
  wire [15:0]       query_span;
  wire [15:0]       query_written;
  wire [63:0]       acked_words [0:WORDS-1];
  wire [WINDOW-1:0] alloc_select;
  wire [WINDOW-1:0] set_select;
  wire [WINDOW-1:0] clear_select;

  assign f2_index = f2_psn[IDX-1:0];
  assign word_0 = f2_psn[IDX-1:6];
  assign word_1 = word_0 + 1'b1;
  assign acked_word_0 = acked_words[word_0];
  assign acked_word_1 = acked_words[word_1];
  assign acked_pair = {acked_word_1, acked_word_0} >> f2_psn[5:0];
  assign acked_block = acked_pair[63:0];
  assign new_bits = f2_mask & ~acked_block;
  assign ack_kind = ~f2_kind[1];
  assign pending_here = pending[f2_index];
  assign acked_here = acked[f2_index];
  // A failed packet's pending bit is clear before its retirement reaches the
  // bitmap, so until then a push for it counts as pending.
  assign retiring_here = (inject_held & (inject_held_psn == f2_psn)) |
                         (f1_valid & f1_inject & (f1_psn == f2_psn));
  assign accept = ~ack_kind & f2_mask[0] & ~acked_here & ~pending_here & ~retiring_here;
  assign f2_stale = ((f2_bits & ~f2_mask) != 64'd0);

  // The stall looks only at registered state and queue room, not at the bitmap,
  // to keep it off the path into the WINDOW-bit updates.
  assign f2_stall = f2_valid & ((ack_kind & ~retire_can_push) |
                                (~ack_kind & f2_mask[0] & ~replay_can_push & ~direct_taken));
  assign f2_done = f2_valid & ~f2_stall;
  assign f2_free = ~f2_valid | f2_done;
  assign f1_move = f1_valid & f2_free;
  assign f1_free = ~f1_valid | f1_move;

  always @(posedge clk) begin
    if (rst) begin
      f2_valid <= 1'b0;
    end
    else if (f1_move) begin
      f2_valid <= 1'b1;
    end
    else if (f2_done) begin
      f2_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (f1_move) begin
      f2_inject <= f1_inject;
      f2_kind <= f1_kind;
      f2_psn <= f1_psn;
      f2_retry <= f1_retry;
      f2_mask <= sack_bits & window_mask;
      f2_bits <= (f1_kind == KIND_TIMEOUT) ? 64'd0 : sack_bits;
    end
  end

  assign retire_push = f2_done & ack_kind;
  assign retire_push_psn = f2_psn;
  assign retire_push_mask = new_bits;

  assign replay_push = f2_done & accept & ~direct_taken;
  assign replay_push_psn = f2_psn;
  assign replay_push_retry = f2_retry;
  assign replay_push_timeout = (f2_kind == KIND_TIMEOUT);

  // A NACK or timeout may read its entry from here when the replay queue and
  // engine are empty; the read is issued from registered state and its data is
  // dropped by the engine when the push is not accepted.
  assign direct_valid = f2_valid & ~ack_kind & f2_mask[0];
  assign direct_psn = f2_psn;
  assign direct_retry = f2_retry;
  assign direct_timeout = (f2_kind == KIND_TIMEOUT);
  assign direct_accept = f2_done & accept & direct_taken;

  assign stale_event = f2_done & f2_stale;
  assign drop_event = f2_done & (f2_kind == KIND_NACK) & ~f2_stale & ~accept;

  // Bitmap and pending vector updates
  assign set_pair = {64'd0, f2_mask} << f2_psn[5:0];

  genvar w;
  generate
    for (w = 0; w < WORDS; w = w + 1) begin : g_word
      wire hit_0;
      wire hit_1;

      assign acked_words[w] = acked[64*w+63:64*w];
      assign hit_0 = f2_done & ack_kind & (word_0 == w);
      assign hit_1 = f2_done & ack_kind & (word_1 == w);
      assign set_vector[64*w+63:64*w] = (hit_0 ? set_pair[63:0] : 64'd0) |
                                        (hit_1 ? set_pair[127:64] : 64'd0);
    end
  endgenerate

  assign base_index = base_psn[IDX-1:0];

  rtx_slice_decode #(
    .WIDTH (IDX)
  ) u_alloc_decode (
    .enable (alloc),
    .index  (next_psn[IDX-1:0]),
    .select (alloc_select)
  );

  rtx_slice_decode #(
    .WIDTH (IDX)
  ) u_set_decode (
    .enable (set_valid),
    .index  (set_psn[IDX-1:0]),
    .select (set_select)
  );

  rtx_slice_decode #(
    .WIDTH (IDX)
  ) u_clear_decode (
    .enable (clear_valid),
    .index  (clear_psn[IDX-1:0]),
    .select (clear_select)
  );

  assign pending_set = set_select;
  assign pending_clear = clear_select;

  // No reset: every bit inside the window was cleared when its PSN was allocated
  always @(posedge clk) begin
    acked <= (acked | set_vector) & ~alloc_select;
    pending <= (pending | pending_set) & ~pending_clear & ~alloc_select;
  end

  // Base, next and the written pointer
  assign base_advance = (outstanding != 12'd0) & acked[base_index] & ~pending[base_index] & ~base_block &
                        ~f2_stall;

  always @(posedge clk) begin
    if (rst) begin
      base_psn <= 16'd0;
      next_psn <= 16'd0;
      written_ptr <= 16'd0;
      outstanding <= 12'd0;
    end
    else begin
      if (base_advance) begin
        base_psn <= base_psn + 16'd1;
      end
      if (alloc) begin
        next_psn <= next_psn + 16'd1;
      end
      if (written_valid) begin
        written_ptr <= written_psn;
      end
      if (alloc & ~base_advance) begin
        outstanding <= outstanding + 12'd1;
      end
      else if (base_advance & ~alloc) begin
        outstanding <= outstanding - 12'd1;
      end
    end
  end

  assign base = base_psn;
  assign next = next_psn;
  assign written = written_ptr;
  assign window_full = (outstanding == WINDOW);
  // Checks for the replay engine's entry read
  assign query_acked = acked[query_psn[IDX-1:0]];
  assign query_offset = query_psn - base_psn;
  assign query_span = written_ptr - base_psn;
  assign query_in_window = (query_offset < query_span);
  // The slot still holds this PSN's entry until a PSN WINDOW later is written
  assign query_written = written_ptr - query_psn;
  assign query_own = (query_written <= WINDOW);
  assign query_retiring = (inject_held & (inject_held_psn == query_psn)) |
                          (f1_valid & f1_inject & (f1_psn == query_psn)) |
                          (f2_valid & f2_inject & (f2_psn == query_psn));

  assign busy = queue_valid | f1_valid | f2_valid | inject_held | (outstanding != 12'd0);

endmodule
