`timescale 1ns/1ps

module ccp_channel_tb;

  localparam int ADC_DEPTH = 16384;
  localparam int CFG_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 16384;
  localparam int WINDOW_DEPTH = 1024;
  localparam real ADC_PERIOD = 8.0;

  localparam int KIND_INFO = 0;
  localparam int KIND_MUST = 1;
  localparam int KIND_MAY_REFUSE = 2;
  localparam int KIND_MAY_VANISH = 3;
  localparam int KIND_REFUSED = 4;
  localparam int KIND_CLUSTER = 5;
  localparam int KIND_TRAILER = 6;
  localparam int KIND_END = 7;

  // window timing margins in words and core cycles
  localparam int QUEUED_MARGIN = 12;
  localparam int RUN_SETTLE_CYCLES = 16;
  localparam int IDLE_TIMEOUT_CYCLES = 40000;

  // loop and window bounds in core cycles
  localparam int LOOP_BOUND = 8;
  localparam int WINDOW_BOUND = 192;

  string test_name;
  real core_period;
  real adc_period;

  logic        adc_dclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic        core_rst_n = 1'b1;
  logic [79:0] adc_data = '0;
  logic        ts_sync = 1'b0;
  logic        run = 1'b0;
  logic        idle;
  logic [47:0] rec_data;
  logic        rec_valid;
  logic        rec_ready = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_write = 1'b0;
  logic        cfg_select = 1'b0;
  logic [31:0] cfg_rdata;
  logic        evt_window;
  logic        evt_drop;
  logic        evt_cluster;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  ccp_channel dut (
    .adc_dclk    (adc_dclk),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data),
    .ts_sync     (ts_sync),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .run         (run),
    .idle        (idle),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_select  (cfg_select),
    .cfg_rdata   (cfg_rdata),
    .evt_window  (evt_window),
    .evt_drop    (evt_drop),
    .evt_cluster (evt_cluster),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // stimulus and expected records
  logic [95:0] adc_memory [0:ADC_DEPTH-1];
  logic [63:0] cfg_memory [0:CFG_DEPTH-1];
  logic [95:0] expect_memory [0:EXPECT_DEPTH-1];
  int          window_line [0:WINDOW_DEPTH-1];
  int          window_count;
  int          adc_count;
  bit          loaded = 1'b0;

  int          adc_index = 0;
  bit          stimulus_done = 1'b0;
  int          blocks_requested = 0;
  bit          cfg_busy = 1'b0;

  int          min_windows;
  int          min_aborted;
  bit          print_loop;
  bit          print_window;

  bit          failed = 1'b0;

  task automatic finish_fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR %s: %s", test_name, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // an ADC reset reaches the core side of the ring through core_clk registers,
  // so the event pulses and idle change only on core_clk edges
  realtime core_edge_time = -1.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(evt_window or evt_drop or idle) begin
    if (core_rst_n === 1'b1 && $realtime > 0.0 && $realtime != core_edge_time) begin
      finish_fail($sformatf("evt_window, evt_drop or idle changed %0.3f ns after a core_clk edge",
                            $realtime - core_edge_time));
    end
  end

  function automatic string describe(input logic [47:0] record);
    case (record[47:46])
      2'b01: return $sformatf("header seq %0d q %0d start %0d", record[45:38], record[37:32],
                              $signed(record[31:0]));
      2'b10: return $sformatf("cluster amplitude %0d phase %0d time %0d", record[45:36],
                              record[35:32], $signed(record[31:0]));
      2'b11: return $sformatf("trailer seq %0d count %0d aborted %0d limit %0d low %07h",
                              record[45:38], record[37:30], record[29], record[28], record[27:0]);
      default: return $sformatf("invalid record %012h", record);
    endcase
  endfunction

  // files
  initial begin
    logic [95:0] line;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.519;
    if (!$value$plusargs("adc_period_ns=%f", adc_period)) adc_period = ADC_PERIOD;
    for (int i = 0; i < ADC_DEPTH; i++) adc_memory[i] = '0;
    for (int i = 0; i < CFG_DEPTH; i++) cfg_memory[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_memory[i] = '0;
    $readmemh({"tests/cases/ch_", test_name, "_adc.hex"}, adc_memory);
    $readmemh({"tests/cases/ch_", test_name, "_cfg.hex"}, cfg_memory);
    $readmemh({"tests/cases/ch_", test_name, "_exp.hex"}, expect_memory);

    adc_count = 0;
    while (adc_count < ADC_DEPTH && !adc_memory[adc_count][87]) adc_count++;
    if (adc_count == ADC_DEPTH) finish_fail("stimulus has no end marker");
    adc_count++;

    line = expect_memory[0];
    if (line[50:48] != KIND_INFO) finish_fail("expected records have no information line");
    min_windows = int'(line[15:0]);
    min_aborted = int'(line[23:16]);
    print_loop = line[24];
    print_window = line[25];
    window_count = 0;
    for (int i = 1; i < EXPECT_DEPTH; i++) begin
      line = expect_memory[i];
      if (line[50:48] == KIND_END) break;
      if (line[50:48] >= KIND_MUST && line[50:48] <= KIND_REFUSED) begin
        window_line[window_count] = i;
        window_count++;
      end
    end
    $display("run %s: %0d words, %0d windows expected", test_name, adc_count, window_count);
    loaded = 1'b1;
  end

  // resets fall once so that asynchronous resets act from the first edge
  initial begin
    #0.1;
    adc_rst_n = 1'b0;
    core_rst_n = 1'b0;
  end

  // clocks, started out of phase
  initial begin
    #1.3;
    forever begin
      adc_dclk = 1'b1;
      #(adc_period / 2);
      adc_dclk = 1'b0;
      #(adc_period / 2);
    end
  end

  initial begin
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
      #(core_period / 2);
    end
  end

  // adc words, one per adc_dclk cycle
  initial begin
    logic [95:0] word;
    wait (loaded);
    forever begin
      @(negedge adc_dclk);
      word = adc_memory[adc_index];
      adc_data = word[79:0];
      ts_sync = word[80] && !stimulus_done;
      adc_rst_n = !word[81];
      if (adc_index == adc_count - 1) stimulus_done = 1'b1;
      else adc_index++;
    end
  end

  // core-side controls follow the adc word being sent
  bit request_previous = 1'b0;

  initial begin
    logic [95:0] word;
    wait (loaded);
    forever begin
      @(negedge core_clk);
      word = adc_memory[adc_index];
      core_rst_n = !word[82];
      if (word[83] && !run && cfg_busy) finish_fail("stimulus starts the run during configuration");
      run = word[83];
      rec_ready = !word[84] && (!word[85] || ($urandom % 4 != 0));
      if (word[86] && !request_previous) blocks_requested++;
      request_previous = word[86];
    end
  end

  // configuration blocks
  logic [31:0] last_read;
  bit          last_read_valid = 1'b0;

  always @(negedge core_rst_n) last_read_valid = 1'b0;

  initial begin
    logic [63:0] entry;
    int          index;
    int          block;
    index = 0;
    block = 0;
    wait (loaded);
    wait (adc_index > 8 && core_rst_n && adc_rst_n);
    repeat (8) @(negedge core_clk);
    forever begin
      entry = cfg_memory[index];
      if (entry[55]) break;
      if (block > 0) wait (blocks_requested >= block);
      if (entry[52]) begin
        if (core_rst_n) @(negedge core_rst_n);
        @(posedge core_rst_n);
      end else if (entry[51]) begin
        while (!idle) @(negedge core_clk);
        @(negedge core_clk);
      end else begin
        @(negedge core_clk);
      end
      cfg_busy = 1'b1;
      do begin
        entry = cfg_memory[index];
        index++;
        cfg_addr = entry[41:32];
        cfg_wdata = entry[31:0];
        cfg_write = entry[48];
        cfg_select = 1'b1;
        @(negedge core_clk);
        cfg_select = 1'b0;
        cfg_write = 1'b0;
        repeat (2) @(negedge core_clk);
        if (entry[49] && cfg_rdata !== entry[31:0]) begin
          finish_fail($sformatf("configuration read of 0x%03h gave %08h, expected %08h",
                                entry[41:32], cfg_rdata, entry[31:0]));
        end
        @(negedge core_clk);
        if (entry[49] && cfg_rdata !== entry[31:0]) begin
          finish_fail($sformatf("configuration read data of 0x%03h not held", entry[41:32]));
        end
        if (entry[48] && last_read_valid && cfg_rdata !== last_read) begin
          finish_fail($sformatf("configuration read data changed by a write to 0x%03h",
                                entry[41:32]));
        end
        if (entry[49]) begin
          last_read = entry[31:0];
          last_read_valid = 1'b1;
        end
      end while (!entry[50]);
      cfg_busy = 1'b0;
      block++;
    end
  end

  // record checker
  int  core_cycle = 0;
  int  received = 0;
  int  headers = 0;
  int  trailers = 0;
  int  clusters = 0;
  int  aborted = 0;
  int  next_window = 0;
  int  current_window = -1;
  int  current_line = 0;
  int  window_clusters = 0;
  bit  in_window = 1'b0;
  int  expected_seq = 0;
  int  current_epoch = -1;
  int  skipped_drops = 0;
  int  skipped_vanish = 0;
  int  core_resets = 0;
  int  window_events = 0;
  int  drop_events = 0;
  int  cluster_events = 0;

  int  loop_cycles = 0;
  int  loop_start = 0;
  bit  loop_armed = 1'b0;
  bit  loop_ready = 1'b0;
  int  window_cycles = 0;
  int  window_intervals = 0;
  int  loop_pairs = 0;
  int  previous_trailer_cycle = 0;
  int  previous_trailer_index = 0;
  bit  previous_trailer_valid = 1'b0;
  bit  window_ready = 1'b0;

  bit  in_core_reset = 1'b1;
  bit  idle_previous = 1'b0;
  int  run_cycles = 0;

  function automatic int line_kind(input int line);
    logic [95:0] value;
    value = expect_memory[line];
    return int'(value[50:48]);
  endfunction

  // Origin windows are listed once for each reset synchronizer latency under which they
  // open, and every origin window of a run, opened or refused, must agree on one latency.
  // adc_rst_n changes on a falling adc_dclk edge, so the two-register reset synchronizer
  // releases the ring on exactly the second rising edge and only latency 2 is accepted.
  localparam int ORIGIN_LATENCY = 2;
  int  origin_allowed = 1 << (ORIGIN_LATENCY - 1);
  int  ring_epoch = -1;
  bit  in_ring_reset = 1'b1;

  function automatic int origin_latency(input int k);
    logic [95:0] value;
    value = expect_memory[window_line[k]];
    return value[53] ? int'(value[55:54]) : 0;
  endfunction

  function automatic bit same_origin(input int k, input int other);
    logic [95:0] value;
    logic [95:0] next;
    value = expect_memory[window_line[k]];
    next = expect_memory[window_line[other]];
    return value[53] && next[53] && value[79:64] == next[79:64];
  endfunction

  task automatic limit_origin(input int allowed, input string outcome);
    origin_allowed &= allowed;
    if (origin_allowed == 0) begin
      finish_fail($sformatf("origin window %s fits no allowed reset latency", outcome));
    end
  endtask

  task automatic skip_windows(input int from, input int to);
    int latencies;
    latencies = 0;
    for (int k = from; k < to; k++) begin
      if (origin_latency(k) == 0) begin
        if (line_kind(window_line[k]) == KIND_MAY_VANISH) skipped_vanish++;
        else skipped_drops++;
      end else begin
        latencies |= 1 << (origin_latency(k) - 1);
        if (k + 1 >= window_count || !same_origin(k, k + 1)) begin
          skipped_drops++;
          limit_origin(~latencies, $sformatf("%0d refused", k));
          latencies = 0;
        end
      end
    end
  endtask

  // Acceptance next to a stall and survival across a reset depend on the phase of the
  // two clocks, so such windows are matched by start timestamp and Q, and what is missing
  // is counted against evt_drop and evt_window instead of being expected in place.
  task automatic take_header(input logic [47:0] record);
    logic [95:0] line;
    int          kind;
    int          found;
    found = -1;
    for (int k = next_window; k < window_count; k++) begin
      line = expect_memory[window_line[k]];
      kind = int'(line[50:48]);
      if (kind != KIND_REFUSED && line[37:0] == record[37:0]
          && (!line[53] || int'(line[63:56]) == ring_epoch)) begin
        found = k;
        break;
      end
      if (kind == KIND_MUST) begin
        finish_fail($sformatf("record %0d: expected window %0d (trigger word %0d, %s), got %s",
                              received, k, line[79:64], describe(line[47:0]), describe(record)));
        return;
      end
    end
    if (found < 0) begin
      finish_fail($sformatf("record %0d: %s matches no expected window", received,
                            describe(record)));
      return;
    end
    skip_windows(next_window, found);
    line = expect_memory[window_line[found]];
    if (int'(line[63:56]) != current_epoch) expected_seq = 0;
    current_epoch = int'(line[63:56]);
    if (record[45:38] != expected_seq[7:0]) begin
      finish_fail($sformatf("record %0d: window %0d sequence number %0d, expected %0d",
                            received, found, record[45:38], expected_seq[7:0]));
    end
    expected_seq++;
    next_window = found + 1;
    if (line[53]) begin
      limit_origin(1 << (int'(line[55:54]) - 1), $sformatf("%0d", found));
      while (next_window < window_count && same_origin(found, next_window)) next_window++;
    end
    current_window = found;
    current_line = window_line[found] + 1;
    window_clusters = 0;
    in_window = 1'b1;
    headers++;
  endtask

  task automatic take_cluster(input logic [47:0] record);
    logic [95:0] line;
    logic [95:0] header;
    line = expect_memory[current_line];
    if (line[50:48] != KIND_CLUSTER) begin
      finish_fail($sformatf("record %0d: window %0d, got %s, expected %s", received,
                            current_window, describe(record), describe(line[47:0])));
      return;
    end
    if (line[47:0] != record) begin
      finish_fail($sformatf("record %0d: window %0d cluster %0d, got %s, expected %s", received,
                            current_window, window_clusters, describe(record),
                            describe(line[47:0])));
      return;
    end
    header = expect_memory[window_line[current_window]];
    loop_armed = line[51] && adc_index > int'(header[95:80]) + QUEUED_MARGIN;
    loop_start = core_cycle;
    loop_ready = 1'b1;
    current_line++;
    window_clusters++;
    clusters++;
  endtask

  task automatic take_trailer(input logic [47:0] record);
    logic [95:0] line;
    logic [95:0] header;
    logic [47:0] wanted;
    header = expect_memory[window_line[current_window]];
    line = expect_memory[current_line];
    if (record[29]) begin
      if (header[50:48] != KIND_MAY_VANISH) begin
        finish_fail($sformatf("record %0d: window %0d aborted (%s) but must complete", received,
                              current_window, describe(record)));
        return;
      end
      if (record[37:30] != window_clusters[7:0] || record[45:38] != 8'(expected_seq - 1)
          || record[27:0] != '0) begin
        finish_fail($sformatf("record %0d: aborted trailer %s after %0d clusters", received,
                              describe(record), window_clusters));
        return;
      end
      aborted++;
      previous_trailer_valid = 1'b0;
    end else begin
      if (line[50:48] != KIND_TRAILER) begin
        finish_fail($sformatf("record %0d: window %0d, got %s, expected %s", received,
                              current_window, describe(record), describe(line[47:0])));
        return;
      end
      wanted = line[47:0];
      wanted[45:38] = 8'(expected_seq - 1);
      if (record != wanted) begin
        finish_fail($sformatf("record %0d: window %0d, got %s, expected %s", received,
                              current_window, describe(record), describe(wanted)));
        return;
      end
      if (header[52] && previous_trailer_valid && window_ready
          && previous_trailer_index > int'(header[95:80]) + QUEUED_MARGIN) begin
        window_intervals++;
        if (core_cycle - previous_trailer_cycle > 192) begin
          $display("note: window %0d trailer %0d cycles after the previous one", current_window,
                   core_cycle - previous_trailer_cycle);
        end
        if (core_cycle - previous_trailer_cycle > window_cycles) begin
          window_cycles = core_cycle - previous_trailer_cycle;
        end
      end
      previous_trailer_valid = header[52];
      previous_trailer_cycle = core_cycle;
      previous_trailer_index = adc_index;
      window_ready = 1'b1;
    end
    in_window = 1'b0;
    trailers++;
  endtask

  task automatic take_record(input logic [47:0] record);
    if (loop_armed && loop_ready) loop_pairs++;
    if (loop_armed && loop_ready && core_cycle - loop_start > loop_cycles) begin
      loop_cycles = core_cycle - loop_start;
      if (loop_cycles > 8) begin
        $display("note: record %0d, %s, follows a cluster of its word after %0d cycles", received,
                 describe(record), loop_cycles);
      end
    end
    loop_armed = 1'b0;
    if (!in_window) begin
      if (record[47:46] != 2'b01) begin
        finish_fail($sformatf("record %0d: %s outside a window", received, describe(record)));
      end else begin
        take_header(record);
      end
    end else begin
      case (record[47:46])
        2'b10: take_cluster(record);
        2'b11: take_trailer(record);
        default: finish_fail($sformatf("record %0d: %s inside window %0d", received,
                                       describe(record), current_window));
      endcase
    end
    received++;
  endtask

  task automatic check_pending_windows();
    logic [95:0] line;
    for (int k = next_window; k < window_count; k++) begin
      line = expect_memory[window_line[k]];
      if (line[50:48] == KIND_MUST && int'(line[79:64]) + 4 < adc_index) begin
        finish_fail($sformatf("idle rose before window %0d (trigger word %0d, %s) was sent", k,
                              line[79:64], describe(line[47:0])));
        return;
      end
    end
  endtask

  always @(posedge core_clk) begin
    core_cycle++;
    if (!adc_rst_n || !core_rst_n) begin
      in_ring_reset = 1'b1;
    end else if (in_ring_reset) begin
      in_ring_reset = 1'b0;
      ring_epoch++;
    end
    if (!core_rst_n) begin
      if (rec_valid !== 1'b0 && core_cycle > 2) finish_fail("rec_valid high during core reset");
      if (!in_core_reset && loaded) begin
        core_resets++;
        in_window = 1'b0;
        loop_armed = 1'b0;
        previous_trailer_valid = 1'b0;
      end
      in_core_reset = 1'b1;
      run_cycles = 0;
    end else begin
      if (in_core_reset && rec_valid !== 1'b0) begin
        finish_fail("rec_valid high in the first cycle after core reset");
      end
      in_core_reset = 1'b0;
      if (!rec_ready) begin
        loop_ready = 1'b0;
        window_ready = 1'b0;
      end
      if (rec_valid && rec_ready) take_record(rec_data);
      if (evt_window) window_events++;
      if (evt_drop) drop_events++;
      if (evt_cluster) cluster_events++;
      run_cycles = run && adc_rst_n ? run_cycles + 1 : 0;
      if (idle && run_cycles > RUN_SETTLE_CYCLES * adc_period / ADC_PERIOD) begin
        finish_fail("idle high while running");
      end
      if (idle && rec_valid) finish_fail("idle high with a record waiting");
      if (idle && !idle_previous) begin
        if (in_window) finish_fail($sformatf("idle rose inside window %0d", current_window));
        check_pending_windows();
      end
      idle_previous = idle;
    end
  end

  // end of run
  task automatic final_checks();
    logic [95:0] line;
    int          drops_low;
    int          vanish_left;
    for (int k = next_window; k < window_count; k++) begin
      line = expect_memory[window_line[k]];
      if (int'(line[50:48]) == KIND_MUST) begin
        finish_fail($sformatf("window %0d (trigger word %0d, %s) never sent", k, line[79:64],
                              describe(line[47:0])));
        return;
      end
    end
    skip_windows(next_window, window_count);
    drops_low = skipped_drops;
    vanish_left = skipped_vanish;
    if (in_window) finish_fail($sformatf("window %0d has no trailer", current_window));
    if (drop_events != drops_low) begin
      finish_fail($sformatf("%0d evt_drop pulses, expected %0d", drop_events, drops_low));
    end
    if (window_events < headers || window_events > headers + vanish_left) begin
      finish_fail($sformatf("%0d evt_window pulses for %0d headers", window_events, headers));
    end
    if (core_resets == 0 && cluster_events != clusters) begin
      finish_fail($sformatf("%0d evt_cluster pulses for %0d cluster records", cluster_events,
                            clusters));
    end
    if (core_resets > 0 && (cluster_events < clusters || cluster_events > clusters + 8 * core_resets)) begin
      finish_fail($sformatf("%0d evt_cluster pulses for %0d cluster records", cluster_events,
                            clusters));
    end
    if (headers < min_windows) begin
      finish_fail($sformatf("%0d windows sent, expected at least %0d", headers, min_windows));
    end
    if (aborted < min_aborted) begin
      finish_fail($sformatf("%0d aborted trailers, expected at least %0d", aborted, min_aborted));
    end
  endtask

  initial begin
    int waited;
    wait (loaded);
    wait (stimulus_done);
    waited = 0;
    while (!(idle && !run && !cfg_busy) && waited < IDLE_TIMEOUT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= IDLE_TIMEOUT_CYCLES) finish_fail("idle never rose after the run");
    repeat (20) @(negedge core_clk);
    final_checks();
    if (!failed) begin
      $display("run %s: %0d records, %0d windows, %0d clusters, %0d aborted, %0d dropped",
               test_name, received, headers, clusters, aborted, drop_events);
      if (print_loop) begin
        $display("run %s: loop measured on %0d cluster pairs", test_name, loop_pairs);
        $display("FIGURE loop_cycles %0d", loop_cycles);
        if (loop_cycles > LOOP_BOUND) finish_fail($sformatf("loop of %0d cycles", loop_cycles));
      end
      if (print_window) begin
        $display("run %s: window measured on %0d trailer intervals", test_name, window_intervals);
        $display("FIGURE window_cycles %0d", window_cycles);
        if (window_cycles > WINDOW_BOUND) finish_fail($sformatf("window of %0d cycles", window_cycles));
      end
      if (!failed) $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (loaded);
    #((adc_count + 60000) * adc_period);
    finish_fail("watchdog expired");
  end

endmodule
