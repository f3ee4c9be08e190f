// Scoreboard and reference state of the block, kept by the testbench

localparam int WINDOW = 512;
localparam int PATHS = 16;

// Retirements have no stated latency. We allow each one this long, and a slice at least
// four cycles per retirement, before a count must show it. Runs that stall tx_out raise it,
// because a selection can then sit in the merge queues.
int retire_settle;
localparam int RETIRE_STEP = 4;
// A path-table read granted within 16 cycles of a sample's transfer may miss it
localparam int SAMPLE_SETTLE = 16;
// An ACK that reaches a PSN after its replay read the entry lets the replay go out
int race_bound;
// Send times are kept in units of 64 cycles, so a timeout may fire up to one unit early
localparam int TIMEOUT_EARLY = 72;
localparam int TIMEOUT_LATE = 4096 + 256;
localparam int TOKEN_DEADLINE = 4000;
localparam int CONFIG_SETTLE = 400;
// No time is given at which a replay stops being pending, so a NACK for the new copy
// within this many cycles of its transmit descriptor may be dropped
localparam int PENDING_SETTLE = 32;

// expected new packets, per slice, in intake order
bit [40:0] expect_word [4][$];
longint    expect_time [4][$];
int        expect_path [4][$];

// one entry per PSN slot
bit        slot_used    [4][WINDOW];
bit        slot_live    [4][WINDOW];
bit        slot_acked   [4][WINDOW];
bit [15:0] slot_psn     [4][WINDOW];
bit [15:0] slot_qp      [4][WINDOW];
bit [8:0]  slot_dest    [4][WINDOW];
bit [15:0] slot_handle  [4][WINDOW];
bit [3:0]  slot_path    [4][WINDOW];
int        slot_retry   [4][WINDOW];
longint    slot_sent    [4][WINDOW];
longint    slot_acked_at[4][WINDOW];
longint    slot_clear_at[4][WINDOW];
bit        slot_token   [4][WINDOW];
bit        slot_token_optional [4][WINDOW];
longint    slot_old_pending_at [4][WINDOW];
longint    slot_last_nack_at [4][WINDOW];
int        slot_token_retry[4][WINDOW];
longint    slot_token_at[4][WINDOW];

bit [15:0] next_psn [4];
bit [15:0] base_psn [4];

// outstanding counts, with decrements that may not have landed yet
int count_table [4][512][PATHS];
int count_slack [4][512][PATHS];
int     slack_key [4][$];
longint slack_due [4][$];

// path-quality scores and their history since the last core reset
int     score_table [512][PATHS];
longint score_hist_time [512*PATHS][$];
int     score_hist_value[512*PATHS][$];
longint last_accepted_sample;
int     age_count;

// configuration as written on the ring, with the time each value was taken
int     top_gain, top_ecn_penalty, top_rtt_shift, top_age_period, top_control;
longint config_time   [4][$];
bit     config_scan   [4][$];
int     config_timeout[4][$];
int     config_limit  [4][$];
int     slice_control [4];
int     slice_timeout [4];
int     slice_limit   [4];
bit     scan_ever_on  [4];

// expected status counters
int sent_new [4], sent_replay [4], failed_count [4];
int stale_low [4], stale_high [4];
int nacks_low [4], nacks_high [4];
int dropped_low [4], dropped_high [4];
int tx_sent_count;
int samples_total, samples_accepted, samples_rate_dropped;
int replays_by_timeout [4];

bit check_missed_timeouts;

// A size cast keeps the sign of an int, so PSN arithmetic goes through this
function automatic bit [15:0] wrap16(input int value);
  return value[15:0];
endfunction

function automatic int qp_slice(input bit [15:0] qp);
  int value;
  value = 0;
  for (int group = 0; group < 8; group++)
    value ^= (qp >> (2 * group)) & 3;
  return value;
endfunction

function automatic bit [15:0] qp_for_slice(input int slice, input int salt);
  bit [15:0] qp;
  qp = wrap16((salt << 2) & 16'hfffc);
  return qp | wrap16(slice ^ qp_slice(qp));
endfunction

// reset of the whole reference state

task automatic scoreboard_core_reset();
  for (int s = 0; s < 4; s++) begin
    expect_word[s].delete();
    expect_time[s].delete();
    expect_path[s].delete();
    for (int i = 0; i < WINDOW; i++) begin
      slot_used[s][i] = 0;
      slot_old_pending_at[s][i] = -100000;
      slot_last_nack_at[s][i] = -100000;
      slot_live[s][i] = 0;
      slot_acked[s][i] = 0;
      slot_token[s][i] = 0;
    end
    for (int d = 0; d < 512; d++)
      for (int p = 0; p < PATHS; p++) begin
        count_table[s][d][p] = 0;
        count_slack[s][d][p] = 0;
      end
    next_psn[s] = 0;
    base_psn[s] = 0;
    sent_new[s] = 0;
    sent_replay[s] = 0;
    failed_count[s] = 0;
    stale_low[s] = 0;
    stale_high[s] = 0;
    nacks_low[s] = 0;
    nacks_high[s] = 0;
    dropped_low[s] = 0;
    dropped_high[s] = 0;
    replays_by_timeout[s] = 0;
    scan_ever_on[s] = slice_control[s][0] && slice_timeout[s] != 0;
  end
  for (int s = 0; s < 4; s++) begin
    slack_key[s].delete();
    slack_due[s].delete();
  end
  for (int d = 0; d < 512; d++)
    for (int p = 0; p < PATHS; p++)
      score_table[d][p] = 0;
  for (int i = 0; i < 512 * PATHS; i++) begin
    score_hist_time[i].delete();
    score_hist_value[i].delete();
  end
  last_accepted_sample = -100;
  age_count = 0;
  tx_sent_count = 0;
  samples_total = 0;
  samples_accepted = 0;
  samples_rate_dropped = 0;
endtask

task automatic config_record(input int s);
  config_time[s].push_back(cycle);
  config_scan[s].push_back(slice_control[s][0]);
  config_timeout[s].push_back(slice_timeout[s]);
  config_limit[s].push_back(slice_limit[s]);
  if (slice_control[s][0] && slice_timeout[s] != 0)
    scan_ever_on[s] = 1;
endtask

task automatic config_ring_reset();
  top_control = 0;
  top_gain = 2;
  top_ecn_penalty = 8'h40;
  top_rtt_shift = 0;
  top_age_period = 16;
  for (int s = 0; s < 4; s++) begin
    slice_control[s] = 1;
    slice_timeout[s] = 12'h080;
    slice_limit[s] = 3;
    config_record(s);
  end
endtask

// count bookkeeping

task automatic count_add(input int s, input int dest, input int path, input int delta);
  count_table[s][dest][path] += delta;
  if (count_table[s][dest][path] < 0 || count_table[s][dest][path] > 255)
    fail($sformatf("reference count of slice %0d dest %0d path %0d out of range (%0d)",
                   s, dest, path, count_table[s][dest][path]));
endtask

// The block may still show the old, higher count for a while
task automatic count_slack_add(input int s, input int dest, input int path);
  longint due;
  due = cycle + retire_settle;
  if (slack_due[s].size() > 0 && slack_due[s][slack_due[s].size() - 1] + RETIRE_STEP > due)
    due = slack_due[s][slack_due[s].size() - 1] + RETIRE_STEP;
  count_slack[s][dest][path] += 1;
  slack_key[s].push_back((dest << 4) | path);
  slack_due[s].push_back(due);
endtask

task automatic count_slack_expire();
  for (int s = 0; s < 4; s++)
    while (slack_due[s].size() > 0 && cycle > slack_due[s][0]) begin
      int key;
      key = slack_key[s].pop_front();
      void'(slack_due[s].pop_front());
      count_slack[s][key >> 4][key & 15] -= 1;
    end
endtask

// every retirement has landed once the block reports its base past it
task automatic count_slack_clear();
  for (int s = 0; s < 4; s++)
    while (slack_due[s].size() > 0) begin
      int key;
      key = slack_key[s].pop_front();
      void'(slack_due[s].pop_front());
      count_slack[s][key >> 4][key & 15] -= 1;
    end
endtask

// path-quality scores

function automatic void score_range(input int dest, input int path, input longint from_time,
                                    input longint to_time, output int low, output int high);
  int key;
  int value;
  key = dest * PATHS + path;
  value = 0;
  for (int i = 0; i < score_hist_time[key].size(); i++)
    if (score_hist_time[key][i] < from_time - SAMPLE_SETTLE)
      value = score_hist_value[key][i];
  low = value;
  high = value;
  for (int i = 0; i < score_hist_time[key].size(); i++)
    if (score_hist_time[key][i] >= from_time - SAMPLE_SETTLE && score_hist_time[key][i] <= to_time) begin
      if (score_hist_value[key][i] < low)
        low = score_hist_value[key][i];
      if (score_hist_value[key][i] > high)
        high = score_hist_value[key][i];
    end
endfunction

task automatic score_set(input int dest, input int path, input int value);
  int key;
  key = dest * PATHS + path;
  score_table[dest][path] = value;
  score_hist_time[key].push_back(cycle);
  score_hist_value[key].push_back(value);
endtask

task automatic sample_take(input int dest, input int path, input int rtt, input bit ecn);
  int quality;
  int score;
  samples_total++;
  if (cycle - last_accepted_sample <= 3) begin
    samples_rate_dropped++;
    return;
  end
  last_accepted_sample = cycle;
  samples_accepted++;
  quality = rtt >> top_rtt_shift;
  if (quality > 255)
    quality = 255;
  if (ecn) begin
    quality += top_ecn_penalty;
    if (quality > 255)
      quality = 255;
  end
  score = score_table[dest][path];
  if (quality >= score)
    score = score + ((quality - score) >> top_gain);
  else
    score = score - ((score - quality) >> top_gain);
  score_set(dest, path, score);
  if (top_age_period != 0) begin
    age_count++;
    if (age_count >= top_age_period) begin
      age_count = 0;
      for (int p = 0; p < PATHS; p++)
        if (p != path && score_table[dest][p] > 0)
          score_set(dest, p, score_table[dest][p] - 1);
    end
  end
endtask

// least-sum check that allows for every value the block may have seen
task automatic check_path(input int s, input int dest, input int chosen, input int masked,
                          input longint from_time, input string what);
  int low_sum [PATHS];
  int high_sum [PATHS];
  bit maybe_masked [PATHS];
  int score_low, score_high;
  string row;
  count_slack_expire();
  for (int p = 0; p < PATHS; p++) begin
    score_range(dest, p, from_time, cycle, score_low, score_high);
    low_sum[p] = score_low + count_table[s][dest][p];
    high_sum[p] = score_high + count_table[s][dest][p] + count_slack[s][dest][p];
    maybe_masked[p] = count_table[s][dest][p] + count_slack[s][dest][p] >= 255;
  end
  if (chosen == masked) begin
    fail($sformatf("%s: sent on path %0d, the path it failed on", what, chosen));
    return;
  end
  if (count_table[s][dest][chosen] >= 255) begin
    fail($sformatf("%s: path %0d chosen with its count at 255", what, chosen));
    return;
  end
  for (int q = 0; q < PATHS; q++) begin
    if (q == chosen || q == masked || maybe_masked[q])
      continue;
    if ((q < chosen && low_sum[chosen] >= high_sum[q]) || (q > chosen && low_sum[chosen] > high_sum[q])) begin
      row = "";
      for (int p = 0; p < PATHS; p++)
        row = {row, $sformatf(" %0d..%0d", low_sum[p], high_sum[p])};
      fail($sformatf("%s: path %0d chosen (sum at least %0d) but path %0d has sum at most %0d (slice %0d dest %0d, sums%s)",
                     what, chosen, low_sum[chosen], q, high_sum[q], s, dest, row));
      return;
    end
  end
endtask

// configuration that may have been in force over an interval
function automatic bit config_overlaps(input int s, input int k, input longint from_time, input longint to_time);
  longint start, stop;
  start = config_time[s][k];
  stop = (k + 1 < config_time[s].size()) ? config_time[s][k + 1] + CONFIG_SETTLE : cycle + 1;
  return start <= to_time && stop >= from_time;
endfunction

function automatic bit timeout_justified(input int s, input longint sent, input longint now);
  for (int k = 0; k < config_time[s].size(); k++) begin
    longint due;
    if (!config_scan[s][k] || config_timeout[s][k] == 0)
      continue;
    due = sent + 64 * config_timeout[s][k] - TIMEOUT_EARLY;
    if (now >= due && config_overlaps(s, k, due, now))
      return 1;
  end
  return 0;
endfunction

function automatic bit limit_possible(input int s, input int retry, input longint from_time);
  for (int k = 0; k < config_time[s].size(); k++)
    if (config_limit[s][k] == retry && config_overlaps(s, k, from_time, cycle))
      return 1;
  return 0;
endfunction

function automatic int limit_max(input int s, input longint from_time);
  int value;
  value = 0;
  for (int k = 0; k < config_time[s].size(); k++)
    if (config_overlaps(s, k, from_time, cycle) && config_limit[s][k] > value)
      value = config_limit[s][k];
  return value;
endfunction

// A timeout may have queued this PSN already, so a NACK for it may be dropped
function automatic bit timeout_possible(input int s, input int slot);
  return timeout_justified(s, slot_sent[s][slot], cycle + 8);
endfunction

// window

function automatic bit in_window(input int s, input bit [15:0] psn);
  return wrap16(psn - base_psn[s]) < wrap16(next_psn[s] - base_psn[s]);
endfunction

function automatic bit in_window_from(input int s, input bit [15:0] base, input bit [15:0] psn);
  return wrap16(psn - base) < wrap16(next_psn[s] - base);
endfunction

task automatic advance_base(input int s);
  longint clear_at;
  clear_at = cycle + retire_settle;
  if (slack_due[s].size() > 0 && slack_due[s][slack_due[s].size() - 1] > clear_at)
    clear_at = slack_due[s][slack_due[s].size() - 1];
  while (base_psn[s] != next_psn[s] && slot_acked[s][base_psn[s] % WINDOW]) begin
    slot_live[s][base_psn[s] % WINDOW] = 0;
    slot_clear_at[s][base_psn[s] % WINDOW] = clear_at;
    base_psn[s] = base_psn[s] + 1;
  end
endtask

task automatic retire(input int s, input int slot);
  slot_acked[s][slot] = 1;
  slot_acked_at[s][slot] = cycle;
  count_add(s, slot_dest[s][slot], slot_path[s][slot], -1);
  count_slack_add(s, slot_dest[s][slot], slot_path[s][slot]);
  advance_base(s);
endtask

// A leftover accepted NACK whose PSN was acknowledged is dropped by the replay engine.
// Its pending bit belongs to the slot, so it may still hold off a NACK for the next PSN there.
task automatic token_resolve(input int s, input int slot);
  if (slot_used[s][slot] && slot_token[s][slot]) begin
    slot_token[s][slot] = 0;
    slot_old_pending_at[s][slot] = cycle;
    dropped_low[s]++;
    if (!slot_token_optional[s][slot])
      dropped_high[s]++;
  end
endtask

// 0: acknowledged or already acknowledged, 1: outside the window, 2: may still be in the window
task automatic acknowledge(input int s, input bit [15:0] psn, input bit [15:0] base, output int outcome);
  int slot;
  slot = psn % WINDOW;
  if (in_window_from(s, base, psn)) begin
    if (!slot_acked[s][slot])
      retire(s, slot);
    outcome = 0;
  end else if (slot_used[s][slot] && slot_psn[s][slot] == psn && slot_acked[s][slot]
               && cycle <= slot_clear_at[s][slot]) begin
    outcome = 2;
  end else begin
    outcome = 1;
  end
endtask

// descriptor accepted on desc_in
task automatic on_descriptor(input bit [127:0] word, input int wanted_path);
  int s;
  s = qp_slice(word[15:0]);
  expect_word[s].push_back(word[40:0]);
  expect_time[s].push_back(cycle);
  expect_path[s].push_back(wanted_path);
endtask

// feedback accepted on fb_in
task automatic on_feedback(input bit [127:0] word);
  int s;
  int kind;
  bit [15:0] psn;
  int retry;
  int outcome;
  bit outside, maybe;
  int slot;
  kind = word[1:0];
  s = word[3:2];
  psn = word[19:4];
  retry = word[22:20];
  if (word[23])
    sample_take(word[32:24], word[36:33], word[48:37], word[49]);
  if (kind == 3)
    return;
  outside = 0;
  maybe = 0;
  if (kind == 0) begin
    acknowledge(s, psn, base_psn[s], outcome);
    outside = outcome == 1;
    maybe = outcome == 2;
  end else if (kind == 1) begin
    // every bit is judged against the window the message found
    bit [15:0] base;
    base = base_psn[s];
    for (int bit_index = 0; bit_index < 64; bit_index++)
      if (word[64 + bit_index]) begin
        acknowledge(s, wrap16(psn + bit_index), base, outcome);
        outside |= outcome == 1;
        maybe |= outcome == 2;
      end
  end else begin
    slot = psn % WINDOW;
    if (in_window(s, psn)) begin
      slot_last_nack_at[s][slot] = cycle;
      if (slot_acked[s][slot] || slot_token[s][slot] || retry != slot_retry[s][slot]) begin
        dropped_low[s]++;
        dropped_high[s]++;
      end else begin
        slot_token[s][slot] = 1;
        slot_token_retry[s][slot] = retry;
        slot_token_at[s][slot] = cycle;
        slot_token_optional[s][slot] = (retry != 0 && cycle - slot_sent[s][slot] < PENDING_SETTLE)
                                       || cycle - slot_old_pending_at[s][slot] < TOKEN_DEADLINE;
        nacks_high[s]++;
        if (timeout_possible(s, slot) || slot_token_optional[s][slot])
          dropped_high[s]++;
        else
          nacks_low[s]++;
      end
    end else begin
      acknowledge(s, psn, base_psn[s], outcome);
      outside = outcome == 1;
      maybe = outcome == 2;
      if (maybe)
        dropped_high[s]++;
    end
  end
  if (outside) begin
    stale_low[s]++;
    stale_high[s]++;
  end else if (maybe) begin
    stale_high[s]++;
  end
endtask

// transmit descriptor taken from tx_out
task automatic on_transmit(input bit [127:0] word);
  bit [15:0] qp, handle, psn;
  bit [8:0] dest;
  int path, s, retry, kind, slot;
  string what;
  qp = word[15:0];
  dest = word[24:16];
  handle = word[40:25];
  path = word[44:41];
  s = word[46:45];
  psn = word[62:47];
  retry = word[65:63];
  kind = word[67:66];
  tx_sent_count++;
  what = $sformatf("tx kind %0d slice %0d psn %0d dest %0d retry %0d path %0d", kind, s, psn, dest, retry, path);
  if (word[127:68] != 0)
    fail($sformatf("%s: bits 127:68 not zero", what));
  if (qp_slice(qp) != s)
    fail($sformatf("%s: slice field differs from the hash of qp %0d", what, qp));
  slot = psn % WINDOW;
  if (kind == 0) begin
    bit [40:0] expected;
    longint taken;
    int wanted;
    if (expect_word[s].size() == 0) begin
      fail($sformatf("%s: no descriptor outstanding for this slice", what));
      return;
    end
    expected = expect_word[s].pop_front();
    taken = expect_time[s].pop_front();
    wanted = expect_path[s].pop_front();
    if (word[40:0] != expected)
      fail($sformatf("%s: qp/dest/handle %h, expected %h", what, word[40:0], expected));
    if (psn != next_psn[s])
      fail($sformatf("%s: expected psn %0d", what, next_psn[s]));
    if (retry != 0)
      fail($sformatf("%s: retry not 0", what));
    if (wrap16(psn - base_psn[s]) >= WINDOW)
      fail($sformatf("%s: window full (base %0d)", what, base_psn[s]));
    if (wanted >= 0 && path != wanted)
      fail($sformatf("%s: probe expected path %0d", what, wanted));
    check_path(s, dest, path, -1, taken, what);
    if (slot_used[s][slot] && slot_live[s][slot])
      fail($sformatf("%s: slot still holds psn %0d", what, slot_psn[s][slot]));
    token_resolve(s, slot);
    // the block may hold a push for the previous PSN of this slot, even one it drops later
    if (slot_used[s][slot] && timeout_justified(s, slot_sent[s][slot], slot_acked_at[s][slot] + 8))
      slot_old_pending_at[s][slot] = cycle;
    if (slot_used[s][slot] && cycle - slot_last_nack_at[s][slot] < TOKEN_DEADLINE
        && slot_last_nack_at[s][slot] > slot_old_pending_at[s][slot])
      slot_old_pending_at[s][slot] = slot_last_nack_at[s][slot];
    slot_used[s][slot] = 1;
    slot_live[s][slot] = 1;
    slot_acked[s][slot] = 0;
    slot_psn[s][slot] = psn;
    slot_qp[s][slot] = qp;
    slot_dest[s][slot] = dest;
    slot_handle[s][slot] = handle;
    slot_path[s][slot] = 4'(path);
    slot_retry[s][slot] = 0;
    slot_sent[s][slot] = cycle;
    slot_token[s][slot] = 0;
    count_add(s, dest, path, 1);
    next_psn[s] = next_psn[s] + 1;
    sent_new[s]++;
    return;
  end
  if (kind == 3) begin
    fail($sformatf("%s: kind 3 is not defined", what));
    return;
  end
  if (!slot_used[s][slot] || slot_psn[s][slot] != psn) begin
    fail($sformatf("%s: psn was never sent", what));
    return;
  end
  if (qp != slot_qp[s][slot] || dest != slot_dest[s][slot] || handle != slot_handle[s][slot])
    fail($sformatf("%s: qp/dest/handle %0d/%0d/%0d, packet had %0d/%0d/%0d", what, qp, dest, handle,
                   slot_qp[s][slot], slot_dest[s][slot], slot_handle[s][slot]));
  if (kind == 1) begin
    if (path == slot_path[s][slot])
      fail($sformatf("%s: replay on its last path", what));
    if (retry != slot_retry[s][slot] + 1)
      fail($sformatf("%s: expected retry %0d", what, slot_retry[s][slot] + 1));
    if (retry > limit_max(s, cycle - TOKEN_DEADLINE))
      fail($sformatf("%s: retry beyond the retry limit", what));
  end else begin
    if (path != slot_path[s][slot])
      fail($sformatf("%s: failed report with path other than the last (%0d)", what, slot_path[s][slot]));
    if (retry != slot_retry[s][slot])
      fail($sformatf("%s: failed report with retry other than the count reached (%0d)", what, slot_retry[s][slot]));
    if (!limit_possible(s, retry, cycle - TOKEN_DEADLINE))
      fail($sformatf("%s: failed report below the retry limit", what));
  end

  // replay of a PSN acknowledged just before
  if (slot_acked[s][slot]) begin
    if (cycle - slot_acked_at[s][slot] > race_bound)
      fail($sformatf("%s: sent %0d cycles after its PSN was acknowledged", what, cycle - slot_acked_at[s][slot]));
    if (slot_token[s][slot])
      slot_token[s][slot] = 0;
    else if (!timeout_justified(s, slot_sent[s][slot], cycle))
      fail($sformatf("%s: replay without a NACK or timeout", what));
    if (kind == 1) begin
      count_slack_add(s, dest, path);
      slot_path[s][slot] = 4'(path);
      slot_retry[s][slot] = retry;
      sent_replay[s]++;
    end else begin
      failed_count[s]++;
    end
    return;
  end
  if (!in_window(s, psn)) begin
    fail($sformatf("%s: psn outside the window", what));
    return;
  end
  if (slot_token[s][slot] && slot_token_retry[s][slot] == slot_retry[s][slot]) begin
    slot_token[s][slot] = 0;
  end else if (timeout_justified(s, slot_sent[s][slot], cycle)) begin
    replays_by_timeout[s]++;
  end else begin
    fail($sformatf("%s: replay without a NACK or timeout (sent %0d cycles ago)", what, cycle - slot_sent[s][slot]));
  end
  if (kind == 1) begin
    check_path(s, dest, path, slot_path[s][slot],
               slot_token_at[s][slot] > slot_sent[s][slot] ? slot_token_at[s][slot] : cycle - 256, what);
    count_add(s, dest, slot_path[s][slot], -1);
    count_add(s, dest, path, 1);
    slot_path[s][slot] = 4'(path);
    slot_retry[s][slot] = retry;
    slot_sent[s][slot] = cycle;
    sent_replay[s]++;
  end else begin
    failed_count[s]++;
    retire(s, slot);
  end
endtask

// periodic checks: accepted NACKs are served, and timeouts are not missed
task automatic scoreboard_sweep();
  for (int s = 0; s < 4; s++)
    for (int i = 0; i < WINDOW; i++) begin
      if (!slot_used[s][i] || !slot_live[s][i] || slot_acked[s][i])
        continue;
      if (slot_token[s][i] && !slot_token_optional[s][i] && cycle - slot_token_at[s][i] > TOKEN_DEADLINE)
        fail($sformatf("slice %0d psn %0d: NACK accepted %0d cycles ago never served", s, slot_psn[s][i],
                       cycle - slot_token_at[s][i]));
      if (check_missed_timeouts && !slot_token[s][i] && slice_control[s][0] && slice_timeout[s] != 0
          && cycle - config_time[s][config_time[s].size() - 1] > CONFIG_SETTLE
          && cycle - slot_sent[s][i] > 64 * slice_timeout[s] + TIMEOUT_LATE
          && slot_sent[s][i] > config_time[s][config_time[s].size() - 1])
        fail($sformatf("slice %0d psn %0d: not replayed %0d cycles after it was sent (timeout %0d)", s,
                       slot_psn[s][i], cycle - slot_sent[s][i], slice_timeout[s]));
    end
endtask

// counters read on the ring against the reference values
task automatic check_range(input string name, input int value, input int low, input int high);
  if (wrap16(value - low) > wrap16(high - low))
    fail($sformatf("%s reads %0d, expected %0d..%0d", name, value, low & 16'hffff, high & 16'hffff));
endtask

task automatic check_exact(input string name, input int value, input int expected);
  if (value != (expected & 16'hffff))
    fail($sformatf("%s reads %0d, expected %0d", name, value, expected & 16'hffff));
endtask
