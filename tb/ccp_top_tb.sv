`timescale 1ns/1ps

module ccp_top_tb;

  localparam int AdcRowCount = 8192;
  localparam int PlanRowCount = 16384;
  localparam int SpanMax = 1024;
  localparam int ClusterMax = 8192;
  localparam int EventMax = 32;
  localparam int SegmentMax = 8;
  localparam int MarkMax = 64;

  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressControl = 12'h004;
  localparam logic [11:0] AddressStatus = 12'h008;
  localparam logic [11:0] AddressT2dShift = 12'h00C;
  localparam logic [11:0] AddressTemplateChannel = 12'h010;
  localparam logic [11:0] AddressWindows = 12'h020;
  localparam logic [11:0] AddressDropped = 12'h040;
  localparam logic [11:0] AddressClusters = 12'h060;
  localparam logic [11:0] AddressSettings = 12'h100;
  localparam logic [11:0] AddressT2d = 12'h400;
  localparam logic [11:0] AddressTemplate = 12'h800;
  localparam logic [31:0] IdValue = 32'h4343_5003;
  localparam int ReadoutRecords = 64;
  localparam logic [1:0] Okay = 2'b00;
  localparam logic [1:0] Slverr = 2'b10;

  localparam int KindWrite = 8'h01;
  localparam int KindSegment = 8'h02;
  localparam int KindMark = 8'h04;
  localparam int KindSpan = 8'h10;
  localparam int KindCluster = 8'h11;
  localparam int KindEnd = 8'hFF;
  localparam int FlagDrop = 1;
  localparam int FlagOptional = 2;

  localparam int EventTs = 1;
  localparam int EventAdc = 2;
  localparam int EventCore = 3;
  localparam int EventLink = 4;

  localparam int MarkTs0 = 1;
  localparam int MarkTs1 = 2;
  localparam int MarkTs2 = 3;
  localparam int MarkTs3 = 4;
  localparam int MarkTs4 = 5;
  localparam int MarkCore0 = 10;
  localparam int MarkCore1 = 11;
  localparam int MarkCore2 = 12;
  localparam int MarkAdc0 = 20;
  localparam int MarkAdc1 = 21;
  localparam int MarkLink0 = 30;
  localparam int MarkLink1 = 31;
  localparam int MarkStop = 40;
  localparam int MarkSaturatedBegin = 41;
  localparam int MarkSaturatedEnd = 42;
  localparam int MarkStallBegin = 43;
  localparam int MarkStallEnd = 44;
  localparam int MarkBusy = 50;

  localparam int ReadyHigh = 0;
  localparam int ReadyLow = 1;
  localparam int ReadyRandom = 2;
  localparam int ReadyBursts = 3;
  localparam int ReadyCount = 4;

  // clocks and ports
  real core_period = 7.519;
  logic core_clk = 1'b0;
  logic adc_dclk = 1'b0;
  logic link_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic adc_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b0;
  logic [79:0] adc_data [4];
  logic ctl_clk_out;
  logic [11:0] axi_awaddr = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic ts_reset = 1'b0;
  logic [15:0] rdo_data;
  logic rdo_valid;
  logic rdo_ready = 1'b0;
  logic [19:0] scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.9;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // a slower ADC clock lets the channels' readers catch up with the ring's
  // head, so that they read words as soon as they are written
  real adc_period = 8.0;

  initial begin
    void'($value$plusargs("adc_period_ns=%f", adc_period));
    #2.3;
    forever #(adc_period / 2.0) adc_dclk = ~adc_dclk;
  end

  initial begin
    #4.1;
    forever #6.25 link_clk = ~link_clk;
  end

  initial begin
    #1.7;
    forever #20.0 scan_clk = ~scan_clk;
  end

  ccp_top dut (
    .adc_dclk     (adc_dclk),
    .adc_rst_n    (adc_rst_n),
    .adc_data_ch0 (adc_data[0]),
    .adc_data_ch1 (adc_data[1]),
    .adc_data_ch2 (adc_data[2]),
    .adc_data_ch3 (adc_data[3]),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_clk_out  (ctl_clk_out),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .ts_reset     (ts_reset),
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (rdo_ready),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // errors
  string test_name = "workload";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endtask

  int core_cycles = 0;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // case files
  logic [351:0] adc_rows [AdcRowCount];
  logic [63:0] plan_rows [PlanRowCount];
  logic [319:0] quiet_word;
  int segment_length [SegmentMax];
  int segment_first_row [SegmentMax];
  int segment_start_edge [SegmentMax];
  int mark_segment [MarkMax];
  int mark_position [MarkMax];

  int span_count = 0;
  int span_channel [SpanMax];
  int span_segment [SpanMax];
  int span_trigger [SpanMax];
  int span_pretrigger [SpanMax];
  int span_cluster_count [SpanMax];
  bit span_limit [SpanMax];
  int span_flags [SpanMax];
  int span_cluster_first [SpanMax];
  int span_headers [SpanMax];
  int span_clusters_seen [SpanMax];
  int cluster_count = 0;
  int cluster_word [ClusterMax];
  int cluster_lane [ClusterMax];
  int cluster_amplitude [ClusterMax];
  int cluster_phase [ClusterMax];
  int channel_spans [4][$];

  task automatic load_case();
    string adc_file;
    string plan_file;
    string case_name;
    int kind;
    int row;
    // rdo_full reuses the relay_hold stimulus, whose records overfill the readout FIFO
    // while the ring refuses no window
    case_name = test_name == "rdo_full" ? "relay_hold" : test_name;
    adc_file = {"tests/cases/top_", case_name, "_adc.hex"};
    plan_file = {"tests/cases/top_", case_name, "_plan.hex"};
    for (int i = 0; i < AdcRowCount; i++) begin
      adc_rows[i] = '1;
    end
    for (int i = 0; i < PlanRowCount; i++) begin
      plan_rows[i] = '1;
    end
    $readmemh(adc_file, adc_rows);
    $readmemh(plan_file, plan_rows);
    if (adc_rows[0][351:344] != 8'hFE) begin
      fail({"cannot read ", adc_file});
    end
    quiet_word = adc_rows[0][319:0];
    for (int s = 0; s < SegmentMax; s++) begin
      segment_length[s] = 0;
      segment_first_row[s] = -1;
      segment_start_edge[s] = -1;
    end
    for (int m = 0; m < MarkMax; m++) begin
      mark_segment[m] = -1;
      mark_position[m] = 0;
    end
    row = 1;
    while (row < AdcRowCount && adc_rows[row][351:344] != 8'hFF) begin
      if (segment_first_row[adc_rows[row][351:344]] < 0) begin
        segment_first_row[adc_rows[row][351:344]] = row;
      end
      row++;
    end
    if (row >= AdcRowCount) begin
      fail("adc case file has no end row");
    end
    row = 0;
    kind = plan_rows[0][63:56];
    while (row < PlanRowCount && kind != KindEnd) begin
      case (kind)
        KindWrite: begin
        end
        KindSegment: begin
          segment_length[plan_rows[row][55:48]] = int'(plan_rows[row][31:0]);
        end
        KindMark: begin
          mark_segment[plan_rows[row][55:48]] = int'(plan_rows[row][47:40]);
          mark_position[plan_rows[row][55:48]] = int'(plan_rows[row][31:0]);
        end
        KindSpan: begin
          if (span_count >= SpanMax) begin
            $fatal(1, "too many windows in %s", plan_file);
          end
          span_channel[span_count] = int'(plan_rows[row][55:54]);
          span_segment[span_count] = int'(plan_rows[row][53:46]);
          span_trigger[span_count] = int'(plan_rows[row][45:22]);
          span_pretrigger[span_count] = int'(plan_rows[row][21:16]);
          span_cluster_count[span_count] = int'(plan_rows[row][15:7]);
          span_limit[span_count] = plan_rows[row][6];
          span_flags[span_count] = int'(plan_rows[row][5:0]);
          span_cluster_first[span_count] = cluster_count;
          span_headers[span_count] = 0;
          span_clusters_seen[span_count] = 0;
          channel_spans[span_channel[span_count]].push_back(span_count);
          span_count++;
        end
        KindCluster: begin
          if (cluster_count >= ClusterMax) begin
            $fatal(1, "too many clusters in %s", plan_file);
          end
          cluster_word[cluster_count] = int'(plan_rows[row][55:50]);
          cluster_lane[cluster_count] = int'(plan_rows[row][49:47]);
          cluster_amplitude[cluster_count] = int'(plan_rows[row][41:32]);
          cluster_phase[cluster_count] = int'(plan_rows[row][27:24]);
          cluster_count++;
        end
        default: begin
          fail($sformatf("plan row %0d has unknown kind %0h", row, kind));
        end
      endcase
      row++;
      kind = plan_rows[row][63:56];
    end
    if (kind != KindEnd) begin
      fail("plan case file has no end row");
    end
    $display("case %s: %0d spans, %0d clusters", test_name, span_count, cluster_count);
  endtask

  // adc stream
  int adc_edges = 0;
  int stream_segment = -1;
  int stream_position = 0;
  int stream_row = 0;
  bit stream_busy = 1'b0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      adc_data[c] = '0;
    end
    forever begin
      @(posedge adc_dclk);
      adc_edges++;
      #2.0;
      drive_adc_word();
    end
  end

  task automatic drive_adc_word();
    logic [319:0] word;
    word = quiet_word;
    if (stream_busy) begin
      if (stream_position == 0) begin
        segment_start_edge[stream_segment] = adc_edges + 1;
      end
      if (stream_row > 0 && adc_rows[stream_row][351:344] == 8'(stream_segment)
          && int'(adc_rows[stream_row][343:320]) == stream_position) begin
        word = adc_rows[stream_row][319:0];
        stream_row++;
      end
      stream_position++;
      if (stream_position >= segment_length[stream_segment]) begin
        stream_busy = 1'b0;
      end
    end
    for (int c = 0; c < 4; c++) begin
      adc_data[c] = word[80 * c +: 80];
    end
  endtask

  task automatic stream_start(input int segment);
    wait (!stream_busy);
    stream_segment = segment;
    stream_position = 0;
    stream_row = segment_first_row[segment] < 0 ? 0 : segment_first_row[segment];
    stream_busy = 1'b1;
  endtask

  task automatic wait_position(input int segment, input int position);
    wait (stream_segment == segment && (stream_position > position || !stream_busy));
  endtask

  task automatic wait_mark(input int mark);
    if (mark_segment[mark] < 0) begin
      fail($sformatf("mark %0d missing from the case", mark));
    end
    wait_position(mark_segment[mark], mark_position[mark]);
  endtask

  // events
  int event_count = 0;
  int event_kind [EventMax];
  int event_edge [EventMax];
  int event_release_edge [EventMax];
  realtime event_time [EventMax];
  int event_sync [EventMax];
  bit event_calibrated [EventMax];

  function automatic int add_event(input int kind);
    event_kind[event_count] = kind;
    event_edge[event_count] = adc_edges + 1;
    event_release_edge[event_count] = adc_edges + 1;
    event_time[event_count] = $realtime;
    event_sync[event_count] = 0;
    event_calibrated[event_count] = 1'b0;
    event_count++;
    return event_count - 1;
  endfunction

  // readout monitor
  logic [59:0] rx_payload [$];
  realtime rx_time [$];
  realtime rx_offer_time [$];
  int rx_channel [$];
  int rx_list [4][$];
  int link_word_index = 0;
  logic [14:0] link_words [4];
  realtime link_marker_time;
  realtime link_offer_time;
  bit link_reset_seen = 1'b0;
  int partial_records_lost = 0;
  int link_cycles = 0;
  int link_transfers = 0;

  logic [15:0] offered_data;
  bit offered = 1'b0;
  realtime offer_time;

  always @(posedge link_clk) begin
    link_cycles++;
    if (link_rst_n && offered && (rdo_valid !== 1'b1 || rdo_data !== offered_data)) begin
      fail($sformatf("readout word %h withdrawn or changed before it moved", offered_data));
    end
    if (!offered) begin
      offer_time = $realtime;
    end
    offered = link_rst_n && rdo_valid === 1'b1 && !rdo_ready;
    offered_data = rdo_data;
    if (!link_rst_n) begin
      if (rdo_valid !== 1'b0 && core_cycles > 20) begin
        fail("rdo_valid not low during link reset");
      end
      link_reset_seen = 1'b1;
    end else if (rdo_valid === 1'b1 && rdo_ready) begin
      link_transfers++;
      if (ready_budget > 0) begin
        ready_budget--;
      end
      if (link_word_index != 0 && link_reset_seen) begin
        partial_records_lost++;
        link_word_index = 0;
      end
      link_reset_seen = 1'b0;
      if (rdo_data[15]) begin
        if (link_word_index != 0) begin
          fail($sformatf("marker in word %0d of a record", link_word_index));
        end
        link_marker_time = $realtime;
        link_offer_time = offer_time;
        link_words[0] = rdo_data[14:0];
        link_word_index = 1;
      end else if (link_word_index == 0) begin
        fail($sformatf("readout word %h without a record marker", rdo_data));
      end else begin
        link_words[link_word_index] = rdo_data[14:0];
        link_word_index++;
        if (link_word_index == 4) begin
          rx_payload.push_back({link_words[0], link_words[1], link_words[2], link_words[3]});
          rx_time.push_back(link_marker_time);
          rx_offer_time.push_back(link_offer_time);
          rx_channel.push_back(int'(link_words[0][14:13]));
          rx_list[link_words[0][14:13]].push_back(rx_payload.size() - 1);
          link_word_index = 0;
        end
      end
    end
  end

  // rdo_ready patterns
  int ready_mode = ReadyHigh;
  int ready_budget = 0;
  int ready_percent = 50;
  int ready_run = 0;

  initial begin
    forever begin
      @(posedge link_clk);
      #1.0;
      case (ready_mode)
        ReadyHigh: rdo_ready = 1'b1;
        ReadyLow: rdo_ready = 1'b0;
        ReadyRandom: rdo_ready = $urandom_range(99) < ready_percent;
        ReadyCount: rdo_ready = ready_budget > 0;
        default: begin
          if (ready_run == 0) begin
            rdo_ready = ~rdo_ready;
            ready_run = rdo_ready ? $urandom_range(60, 1) : $urandom_range(90, 1);
          end
          ready_run--;
        end
      endcase
    end
  end

  // wait until a record is partly sent; checked between edges to stay clear of the monitor
  task automatic wait_mid_record(input int words, input bit stop_ready = 1'b0);
    do begin
      @(negedge link_clk);
    end while (link_word_index != words);
    if (stop_ready) begin
      ready_mode = ReadyLow;
      rdo_ready = 1'b0;
    end
  endtask

  // ports behind a reset accept nothing; ctl_clk stops in reset, so the power-on values are not judged
  bit reset_checks = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && reset_checks) begin
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1) begin
        fail("AXI ready high during core reset");
      end
    end
  end

  // every phase of ctl_clk_out lasts a core_clk period, in every run and through every reset.
  // Phases are timed between edges from a known level, and 2 ps allow for the rounding of
  // core_clk's half periods to the time precision. Judging starts once core_rst_n has been
  // low for three core_clk edges, from which the divider is low: before that a gate-level run
  // starts from random register values, and its first level comes at time zero.
  realtime ctl_edge_time = 0.0;
  bit ctl_level_known = 1'b0;
  bit ctl_judged = 1'b0;
  int ctl_reset_edges = 0;
  int ctl_rises = 0;

  always @(posedge core_clk) begin
    if (!ctl_judged && core_rst_n === 1'b0) begin
      ctl_reset_edges++;
      if (ctl_reset_edges == 3) begin
        #0.1;
        if (ctl_clk_out !== 1'b0) begin
          fail("ctl_clk_out not low on the third core_clk edge with core_rst_n asserted");
        end
        ctl_judged = 1'b1;
        ctl_level_known = 1'b0;
      end
    end
  end

  always @(ctl_clk_out) begin
    if (ctl_clk_out === 1'b0 || ctl_clk_out === 1'b1) begin
      if (ctl_judged && ctl_level_known && $realtime - ctl_edge_time < core_period - 0.002) begin
        fail($sformatf("ctl_clk_out %s for %0.3f ns, shorter than a core_clk period",
                       ctl_clk_out ? "low" : "high", $realtime - ctl_edge_time));
      end
      if (ctl_clk_out) begin
        ctl_rises++;
      end
      ctl_edge_time = $realtime;
      ctl_level_known = 1'b1;
    end else begin
      ctl_level_known = 1'b0;
    end
  end

  // axi master: one process per direction, so that a write and a read can start on one edge
  bit write_request = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_delay;
  logic [1:0] write_response;
  bit read_request = 1'b0;
  bit read_at_once;
  logic [11:0] read_address;
  int read_delay;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit write_check = 1'b0;
  bit write_waiting = 1'b0;
  bit read_waiting = 1'b0;
  logic [1:0] write_expected;
  string write_what;
  bit read_check = 1'b0;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [1:0] read_expected_response;
  string read_what;

  initial begin
    forever begin
      bit address_done;
      bit data_done;
      logic [1:0] held;
      wait (write_request);
      address_done = 1'b0;
      data_done = 1'b0;
      @(posedge ctl_clk_out);
      #1.0;
      axi_awaddr = write_address;
      axi_awvalid = 1'b1;
      axi_wdata = write_data;
      axi_wstrb = write_strobe;
      axi_wvalid = 1'b1;
      while (!(address_done && data_done)) begin
        @(posedge ctl_clk_out);
        if (axi_awvalid && axi_awready === 1'b1) begin
          address_done = 1'b1;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          data_done = 1'b1;
        end
        #1.0;
        if (address_done) begin
          axi_awvalid = 1'b0;
        end
        if (data_done) begin
          axi_wvalid = 1'b0;
        end
      end
      write_waiting = 1'b1;
      held = 2'bxx;
      if (write_delay > 0) begin
        repeat (write_delay) @(posedge ctl_clk_out);
        if (axi_bvalid !== 1'b1) begin
          fail("bvalid not held while bready low");
        end
        held = axi_bresp;
        #1.0;
      end
      axi_bready = 1'b1;
      do begin
        @(posedge ctl_clk_out);
      end while (axi_bvalid !== 1'b1);
      if (write_delay > 0 && axi_bresp !== held) begin
        fail("bresp changed while bready low");
      end
      write_response = axi_bresp;
      if (write_check) begin
        if (write_response !== write_expected) begin
          fail($sformatf("%s: write %03h got bresp %b, expected %b", write_what, write_address,
                         write_response, write_expected));
        end
        if (write_response === Okay) begin
          note_write(write_address, write_data);
        end
      end
      #1.0;
      write_waiting = 1'b0;
      axi_bready = 1'b0;
      write_request = 1'b0;
    end
  end

  initial begin
    forever begin
      logic [31:0] held;
      wait (read_request);
      if (!read_at_once) begin
        @(posedge ctl_clk_out);
        #1.0;
      end
      axi_araddr = read_address;
      axi_arvalid = 1'b1;
      do begin
        @(posedge ctl_clk_out);
      end while (axi_arready !== 1'b1);
      read_waiting = 1'b1;
      #1.0;
      axi_arvalid = 1'b0;
      held = 'x;
      if (read_delay > 0) begin
        repeat (read_delay) @(posedge ctl_clk_out);
        if (axi_rvalid !== 1'b1) begin
          fail("rvalid not held while rready low");
        end
        held = axi_rdata;
        #1.0;
      end
      axi_rready = 1'b1;
      do begin
        @(posedge ctl_clk_out);
      end while (axi_rvalid !== 1'b1);
      if (read_delay > 0 && axi_rdata !== held) begin
        fail("rdata changed while rready low");
      end
      read_data = axi_rdata;
      read_response = axi_rresp;
      if (read_check) begin
        if (read_response !== read_expected_response) begin
          fail($sformatf("%s: read %03h got rresp %b, expected %b", read_what, read_address,
                         read_response, read_expected_response));
        end else if ((read_data & read_mask) !== (read_expected & read_mask)) begin
          fail($sformatf("%s: read %03h got %h, expected %h (mask %h)", read_what, read_address,
                         read_data, read_expected, read_mask));
        end
      end
      #1.0;
      read_waiting = 1'b0;
      axi_rready = 1'b0;
      read_request = 1'b0;
    end
  end

  always @(posedge ctl_clk_out) begin
    if (reset_checks && axi_bvalid === 1'b1 && !write_waiting) begin
      fail("bvalid without a write in progress");
    end
    if (reset_checks && axi_rvalid === 1'b1 && !read_waiting) begin
      fail("rvalid without a read in progress");
    end
  end

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           input int response_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_delay = response_delay;
    write_check = 1'b0;
    write_request = 1'b1;
    wait (!write_request);
    response = write_response;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, input int response_delay = 0,
                          input bit at_once = 1'b0);
    read_address = address;
    read_delay = response_delay;
    read_at_once = at_once;
    read_check = 1'b0;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    response = read_response;
  endtask

  // register copies kept by the bench
  logic [15:0] t2d_table [256];
  bit t2d_known [256];
  int t2d_shift = 0;
  int template_channel = 0;
  logic [31:0] template_copy [4][512];
  bit template_known [4][512];
  int setting_copy [4][5];

  function automatic logic [31:0] setting_mask(input int index);
    case (index)
      0: return 32'h3FF;
      1: return 32'h3FF;
      2: return 32'h3F;
      3: return 32'hFFF;
      default: return 32'h1;
    endcase
  endfunction

  function automatic logic [11:0] setting_address(input int channel, input int index);
    return AddressSettings + 12'(64 * channel + 4 * index);
  endfunction

  // an accepted write as the bench sees it
  function automatic void note_write(input logic [11:0] address, input logic [31:0] data);
    if (address == AddressT2dShift) begin
      t2d_shift = int'(data[3:0]);
    end else if (address == AddressTemplateChannel) begin
      template_channel = int'(data[1:0]);
    end else if (address >= AddressSettings && address < AddressSettings + 12'h100) begin
      int channel;
      int index;
      channel = int'((address - AddressSettings) >> 6);
      index = int'(((address - AddressSettings) & 12'h3F) >> 2);
      if (index < 5) begin
        setting_copy[channel][index] = int'(data & setting_mask(index));
        if (index == 2 && setting_copy[channel][index] > 32) begin
          setting_copy[channel][index] = 32;
        end
      end
    end else if (address >= AddressT2d && address < AddressTemplate) begin
      t2d_table[address[9:2]] = data[15:0];
      t2d_known[address[9:2]] = 1'b1;
    end else if (address >= AddressTemplate) begin
      template_copy[template_channel][address[10:2]] = data;
      template_known[template_channel][address[10:2]] = 1'b1;
    end
  endfunction

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input logic [1:0] expected, input string what);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = 4'b1111;
    write_delay = 0;
    write_check = 1'b1;
    write_expected = expected;
    write_what = what;
    write_request = 1'b1;
    wait (!write_request);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask, input logic [1:0] expected_response,
                             input string what);
    wait (!read_request);
    read_address = address;
    read_delay = 0;
    read_at_once = 1'b0;
    read_check = 1'b1;
    read_expected = expected;
    read_mask = mask;
    read_expected_response = expected_response;
    read_what = what;
    read_request = 1'b1;
    wait (!read_request);
  endtask

  task automatic reset_copies();
    t2d_shift = 0;
    template_channel = 0;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 5; r++) begin
        setting_copy[c][r] = 0;
      end
    end
  endtask

  task automatic configure(input int group);
    int row;
    row = 0;
    while (row < PlanRowCount && plan_rows[row][63:56] != KindEnd) begin
      if (plan_rows[row][63:56] == KindWrite && int'(plan_rows[row][55:48]) == group) begin
        write_expect(plan_rows[row][43:32], plan_rows[row][31:0], Okay, "configuration");
      end
      row++;
    end
  endtask

  task automatic set_run(input bit run);
    write_expect(AddressControl, {31'd0, run}, Okay, "run bit");
  endtask

  task automatic wait_idle(input int limit_us, output realtime idle_time, output int idle_records);
    logic [31:0] data;
    logic [1:0] response;
    realtime deadline;
    deadline = $realtime + 1000.0 * limit_us;
    data = '0;
    while (data[0] !== 1'b1 && $realtime < deadline) begin
      axi_read(AddressStatus, data, response);
      idle_records = rx_payload.size();
    end
    idle_time = $realtime;
    if (data[0] !== 1'b1) begin
      fail("STATUS.idle did not rise");
    end
    if (data[11:8] !== 4'hF || data[1] !== 1'b0) begin
      fail($sformatf("STATUS %h with idle set", data));
    end
  endtask

  task automatic stop_and_drain(input realtime settle);
    realtime idle_time;
    int idle_records;
    set_run(1'b0);
    wait_idle(400, idle_time, idle_records);
    #(settle);
    if (rx_payload.size() > idle_records + 1) begin
      fail($sformatf("%0d records left the port after STATUS.idle rose",
                     rx_payload.size() - idle_records));
    end
  endtask

  // timestamp reset request, rising between adc_dclk edges edge - 1 and edge
  task automatic pulse_ts_reset(input int mark);
    int target;
    wait_position(mark_segment[mark], mark_position[mark] - 1);
    target = segment_start_edge[mark_segment[mark]] + mark_position[mark] - 1;
    do begin
      @(posedge core_clk);
    end while (adc_edges < target);
    if (adc_edges != target) begin
      fail("ts_reset pulse missed its adc_dclk cycle");
    end
    ts_reset <= 1'b1;
    void'(add_event(EventTs));
    repeat (4) @(posedge core_clk);
    ts_reset <= 1'b0;
    repeat (12) @(posedge core_clk);
  endtask

  task automatic check_reset_registers(input string what);
    read_expect(AddressId, IdValue, '1, Okay, what);
    read_expect(AddressControl, 32'd0, 32'h1, Okay, what);
    read_expect(AddressT2dShift, 32'd0, 32'hF, Okay, what);
    read_expect(AddressTemplateChannel, 32'd0, 32'h3, Okay, what);
    for (int c = 0; c < 4; c++) begin
      read_expect(AddressWindows + 12'(4 * c), 32'd0, '1, Okay, what);
      read_expect(AddressDropped + 12'(4 * c), 32'd0, '1, Okay, what);
      read_expect(AddressClusters + 12'(4 * c), 32'd0, '1, Okay, what);
      for (int r = 0; r < 5; r++) begin
        read_expect(setting_address(c, r), 32'd0, '1, Okay, what);
      end
    end
    reset_copies();
  endtask

  // core_rst_n alone, with a read presented while it is low
  task automatic pulse_core_reset(input int hold_cycles, input logic [11:0] first_address = AddressId,
                                  input logic [31:0] first_expected = IdValue,
                                  input logic [31:0] first_mask = '1);
    bit done;
    logic [31:0] data;
    logic [1:0] response;
    int number;
    core_rst_n = 1'b0;
    number = add_event(EventCore);
    repeat (hold_cycles) @(posedge core_clk);
    #1.0;
    done = 1'b0;
    fork
      begin
        axi_read(first_address, data, response, 0, 1'b1);
        if (response !== Okay || (data & first_mask) !== (first_expected & first_mask)) begin
          fail($sformatf("first read of %03h after core reset got %h, %b, expected %h (mask %h)",
                         first_address, data, response, first_expected, first_mask));
        end
        done = 1'b1;
      end
    join_none
    repeat (3) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    event_release_edge[number] = adc_edges + 1;
    wait (done);
  endtask

  task automatic pulse_adc_reset(input int words, input logic [11:0] first_address = AddressId,
                                 input logic [31:0] first_expected = IdValue,
                                 input logic [31:0] first_mask = '1);
    logic [31:0] data;
    logic [1:0] response;
    int number;
    #1.0;
    adc_rst_n = 1'b0;
    number = add_event(EventAdc);
    repeat (words) @(posedge adc_dclk);
    #3.0;
    adc_rst_n = 1'b1;
    event_release_edge[number] = adc_edges + 1;
    axi_read(first_address, data, response);
    if (response !== Okay || (data & first_mask) !== (first_expected & first_mask)) begin
      fail($sformatf("first read of %03h after adc reset got %h, %b, expected %h (mask %h)",
                     first_address, data, response, first_expected, first_mask));
    end
  endtask

  task automatic pulse_link_reset(input int cycles);
    logic [31:0] data;
    logic [1:0] response;
    int number;
    #1.0;
    link_rst_n = 1'b0;
    number = add_event(EventLink);
    repeat (cycles) @(posedge link_clk);
    #2.0;
    link_rst_n = 1'b1;
    event_release_edge[number] = adc_edges + 1;
    axi_read(AddressId, data, response);
    if (response !== Okay || data !== IdValue) begin
      fail($sformatf("first read after link reset got %h, %b", data, response));
    end
  endtask

  bit powered = 1'b0;

  task automatic reset_all();
    // the first call leaves adc_rst_n and core_rst_n released for a few ctl_clk cycles, so that every
    // reset synchronizer falls when they are asserted. In simulation an asynchronous reset acts only
    // on its falling edge: a synchronizer that powers up at 0 gives none, and registers behind a
    // closed clock gate would keep their random power-on values in the gate-level runs.
    if (!powered) begin
      #60.0;
      powered = 1'b1;
    end
    adc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    for (int i = 0; i < 256; i++) begin
      t2d_known[i] = 1'b0;
      t2d_table[i] = '0;
      table_used[i] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 512; i++) begin
        template_known[c][i] = 1'b0;
        template_copy[c][i] = '0;
      end
    end
    reset_copies();
    ready_mode = ReadyHigh;
    #100.0;
    adc_rst_n = 1'b1;
    #13.0;
    link_rst_n = 1'b1;
    #17.0;
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk);
    reset_checks = 1'b1;
  endtask

  // timestamps from calibrated epochs
  function automatic bit epoch_of(input int when, output int sync);
    bit found;
    found = 1'b0;
    sync = 0;
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] == EventTs || event_kind[e] == EventAdc) && event_calibrated[e]
          && event_sync[e] <= when) begin
        found = 1'b1;
        sync = event_sync[e];
      end
    end
    return found;
  endfunction

  function automatic int span_trigger_edge(input int j);
    return segment_start_edge[span_segment[j]] + span_trigger[j];
  endfunction

  function automatic int span_start_edge(input int j);
    return span_trigger_edge(j) - span_pretrigger[j];
  endfunction

  function automatic int window_start_ts(input int j);
    int sync;
    if (!epoch_of(span_trigger_edge(j), sync)) begin
      return 32'h7FFF_FFFF;
    end
    return span_trigger_edge(j) - sync - span_pretrigger[j];
  endfunction

  function automatic int word_time(input int j, input int k);
    int first;
    int flagged;
    first = span_start_edge(j);
    flagged = -1;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] == EventTs && event_calibrated[e] && event_sync[e] >= first
          && event_sync[e] <= first + k) begin
        flagged = event_sync[e] - first;
      end
    end
    if (flagged >= 0) begin
      return k - flagged;
    end
    return window_start_ts(j) + k;
  endfunction

  function automatic logic [15:0] drift_of(input int time_value);
    int index;
    index = drift_index(time_value);
    return t2d_table[index];
  endfunction

  function automatic int drift_index(input int time_value);
    if (time_value < 0) begin
      return 0;
    end
    return (time_value >>> t2d_shift) > 255 ? 255 : time_value >>> t2d_shift;
  endfunction

  function automatic logic [59:0] expected_payload(input int j, input int item);
    logic [1:0] channel;
    channel = 2'(span_channel[j]);
    if (item == -1) begin
      return {channel, 2'b01, 8'd0, 6'(span_pretrigger[j]), 32'(window_start_ts(j)), 10'd0};
    end
    if (item == -2) begin
      int count;
      count = span_cluster_count[j] > 255 ? 255 : span_cluster_count[j];
      return {channel, 2'b11, 8'd0, 8'(count), 1'b0, span_limit[j], 28'd0, 10'd0};
    end
    begin
      int index;
      int time_value;
      index = span_cluster_first[j] + item;
      time_value = 8 * word_time(j, cluster_word[index]) + cluster_lane[index];
      return {channel, 2'b10, 10'(cluster_amplitude[index]), 4'(cluster_phase[index]),
              time_value[25:0], drift_of(time_value)};
    end
  endfunction

  function automatic bit payload_matches(input logic [59:0] got, input int j, input int item);
    logic [59:0] want;
    logic [59:0] mask;
    want = expected_payload(j, item);
    mask = '1;
    if (item < 0) begin
      mask[55:48] = 8'd0;
    end
    return (got & mask) == (want & mask);
  endfunction

  // run properties used by the checks
  bit allow_drops = 1'b0;
  bit link_loss = 1'b0;
  bit adc_loss = 1'b0;
  int aborted_trailers = 0;
  int negative_times = 0;
  int clipped_times = 0;
  bit table_used [256];

  // the link side sees a core reset a few link_clk cycles late, so one more record may start
  int stale_grace_ns = 80;

  function automatic bit lost_by_reset(input int j, input realtime arrival, input bit ring_only);
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] == EventCore || event_kind[e] == EventAdc
           || (!ring_only && event_kind[e] == EventLink))
          && event_time[e] < arrival && span_start_edge(j) <= event_edge[e]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ring_reset_between(input int first, input int second);
    int low;
    low = first < 0 ? -1000000 : span_start_edge(first);
    for (int e = 0; e < event_count; e++) begin
      if ((event_kind[e] == EventCore || event_kind[e] == EventAdc)
          && event_edge[e] > low && event_edge[e] < span_start_edge(second)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a header belongs to a window if the clusters after it have the window's amplitudes and phases
  function automatic bit header_fits(input int c, input int n, input int j);
    logic [59:0] got;
    int checked;
    got = rx_payload[rx_list[c][n]];
    if (span_pretrigger[j] != int'(got[47:42]) || span_cluster_count[j] == 0) begin
      return 1'b0;
    end
    checked = 0;
    for (int i = 0; i < span_cluster_count[j] && i < 4; i++) begin
      logic [59:0] next;
      int index;
      if (n + 1 + i >= rx_list[c].size()) begin
        return 1'b0;
      end
      next = rx_payload[rx_list[c][n + 1 + i]];
      index = span_cluster_first[j] + i;
      if (next[57:56] != 2'b10 || int'(next[55:46]) != cluster_amplitude[index]
          || int'(next[45:42]) != cluster_phase[index]) begin
        return 1'b0;
      end
      checked++;
    end
    return checked > 0;
  endfunction

  // ts_sync and the timestamp restart after adc_rst_n land on an edge that the bench cannot
  // predict, so each epoch is calibrated from headers of windows wholly after it
  task automatic calibrate();
    for (int e = 0; e < event_count; e++) begin
      int low;
      int high;
      int next;
      int votes;
      int value;
      int tally [13];
      if (event_kind[e] != EventTs && event_kind[e] != EventAdc) begin
        continue;
      end
      if (event_kind[e] == EventTs) begin
        low = event_edge[e] - 2;
        high = event_edge[e] + 10;
      end else begin
        low = event_release_edge[e] - 4;
        high = event_release_edge[e] + 8;
      end
      next = 32'h7FFF_FFFF;
      for (int f = e + 1; f < event_count; f++) begin
        if ((event_kind[f] == EventTs || event_kind[f] == EventAdc) && next == 32'h7FFF_FFFF) begin
          next = event_kind[f] == EventTs ? event_edge[f] - 2 : event_edge[f];
        end
      end
      votes = 0;
      value = 0;
      for (int v = 0; v < 13; v++) begin
        tally[v] = 0;
      end
      for (int c = 0; c < 4; c++) begin
        foreach (rx_list[c][n]) begin
          logic [59:0] got;
          int start;
          got = rx_payload[rx_list[c][n]];
          if (got[57:56] != 2'b01) begin
            continue;
          end
          start = int'({got[41:16], got[15:10]});
          foreach (channel_spans[c][i]) begin
            int j;
            int sync;
            j = channel_spans[c][i];
            if (span_segment[j] < 0 || segment_start_edge[span_segment[j]] < 0) begin
              continue;
            end
            if (span_start_edge(j) <= high || span_trigger_edge(j) >= next || !header_fits(c, n, j)) begin
              continue;
            end
            sync = span_trigger_edge(j) - span_pretrigger[j] - start;
            if (sync >= low && sync <= high) begin
              tally[sync - low]++;
              votes++;
            end
          end
        end
      end
      // the most frequent value wins and the record comparison reports any header against it
      for (int v = 0; v < 13; v++) begin
        if (tally[v] > tally[value]) begin
          value = v;
        end
      end
      value += low;
      if (votes > 0) begin
        event_sync[e] = value;
        event_calibrated[e] = 1'b1;
        if (event_kind[e] == EventTs) begin
          $display("ts_reset %0d: ts_sync on adc_dclk edge %0d after the rise (%0d of %0d headers)", e,
                   value - event_edge[e] + 1, tally[value - low], votes);
          if (value < event_edge[e] + 2 || value > event_edge[e] + 4) begin
            fail($sformatf("ts_sync %0d adc_dclk edges after the ts_reset rise, expected 3 to 5",
                           value - event_edge[e] + 1));
          end
        end else begin
          $display("adc reset %0d: timestamp zero %0d edges after the release", e,
                   value - event_release_edge[e]);
        end
      end
    end
  endtask

  function automatic bit skip_allowed(input int c, input int from, input int to,
                                      ref int flat_span [$], ref int flat_item [$],
                                      input int open_span, input realtime arrival);
    int q;
    q = from;
    while (q < to) begin
      int j;
      bit whole;
      int last;
      j = flat_span[q];
      last = q;
      while (last + 1 < to && flat_span[last + 1] == j) begin
        last++;
      end
      whole = flat_item[q] == -1 && flat_item[last] == -2 && j != open_span;
      if (!lost_by_reset(j, arrival, 1'b0)) begin
        if (!whole) begin
          return 1'b0;
        end
        if ((span_flags[j] & (FlagDrop | FlagOptional)) == 0 && !allow_drops) begin
          return 1'b0;
        end
      end
      q = last + 1;
    end
    return 1'b1;
  endfunction

  function automatic int windows_between(input int c, input int first, input int second);
    int count;
    bit counting;
    count = 0;
    counting = first < 0;
    foreach (channel_spans[c][i]) begin
      int j;
      j = channel_spans[c][i];
      if (j == second) begin
        break;
      end
      if (counting && (span_flags[j] & FlagDrop) == 0) begin
        count++;
      end
      if (j == first) begin
        counting = 1'b1;
      end
    end
    return count;
  endfunction

  // The cycle at which a reset or a stall meets the record stream cannot be predicted, so the
  // comparison keeps each channel in model order and allows only what a reset explains: whole
  // windows it caught may be missing, an open window may end in an aborted trailer, and no record
  // older than a core reset may be offered after it. Counters and framing are checked exactly.
  task automatic match_channel(input int c);
    int flat_span [$];
    int flat_item [$];
    int cursor;
    int open_span;
    int open_clusters;
    int open_seq;
    int seq_next;
    int last_header;
    cursor = 0;
    open_span = -1;
    open_clusters = 0;
    open_seq = 0;
    seq_next = 0;
    last_header = -1;
    foreach (channel_spans[c][i]) begin
      int j;
      j = channel_spans[c][i];
      flat_span.push_back(j);
      flat_item.push_back(-1);
      for (int k = 0; k < span_cluster_count[j]; k++) begin
        flat_span.push_back(j);
        flat_item.push_back(k);
      end
      flat_span.push_back(j);
      flat_item.push_back(-2);
    end
    foreach (rx_list[c][n]) begin
      logic [59:0] got;
      realtime arrival;
      realtime offer;
      int found;
      int j;
      int item;
      got = rx_payload[rx_list[c][n]];
      arrival = rx_time[rx_list[c][n]];
      offer = rx_offer_time[rx_list[c][n]];
      if (got[57:56] == 2'b00) begin
        fail($sformatf("channel %0d record %0d has type 0: %h", c, n, got));
        continue;
      end
      if (got[57:56] == 2'b11 && got[39]) begin
        if (open_span < 0) begin
          fail($sformatf("channel %0d record %0d: aborted trailer outside a window", c, n));
        end else begin
          if (!lost_by_reset(open_span, arrival, 1'b1)) begin
            fail($sformatf("channel %0d record %0d: aborted trailer without a ring reset", c, n));
          end
          if (int'(got[55:48]) != open_seq
              || int'(got[47:40]) != (open_clusters > 255 ? 255 : open_clusters)
              || got[37:10] != 0) begin
            fail($sformatf("channel %0d record %0d: aborted trailer %h after %0d clusters of window %0d",
                           c, n, got, open_clusters, open_seq));
          end
          aborted_trailers++;
          while (cursor < flat_span.size() && flat_span[cursor] == open_span) begin
            cursor++;
          end
          open_span = -1;
        end
        continue;
      end
      found = -1;
      for (int q = cursor; q < flat_span.size(); q++) begin
        if (payload_matches(got, flat_span[q], flat_item[q])) begin
          found = q;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("channel %0d record %0d (%0.1f ns) unexpected: %h, next expected %h", c, n,
                       arrival, got,
                       cursor < flat_span.size() ? expected_payload(flat_span[cursor], flat_item[cursor]) : 60'd0));
        continue;
      end
      if (found > cursor && !skip_allowed(c, cursor, found, flat_span, flat_item, open_span, arrival)) begin
        fail($sformatf("channel %0d record %0d (%0.1f ns): %0d records missing before %h, first %h",
                       c, n, arrival, found - cursor, got,
                       expected_payload(flat_span[cursor], flat_item[cursor])));
      end
      j = flat_span[found];
      item = flat_item[found];
      if ((span_flags[j] & FlagDrop) != 0) begin
        fail($sformatf("channel %0d: records from a window that must be refused (trigger %0d)", c,
                       span_trigger[j]));
      end
      for (int e = 0; e < event_count; e++) begin
        if (event_kind[e] == EventCore && offer > event_time[e] + stale_grace_ns
            && span_start_edge(j) <= event_edge[e]) begin
          fail($sformatf("channel %0d record %0d: stale record after core reset %0d", c, n, e));
        end
      end
      if (item == -1 || open_span != j) begin
        int expected;
        if (ring_reset_between(last_header, j)) begin
          expected = 0;
        end else if (link_loss) begin
          expected = (seq_next + windows_between(c, last_header, j)) & 255;
        end else begin
          expected = seq_next & 255;
        end
        if (item == -1) begin
          open_seq = int'(got[55:48]);
          if (open_seq != expected) begin
            fail($sformatf("channel %0d record %0d: window sequence %0d, expected %0d", c, n,
                           open_seq, expected));
          end
          span_headers[j]++;
        end else begin
          open_seq = expected;
        end
        seq_next = open_seq + 1;
        last_header = j;
        open_span = j;
        open_clusters = item >= 0 ? item : 0;
      end
      if (item >= 0) begin
        int index;
        int time_value;
        time_value = 8 * word_time(j, cluster_word[span_cluster_first[j] + item])
                     + cluster_lane[span_cluster_first[j] + item];
        index = drift_index(time_value);
        negative_times += time_value < 0 ? 1 : 0;
        clipped_times += (time_value >>> t2d_shift) > 255 ? 1 : 0;
        table_used[index] = 1'b1;
        if (!t2d_known[index]) begin
          fail($sformatf("table entry %0d used but never written", index));
        end
        open_clusters++;
        span_clusters_seen[j]++;
      end
      if (item == -2) begin
        if (int'(got[55:48]) != open_seq) begin
          fail($sformatf("channel %0d record %0d: trailer sequence %0d, header %0d", c, n,
                         got[55:48], open_seq));
        end
        open_span = -1;
      end
      cursor = found + 1;
    end
    if (cursor < flat_span.size()
        && !skip_allowed(c, cursor, flat_span.size(), flat_span, flat_item, open_span, $realtime)) begin
      fail($sformatf("channel %0d: %0d expected records never arrived, first %h (trigger edge %0d)",
                     c, flat_span.size() - cursor, expected_payload(flat_span[cursor], flat_item[cursor]),
                     span_trigger_edge(flat_span[cursor])));
    end
  endtask

  task automatic check_counters();
    int last_core;
    last_core = -1000000;
    for (int e = 0; e < event_count; e++) begin
      if (event_kind[e] == EventCore) begin
        last_core = event_edge[e];
      end
    end
    for (int c = 0; c < 4; c++) begin
      logic [31:0] windows;
      logic [31:0] dropped;
      logic [31:0] clusters;
      logic [1:0] response;
      int required;
      int optional;
      int forced;
      int headers;
      int seen;
      int produced;
      required = 0;
      optional = 0;
      forced = 0;
      headers = 0;
      seen = 0;
      produced = 0;
      foreach (channel_spans[c][i]) begin
        int j;
        j = channel_spans[c][i];
        if (span_trigger_edge(j) <= last_core) begin
          continue;
        end
        if ((span_flags[j] & FlagOptional) != 0) begin
          optional++;
        end else begin
          required++;
        end
        if ((span_flags[j] & FlagDrop) != 0) begin
          forced++;
        end else if ((span_flags[j] & FlagOptional) == 0) begin
          produced += span_cluster_count[j];
        end
        headers += span_headers[j] > 0 || span_clusters_seen[j] > 0 ? 1 : 0;
        seen += span_clusters_seen[j];
      end
      axi_read(AddressWindows + 12'(4 * c), windows, response);
      axi_read(AddressDropped + 12'(4 * c), dropped, response);
      axi_read(AddressClusters + 12'(4 * c), clusters, response);
      $display("channel %0d: WINDOWS %0d DROPPED %0d CLUSTERS %0d, %0d windows and %0d clusters received, %0d spans",
               c, windows, dropped, clusters, headers, seen, required + optional);
      if (int'(windows) + int'(dropped) < required || int'(windows) + int'(dropped) > required + optional) begin
        fail($sformatf("channel %0d: WINDOWS + DROPPED = %0d, expected %0d to %0d", c,
                       windows + dropped, required, required + optional));
      end
      if (int'(dropped) < forced || (!allow_drops && int'(dropped) != forced)) begin
        fail($sformatf("channel %0d: DROPPED %0d, expected %0d", c, dropped, forced));
      end
      if (int'(windows) < headers || (!adc_loss && !link_loss && int'(windows) != headers)
          || (link_loss && int'(windows) != required - forced)) begin
        fail($sformatf("channel %0d: WINDOWS %0d, %0d windows received", c, windows, headers));
      end
      if (link_loss) begin
        if (int'(clusters) != produced) begin
          fail($sformatf("channel %0d: CLUSTERS %0d, expected %0d", c, clusters, produced));
        end
      end else if (int'(clusters) != seen) begin
        fail($sformatf("channel %0d: CLUSTERS %0d, %0d cluster records received", c, clusters, seen));
      end
    end
  endtask

  task automatic check_records();
    int total;
    calibrate();
    for (int c = 0; c < 4; c++) begin
      match_channel(c);
    end
    total = 0;
    for (int c = 0; c < 4; c++) begin
      total += rx_list[c].size();
    end
    $display("%0d records received (%0d, %0d, %0d, %0d by channel), %0d aborted trailers, %0d partial records cut by link reset",
             total, rx_list[0].size(), rx_list[1].size(), rx_list[2].size(), rx_list[3].size(),
             aborted_trailers, partial_records_lost);
    total = 0;
    for (int i = 0; i < 256; i++) begin
      total += table_used[i] ? 1 : 0;
    end
    $display("drift: %0d table entries used, %0d negative and %0d clipped cluster times", total,
             negative_times, clipped_times);
    if (link_word_index != 0) begin
      fail($sformatf("readout ended inside a record (%0d words)", link_word_index));
    end
  endtask

  // strict rotation of grants while every channel is backlogged
  task automatic check_rotation(input int first, input int count);
    int strict;
    strict = 0;
    for (int i = first + 1; i < first + count && i < rx_channel.size(); i++) begin
      if (rx_channel[i] == (rx_channel[i - 1] + 1) % 4) begin
        strict++;
      end else begin
        fail($sformatf("record %0d from channel %0d follows channel %0d while all four are backlogged",
                       i, rx_channel[i], rx_channel[i - 1]));
      end
    end
    if (first + count > rx_channel.size()) begin
      fail("too few records after the stall for the rotation check");
    end
    $display("rotation: %0d of %0d grants in order after the stall", strict, count - 1);
  endtask

  // runs
  task automatic run_workload();
    int cycles_begin;
    int transfers_begin;
    int run_begin;
    real utilization;
    allow_drops = 1'b1;
    reset_all();
    configure(0);
    pulse_ts_now();
    set_run(1'b1);
    run_begin = core_cycles;
    repeat (40) @(posedge core_clk);
    stream_start(0);
    wait_mark(MarkSaturatedBegin);
    cycles_begin = link_cycles;
    transfers_begin = link_transfers;
    wait_mark(MarkSaturatedEnd);
    utilization = real'(link_transfers - transfers_begin) / real'(link_cycles - cycles_begin);
    $display("FIGURE link_words_per_cycle %0.3f", utilization);
    if (utilization < 0.95) begin
      fail($sformatf("readout carried %0.3f words per link_clk cycle while saturated", utilization));
    end
    wait (!stream_busy);
    stop_and_drain(500.0);
    $display("FIGURE cycles %0d", core_cycles - run_begin);
  endtask

  // a ts_reset pulse outside any stream
  task automatic pulse_ts_now();
    @(posedge core_clk);
    ts_reset <= 1'b1;
    void'(add_event(EventTs));
    repeat (4) @(posedge core_clk);
    ts_reset <= 1'b0;
    repeat (20) @(posedge core_clk);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    realtime write_done;
    realtime read_done;
    logic [11:0] unmapped [8];
    reset_all();

    // reset values
    read_expect(AddressId, IdValue, '1, Okay, "ID");
    read_expect(12'h002, IdValue, '1, Okay, "ID, low address bits ignored");
    read_expect(AddressStatus, 32'h0000_0F01, 32'h0000_0F03, Okay, "STATUS after reset");
    check_reset_registers("after reset");
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 5; r++) begin
        read_expect(setting_address(c, r), 32'd0, '1, Okay, "setting after reset");
      end
    end

    // configuration and readback
    configure(0);
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 5; r++) begin
        read_expect(setting_address(c, r), setting_copy[c][r], '1, Okay, "setting readback");
      end
    end
    write_expect(setting_address(1, 2), 32'd45, Okay, "PRETRIGGER above 32");
    read_expect(setting_address(1, 2), 32'd32, '1, Okay, "PRETRIGGER above 32 stores 32");
    write_expect(setting_address(2, 0), 32'hFFFF_FC00 | setting_copy[2][0], Okay, "unused bits");
    read_expect(setting_address(2, 0), setting_copy[2][0], '1, Okay, "unused setting bits read 0");
    write_expect(setting_address(2, 4), 32'hFFFF_FFFE, Okay, "unused bits");
    read_expect(setting_address(2, 4), 32'd0, '1, Okay, "TEMPLATE_BANK unused bits");
    for (int c = 0; c < 4; c++) begin
      write_expect(setting_address(c, 4), 32'd1, Okay, "TEMPLATE_BANK");
      read_expect(setting_address(c, 4), 32'd1, '1, Okay, "TEMPLATE_BANK readback");

      // each bit above the field alone makes the value larger than 32
      for (int b = 5; b < 32; b++) begin
        write_expect(setting_address(c, 2), (32'd1 << b) | 32'd5, Okay, "PRETRIGGER above 32");
        read_expect(setting_address(c, 2), 32'd32, '1, Okay, "PRETRIGGER above 32 stores 32");
      end
    end
    configure(0);
    for (int i = 0; i < 8; i++) begin
      read_expect(AddressT2d + 12'(4 * i), {16'd0, t2d_table[i]}, 32'hFFFF, Okay, "T2D readback");
    end
    for (int c = 0; c < 4; c++) begin
      int checked;
      checked = 0;
      write_expect(AddressTemplateChannel, c, Okay, "TEMPLATE_CHANNEL");
      read_expect(AddressTemplateChannel, c, 32'h3, Okay, "TEMPLATE_CHANNEL readback");
      for (int i = 0; i < 512 && checked < 6; i++) begin
        if (template_known[c][i]) begin
          read_expect(AddressTemplate + 12'(4 * i), template_copy[c][i], '1, Okay, "TEMPLATE readback");
          checked++;
        end
      end
    end
    write_expect(AddressT2dShift, 32'd9, Okay, "T2D_SHIFT");
    read_expect(AddressT2dShift, 32'd9, 32'hF, Okay, "T2D_SHIFT readback");
    write_expect(AddressT2dShift, 32'd15, Okay, "T2D_SHIFT");

    // unmapped addresses, read-only registers and partial strobes
    unmapped = '{12'h014, 12'h030, 12'h070, 12'h080, 12'h114, 12'h1FC, 12'h200, 12'h3FC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'd0, '1, Slverr, "unmapped read");
      write_expect(unmapped[i], 32'hA5A5_A5A5, Slverr, "unmapped write");
    end
    write_expect(AddressId, 32'h0, Slverr, "ID write");
    write_expect(AddressStatus, 32'h0, Slverr, "STATUS write");
    write_expect(AddressWindows + 12'h4, 32'h5, Slverr, "WINDOWS write");
    write_expect(AddressDropped + 12'h8, 32'h5, Slverr, "DROPPED write");
    write_expect(AddressClusters + 12'hC, 32'h5, Slverr, "CLUSTERS write");
    read_expect(AddressId, IdValue, '1, Okay, "ID after write");
    read_expect(AddressWindows + 12'h4, 32'd0, '1, Okay, "WINDOWS after write");
    axi_write(AddressControl, 32'd1, 4'b0001, response);
    if (response !== Slverr) begin
      fail("CONTROL write with wstrb 0001 not refused");
    end
    axi_write(AddressTemplateChannel, 32'd2, 4'b0111, response);
    if (response !== Slverr) begin
      fail("TEMPLATE_CHANNEL write with wstrb 0111 not refused");
    end
    axi_write(setting_address(0, 0), 32'd7, 4'b1110, response);
    if (response !== Slverr) begin
      fail("setting write with wstrb 1110 not refused");
    end
    axi_write(AddressT2d + 12'h8, 32'h1234, 4'b0011, response);
    if (response !== Slverr) begin
      fail("T2D write with wstrb 0011 not refused");
    end
    axi_write(AddressTemplate, 32'h1234, 4'b0000, response);
    if (response !== Slverr) begin
      fail("TEMPLATE write with wstrb 0000 not refused");
    end
    read_expect(AddressControl, 32'd0, 32'h1, Okay, "CONTROL after refused write");
    read_expect(AddressTemplateChannel, 32'd3, 32'h3, Okay, "TEMPLATE_CHANNEL after refused write");
    read_expect(setting_address(0, 0), setting_copy[0][0], '1, Okay, "setting after refused write");
    read_expect(AddressT2d + 12'h8, {16'd0, t2d_table[2]}, 32'hFFFF, Okay, "T2D after refused write");

    // write and read presented together: the write goes first
    fork
      begin
        axi_write(AddressTemplateChannel, 32'd1, 4'b1111, response);
        write_done = $realtime;
      end
      begin
        axi_read(AddressTemplateChannel, read_data, read_response);
        read_done = $realtime;
      end
    join
    if (response !== Okay || read_response !== Okay || read_data[1:0] !== 2'd1) begin
      fail($sformatf("write and read together: read %h after writing 1", read_data));
    end
    if (write_done > read_done) begin
      fail("read completed before the write presented with it");
    end
    template_channel = 1;
    fork
      begin
        axi_write(setting_address(3, 3), 32'd77, 4'b1111, response);
      end
      begin
        axi_read(setting_address(3, 3), read_data, read_response);
      end
    join
    if (read_data !== 32'd77) begin
      fail($sformatf("write and read together on a setting: read %h after writing 77", read_data));
    end
    write_expect(setting_address(3, 3), setting_copy[3][3], Okay, "restore");

    // back-to-back accesses and held responses
    for (int i = 0; i < 6; i++) begin
      write_expect(AddressTemplateChannel, i % 4, Okay, "back-to-back");
      read_expect(AddressTemplateChannel, i % 4, 32'h3, Okay, "back-to-back");
    end
    axi_write(AddressT2dShift, 32'd15, 4'b1111, response, 5);
    if (response !== Okay) begin
      fail("write with a late bready refused");
    end
    axi_read(AddressId, data, response, 5);
    if (data !== IdValue) begin
      fail("read with a late rready lost its data");
    end

    // while running
    pulse_ts_now();
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    read_expect(AddressStatus, 32'h0000_0002, 32'h0000_0F03, Okay, "STATUS while running");
    check_refusals("while running");
    write_expect(AddressTemplateChannel, 32'd2, Okay, "TEMPLATE_CHANNEL while running");
    read_expect(setting_address(1, 0), setting_copy[1][0], '1, Okay, "setting read while running");
    stream_start(0);
    wait_position(0, mark_position[MarkBusy] - 250);
    ready_mode = ReadyLow;
    wait_mark(MarkBusy);
    set_run(1'b0);
    read_expect(AddressStatus, 32'h0, 32'h3, Okay, "STATUS stopped, records held");
    check_refusals("stopped with records in flight");
    ready_mode = ReadyHigh;
    stop_and_drain(500.0);
    check_refusals_undone();
  endtask

  // run settings and tables refused, and unchanged afterwards
  task automatic check_refusals(input string what);
    logic [31:0] data;
    logic [1:0] response;
    write_expect(setting_address(0, 0), setting_copy[0][0] ^ 32'h155, Slverr, {"THRESHOLD ", what});
    write_expect(setting_address(1, 1), setting_copy[1][1] ^ 32'h2AA, Slverr, {"PEDESTAL ", what});
    write_expect(setting_address(2, 2), 32'd3, Slverr, {"PRETRIGGER ", what});
    write_expect(setting_address(3, 3), 32'd999, Slverr, {"EDGE_THRESHOLD ", what});
    write_expect(setting_address(0, 4), 32'd1, Slverr, {"TEMPLATE_BANK ", what});
    write_expect(AddressT2dShift, 32'd3, Slverr, {"T2D_SHIFT ", what});
    write_expect(AddressT2d, {16'd0, ~t2d_table[0]}, Slverr, {"T2D ", what});
    write_expect(AddressT2d + 12'h3FC, 32'h5A5A, Slverr, {"T2D ", what});
    write_expect(AddressTemplate + 12'h10, 32'hDEAD_BEEF, Slverr, {"TEMPLATE ", what});
    axi_read(AddressT2d, data, response);
    if (response !== Slverr || data !== 32'd0) begin
      fail($sformatf("T2D read %s: %h, %b", what, data, response));
    end
    axi_read(AddressTemplate + 12'h10, data, response);
    if (response !== Slverr || data !== 32'd0) begin
      fail($sformatf("TEMPLATE read %s: %h, %b", what, data, response));
    end
  endtask

  task automatic check_refusals_undone();
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 5; r++) begin
        read_expect(setting_address(c, r), setting_copy[c][r], '1, Okay, "setting after refusals");
      end
    end
    read_expect(AddressT2dShift, t2d_shift, 32'hF, Okay, "T2D_SHIFT after refusals");
    read_expect(AddressT2d, {16'd0, t2d_table[0]}, 32'hFFFF, Okay, "T2D after refusals");
    write_expect(AddressTemplateChannel, 32'd0, Okay, "TEMPLATE_CHANNEL");
    if (template_known[0][4]) begin
      read_expect(AddressTemplate + 12'h10, template_copy[0][4], '1, Okay, "TEMPLATE after refusals");
    end
  endtask

  task automatic run_stop_idle();
    logic [1:0] response;
    logic [15:0] entry;
    logic [31:0] half;
    realtime idle_time;
    int idle_records;
    allow_drops = 1'b1;
    reset_all();
    configure(0);
    write_expect(AddressTemplateChannel, 32'd1, Okay, "TEMPLATE_CHANNEL");
    write_expect(AddressTemplate + 12'h7F8, 32'h0102_0304, Okay, "template half");
    pulse_ts_now();
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    ready_mode = ReadyBursts;
    stream_start(0);
    wait_mark(MarkStop);
    set_run(1'b0);
    entry = ~t2d_table[5];
    write_expect(AddressT2d + 12'h14, {16'd0, entry}, Slverr, "T2D just after the stop");
    write_expect(AddressTemplate + 12'h7F8, 32'hCAFE_F00D, Slverr, "template just after the stop");
    read_expect(AddressStatus, 32'h0, 32'h3, Okay, "STATUS just after the stop");
    ready_mode = ReadyHigh;
    wait_idle(200, idle_time, idle_records);
    read_expect(AddressT2d + 12'h14, {16'd0, t2d_table[5]}, 32'hFFFF, Okay, "T2D unchanged");
    read_expect(AddressTemplate + 12'h7F8, 32'h0102_0304, '1, Okay, "template unchanged");
    write_expect(AddressT2d + 12'h14, {16'd0, entry}, Okay, "T2D once idle");
    write_expect(AddressTemplate + 12'h7F8, 32'hCAFE_F00D, Okay, "template once idle");
    read_expect(AddressT2d + 12'h14, {16'd0, entry}, 32'hFFFF, Okay, "T2D written once idle");
    read_expect(AddressTemplate + 12'h7F8, 32'hCAFE_F00D, '1, Okay, "template written once idle");
    #500.0;
    if (rx_payload.size() > idle_records + 1) begin
      fail($sformatf("%0d records left the port after STATUS.idle rose", rx_payload.size() - idle_records));
    end
  endtask

  // core_rst_n asserted at points of a ctl_clk_out cycle, from 0.5 ns after its rise to
  // 0.5 ns before the next. The divider's reset arrives through three core_clk registers, so
  // the clock runs on with whole phases for up to three edges, then stays low through the
  // reset and rises again on the fifth core_clk edge after the release.
  localparam int CtlStopEdges = 3;
  localparam int CtlRestartEdge = 5;

  task automatic sweep_ctl_clock_reset();
    real offsets [6] = '{0.5, 1.5, 3.7, 6.0, 11.0, 14.5};
    realtime asserted;
    realtime stopped;
    int rises;
    int edges;
    foreach (offsets[k]) begin
      @(posedge ctl_clk_out);
      #(offsets[k]);
      core_rst_n = 1'b0;
      asserted = $realtime;
      repeat (CtlStopEdges) @(posedge core_clk);
      #0.1;
      rises = ctl_rises;
      #60.0;
      stopped = ctl_edge_time;
      if (ctl_clk_out !== 1'b0 || ctl_rises != rises) begin
        fail($sformatf("ctl_clk_out ran during core reset asserted %0.1f ns after its rise", offsets[k]));
      end
      core_rst_n = 1'b1;
      edges = 0;
      do begin
        @(posedge core_clk);
        #0.1;
        edges++;
      end while (ctl_clk_out !== 1'b1 && edges < 10);
      if (stopped >= asserted) begin
        $display("core reset %0.1f ns after ctl_clk_out rose: it fell %0.3f ns later and rose on core_clk edge %0d after the release",
                 offsets[k], stopped - asserted, edges);
      end else begin
        $display("core reset %0.1f ns after ctl_clk_out rose: it stayed low and rose on core_clk edge %0d after the release",
                 offsets[k], edges);
      end
      if (edges != CtlRestartEdge) begin
        fail($sformatf("ctl_clk_out rose on core_clk edge %0d after core reset, expected %0d", edges,
                       CtlRestartEdge));
      end
      repeat (20) @(posedge core_clk);
    end
  endtask

  task automatic run_core_reset();
    int stream_records;
    int drained_records;
    int drained_words;
    int offered_words;
    int offered_records;
    logic [15:0] first_word;
    reset_all();
    sweep_ctl_clock_reset();
    configure(0);
    pulse_ts_now();
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(0);

    // mid-record with rdo_ready high
    wait_mark(MarkCore0);
    wait_mid_record(2);
    pulse_core_reset(12);
    check_reset_registers("after core reset");
    configure(1);
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(1);

    // a long stall first, so that every channel has dropped windows when the counters reset
    wait_mark(MarkStallBegin);
    ready_mode = ReadyLow;

    // mid-record with rdo_ready low across the reset
    wait_mark(MarkCore1);
    print_counters("before the second core reset");
    for (int c = 0; c < 4; c++) begin
      logic [31:0] dropped;
      logic [1:0] response;
      axi_read(AddressDropped + 12'(4 * c), dropped, response);
      if (dropped == 0) begin
        fail($sformatf("the stall left channel %0d without a dropped window to clear", c));
      end
    end
    read_expect(AddressStatus, 32'h0000_0006, 32'h0000_0F07, Okay, "STATUS with the readout FIFO full");
    ready_mode = ReadyHigh;
    wait_mid_record(1, 1'b1);
    #1.0;
    pulse_core_reset(12, AddressStatus, 32'h0000_0F01, 32'h0000_0F07);
    check_reset_registers("after core reset with rdo_ready low");
    configure(1);
    set_run(1'b1);
    #2000.0;
    if (link_word_index != 1) begin
      fail("record in transmission moved while rdo_ready was low");
    end
    ready_mode = ReadyHigh;
    repeat (40) @(posedge core_clk);
    stream_records = rx_payload.size();
    stream_start(2);
    wait (!stream_busy);
    stop_and_drain(500.0);

    // drained readout FIFO with its read pointer away from 0
    // core_rst_n falls 1 ns before a link_clk edge, where the published pointer and the
    // request may reach the read side one edge apart, so any word sent here is stale
    drained_records = rx_payload.size() - stream_records;
    $display("core reset with the readout FIFO drained after %0d records", drained_records);
    if (drained_records % 128 == 0) begin
      fail("the read pointer is at 0 before the core reset with the readout FIFO drained");
    end
    drained_words = link_transfers;
    @(posedge link_clk);
    #11.5;
    pulse_core_reset(12);
    check_reset_registers("after core reset with the readout FIFO drained");
    if (link_transfers != drained_words) begin
      fail($sformatf("%0d words left the readout port across a core reset with the readout FIFO drained",
                     link_transfers - drained_words));
    end
    configure(1);
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(3);
    wait (!stream_busy);
    stop_and_drain(500.0);

    // first word of a record offered with rdo_ready low across the reset
    // the record counts as begun, so it must stay offered and then be sent whole
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    ready_mode = ReadyLow;
    stream_start(4);
    wait_mark(MarkCore2);
    ready_mode = ReadyHigh;
    offered_words = link_transfers;
    wait (link_transfers >= offered_words + 10);
    wait_mid_record(0, 1'b1);
    @(negedge link_clk);
    if (rdo_valid !== 1'b1 || rdo_data[15] !== 1'b1) begin
      fail("no first word offered at the record boundary before the core reset");
    end
    first_word = rdo_data;
    offered_words = link_transfers;
    offered_records = rx_payload.size();
    pulse_core_reset(12);
    check_reset_registers("after core reset with a first word offered");
    configure(1);
    set_run(1'b1);
    #2000.0;
    if (link_transfers != offered_words) begin
      fail("readout word moved while rdo_ready was low");
    end
    ready_mode = ReadyHigh;
    #200.0;
    if (rx_payload.size() != offered_records + 1) begin
      fail($sformatf("%0d records sent after the core reset with a first word offered, expected 1",
                     rx_payload.size() - offered_records));
    end else if (rx_payload[offered_records][59:45] !== first_word[14:0]) begin
      fail($sformatf("record sent after the core reset starts with %h, offered %h",
                     rx_payload[offered_records][59:45], first_word[14:0]));
    end
    repeat (40) @(posedge core_clk);
    stream_start(5);
    wait (!stream_busy);
    stop_and_drain(500.0);
  endtask

  task automatic print_counters(input string what);
    logic [31:0] value [12];
    logic [1:0] response;
    for (int i = 0; i < 12; i++) begin
      axi_read(AddressWindows + 12'(4 * (i % 4) + 32 * (i / 4)), value[i], response);
    end
    $display("counters %s: WINDOWS %0d %0d %0d %0d, DROPPED %0d %0d %0d %0d, CLUSTERS %0d %0d %0d %0d", what,
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7],
             value[8], value[9], value[10], value[11]);
  endtask

  task automatic run_link_reset();
    link_loss = 1'b1;
    reset_all();
    configure(0);
    pulse_ts_now();
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(0);
    wait_mark(MarkLink0);
    wait_mid_record(2);
    pulse_link_reset(4);
    wait_mark(MarkLink1);
    wait_mid_record(1, 1'b1);
    #1200.0;
    pulse_link_reset(6);
    ready_mode = ReadyHigh;
    wait (!stream_busy);
    stop_and_drain(500.0);
  endtask

  task automatic run_adc_reset();
    adc_loss = 1'b1;
    reset_all();
    configure(0);
    pulse_ts_now();
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(0);
    wait_mark(MarkAdc0);
    pulse_adc_reset(8);
    wait_mark(MarkAdc1);
    pulse_adc_reset(8);
    wait (!stream_busy);
    stop_and_drain(500.0);
  endtask

  task automatic run_ts_reset();
    reset_all();
    configure(0);
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(0);
    pulse_ts_reset(MarkTs0);
    pulse_ts_reset(MarkTs1);
    pulse_ts_reset(MarkTs2);
    wait_mark(MarkCore0);
    pulse_core_reset(10);
    check_reset_registers("after core reset");
    wait (!stream_busy);
    configure(1);
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(1);
    pulse_ts_reset(MarkTs3);
    wait_mark(MarkAdc0);
    pulse_adc_reset(6);
    pulse_ts_reset(MarkTs4);
    wait (!stream_busy);
    stop_and_drain(500.0);

  endtask

  task automatic run_backpressure();
    allow_drops = 1'b1;
    reset_all();
    configure(0);
    pulse_ts_now();
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    ready_mode = ReadyRandom;
    ready_percent = 50;
    stream_start(0);
    wait_mark(MarkStallBegin);
    ready_mode = ReadyLow;
    wait_mark(MarkStallEnd);
    // records past the readout FIFO depth were granted while every record FIFO was full
    rotation_first = rx_payload.size() + 72;
    ready_mode = ReadyHigh;
    #3000.0;
    ready_mode = ReadyBursts;
    wait (!stream_busy);
    ready_mode = ReadyHigh;
    stop_and_drain(500.0);
  endtask

  int rotation_first = -1;

  // A STATUS.idle of 1 with the run bit 0 means that no record is held anywhere, so none may
  // leave the port afterwards. Channel 0 is drained into its relay with the readout FIFO full,
  // and link_rst_n then clears the FIFO while the relay still holds its last records.
  task automatic run_relay_hold();
    logic [31:0] status;
    logic [1:0] response;
    int steps;
    int number;
    int before_reset;
    bit idle_in_reset;
    link_loss = 1'b1;
    reset_all();
    configure(0);
    pulse_ts_now();
    ready_mode = ReadyCount;
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(0);
    wait (!stream_busy);
    set_run(1'b0);

    // one record out of the readout FIFO at a time until channel 0 reports idle
    steps = 0;
    axi_read(AddressStatus, status, response);
    while (status[8] !== 1'b1 && steps < 120) begin
      ready_budget = 4;
      wait (ready_budget == 0);
      #400.0;
      axi_read(AddressStatus, status, response);
      if (status[2] !== 1'b1) begin
        fail($sformatf("STATUS %h shows room in the readout FIFO with records held behind it", status));
      end
      steps++;
    end
    $display("relay hold: channel 0 idle after %0d records pulled, STATUS %h", steps, status);
    if (status[8] !== 1'b1) begin
      fail("channel 0 never reported idle with the readout FIFO full");
    end
    if (status[0] !== 1'b0) begin
      fail($sformatf("STATUS %h shows idle with the readout FIFO full", status));
    end

    #1.0;
    link_rst_n = 1'b0;
    number = add_event(EventLink);
    repeat (8) @(posedge link_clk);
    axi_read(AddressStatus, status, response);
    idle_in_reset = status[0] === 1'b1;
    $display("relay hold: STATUS %h during link reset", status);
    if ((status & 32'h0000_0F06) !== 32'h0000_0F00) begin
      fail($sformatf("STATUS %h during link reset, expected 00000f00 (mask 00000f06)", status));
    end
    repeat (4) @(posedge link_clk);
    read_expect(AddressStatus, 32'h0000_0F00, 32'h0000_0F06, Okay, "STATUS late in link reset");
    #2.0;
    link_rst_n = 1'b1;
    event_release_edge[number] = adc_edges + 1;
    read_expect(AddressStatus, 32'h0000_0F00, 32'h0000_0F06, Okay, "first read after link reset");
    before_reset = rx_payload.size();
    ready_mode = ReadyHigh;
    #2000.0;
    $display("relay hold: %0d records after the link reset", rx_payload.size() - before_reset);
    if (rx_payload.size() == before_reset) begin
      fail("no record was held across the link reset");
    end else if (idle_in_reset) begin
      fail($sformatf("STATUS.idle was 1 during the link reset, and %0d records left the port after it",
                     rx_payload.size() - before_reset));
    end
    stop_and_drain(500.0);
  endtask

  // records of the windows whose trigger word has been sent
  function automatic int records_begun();
    int count;
    count = 0;
    for (int j = 0; j < span_count; j++) begin
      if (segment_start_edge[span_segment[j]] >= 0 && span_trigger_edge(j) <= adc_edges) begin
        count += span_cluster_count[j] + 2;
      end
    end
    return count;
  endfunction

  // STATUS bit 2 while the readout FIFO fills and drains. Once channel 0 has reported idle with
  // the run bit 0, every record is past it and moves into the FIFO whenever there is room, so
  // the FIFO holds the lesser of 64 and the records not yet sent.
  task automatic run_rdo_full();
    logic [31:0] status;
    logic [1:0] response;
    realtime deadline;
    int total;
    int stalled;
    int remaining;
    int steps;
    int full_reads;
    int room_reads;
    bit idle_seen;
    bit adc_reset_done;
    reset_all();
    configure(0);
    pulse_ts_now();
    total = 0;
    for (int j = 0; j < span_count; j++) begin
      total += span_cluster_count[j] + 2;
    end
    read_expect(AddressStatus, 32'h0000_0F01, 32'h0000_0F07, Okay, "STATUS before the run");
    set_run(1'b1);
    repeat (40) @(posedge core_clk);
    stream_start(0);

    // rdo_ready low at a record boundary in mid-traffic
    wait (rx_payload.size() >= 6);
    wait_mid_record(0, 1'b1);
    stalled = rx_payload.size();
    $display("rdo full: rdo_ready low after %0d of %0d records", stalled, total);
    if (total - stalled < ReadoutRecords + 8) begin
      fail("too few records left to fill the readout FIFO");
    end

    // nothing leaves while filling, so the bit rises once and stays
    full_reads = 0;
    room_reads = 0;
    deadline = $realtime + 40000.0;
    while (full_reads < 6 && $realtime < deadline) begin
      axi_read(AddressStatus, status, response);
      if (response !== Okay || status[2] === 1'bx) begin
        fail($sformatf("STATUS read while filling got %h, %b", status, response));
      end else if (status[2]) begin
        if (full_reads == 0) begin
          $display("rdo full: bit 2 set after %0d reads, at most %0d records begun", room_reads,
                   records_begun() - stalled);
        end
        if (records_begun() - stalled < ReadoutRecords) begin
          fail($sformatf("STATUS %h shows the readout FIFO full with at most %0d records in it", status,
                         records_begun() - stalled));
        end
        full_reads++;
      end else if (full_reads > 0) begin
        fail($sformatf("STATUS %h shows room again while rdo_ready is low", status));
      end else begin
        room_reads++;
      end
      if (rx_payload.size() != stalled) begin
        fail("a record moved while rdo_ready was low");
      end
    end
    if (room_reads == 0) begin
      fail("STATUS never read the readout FIFO with room before it filled");
    end
    if (full_reads == 0) begin
      fail("STATUS never read the readout FIFO full while rdo_ready was low");
    end
    wait (!stream_busy);
    set_run(1'b0);

    // draining one record at a time
    ready_budget = 0;
    ready_mode = ReadyCount;
    full_reads = 0;
    room_reads = 0;
    idle_seen = 1'b0;
    adc_reset_done = 1'b0;
    steps = 0;
    while (total - rx_payload.size() >= ReadoutRecords - 3 && steps < 150) begin
      ready_budget = 4;
      wait (ready_budget == 0);
      #400.0;
      axi_read(AddressStatus, status, response);
      remaining = total - rx_payload.size();
      if (status[2] === 1'b1 && remaining < ReadoutRecords) begin
        fail($sformatf("STATUS %h shows the readout FIFO full with %0d records left", status, remaining));
      end else if (idle_seen && status[2] !== (remaining >= ReadoutRecords)) begin
        fail($sformatf("STATUS %h with %0d records left and channel 0 idle", status, remaining));
      end else if (idle_seen) begin
        full_reads += status[2] ? 1 : 0;
        room_reads += status[2] ? 0 : 1;
      end

      // adc_rst_n leaves the readout FIFO as it is
      if (idle_seen && remaining >= ReadoutRecords && !adc_reset_done) begin
        pulse_adc_reset(8, AddressStatus, 32'h0000_0004, 32'h0000_0007);
        adc_reset_done = 1'b1;
      end
      idle_seen |= status[8] === 1'b1;
      steps++;
    end
    $display("rdo full: %0d records pulled, %0d full and %0d not full after channel 0 idle", steps,
             full_reads, room_reads);
    if (!adc_reset_done) begin
      fail("no adc reset with the readout FIFO full");
    end
    if (full_reads == 0 || room_reads == 0) begin
      fail("the drain never crossed from a full readout FIFO to one with room after channel 0 was idle");
    end

    ready_mode = ReadyHigh;
    stop_and_drain(500.0);
    read_expect(AddressStatus, 32'h0000_0F01, 32'h0000_0F07, Okay, "STATUS once drained");
    if (rx_payload.size() != total) begin
      fail($sformatf("%0d records received, expected %0d", rx_payload.size(), total));
    end
  endtask

  task automatic final_checks();
    int hits;
    check_records();
    check_counters();
    if (test_name == "adc_reset" && aborted_trailers == 0) begin
      fail("no window was aborted by adc_rst_n");
    end
    if (rotation_first >= 0) begin
      check_rotation(rotation_first, 40);
    end
    if (test_name == "ts_reset") begin
      // one of the windows placed around the second request starts on the ts_sync edge
      hits = 0;
      for (int e = 0; e < event_count; e++) begin
        if (event_kind[e] == EventTs && event_edge[e] == segment_start_edge[0] + mark_position[MarkTs1]
            && event_calibrated[e]) begin
          for (int j = 0; j < span_count; j++) begin
            if (span_trigger_edge(j) == event_sync[e] && span_headers[j] > 0) begin
              $display("channel %0d trigger on the ts_sync edge, start timestamp %0d", span_channel[j],
                       window_start_ts(j));
              hits++;
            end
          end
        end
      end
      if (hits == 0) begin
        fail("no trigger word landed on the ts_sync edge");
      end
    end
  endtask

  initial begin
    int seed;
    realtime limit_us;
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case();
    case (test_name)
      "workload": run_workload();
      "axi": run_axi();
      "stop_idle": run_stop_idle();
      "core_reset": run_core_reset();
      "link_reset": run_link_reset();
      "adc_reset": run_adc_reset();
      "ts_reset": run_ts_reset();
      "backpressure": run_backpressure();
      "relay_hold": run_relay_hold();
      "rdo_full": run_rdo_full();
      default: fail({"unknown test ", test_name});
    endcase
    final_checks();
    $display("%s: %0d errors, %0.1f us simulated", test_name, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000.0;
    $display("ERROR watchdog: %s still running after 2 ms", test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
