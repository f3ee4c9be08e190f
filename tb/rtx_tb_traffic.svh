// Receiver model that answers transmit descriptors, and traffic helpers

localparam int RESPOND_NONE = 0;
localparam int RESPOND_ACK = 1;
localparam int RESPOND_SACK = 2;

int respond_mode;
int respond_delay_min;
int respond_delay_max;
int respond_nack_percent;
int respond_lose_percent;
int respond_sample_percent;
int respond_rtt_max;
int respond_ecn_percent;
int respond_sack_span;
int scheduled_feedback;
int sack_first [4];
bit [63:0] sack_bits [4];
int sack_offset [4];
longint sack_started [4];

// new and replayed packets that a run looks back on
bit     transmit_record_on;
int     transmit_record_dest [$];
longint transmit_record_at [$];

task automatic traffic_setup();
  respond_mode = RESPOND_NONE;
  respond_delay_min = 20;
  respond_delay_max = 200;
  respond_nack_percent = 0;
  respond_lose_percent = 0;
  respond_sample_percent = 0;
  respond_rtt_max = 3;
  respond_ecn_percent = 0;
  transmit_record_on = 0;
  respond_sack_span = 32;
  scheduled_feedback = 0;
  for (int s = 0; s < 4; s++) begin
    sack_first[s] = -1;
    sack_bits[s] = 0;
    sack_offset[s] = 0;
  end
endtask

task automatic responder_flush();
  for (int i = 0; i < 4096; i++)
    fb_schedule[i].delete();
  scheduled_feedback = 0;
  fb_queue.delete();
  fb_due.delete();
  for (int s = 0; s < 4; s++) begin
    sack_first[s] = -1;
    sack_bits[s] = 0;
  end
endtask

function automatic int respond_delay();
  return respond_delay_min + $urandom_range(respond_delay_max - respond_delay_min);
endfunction

// Runs without ECN marks draw no number for them, so that their traffic stays as it was
function automatic bit [127:0] maybe_sample(input bit [127:0] word, input int dest);
  if ($urandom_range(99) < respond_sample_percent) begin
    int path, rtt;
    bit ecn;
    path = $urandom_range(15);
    rtt = $urandom_range(respond_rtt_max);
    ecn = respond_ecn_percent > 0 && $urandom_range(99) < respond_ecn_percent;
    word = with_sample(word, dest, path, rtt, ecn);
  end
  return word;
endfunction

// Called for every transmit descriptor taken from tx_out
task automatic respond(input bit [127:0] tx);
  int kind, s, psn, retry, dest;
  bit [127:0] word;
  kind = tx[67:66];
  s = tx[46:45];
  psn = tx[62:47];
  retry = tx[65:63];
  dest = tx[24:16];
  if (transmit_record_on && kind != 2) begin
    transmit_record_dest.push_back(dest);
    transmit_record_at.push_back(cycle);
  end
  if (respond_mode == RESPOND_NONE || kind == 2)
    return;
  if ($urandom_range(99) < respond_lose_percent)
    return;
  if (kind == 0 && $urandom_range(99) < respond_nack_percent) begin
    schedule_fb(maybe_sample(fb_word(2, s, psn, retry), dest), respond_delay());
    return;
  end
  if (respond_mode == RESPOND_SACK && kind == 0) begin
    sack_add(s, psn, dest);
    return;
  end
  schedule_fb(maybe_sample(fb_word(0, s, psn), dest), respond_delay());
endtask

// New packets are acknowledged in SACK blocks at a varying alignment
task automatic sack_add(input int s, input int psn, input int dest);
  if (sack_first[s] >= 0 && wrap16(psn - sack_first[s]) >= 64) begin
    sack_flush(s, dest);
  end
  if (sack_first[s] < 0) begin
    sack_offset[s] = (sack_offset[s] + 7) % 64;
    sack_first[s] = wrap16(psn - (sack_offset[s] % (64 - respond_sack_span)));
    sack_bits[s] = 0;
    sack_started[s] = cycle;
  end
  sack_bits[s][wrap16(psn - sack_first[s])] = 1;
  if (wrap16(psn - sack_first[s]) >= (sack_offset[s] % (64 - respond_sack_span)) + respond_sack_span - 1)
    sack_flush(s, dest);
endtask

task automatic sack_flush(input int s, input int dest);
  if (sack_first[s] >= 0)
    schedule_fb(maybe_sample(fb_word(1, s, sack_first[s], 0, sack_bits[s]), dest), respond_delay());
  sack_first[s] = -1;
  sack_bits[s] = 0;
endtask

task automatic sack_flush_all();
  for (int s = 0; s < 4; s++)
    sack_flush(s, 0);
endtask

// Heavy helpers run in one process each and are started by a request. The
// simulator inlines a task at every call and unrolls its loops there.
bit ack_all_request;
bit probe_request;
int probe_dests [$];
int probe_salt;

task automatic acknowledge_all();
  ack_all_request = 1;
  while (ack_all_request)
    @(posedge core_clk);
endtask

task automatic probe(input int dests [$], input int salt = 77);
  probe_dests = dests;
  probe_salt = salt;
  probe_request = 1;
  while (probe_request)
    @(posedge core_clk);
endtask

initial begin
  ack_all_request = 0;
  forever begin
    while (!ack_all_request)
      @(posedge core_clk);
    acknowledge_all_work();
    ack_all_request = 0;
  end
end

initial begin
  probe_request = 0;
  forever begin
    while (!probe_request)
      @(posedge core_clk);
    probe_work();
    probe_request = 0;
  end
end

// Acknowledges every PSN still open in the reference, in SACK blocks
task automatic acknowledge_all_work();
  for (int s = 0; s < 4; s++) begin
    int psn;
    psn = base_psn[s];
    while (psn != next_psn[s]) begin
      bit [63:0] bits;
      bits = 0;
      for (int i = 0; i < 64; i++)
        if (wrap16(psn + i - base_psn[s]) < wrap16(next_psn[s] - base_psn[s]) && !slot_acked[s][wrap16(psn + i) % WINDOW])
          bits[i] = 1;
      if (bits != 0)
        send_fb(fb_word(1, s, psn, 0, bits));
      psn = wrap16(psn + 64);
      if (wrap16(psn - base_psn[s]) >= wrap16(next_psn[s] - base_psn[s]))
        break;
    end
  end
endtask

function automatic bit psns_open();
  return base_psn[0] != next_psn[0] || base_psn[1] != next_psn[1] || base_psn[2] != next_psn[2]
         || base_psn[3] != next_psn[3];
endfunction

// Leaves nothing outstanding: acknowledges every open PSN until the bench and the block are idle,
// then waits for the counts to settle
task automatic quiesce();
  int rounds;
  rounds = 0;
  wait_cycles(50);
  while (bench_busy || psns_open()) begin
    sack_flush_all();
    acknowledge_all();
    wait_cycles(100);
    rounds++;
    if (rounds > 400) begin
      fail("traffic did not drain");
      finish_run();
    end
  end
  wait_base_reported();
  for (int s = 0; s < 4; s++)
    if (base_psn[s] != next_psn[s])
      fail($sformatf("slice %0d still has PSNs %0d..%0d open after acknowledging all", s, base_psn[s], next_psn[s]));
endtask

// The base a slice reports passes a PSN only once its retirement is done
task automatic wait_base_reported();
  for (int s = 0; s < 4; s++) begin
    int value;
    int polls;
    polls = 0;
    ring_read16(s + 1, 8'h1e, value);
    while (value != base_psn[s] && polls < 100) begin
      wait_cycles(100);
      ring_read16(s + 1, 8'h1e, value);
      polls++;
    end
    if (value != base_psn[s])
      fail($sformatf("slice %0d reports base %0d long after every PSN up to %0d was acknowledged", s, value, base_psn[s]));
  end
  wait_cycles(CONFIG_SETTLE);
  count_slack_clear();
endtask

// Sixteen packets on one row take paths 0 to 15 when its counts are zero and its scores are known and equal
// Chunks of eight destinations keep every probe packet younger than a 1,024-cycle timeout,
// because a timeout replay would move the counts under the probe.
task automatic probe_work();
  int saved_mode;
  int dests [$];
  int salt;
  dests = probe_dests;
  salt = probe_salt;
  samples_settle();
  note($sformatf("probe of %0d destinations, first %0d, last %0d", dests.size(), dests[0], dests[dests.size() - 1]));
  saved_mode = respond_mode;
  respond_mode = RESPOND_NONE;
  for (int first = 0; first < dests.size(); first += 8) begin
    for (int k = first; k < first + 8 && k < dests.size(); k++)
      for (int i = 0; i < 16; i++)
        for (int s = 0; s < 4; s++) begin
          bit level;
          level = 1;
          for (int p = 0; p < PATHS; p++)
            level &= count_table[s][dests[k]][p] == 0 && count_slack[s][dests[k]][p] == 0
                     && score_low[dests[k]][p] == score_low[dests[k]][0]
                     && score_high[dests[k]][p] == score_low[dests[k]][0];
          send_desc(desc_word(qp_for_slice(s, salt + k), dests[k], 16'hc000 + i), level ? i : -1);
        end
    drain();
    acknowledge_all_work();
    drain();
    wait_base_reported();
  end
  respond_mode = saved_mode;
endtask

// Descriptors with queue pairs rotating over the slices
task automatic offer_rotating(input int count, input int dests [$], input int salt = 0);
  for (int i = 0; i < count; i++)
    send_desc(desc_word(qp_for_slice(i % 4, salt + $urandom_range(4095)), dests[$urandom_range(dests.size() - 1)],
                        $urandom_range(65535)));
endtask

task automatic print_rate(input string name, input longint count, input longint cycles);
  real rate;
  rate = count * 1000.0 / (cycles * period_ns);
  $display("FIGURE %s %0.1f", name, rate);
endtask
