// The slice core takes descriptors and feedback from the slice's pin registers
// and picks a path for every new packet and replay. It keeps the PSN table,
// the count table, the SACK window and the replay queue, and drives the
// transmit, path-quality and credit pin registers. After a reset it walks the
// count table to zero, waits for the configuration and returns its intake
// credits before it takes any work.

module rtx_slice_core #(
  parameter WINDOW = 512
) (
  input          clk,
  input          rst,
  input          scan_mode,
  input          cfg_loaded,
  input          cfg_scan_enable,
  input  [11:0]  cfg_timeout,
  input  [2:0]   cfg_retry_limit,
  input          desc_valid,
  input  [40:0]  desc_data,
  output         desc_credit,
  input          fb_valid,
  input  [84:0]  fb_data,
  output         fb_credit,
  output         pq_req_valid,
  output [8:0]   pq_req_dest,
  input          pq_rsp_valid,
  input  [127:0] pq_rsp_data,
  output         tx_valid,
  output [65:0]  tx_data,
  input          tx_credit,
  output [15:0]  stat_sent_new,
  output [15:0]  stat_sent_replay,
  output [15:0]  stat_timeouts,
  output [15:0]  stat_nacks,
  output [15:0]  stat_failed,
  output [15:0]  stat_stale,
  output [15:0]  stat_nack_dropped,
  output [15:0]  stat_base,
  output [15:0]  stat_next,
  output         busy
);

  // Ready sequence
  reg        ready;
  reg        returning;
  reg [1:0]  returned;
  reg        desc_credit_q;
  reg        fb_credit_q;
  reg [18:0] now;

  wire init_done;

  always @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      returning <= 1'b0;
      returned <= 2'd0;
    end
    else if (returning) begin
      returned <= returned + 2'd1;
      if (returned == 2'd3) begin
        returning <= 1'b0;
        ready <= 1'b1;
      end
    end
    else if (~ready & init_done & cfg_loaded) begin
      returning <= 1'b1;
    end
  end

  // Cycle count for send times, kept in units of 64 cycles. It stops with the
  // root clock gate, which closes only with the window empty, so no send time
  // is ever compared across a pause.
  always @(posedge clk) begin
    if (rst) begin
      now <= 19'd0;
    end
    else begin
      now <= now + 19'd1;
    end
  end

  // Descriptor intake
  wire        intake_valid;
  wire [40:0] intake_data;
  wire        intake_pop;

  rtx_slice_fifo #(
    .WIDTH      (41)
  ) u_intake (
    .clk        (clk),
    .rst        (rst),
    .push       (desc_valid),
    .push_data  (desc_data),
    .pop        (intake_pop),
    .head_valid (intake_valid),
    .head_data  (intake_data)
  );

  // Interconnect
  wire        fb_taken;
  wire        inject_free;
  wire        inject_valid;
  wire [15:0] inject_psn;
  wire        scan_push_valid;
  wire [15:0] scan_push_psn;
  wire [2:0]  scan_push_retry;
  wire        scan_push_taken;
  wire        alloc;
  wire        written_valid;
  wire [15:0] written_psn;
  wire [15:0] base;
  wire [15:0] next;
  wire [15:0] written;
  wire        window_full;
  wire        replay_push;
  wire [15:0] replay_push_psn;
  wire [2:0]  replay_push_retry;
  wire        replay_push_timeout;
  wire        replay_can_push;
  wire        direct_valid;
  wire [15:0] direct_psn;
  wire [2:0]  direct_retry;
  wire        direct_timeout;
  wire        direct_read;
  wire        direct_taken;
  wire        direct_accept;
  wire        replay_idle;
  wire        entry_read_valid;
  wire [15:0] entry_read_psn;
  wire        set_valid;
  wire [15:0] set_psn;
  wire        clear_valid;
  wire [15:0] clear_psn;
  wire [15:0] query_psn;
  wire        query_acked;
  wire        query_in_window;
  wire        query_retiring;
  wire        query_in_flight;
  wire        query_own;
  wire        retire_push;
  wire [15:0] retire_push_psn;
  wire [63:0] retire_push_mask;
  wire        retire_can_push;
  wire        base_block;
  wire        stale_event;
  wire        nack_event;
  wire        drop_event;
  wire        timeout_event;
  wire        offer_timeout;
  wire        queue_head_timeout;
  wire        window_busy;

  wire [15:0] check_psn;
  wire        check_hit;
  wire        ops_check_hit;
  wire        replay_check_hit;
  wire        retire_read_valid;
  wire [15:0] retire_read_psn;
  wire        retire_read_grant;
  wire [63:0] retire_read_data;
  wire [1:0]  count_valid;
  wire [15:0] count_row;
  wire [7:0]  count_path;
  wire [1:0]  count_ready;
  wire        retire_busy;

  wire         count_alloc;
  wire [1:0]   count_alloc_slot;
  wire [8:0]   count_alloc_dest;
  wire [3:0]   row_ready;
  wire [1:0]   sum_slot;
  wire [127:0] sum_row;
  wire         count_write;
  wire [1:0]   count_write_slot;
  wire [3:0]   count_write_path;
  wire         count_write_replay;
  wire [3:0]   count_write_old_path;
  wire         count_busy;

  wire        queue_head_valid;
  wire [15:0] queue_head_psn;
  wire [2:0]  queue_head_retry;
  wire        queue_pop;
  wire        queue_busy;

  wire        replay_read_valid;
  wire [15:0] replay_read_psn;
  wire        replay_read_grant;
  wire [63:0] replay_read_data;
  wire        offer_replay;
  wire        offer_failed;
  wire [15:0] offer_psn;
  wire [63:0] offer_entry;
  wire        offer_start;
  wire        replay_drop;
  wire        replay_drop_queued;
  wire        nack_count;
  wire        timeout_count;
  wire        replay_busy;

  wire        entry_write;
  wire [15:0] entry_write_psn;
  wire [63:0] entry_write_data;

  wire        scan_enable;
  wire        scan_read_valid;
  wire [15:0] scan_read_psn;
  wire        scan_read_grant;
  wire [63:0] scan_read_data;
  wire        scan_busy;

  wire        sent_new_event;
  wire        sent_replay_event;
  wire        failed_event;
  wire        ops_busy;

  // Window and feedback
  rtx_slice_window #(
    .WINDOW              (WINDOW)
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
    .scan_push_psn       (scan_push_psn),
    .scan_push_retry     (scan_push_retry),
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
    .busy                (window_busy)
  );

  // Compare table for retirements
  assign check_hit = ops_check_hit | replay_check_hit;

  rtx_slice_retire u_retire (
    .clk         (clk),
    .rst         (rst),
    .push        (retire_push),
    .push_psn    (retire_push_psn),
    .push_mask   (retire_push_mask),
    .can_push    (retire_can_push),
    .base        (base),
    .base_block  (base_block),
    .check_psn   (check_psn),
    .check_hit   (check_hit),
    .read_valid  (retire_read_valid),
    .read_psn    (retire_read_psn),
    .read_grant  (retire_read_grant),
    .read_data   (retire_read_data),
    .count_valid (count_valid),
    .count_row   (count_row),
    .count_path  (count_path),
    .count_ready (count_ready),
    .busy        (retire_busy)
  );

  rtx_slice_count u_count (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .init_done      (init_done),
    .alloc_valid    (count_alloc),
    .alloc_slot     (count_alloc_slot),
    .alloc_dest     (count_alloc_dest),
    .row_ready      (row_ready),
    .sum_slot       (sum_slot),
    .sum_row        (sum_row),
    .write_valid    (count_write),
    .write_slot     (count_write_slot),
    .write_path     (count_write_path),
    .write_replay   (count_write_replay),
    .write_old_path (count_write_old_path),
    .retire_valid   (count_valid),
    .retire_row     (count_row),
    .retire_path    (count_path),
    .retire_ready   (count_ready),
    .busy           (count_busy)
  );

  rtx_slice_replay_queue u_replay_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_mode    (scan_mode),
    .push         (replay_push),
    .push_psn     (replay_push_psn),
    .push_retry   (replay_push_retry),
    .push_timeout (replay_push_timeout),
    .can_push     (replay_can_push),
    .pop          (queue_pop),
    .head_valid   (queue_head_valid),
    .head_psn     (queue_head_psn),
    .head_retry   (queue_head_retry),
    .head_timeout (queue_head_timeout),
    .busy         (queue_busy)
  );

  rtx_slice_replay u_replay (
    .clk             (clk),
    .rst             (rst),
    .retry_limit     (cfg_retry_limit),
    .head_valid      (queue_head_valid),
    .head_psn        (queue_head_psn),
    .head_retry      (queue_head_retry),
    .head_timeout    (queue_head_timeout),
    .head_pop        (queue_pop),
    .direct_psn      (direct_psn),
    .direct_retry    (direct_retry),
    .direct_timeout  (direct_timeout),
    .direct_accept   (direct_accept),
    .idle            (replay_idle),
    .read_valid      (replay_read_valid),
    .read_psn        (replay_read_psn),
    .read_grant      (replay_read_grant),
    .read_data       (replay_read_data),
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
    .start           (offer_start),
    .drop            (replay_drop),
    .drop_queued     (replay_drop_queued),
    .check_psn       (check_psn),
    .check_hit       (replay_check_hit),
    .busy            (replay_busy)
  );

  rtx_slice_ops u_ops (
    .clk                  (clk),
    .rst                  (rst),
    .ready                (ready),
    .intake_valid         (intake_valid),
    .intake_data          (intake_data),
    .intake_pop           (intake_pop),
    .window_full          (window_full),
    .next_psn             (next),
    .alloc                (alloc),
    .offer_replay         (offer_replay),
    .offer_failed         (offer_failed),
    .offer_psn            (offer_psn),
    .offer_entry          (offer_entry),
    .offer_start          (offer_start),
    .inject_free          (inject_free),
    .inject_valid         (inject_valid),
    .inject_psn           (inject_psn),
    .offer_timeout        (offer_timeout),
    .set_valid            (set_valid),
    .set_psn              (set_psn),
    .clear_valid          (clear_valid),
    .clear_psn            (clear_psn),
    .query_psn            (query_psn),
    .query_hit            (query_in_flight),
    .pq_req_valid         (pq_req_valid),
    .pq_req_dest          (pq_req_dest),
    .pq_rsp_valid         (pq_rsp_valid),
    .pq_rsp_data          (pq_rsp_data),
    .count_alloc          (count_alloc),
    .count_alloc_slot     (count_alloc_slot),
    .count_alloc_dest     (count_alloc_dest),
    .row_ready            (row_ready),
    .sum_slot             (sum_slot),
    .sum_row              (sum_row),
    .count_write          (count_write),
    .count_write_slot     (count_write_slot),
    .count_write_path     (count_write_path),
    .count_write_replay   (count_write_replay),
    .count_write_old_path (count_write_old_path),
    .entry_write          (entry_write),
    .entry_write_psn      (entry_write_psn),
    .entry_write_data     (entry_write_data),
    .now_time             (now[18:6]),
    .written_valid        (written_valid),
    .written_psn          (written_psn),
    .tx_valid             (tx_valid),
    .tx_data              (tx_data),
    .tx_credit            (tx_credit),
    .check_psn            (check_psn),
    .check_hit            (ops_check_hit),
    .nack_event           (nack_event),
    .timeout_event        (timeout_event),
    .sent_new_event       (sent_new_event),
    .sent_replay_event    (sent_replay_event),
    .failed_event         (failed_event),
    .busy                 (ops_busy)
  );

  // Replay read port
  assign direct_read = direct_valid & replay_idle & ~queue_busy;
  assign direct_taken = direct_read & replay_read_grant;
  assign entry_read_valid = replay_read_valid | direct_read;
  assign entry_read_psn = direct_read ? direct_psn : replay_read_psn;

  rtx_slice_psn_table #(
    .WINDOW       (WINDOW)
  ) u_psn_table (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .write_valid  (entry_write),
    .write_psn    (entry_write_psn),
    .write_data   (entry_write_data),
    .replay_valid (entry_read_valid),
    .replay_psn   (entry_read_psn),
    .replay_grant (replay_read_grant),
    .replay_data  (replay_read_data),
    .retire_valid (retire_read_valid),
    .retire_psn   (retire_read_psn),
    .retire_grant (retire_read_grant),
    .retire_data  (retire_read_data),
    .scan_valid   (scan_read_valid),
    .scan_psn     (scan_read_psn),
    .scan_grant   (scan_read_grant),
    .scan_data    (scan_read_data)
  );

  // Timeout scan
  assign scan_enable = ready & cfg_scan_enable & (cfg_timeout != 12'd0);

  rtx_slice_scan u_scan (
    .clk        (clk),
    .rst        (rst),
    .enable     (scan_enable),
    .timeout    (cfg_timeout),
    .now_time   (now[18:6]),
    .base       (base),
    .written    (written),
    .read_valid (scan_read_valid),
    .read_psn   (scan_read_psn),
    .read_grant (scan_read_grant),
    .read_data  (scan_read_data),
    .push_valid (scan_push_valid),
    .push_psn   (scan_push_psn),
    .push_retry (scan_push_retry),
    .push_taken (scan_push_taken),
    .busy       (scan_busy)
  );

  // Status counters. A replay dropped by an acknowledgment that came after its
  // push was still queued, so it counts in nacks or timeouts and in nack_dropped.
  assign nack_count = nack_event | (replay_drop_queued & ~offer_timeout);
  assign timeout_count = timeout_event | (replay_drop_queued & offer_timeout);

  rtx_slice_status u_status (
    .clk               (clk),
    .rst               (rst),
    .sent_new_event    (sent_new_event),
    .sent_replay_event (sent_replay_event),
    .timeout_event     (timeout_count),
    .nack_event        (nack_count),
    .failed_event      (failed_event),
    .stale_event       (stale_event),
    .drop_event        (drop_event),
    .replay_drop_event (replay_drop),
    .sent_new          (stat_sent_new),
    .sent_replay       (stat_sent_replay),
    .timeouts          (stat_timeouts),
    .nacks             (stat_nacks),
    .failed            (stat_failed),
    .stale             (stat_stale),
    .nack_dropped      (stat_nack_dropped)
  );

  assign stat_base = base;
  assign stat_next = next;

  // Credit pulses
  always @(posedge clk) begin
    if (rst) begin
      desc_credit_q <= 1'b0;
      fb_credit_q <= 1'b0;
    end
    else begin
      desc_credit_q <= returning | intake_pop;
      fb_credit_q <= returning | fb_taken;
    end
  end

  assign desc_credit = desc_credit_q;
  assign fb_credit = fb_credit_q;

  // Clock request
  assign busy = ~ready | returning | intake_valid | desc_credit_q | fb_credit_q |
                window_busy | retire_busy | count_busy | queue_busy | replay_busy | ops_busy | scan_busy |
                desc_valid | fb_valid | pq_rsp_valid | tx_credit;

endmodule
