// Peak-load workload with each slice on its own destinations and a sample on every feedback message

module shared_rows_probe;

  rate_probe rate ();

  string rows;
  string samples;
  bit    own_rows;
  bit    max_samples;

  // Destinations in the order the workload first used them
  int order [$];
  bit seen [512];

  task automatic give_each_slice_own_rows();
    int groups;
    int index [512];
    for (int d = 0; d < 512; d++)
      seen[d] = 0;
    order.delete();
    foreach (rate.tb.desc_queue[i]) begin
      int dest;
      dest = rate.tb.desc_queue[i][24:16];
      if (!seen[dest]) begin
        seen[dest] = 1;
        index[dest] = order.size();
        order.push_back(dest);
      end
    end
    groups = order.size() / 4;
    if (groups == 0) begin
      $display("BENCH FAIL: shared_rows: only %0d destinations in the workload", order.size());
      $finish;
    end

    // Slice s keeps the destinations at positions 4j + s, so every slice has its own set
    foreach (rate.tb.desc_queue[i]) begin
      bit [127:0] word;
      int slice, position;
      word = rate.tb.desc_queue[i];
      slice = rate.tb.qp_slice(word[15:0]);
      position = index[int'(word[24:16])] % (4 * groups);
      word[24:16] = 9'(order[4 * (position / 4) + slice]);
      rate.tb.desc_queue[i] = word;
    end
    for (int s = 0; s < 4; s++) begin
      string list;
      list = "";
      for (int j = 0; j < groups; j++)
        list = {list, $sformatf(" %0d", order[4 * j + s])};
      $display("ROWS slice %0d:%s", s, list);
    end
  endtask

  // The workload queues every descriptor in one step, half a cycle before the first leaves
  initial begin
    if (!$value$plusargs("rows=%s", rows))
      rows = "own";
    if (!$value$plusargs("samples=%s", samples))
      samples = "max";
    own_rows = rows == "own";
    max_samples = samples == "max";
    if (!(own_rows || rows == "bench") || !(max_samples || samples == "bench")) begin
      $display("BENCH FAIL: shared_rows: +rows=own|bench and +samples=max|bench, not %s and %s", rows, samples);
      $finish;
    end

    do begin
      @(posedge rate.tb.core_clk);
      #0.1;
    end while (rate.tb.desc_queue.size() == 0);
    if (rate.tb.test_name != "workload" || rate.tb.desc_queue.size() != 7600
        || rate.tb.respond_sample_percent != 60) begin
      $display("BENCH FAIL: shared_rows: expected the workload's 7600 descriptors at 60%% samples, found %0d at %0d%% in %s",
               rate.tb.desc_queue.size(), rate.tb.respond_sample_percent, rate.tb.test_name);
      $finish;
    end
    if (own_rows)
      give_each_slice_own_rows();
    if (max_samples)
      rate.tb.respond_sample_percent = 100;
    $display("ROWS hooked %0.1f rows %s samples %0d%%", $realtime, rows, rate.tb.respond_sample_percent);
  end

  // Transmit destinations and sample counters, cut to the measured window afterwards
  wire [15:0] accepted = rate.tb.dut.u_path_table.samples_accepted;
  wire [15:0] dropped_rate = rate.tb.dut.u_path_table.samples_dropped_rate;
  wire [15:0] dropped_full = rate.tb.dut.u_path_table.samples_dropped_full;

  bit [47:0] counted;

  initial counted = '0;

  always @(negedge rate.tb.core_clk) begin
    #0.2;
    if (rate.tb.monitor_on && !rate.tb.core_reset_acting) begin
      if (rate.tb.tx_out_valid && rate.tb.tx_out_ready)
        $display("TX %0.1f %0d %0d", $realtime, rate.tb.tx_out_data[46:45], rate.tb.tx_out_data[24:16]);
      if ({accepted, dropped_rate, dropped_full} != counted)
        $display("SAMPLE %0.1f %0d %0d %0d", $realtime, accepted, dropped_rate, dropped_full);
    end
    counted = {accepted, dropped_rate, dropped_full};
  end

endmodule
