`timescale 1ns/1ps

// Self-checking top-level testbench of kindia_rtx
module kindia_rtx_tb;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         desc_in_valid;
  logic [127:0] desc_in_data;
  wire          desc_in_ready;
  logic         fb_in_valid;
  logic [127:0] fb_in_data;
  wire          fb_in_ready;
  wire          tx_out_valid;
  wire  [127:0] tx_out_data;
  logic         tx_out_ready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         scan_en;
  logic         scan_mode;
  logic [9:0]   scan_in;
  wire  [9:0]   scan_out;

  kindia_rtx dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_in_ready (desc_in_ready),
    .fb_in_valid   (fb_in_valid),
    .fb_in_data    (fb_in_data),
    .fb_in_ready   (fb_in_ready),
    .tx_out_valid  (tx_out_valid),
    .tx_out_data   (tx_out_data),
    .tx_out_ready  (tx_out_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string  test_name;
  real    period_ns;
  real    ring_half_ns;
  longint cycle;
  longint ring_cycle;
  int     errors;
  bit     monitor_on;
  int     seed;
  longint watchdog_limit;

  // Kept small on purpose: Verilator inlines every call of a task
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s cycle %0d: %s", test_name, cycle, message);
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    $finish;
  endtask

  `include "rtx_tb_scoreboard.svh"

  // clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_half_ns = 5.0;
    ring_clk = 0;
    #0.37;
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  // stream drivers: data changes at the falling edge, transfers are taken at the rising edge
  bit [127:0] desc_queue [$];
  longint     desc_due [$];
  int         desc_probe_path [$];
  int         desc_current_path;
  bit [127:0] fb_queue [$];
  longint     fb_due [$];
  bit [127:0] fb_schedule [4096][$];
  int         tx_ready_percent;
  bit         desc_fired, fb_fired, tx_fired;
  longint     desc_fired_at, fb_fired_at;
  longint     tx_count;
  bit [127:0] tx_log [64];
  bit [127:0] tx_collected [$];
  bit         tx_collect;
  longint     tx_log_cycle [64];
  longint     fb_stall_cycles;
  longint     desc_stall_cycles;
  bit         bench_busy;

  task automatic send_desc(input bit [127:0] word, input int probe_path = -1, input longint due = 0);
    desc_queue.push_back(word);
    desc_due.push_back(due);
    desc_probe_path.push_back(probe_path);
  endtask

  task automatic send_fb(input bit [127:0] word, input longint due = 0);
    fb_queue.push_back(word);
    fb_due.push_back(due);
  endtask

  task automatic schedule_fb(input bit [127:0] word, input int delay);
    fb_schedule[(cycle + delay) % 4096].push_back(word);
    scheduled_feedback++;
  endtask

  function automatic bit [127:0] desc_word(input int qp, input int dest, input int handle);
    bit [127:0] word;
    word = '0;
    word[15:0] = wrap16(qp);
    word[24:16] = 9'(dest);
    word[40:25] = wrap16(handle);
    return word;
  endfunction

  function automatic bit [127:0] fb_word(input int kind, input int s, input int psn, input int retry = 0,
                                         input bit [63:0] sack = 0);
    bit [127:0] word;
    word = '0;
    word[1:0] = 2'(kind);
    word[3:2] = 2'(s);
    word[19:4] = wrap16(psn);
    word[22:20] = 3'(retry);
    word[127:64] = sack;
    return word;
  endfunction

  function automatic bit [127:0] with_sample(input bit [127:0] word, input int dest, input int path,
                                             input int rtt, input bit ecn);
    word[23] = 1;
    word[32:24] = 9'(dest);
    word[36:33] = 4'(path);
    word[48:37] = 12'(rtt);
    word[49] = ecn;
    return word;
  endfunction

  always @(negedge core_clk) begin
    if (desc_in_valid && desc_fired)
      desc_in_valid = 0;
    if (!desc_in_valid && desc_queue.size() > 0 && cycle + 1 >= desc_due[0]) begin
      desc_in_data = desc_queue.pop_front();
      void'(desc_due.pop_front());
      desc_current_path = desc_probe_path.pop_front();
      desc_in_valid = 1;
    end
    desc_fired = 0;

    while (fb_schedule[(cycle + 1) % 4096].size() > 0) begin
      fb_queue.push_back(fb_schedule[(cycle + 1) % 4096].pop_front());
      fb_due.push_back(0);
      scheduled_feedback--;
    end
    if (fb_in_valid && fb_fired)
      fb_in_valid = 0;
    if (!fb_in_valid && fb_queue.size() > 0 && cycle + 1 >= fb_due[0]) begin
      fb_in_data = fb_queue.pop_front();
      void'(fb_due.pop_front());
      fb_in_valid = 1;
    end
    fb_fired = 0;

    if (tx_ready_percent >= 100)
      tx_out_ready = 1;
    else
      tx_out_ready = $urandom_range(99) < tx_ready_percent;
  end

  // core reset state seen by the monitors
  bit     core_reset_acting;
  longint core_release_at;
  bit     awaiting_ready;
  localparam int RESET_GRACE = 8;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    tx_fired = tx_out_valid && tx_out_ready;
    desc_fired = desc_in_valid && desc_in_ready;
    fb_fired = fb_in_valid && fb_in_ready;
    if (errors >= 20)
      finish_run();
    bench_busy = desc_queue.size() > 0 || fb_queue.size() > 0 || desc_in_valid || fb_in_valid
                 || scheduled_feedback > 0 || expect_word[0].size() > 0 || expect_word[1].size() > 0
                 || expect_word[2].size() > 0 || expect_word[3].size() > 0;
    // a receiver sends a partial SACK block once its slice goes quiet
    for (int s = 0; s < 4; s++) begin
      if (sack_first[s] >= 0 && cycle - sack_started[s] > 64)
        sack_flush(s, 0);
      bench_busy |= sack_first[s] >= 0;
    end
    if (monitor_on) begin
      if (core_reset_acting) begin
        if (desc_in_ready || fb_in_ready || tx_out_valid)
          fail($sformatf("core reset low but desc_in_ready %0d fb_in_ready %0d tx_out_valid %0d",
                         desc_in_ready, fb_in_ready, tx_out_valid));
      end else begin
        if (awaiting_ready && (desc_in_ready || fb_in_ready)) begin
          awaiting_ready = 0;
          if (cycle - core_release_at < 256)
            fail($sformatf("ready rose %0d cycles after the core reset, before the table walk",
                           cycle - core_release_at));
        end
        if (awaiting_ready && cycle - core_release_at > 600) begin
          awaiting_ready = 0;
          fail("not ready 600 cycles after the core reset");
        end
        if (tx_fired) begin
          tx_log[tx_count % 64] = tx_out_data;
          tx_log_cycle[tx_count % 64] = cycle;
          if (tx_collect)
            tx_collected.push_back(tx_out_data);
          tx_count++;
          on_transmit(tx_out_data);
          respond(tx_out_data);
        end
        if (desc_fired) begin
          desc_fired_at = cycle;
          on_descriptor(desc_in_data, desc_current_path);
        end
        if (fb_fired) begin
          fb_fired_at = cycle;
          on_feedback(fb_in_data);
        end
        if (fb_in_valid && !fb_in_ready)
          fb_stall_cycles++;
        if (desc_in_valid && !desc_in_ready)
          desc_stall_cycles++;
        if (cycle % 512 == 0)
          scoreboard_sweep();
      end
    end
  end

  `include "rtx_tb_ring.svh"
  `include "rtx_tb_traffic.svh"
  `include "rtx_tb_runs.svh"

  // resets at their minimum lengths
  task automatic core_reset(input int low_cycles = 80);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (RESET_GRACE) @(negedge core_clk);
    core_reset_acting = 1;
    scoreboard_core_reset();
    responder_flush();
    repeat (low_cycles - RESET_GRACE) @(negedge core_clk);
    core_rst_n = 1;
    core_reset_acting = 0;
    core_release_at = cycle;
    awaiting_ready = 1;
  endtask

  task automatic ring_reset(input int low_cycles = 4);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (3) @(negedge ring_clk);
    ring_reset_acting = 1;
    config_ring_reset();
    ring_flush();
    repeat (low_cycles - 3) @(negedge ring_clk);
    ring_rst_n = 1;
    ring_reset_acting = 0;
    ring_open_at = ring_cycle + 5;
  endtask

  task automatic wait_ready();
    while (!(desc_in_ready && fb_in_ready)) begin
      @(posedge core_clk);
      if (cycle - core_release_at > 700) begin
        fail("block never became ready");
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Waits until every queue of the bench is empty and the block has sent everything it owes
  task automatic drain();
    longint start;
    start = cycle;
    @(posedge core_clk);
    #0.01;
    while (bench_busy) begin
      @(posedge core_clk);
      if (cycle - start > 30000)
        drain_stuck();
    end
  endtask

  task automatic drain_stuck();
    fail($sformatf("traffic stuck: %0d descriptors queued, %0d feedback queued, unsent per slice %0d %0d %0d %0d",
                   desc_queue.size(), fb_queue.size(), expect_word[0].size(), expect_word[1].size(),
                   expect_word[2].size(), expect_word[3].size()));
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < WINDOW; i++)
        if (slot_live[s][i] && !slot_acked[s][i])
          note($sformatf("slice %0d psn %0d open: retry %0d sent at %0d, NACK pending %0d", s, slot_psn[s][i],
                         slot_retry[s][i], slot_sent[s][i], slot_token[s][i]));
    finish_run();
  endtask

  initial begin
    core_rst_n = 0;
    ring_rst_n = 0;
    desc_in_valid = 0;
    desc_in_data = '0;
    fb_in_valid = 0;
    fb_in_data = '0;
    tx_out_ready = 1;
    ring_in_data = 0;
    ring_in_frame = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    monitor_on = 0;
    tx_ready_percent = 100;
    desc_fired = 0;
    fb_fired = 0;
    tx_fired = 0;
    tx_count = 0;
    tx_collect = 0;
    fb_stall_cycles = 0;
    desc_stall_cycles = 0;
    desc_current_path = -1;
    core_reset_acting = 0;
    awaiting_ready = 0;
    core_release_at = 0;
    check_missed_timeouts = 0;
    retire_settle = 300;
    race_bound = 48;
    ring_setup();
    traffic_setup();
    config_ring_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("kindia_rtx_tb: test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    // both resets from the start, longer than the minimum, with both clocks running
    repeat (100) @(negedge core_clk);
    scoreboard_core_reset();
    ring_rst_n = 1;
    ring_open_at = ring_cycle + 5;
    core_rst_n = 1;
    core_release_at = cycle;
    status_age = int'($ceil(300.0 / period_ns));
    config_reach = status_age;
    monitor_on = 1;
    awaiting_ready = 1;
    wait_ready();

    case (test_name)
      "workload": run_workload();
      "latency":  run_latency();
      "resets":   run_resets();
      "window":   run_window();
      "replay":   run_replay();
      "incast":   run_incast();
      "hotrow":   run_hotrow();
      "ring":     run_ring();
      "random":   run_random();
      "idle":     run_idle();
      "model":    run_model();
      "timeout":  run_timeout();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    scores_final();
    finish_run();
  end

  // watchdog
  initial begin
    watchdog_limit = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_limit) begin
        fail("watchdog expired");
        finish_run();
      end
    end
  end

endmodule
