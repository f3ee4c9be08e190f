`timescale 1ns/1ps

// Send-window testbench of kindia_rtx, checked at its ports
module kindia_rtx_window_tb;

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
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  localparam int WINDOW = 512;
  localparam int CONFIG_SETTLE = 400;

  string  test_name;
  real    period_ns;
  longint cycle;
  int     errors;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s cycle %0d: %s", test_name, cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // Clocks
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Streams: data changes at the falling edge, transfers are taken at the rising edge
  bit [127:0] desc_queue [$];
  bit [127:0] fb_queue [$];
  bit [127:0] fb_steady_word;
  bit         fb_steady;
  bit         desc_fired, fb_fired;
  longint     fb_transfers;
  bit         monitor_on;

  always @(negedge core_clk) begin
    if (desc_in_valid && desc_fired)
      desc_in_valid = 0;
    if (!desc_in_valid && desc_queue.size() > 0) begin
      desc_in_data = desc_queue.pop_front();
      desc_in_valid = 1;
    end
    desc_fired = 0;

    if (fb_in_valid && fb_fired)
      fb_in_valid = 0;
    if (!fb_in_valid && fb_queue.size() > 0) begin
      fb_in_data = fb_queue.pop_front();
      fb_in_valid = 1;
    end else if (!fb_in_valid && fb_steady) begin
      fb_in_data = fb_steady_word;
      fb_in_valid = 1;
    end
    fb_fired = 0;
  end

  function automatic int qp_slice(input bit [15:0] qp);
    int value;
    value = 0;
    for (int group = 0; group < 8; group++)
      value ^= (qp >> (2 * group)) & 3;
    return value;
  endfunction

  function automatic bit [15:0] qp_for_slice(input int s, input int salt);
    bit [15:0] qp;
    qp = 16'((salt << 2) & 16'hfffc);
    return qp | 16'(s ^ qp_slice(qp));
  endfunction

  function automatic bit [127:0] desc_word(input bit [15:0] qp, input int dest, input int handle);
    bit [127:0] word;
    word = '0;
    word[15:0] = qp;
    word[24:16] = 9'(dest);
    word[40:25] = 16'(handle);
    return word;
  endfunction

  function automatic bit [127:0] ack_word(input int s, input bit [15:0] psn);
    bit [127:0] word;
    word = '0;
    word[1:0] = 2'd0;
    word[3:2] = 2'(s);
    word[19:4] = psn;
    return word;
  endfunction

  // Per-slice reference: new packets in intake order, and the transmit descriptors seen
  bit [40:0] expect_word [4][$];
  bit [15:0] next_psn [4];
  longint    sent_at [4][int];
  longint    failed_at [4][int];
  int        respond;
  bit [15:0] held_psn [4];
  bit        held_valid [4];

  localparam int RESPOND_NONE = 0;
  localparam int RESPOND_PROMPT = 1;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    desc_fired = desc_in_valid && desc_in_ready;
    fb_fired = fb_in_valid && fb_in_ready;
    if (fb_fired)
      fb_transfers++;
    if (desc_fired)
      expect_word[qp_slice(desc_in_data[15:0])].push_back(desc_in_data[40:0]);
    if (monitor_on && tx_out_valid && tx_out_ready)
      on_transmit(tx_out_data);
  end

  task automatic on_transmit(input bit [127:0] word);
    int s, kind;
    bit [15:0] psn;
    s = word[46:45];
    psn = word[62:47];
    kind = word[67:66];
    if (kind == 0) begin
      if (expect_word[s].size() == 0) begin
        fail($sformatf("slice %0d sent psn %0d with no descriptor outstanding", s, psn));
        return;
      end
      if (word[40:0] != expect_word[s].pop_front())
        fail($sformatf("slice %0d psn %0d: qp, dest or handle differ from the descriptor", s, psn));
      if (psn != next_psn[s])
        fail($sformatf("slice %0d sent psn %0d, expected %0d", s, psn, next_psn[s]));
      next_psn[s] = psn + 1;
      sent_at[s][psn] = cycle;
      if (respond == RESPOND_PROMPT)
        acknowledge_prompt(s, psn);
    end else if (kind == 2) begin
      if (failed_at[s].exists(psn))
        fail($sformatf("slice %0d psn %0d reported failed twice", s, psn));
      failed_at[s][psn] = cycle;
    end else begin
      fail($sformatf("slice %0d psn %0d: transmit kind %0d, but no replay is due", s, psn, kind));
    end
  endtask

  // Every PSN is acknowledged in the cycle after its transmit descriptor, except each sixteenth,
  // whose ACK waits for the next sixteenth, so the base stays up to 31 PSNs behind
  task automatic acknowledge_prompt(input int s, input bit [15:0] psn);
    if (psn % 16 != 0) begin
      fb_queue.push_back(ack_word(s, psn));
      return;
    end
    if (held_valid[s])
      fb_queue.push_back(ack_word(s, held_psn[s]));
    held_psn[s] = psn;
    held_valid[s] = 1;
  endtask

  // Configuration ring: one frame at a time, read data from the frame that comes back
  bit [23:0] ring_frame;
  int        ring_byte;
  bit        ring_start;
  bit [23:0] ring_back;
  int        ring_back_count;
  bit        ring_done;

  always @(negedge ring_clk) begin
    if (ring_start) begin
      ring_in_frame = 1;
      ring_in_data = ring_frame[23:16];
      ring_byte = 1;
      ring_start = 0;
    end else if (ring_byte > 0) begin
      ring_in_frame = 1;
      ring_in_data = ring_byte == 1 ? ring_frame[15:8] : ring_frame[7:0];
      ring_byte = ring_byte == 2 ? 0 : ring_byte + 1;
    end else begin
      ring_in_frame = 0;
      ring_in_data = 0;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_frame) begin
      ring_back = {ring_back[15:0], ring_out_data};
      ring_back_count++;
      if (ring_back_count == 3)
        ring_done = 1;
    end else begin
      ring_back_count = 0;
    end
  end

  task automatic ring_access(input int hop, input bit write, input int address, input int data, output int value);
    int waited;
    ring_frame = {3'(hop), write, 1'b0, 3'd0, 8'(address), 8'(data)};
    ring_done = 0;
    @(posedge ring_clk);
    ring_start = 1;
    waited = 0;
    while (!ring_done && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!ring_done || !ring_back[19])
      fail($sformatf("ring frame %h came back as %h", ring_frame, ring_back));
    value = ring_back[7:0];
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic ring_write(input int hop, input int address, input int data);
    int value;
    ring_access(hop, 1, address, data, value);
  endtask

  task automatic ring_read16(input int hop, input int address, output int value);
    int low, high;
    ring_access(hop, 0, address, 0, low);
    ring_access(hop, 0, address + 1, 0, high);
    value = (high << 8) | low;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_transmitted(input int limit);
    longint start;
    start = cycle;
    while (desc_queue.size() > 0 || desc_in_valid || expect_word[0].size() > 0 || expect_word[1].size() > 0
           || expect_word[2].size() > 0 || expect_word[3].size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail("descriptors not transmitted");
        finish_run();
      end
    end
  endtask

  // The base reported on the ring must reach next once every PSN is acknowledged
  task automatic check_window_empty(input int s);
    int base, next;
    ring_read16(s + 1, 8'h1e, base);
    ring_read16(s + 1, 8'h20, next);
    if (next != next_psn[s])
      fail($sformatf("slice %0d reports next %0d, expected %0d", s, next, next_psn[s]));
    if (base != next_psn[s])
      fail($sformatf("slice %0d reports base %0d after every PSN up to %0d was acknowledged", s, base, next_psn[s] - 1));
  endtask

  // Every PSN slot of every slice, one lap and a quarter, with each ACK in the cycle after its
  // transmit descriptor while newer packets are still being numbered
  task automatic run_prompt_ack();
    int packets;
    packets = WINDOW + WINDOW / 4;
    for (int s = 0; s < 4; s++)
      ring_write(s + 1, 1, 0);
    wait_cycles(CONFIG_SETTLE);
    respond = RESPOND_PROMPT;
    for (int i = 0; i < 4 * packets; i++)
      desc_queue.push_back(desc_word(qp_for_slice(i % 4, i / 4), (37 * i) % 512, i));
    wait_transmitted(8 * packets + 1000);
    for (int s = 0; s < 4; s++)
      if (held_valid[s]) begin
        fb_queue.push_back(ack_word(s, held_psn[s]));
        held_valid[s] = 0;
      end
    wait_cycles(1000);
    for (int s = 0; s < 4; s++)
      check_window_empty(s);
  endtask

  // A timeout scan on one slice at a time while that slice's feedback input is never idle. The
  // stream is ACKs of a PSN behind the base, so the slice counts them as stale and ignores them.
  // Retry limit 0 makes every timeout a failed report, so each packet is reported once.
  task automatic run_steady_feedback();
    int packets;
    int timeout;
    int limit;
    packets = 40;
    timeout = 2;
    for (int s = 0; s < 4; s++) begin
      ring_write(s + 1, 1, 0);
      ring_write(s + 1, 2, timeout);
      ring_write(s + 1, 3, 0);
      ring_write(s + 1, 4, 0);
    end
    wait_cycles(CONFIG_SETTLE);

    for (int s = 0; s < 4; s++) begin
      bit [15:0] first;
      longint start_transfers, start_cycle;
      first = next_psn[s];
      desc_queue.push_back(desc_word(qp_for_slice(s, 1), 5, 0));
      wait_transmitted(200);
      fb_queue.push_back(ack_word(s, first));
      wait_cycles(200);

      ring_write(s + 1, 1, 1);
      wait_cycles(CONFIG_SETTLE);
      fb_steady_word = ack_word(s, first);
      fb_steady = 1;
      start_transfers = fb_transfers;
      start_cycle = cycle;
      for (int i = 0; i < packets; i++)
        desc_queue.push_back(desc_word(qp_for_slice(s, 2 + i), (11 * i + s) % 512, i));
      wait_transmitted(8 * packets + 200);

      // deadline, the scan's lateness, and the replay queue ahead of the report
      limit = 64 * timeout + 4096 + 4 * packets + 64;
      while (failed_at[s].size() < packets && cycle - sent_at[s][first + packets] <= limit)
        @(posedge core_clk);
      $display("[%0d] slice %0d: %0d of %0d packets reported failed under steady feedback (%0d transfers in %0d cycles)",
               cycle, s, failed_at[s].size(), packets, fb_transfers - start_transfers, cycle - start_cycle);
      for (int i = 1; i <= packets; i++) begin
        bit [15:0] psn;
        psn = first + i;
        if (!failed_at[s].exists(psn))
          fail($sformatf("slice %0d psn %0d: no timeout %0d cycles after it was sent (timeout %0d x 64 cycles)",
                         s, psn, cycle - sent_at[s][psn], timeout));
        else if (failed_at[s][psn] - sent_at[s][psn] > limit)
          fail($sformatf("slice %0d psn %0d: reported failed %0d cycles after it was sent", s, psn,
                         failed_at[s][psn] - sent_at[s][psn]));
      end
      fb_steady = 0;
      ring_write(s + 1, 1, 0);
      wait_cycles(CONFIG_SETTLE);
    end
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
    ring_start = 0;
    ring_byte = 0;
    ring_back_count = 0;
    ring_back = 0;
    ring_done = 0;
    desc_fired = 0;
    fb_fired = 0;
    fb_steady_word = '0;
    monitor_on = 0;
    cycle = 0;
    errors = 0;
    fb_steady = 0;
    fb_transfers = 0;
    respond = RESPOND_NONE;
    for (int s = 0; s < 4; s++) begin
      next_psn[s] = 0;
      held_psn[s] = 0;
      held_valid[s] = 0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "prompt_ack";
    $display("kindia_rtx_window_tb: test=%s period_ns=%0.3f", test_name, period_ns);

    // Outputs are judged only once the reset has acted
    repeat (100) @(negedge core_clk);
    ring_rst_n = 1;
    core_rst_n = 1;
    monitor_on = 1;
    while (!(desc_in_ready && fb_in_ready)) begin
      @(posedge core_clk);
      if (cycle > 1000) begin
        fail("block never became ready after reset");
        finish_run();
      end
    end

    case (test_name)
      "prompt_ack":      run_prompt_ack();
      "steady_feedback": run_steady_feedback();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait_cycles(60000);
    fail("watchdog expired");
    finish_run();
  end

endmodule
