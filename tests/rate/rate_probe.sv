// Lost-cycle probe around the locked top-level testbench. It watches each
// slice's start and selection stages, the spine's steering buffer and path
// table and the tx_out port, and prints one LOST line for every idle cycle
// with its cause. tests/rate/lost_cycles.py counts them inside the
// workload's measured window.

module rate_probe;

  kindia_rtx_tb tb ();

  // Per-slice views
  wire [3:0] ready;
  wire [3:0] start_idle;
  wire [3:0] start_go;
  wire [3:0] credit_out;
  wire [3:0] replay_offered;
  wire [3:0] failed_offered;
  wire [3:0] intake_valid;
  wire [3:0] window_full;
  wire [3:0] slot_free;
  wire [3:0] replay_busy;
  wire [3:0] sum_idle;
  wire [3:0] sum_slot_waiting;
  wire [3:0] sum_scored;
  wire [3:0] sum_row_ready;
  wire [3:0] steer_holds;

// A start allowance at its limit that is not used is lost for good
`ifdef RATE_PROBE_FROZEN
`define START_FULL(SLICE) (tb.dut.SLICE.u_core.u_ops.start_wait == 2'd0)
`define SUM_OPEN(SLICE) (tb.dut.SLICE.u_core.u_ops.sum_wait == 2'd0)
`else
`define START_FULL(SLICE) (tb.dut.SLICE.u_core.u_ops.start_lead == tb.dut.SLICE.u_core.u_ops.LEAD_LIMIT)
`define SUM_OPEN(SLICE) (tb.dut.SLICE.u_core.u_ops.sum_age == 2'd3)
`endif

`define PROBE_SLICE(S, SLICE) \
  assign ready[S] = tb.dut.SLICE.u_core.u_ops.ready; \
  assign start_go[S] = tb.dut.SLICE.u_core.u_ops.start_op | tb.dut.SLICE.u_core.u_ops.start_failed; \
  assign start_idle[S] = tb.dut.SLICE.u_core.u_ops.ready & `START_FULL(SLICE) & ~start_go[S]; \
  assign credit_out[S] = tb.dut.SLICE.u_core.u_ops.tx_credits == 3'd0; \
  assign replay_offered[S] = tb.dut.SLICE.u_core.u_ops.offer_replay; \
  assign failed_offered[S] = tb.dut.SLICE.u_core.u_ops.offer_failed; \
  assign intake_valid[S] = tb.dut.SLICE.u_core.u_ops.intake_valid; \
  assign window_full[S] = tb.dut.SLICE.u_core.u_ops.window_full; \
  assign slot_free[S] = tb.dut.SLICE.u_core.u_ops.slot_free; \
  assign replay_busy[S] = tb.dut.SLICE.u_core.queue_head_valid | tb.dut.SLICE.u_core.replay_busy; \
  assign sum_idle[S] = `SUM_OPEN(SLICE) & ~tb.dut.SLICE.u_core.u_ops.sum_go; \
  assign sum_slot_waiting[S] = tb.dut.SLICE.u_core.u_ops.slot_valid[tb.dut.SLICE.u_core.u_ops.sum_ptr] & \
                               ~tb.dut.SLICE.u_core.u_ops.slot_summed[tb.dut.SLICE.u_core.u_ops.sum_ptr]; \
  assign sum_scored[S] = tb.dut.SLICE.u_core.u_ops.slot_scored[tb.dut.SLICE.u_core.u_ops.sum_ptr] | \
                         (tb.dut.SLICE.u_core.u_ops.pq_rsp_valid & \
                          (tb.dut.SLICE.u_core.u_ops.rsp_ptr == tb.dut.SLICE.u_core.u_ops.sum_ptr)); \
  assign sum_row_ready[S] = tb.dut.SLICE.u_core.u_ops.row_ready[tb.dut.SLICE.u_core.u_ops.sum_ptr];

  `PROBE_SLICE(0, u_slice0)
  `PROBE_SLICE(1, u_slice1)
  `PROBE_SLICE(2, u_slice2)
  `PROBE_SLICE(3, u_slice3)

  // Spine views
  wire [4:0] steer_count;
  wire       steer_full;
  wire       bus_idle;
  wire       bus_reserved;
  wire [3:0] head_valid;

  assign steer_count = tb.dut.u_desc_steer.count;
  assign steer_full = steer_count == 5'd16;
  assign head_valid = tb.dut.u_path_table.head_valid;
  assign bus_idle = ~tb.dut.u_path_table.grant_any;
  assign bus_reserved = tb.dut.u_path_table.reserve_valid;

  genvar g;
  for (g = 0; g < 4; g = g + 1) begin : holds
    reg hit;
    integer e;
    always @(*) begin
      hit = tb.dut.u_desc_steer.steer_valid[g];
      for (e = 0; e < 16; e = e + 1)
        if (e < steer_count && tb.dut.u_desc_steer.entry_slice[e] == g)
          hit = 1'b1;
    end
    assign steer_holds[g] = hit;
  end

  // Start time of each op slot, for the age of an answer wait
  longint slot_start [4][4];
  longint now;
  integer s;
  string cause;

  initial now = 0;

  always @(posedge tb.core_clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      case (s)
        0: if (tb.dut.u_slice0.u_core.u_ops.start_op) slot_start[0][tb.dut.u_slice0.u_core.u_ops.alloc_ptr] = now;
        1: if (tb.dut.u_slice1.u_core.u_ops.start_op) slot_start[1][tb.dut.u_slice1.u_core.u_ops.alloc_ptr] = now;
        2: if (tb.dut.u_slice2.u_core.u_ops.start_op) slot_start[2][tb.dut.u_slice2.u_core.u_ops.alloc_ptr] = now;
        3: if (tb.dut.u_slice3.u_core.u_ops.start_op) slot_start[3][tb.dut.u_slice3.u_core.u_ops.alloc_ptr] = now;
      endcase
    end
  end

  function automatic longint sum_slot_start(input int slice);
    case (slice)
      0: return slot_start[0][tb.dut.u_slice0.u_core.u_ops.sum_ptr];
      1: return slot_start[1][tb.dut.u_slice1.u_core.u_ops.sum_ptr];
      2: return slot_start[2][tb.dut.u_slice2.u_core.u_ops.sum_ptr];
      default: return slot_start[3][tb.dut.u_slice3.u_core.u_ops.sum_ptr];
    endcase
  endfunction

  function automatic string intake_cause(input int slice);
    if (credit_out[slice])
      return "no_tx_credit";
    if ((replay_offered[slice] | (intake_valid[slice] & ~window_full[slice])) & ~slot_free[slice])
      return "op_slots_full";
    if (failed_offered[slice])
      return "failed_report_wait";
    if (intake_valid[slice] & window_full[slice])
      return "window_full";
    if (replay_busy[slice] & ~intake_valid[slice])
      return "replay_engine";
    if (steer_holds[slice])
      return "steer_in_transit";
    if (steer_full)
      return "steer_full_other_slices";
    return "nothing_offered";
  endfunction

  // Sampled mid-cycle, after the bench's falling-edge drive has settled
  always @(negedge tb.core_clk) begin
    #0.2;
    now = now + 1;
    if (tb.monitor_on && !tb.core_reset_acting) begin
      for (s = 0; s < 4; s = s + 1) begin
        if (ready[s] && start_idle[s])
          $display("LOST %0.1f start %0d %s", $realtime, s, intake_cause(s));
        if (ready[s] && sum_idle[s]) begin
          if (!sum_slot_waiting[s])
            cause = {"no_op:", intake_cause(s)};
          else if (!sum_scored[s])
            cause = (now - sum_slot_start(s) > 7) ? (head_valid[s] ? (bus_idle ? (bus_reserved ? "answer_late:bank_reserved" : "answer_late:bus_idle") : "answer_late:bus_busy") : "answer_late:in_flight") : "answer_wait:young_op";
          else if (!sum_row_ready[s])
            cause = "count_row";
          else
            cause = "unknown";
          $display("LOST %0.1f sum %0d %s", $realtime, s, cause);
        end
      end
      if (bus_idle)
        $display("LOST %0.1f bus - %s", $realtime, head_valid == 4'd0 ? "no_request" : bus_reserved ? "heads_on_reserved_bank" : "walk");
      else if ((tb.dut.u_path_table.grant_mask & (tb.dut.u_path_table.grant_mask - 4'd1)) != 4'd0)
        $display("LOST %0.1f shared - answers_more_than_one", $realtime);
      if (!(tb.tx_out_valid && tb.tx_out_ready))
        $display("LOST %0.1f output - %s", $realtime, tb.tx_out_ready ? "merge_empty" : "tx_out_not_ready");
    end
  end

  // Samples dropped while the update buffer was full move the aging turn
  final
    $display("SAMPLES accepted %0d rate_dropped %0d full_dropped %0d", tb.dut.u_path_table.samples_accepted,
             tb.dut.u_path_table.samples_dropped_rate, tb.dut.u_path_table.samples_dropped_full);

endmodule
