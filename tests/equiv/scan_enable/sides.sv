// Proof wrappers around the scan and the units that read its push. Read with
// GATE defined, a wrapper takes each relaxed input from its _alt twin while the
// qualifier is low, and LOOSE drops the qualifier for the bad cases.

`ifdef GATE
  `ifdef LOOSE
    `define PICK(qualifier, value, alternative) (alternative)
  `else
    `define PICK(qualifier, value, alternative) ((qualifier) ? (value) : (alternative))
  `endif
`else
  `define PICK(qualifier, value, alternative) (value)
`endif

module scan_side (
  input         clk,
  input         rst,
  input         enable,
  input  [11:0] timeout,
  input  [12:0] now_time,
  input  [15:0] base,
  input  [15:0] written,
  output        read_valid,
  output [15:0] read_psn,
  input         read_grant,
  input  [63:0] read_data,
  output        push_valid,
  output [15:0] push_psn_seen,
  output [2:0]  push_retry_seen,
  input         push_taken,
  output        busy
);

  wire [15:0] push_psn;
  wire [2:0]  push_retry;

  rtx_slice_scan u_scan (
    .clk        (clk),
    .rst        (rst),
    .enable     (enable),
    .timeout    (timeout),
    .now_time   (now_time),
    .base       (base),
    .written    (written),
    .read_valid (read_valid),
    .read_psn   (read_psn),
    .read_grant (read_grant),
    .read_data  (read_data),
    .push_valid (push_valid),
    .push_psn   (push_psn),
    .push_retry (push_retry),
    .push_taken (push_taken),
    .busy       (busy)
  );

  // Push data counts only under push_valid
  assign push_psn_seen = push_valid ? push_psn : 16'd0;
  assign push_retry_seen = push_valid ? push_retry : 3'd0;

endmodule

module window_side (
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
  input  [15:0] scan_push_psn_alt,
  input  [2:0]  scan_push_retry_alt,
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
  output [2:0]  replay_push_retry_seen,
  output        replay_push_timeout,
  input         replay_can_push,
  output        direct_valid,
  output [15:0] direct_psn,
  output [2:0]  direct_retry_seen,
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

  wire [2:0] replay_push_retry;
  wire [2:0] direct_retry;

  rtx_slice_window #(
    .WINDOW              (512)
  ) u_window (
    .clk                 (clk),
    .rst                 (rst),
    .fb_valid            (fb_valid),
    .fb_data             (fb_data),
    .fb_taken            (fb_taken),
    .inject_valid        (inject_valid),
    .inject_psn          (inject_psn),
    .inject_free         (inject_free),
    .scan_push_valid     (scan_push_valid),
    .scan_push_psn       (`PICK(scan_push_valid, scan_push_psn, scan_push_psn_alt)),
    .scan_push_retry     (`PICK(scan_push_valid, scan_push_retry, scan_push_retry_alt)),
    .scan_push_taken     (scan_push_taken),
    .alloc               (alloc),
    .written_valid       (written_valid),
    .written_psn         (written_psn),
    .base                (base),
    .next                (next),
    .written             (written),
    .window_full         (window_full),
    .replay_push         (replay_push),
    .replay_push_psn     (replay_push_psn),
    .replay_push_retry   (replay_push_retry),
    .replay_push_timeout (replay_push_timeout),
    .replay_can_push     (replay_can_push),
    .direct_valid        (direct_valid),
    .direct_psn          (direct_psn),
    .direct_retry        (direct_retry),
    .direct_timeout      (direct_timeout),
    .direct_taken        (direct_taken),
    .direct_accept       (direct_accept),
    .set_valid           (set_valid),
    .set_psn             (set_psn),
    .clear_valid         (clear_valid),
    .clear_psn           (clear_psn),
    .query_psn           (query_psn),
    .query_acked         (query_acked),
    .query_in_window     (query_in_window),
    .query_retiring      (query_retiring),
    .query_own           (query_own),
    .retire_push         (retire_push),
    .retire_push_psn     (retire_push_psn),
    .retire_push_mask    (retire_push_mask),
    .retire_can_push     (retire_can_push),
    .base_block          (base_block),
    .stale_event         (stale_event),
    .drop_event          (drop_event),
    .busy                (busy)
  );

  // Retry counts reach the queue only with a push and the engine only with an accept
  assign replay_push_retry_seen = replay_push ? replay_push_retry : 3'd0;
  assign direct_retry_seen = direct_accept ? direct_retry : 3'd0;

endmodule

module queue_side (
  input         clk,
  input         rst,
  input         scan_mode,
  input         push,
  input  [15:0] push_psn,
  input  [2:0]  push_retry,
  input  [2:0]  push_retry_alt,
  input         push_timeout,
  output        can_push,
  input         pop,
  output        head_valid,
  output [15:0] head_psn,
  output [2:0]  head_retry,
  output        head_timeout,
  output        busy
);

  rtx_slice_replay_queue u_replay_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .push         (push),
    .push_psn     (push_psn),
    .push_retry   (`PICK(push, push_retry, push_retry_alt)),
    .push_timeout (push_timeout),
    .can_push     (can_push),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_psn     (head_psn),
    .head_retry   (head_retry),
    .head_timeout (head_timeout),
    .busy         (busy)
  );

endmodule

module replay_side (
  input         clk,
  input         rst,
  input  [2:0]  retry_limit,
  input         head_valid,
  input  [15:0] head_psn,
  input  [2:0]  head_retry,
  input         head_timeout,
  output        head_pop,
  input  [15:0] direct_psn,
  input  [2:0]  direct_retry,
  input  [2:0]  direct_retry_alt,
  input         direct_timeout,
  input         direct_accept,
  output        idle,
  output        read_valid,
  output [15:0] read_psn,
  input         read_grant,
  input  [63:0] read_data,
  output [15:0] query_psn,
  input         query_acked,
  input         query_in_window,
  input         query_retiring,
  input         query_in_flight,
  input         query_own,
  output        offer_replay,
  output        offer_failed,
  output [15:0] offer_psn,
  output [63:0] offer_entry,
  output        offer_timeout,
  input         start,
  output        drop,
  output        drop_queued,
  input  [15:0] check_psn,
  output        check_hit,
  output        busy
);

  rtx_slice_replay u_replay (
    .clk             (clk),
    .rst             (rst),
    .retry_limit     (retry_limit),
    .head_valid      (head_valid),
    .head_psn        (head_psn),
    .head_retry      (head_retry),
    .head_timeout    (head_timeout),
    .head_pop        (head_pop),
    .direct_psn      (direct_psn),
    .direct_retry    (`PICK(direct_accept, direct_retry, direct_retry_alt)),
    .direct_timeout  (direct_timeout),
    .direct_accept   (direct_accept),
    .idle            (idle),
    .read_valid      (read_valid),
    .read_psn        (read_psn),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .query_psn       (query_psn),
    .query_acked     (query_acked),
    .query_in_window (query_in_window),
    .query_retiring  (query_retiring),
    .query_in_flight (query_in_flight),
    .query_own       (query_own),
    .offer_replay    (offer_replay),
    .offer_failed    (offer_failed),
    .offer_psn       (offer_psn),
    .offer_entry     (offer_entry),
    .offer_timeout   (offer_timeout),
    .start           (start),
    .drop            (drop),
    .drop_queued     (drop_queued),
    .check_psn       (check_psn),
    .check_hit       (check_hit),
    .busy            (busy)
  );

endmodule
