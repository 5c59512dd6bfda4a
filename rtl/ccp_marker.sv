module ccp_marker #(
  parameter int WORKBUF_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic        word_first,
  input  logic [23:0] word_pre,
  input  logic [31:0] word_start_ts,
  input  logic [5:0]  word_q,
  input  logic [11:0] edge_threshold,
  output logic        fill_enable,
  output logic [3:0]  fill_slot,
  output logic [WORKBUF_DEPTH-1:0] test_select,
  input  logic [95:0] test_data,
  input  logic        test_flag,
  output logic [WORKBUF_DEPTH-1:0] before_select,
  input  logic [23:0] before_data,
  output logic [3:0]  release_slot,
  input  logic [23:0] release_data,
  output logic        pass_request,
  output logic [9:0]  pass_amplitude,
  output logic [3:0]  pass_phase,
  output logic [2:0]  pass_lane,
  output logic [3:0]  pass_slot,
  output logic [2:0]  pass_last,
  output logic        pass_limit,
  output logic [5:0]  pass_word,
  output logic [4:0]  resident,
  input  logic        pass_written,
  input  logic [2:0]  pass_written_index,
  input  logic        pass_written_limit,
  input  logic [23:0] pass_written_tail,
  input  logic [5:0]  pass_written_word,
  input  logic        frontier_active,
  input  logic [5:0]  frontier_word,
  input  logic        decision_accept,
  output logic        decision_load,
  output logic        decision_header,
  output logic        decision_cluster,
  output logic        decision_trailer,
  output logic        decision_limit,
  output logic [9:0]  decision_amplitude,
  output logic [3:0]  decision_phase,
  output logic [31:0] decision_time,
  output logic [5:0]  window_q,
  output logic [31:0] window_start,
  output logic        busy
);

  localparam logic [3:0] LAST_SLOT = 4'(WORKBUF_DEPTH - 1);
  localparam logic [4:0] FULL = 5'(WORKBUF_DEPTH);

  function automatic logic [3:0] slot_after(input logic [3:0] slot);
    return (slot == LAST_SLOT) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [3:0] slot_before(input logic [3:0] slot);
    return (slot == 4'd0) ? LAST_SLOT : slot - 4'd1;
  endfunction

  // one restoring division step, quotient bit on top
  function automatic logic [12:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor);
    logic [12:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, divisor}) begin
      return {1'b1, 12'(doubled - {1'b0, divisor})};
    end
    return {1'b0, doubled[11:0]};
  endfunction

  function automatic logic [9:0] larger(input logic [9:0] left, input logic [9:0] right);
    return (left > right) ? left : right;
  endfunction

  // buffer control
  logic [4:0]  occupancy;
  logic [4:0]  ahead;
  logic [3:0]  fill_pointer;
  logic [3:0]  release_pointer;
  logic [3:0]  test_pointer;
  logic [5:0]  test_word;
  logic        hold;
  logic        hold_index;
  logic [1:0]  pass_count;
  logic        fill;
  logic        issue;
  logic        subtracted;
  logic [6:0]  frontier_next;
  logic        release_decided;
  logic        release_passed;
  logic        release_word;
  logic [4:0]  occupancy_next;

  // window descriptor and word time
  logic [23:0] window_pre;
  logic [26:0] window_start_next;
  logic        flagged;
  logic [5:0]  flag_word;
  logic        flagged_now;
  logic [5:0]  flag_at;
  logic [5:0]  since_flag;
  logic [31:0] current_start;
  logic [26:0] current_start_next;
  logic [31:0] start_now;
  logic [26:0] start_now_next;
  logic        current_clk;
  logic [6:0]  time_low;
  logic [26:0] time_high;
  logic [35:0] start_time;
  logic [23:0] tail;
  logic        window_clk;
  logic        tail_clk;

  // first stage: differences
  logic [23:0]        previous;
  logic signed [11:0] sample [10];
  logic signed [12:0] slope [9];
  logic signed [13:0] rise [8];
  logic signed [13:0] curve [8];
  logic [7:0]         edge_found;
  logic               s1_valid;
  logic               s1_advance;
  logic [5:0]         s1_word;
  logic [3:0]         s1_slot;
  logic               s1_flag;
  logic [7:0]         s1_edge;
  logic [11:0]        s1_slope [9];
  logic [7:0][9:0]    s1_height;
  logic               s1_clk;

  // second stage: lane, first quotient bit, peak candidates
  logic [7:0]  first_edge;
  logic [7:0]  past_edge;
  logic        seen_edge;
  logic [2:0]  lane;
  logic [11:0] numerator;
  logic [11:0] divisor;
  logic [12:0] step3;
  logic [9:0]  head_height [8];
  logic [9:0]  head_pair [4];
  logic [9:0]  next_height [8];
  logic [13:0] triple_divisor;
  logic        s2_valid;
  logic        s2_advance;
  logic [5:0]  s2_word;
  logic [3:0]  s2_slot;
  logic        s2_flag;
  logic        s2_edge;
  logic [2:0]  s2_lane;
  logic [11:0] s2_remainder;
  logic [11:0] s2_divisor;
  logic        s2_quotient;
  logic [13:0] s2_triple;
  logic [5:0][9:0]  s2_peak;
  logic        s2_clk;

  // third stage: two quotient bits, two peak candidates
  logic [13:0] scaled_remainder;
  logic [14:0] less_one;
  logic [14:0] less_two;
  logic [14:0] less_three;
  logic [1:0]  quotient_pair;
  logic [11:0] remainder_pair;
  logic [9:0]  peak_pair [3];
  logic        s3_valid;
  logic [5:0]  s3_word;
  logic [3:0]  s3_slot;
  logic        s3_flag;
  logic        s3_edge;
  logic [2:0]  s3_lane;
  logic [11:0] s3_remainder;
  logic [11:0] s3_divisor;
  logic [2:0]  s3_quotient;
  logic [9:0]  s3_peak [2];
  logic        s3_clk;

  // decision
  logic        step0;
  logic        make_pass;
  logic        limit;
  logic        retest;
  logic        squash;
  logic        window_end_limit;

  // front end
  assign word_ready = (occupancy != FULL) & ~flush;
  assign fill = word_valid & word_ready;
  assign fill_enable = fill;
  assign fill_slot = fill_pointer;
  assign resident = occupancy;

  ccp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (fill & word_first),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_pre <= word_pre;
    window_start <= word_start_ts;
    window_start_next <= {word_start_ts[31], word_start_ts[31:6]} + 27'd1;
    window_q <= word_q;
  end

  // first stage
  always_comb begin
    for (int s = 0; s < WORKBUF_DEPTH; s++) begin
      test_select[s] = (test_pointer == 4'(s));
    end
  end

  assign before_select = {test_select[0], test_select[WORKBUF_DEPTH-1:1]};
  assign release_slot = release_pointer;

  // the word before the one under test is in the buffer until its release,
  // then only its last two samples remain in the tail register
  always_comb begin
    if (test_word == 6'd0) begin
      previous = window_pre;
    end else if (test_pointer != release_pointer) begin
      previous = before_data;
    end else begin
      previous = tail;
    end
  end

  // rise and curvature come straight from the samples, so the edge test has
  // one carry chain after the buffer read
  always_comb begin
    sample[0] = previous[11:0];
    sample[1] = previous[23:12];
    for (int i = 0; i < 8; i++) begin
      sample[i + 2] = test_data[12 * i +: 12];
    end
    for (int k = 0; k < 9; k++) begin
      slope[k] = {sample[k + 1][11], sample[k + 1]} - {sample[k][11], sample[k]};
    end
    for (int i = 0; i < 8; i++) begin
      rise[i] = {{2{sample[i + 2][11]}}, sample[i + 2]} - {{2{sample[i + 1][11]}}, sample[i + 1]} - {2'd0, edge_threshold};
      curve[i] = {{2{sample[i + 2][11]}}, sample[i + 2]} + {{2{sample[i][11]}}, sample[i]} - {sample[i + 1][11], sample[i + 1], 1'b0};
      edge_found[i] = (rise[i] > 14'sd0) & (curve[i] > 14'sd0);
    end
  end

  ccp_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_word <= test_word;
    s1_slot <= test_pointer;
    s1_flag <= test_flag;
    s1_edge <= edge_found;
    for (int k = 0; k < 9; k++) begin
      s1_slope[k] <= slope[k][12] ? 12'd0 : slope[k][11:0];
    end
    for (int i = 0; i < 8; i++) begin
      s1_height[i] <= sample[i + 2][11] ? 10'd0 : sample[i + 2][10:1];
    end
  end

  // second stage, one-hot lane select
  always_comb begin
    seen_edge = 1'b0;
    for (int i = 0; i < 8; i++) begin
      past_edge[i] = seen_edge;
      seen_edge = seen_edge | s1_edge[i];
    end
    first_edge = s1_edge & ~past_edge;
    lane = {|first_edge[7:4], first_edge[7] | first_edge[6] | first_edge[3] | first_edge[2],
            first_edge[7] | first_edge[5] | first_edge[3] | first_edge[1]};
    numerator = '0;
    divisor = '0;
    for (int i = 0; i < 8; i++) begin
      numerator = numerator | (s1_slope[i] & {12{first_edge[i]}});
      divisor = divisor | (s1_slope[i + 1] & {12{first_edge[i]}});
    end
  end

  assign step3 = divide_step(numerator, divisor);
  assign triple_divisor = {2'd0, divisor} + {1'd0, divisor, 1'b0};

  // the peak window is the edge lane to the end of its word, followed by the
  // lanes of the next word below the edge lane; while the first stage holds
  // word x the test port shows word x+1, which is left out after word 63
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_height[i] = (past_edge[i] | s1_edge[i]) ? s1_height[i] : 10'd0;
      if ((i == 7) || (s1_word == 6'd63) || test_data[12 * i + 11] || past_edge[(i + 1) % 8] || s1_edge[i]) begin
        next_height[i] = 10'd0;
      end else begin
        next_height[i] = test_data[12 * i + 1 +: 10];
      end
    end
    for (int k = 0; k < 4; k++) begin
      head_pair[k] = larger(head_height[2 * k], head_height[2 * k + 1]);
    end
  end

  ccp_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_word <= s1_word;
    s2_slot <= s1_slot;
    s2_flag <= s1_flag;
    s2_edge <= |s1_edge;
    s2_lane <= lane;
    s2_remainder <= step3[11:0];
    s2_divisor <= divisor;
    s2_triple <= triple_divisor;
    s2_quotient <= step3[12];
    s2_peak[0] <= larger(head_pair[0], head_pair[1]);
    s2_peak[1] <= larger(head_pair[2], head_pair[3]);
    for (int k = 0; k < 4; k++) begin
      s2_peak[k + 2] <= larger(next_height[2 * k], next_height[2 * k + 1]);
    end
  end

  // third stage, two quotient bits at once
  assign scaled_remainder = {s2_remainder, 2'b00};
  assign less_one = {1'b0, scaled_remainder} - {3'd0, s2_divisor};
  assign less_two = {1'b0, scaled_remainder} - {2'd0, s2_divisor, 1'b0};
  assign less_three = {1'b0, scaled_remainder} - {1'b0, s2_triple};

  always_comb begin
    if (less_three[14:12] == 3'd0) begin
      quotient_pair = 2'd3;
      remainder_pair = less_three[11:0];
    end else if (less_two[14:12] == 3'd0) begin
      quotient_pair = 2'd2;
      remainder_pair = less_two[11:0];
    end else if (less_one[14:12] == 3'd0) begin
      quotient_pair = 2'd1;
      remainder_pair = less_one[11:0];
    end else begin
      quotient_pair = 2'd0;
      remainder_pair = scaled_remainder[11:0];
    end
    for (int k = 0; k < 3; k++) begin
      peak_pair[k] = larger(s2_peak[2 * k], s2_peak[2 * k + 1]);
    end
  end

  ccp_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_advance),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_word <= s2_word;
    s3_slot <= s2_slot;
    s3_flag <= s2_flag;
    s3_edge <= s2_edge;
    s3_lane <= s2_lane;
    s3_remainder <= remainder_pair;
    s3_divisor <= s2_divisor;
    s3_quotient <= {s2_quotient, quotient_pair};
    s3_peak[0] <= larger(peak_pair[0], peak_pair[1]);
    s3_peak[1] <= peak_pair[2];
  end

  // decision
  assign step0 = {s3_remainder, 1'b0} >= {1'b0, s3_divisor};

  assign decision_load = s3_valid & decision_accept;
  assign make_pass = s3_edge & ((s3_peak[0] | s3_peak[1]) != 10'd0);
  assign limit = make_pass & (pass_count == 2'd3);
  assign retest = make_pass & ~limit;
  // a limit pass on word 63 changes nothing that is read again, so it is not
  // made and the next window starts at once
  assign window_end_limit = limit & (s3_word == 6'd63);
  assign squash = decision_load & make_pass & ~window_end_limit;

  assign decision_header = (s3_word == 6'd0) & (pass_count == 2'd0);
  assign decision_cluster = s3_edge;
  assign decision_trailer = ~retest & (s3_word == 6'd63);
  assign decision_limit = limit;
  assign decision_phase = {s3_quotient, step0};
  assign decision_amplitude = larger(s3_peak[0], s3_peak[1]);

  // word time restarts at a flagged word; without one it counts from the
  // window start, whose upper bits are kept incremented beside it
  assign flagged_now = s3_flag | (flagged & (s3_word != 6'd0));
  assign flag_at = s3_flag ? s3_word : flag_word;
  assign since_flag = s3_word - flag_at;
  // the descriptor may already belong to the next window after word 0
  assign start_now = (s3_word == 6'd0) ? window_start : current_start;
  assign start_now_next = (s3_word == 6'd0) ? window_start_next : current_start_next;
  assign time_low = {1'b0, start_now[5:0]} + {1'b0, s3_word};
  assign time_high = time_low[6] ? start_now_next : {start_now[31], start_now[31:6]};
  assign start_time = {time_high, time_low[5:0], s3_lane};

  always_comb begin
    if (flagged_now) begin
      decision_time = {23'd0, since_flag, s3_lane};
    end else if (start_time[35:31] == {5{start_time[31]}}) begin
      decision_time = start_time[31:0];
    end else begin
      decision_time = {start_time[35], {31{~start_time[35]}}};
    end
  end

  ccp_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (decision_load & (s3_word == 6'd0)),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_start <= window_start;
    current_start_next <= window_start_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged <= 1'b0;
      flag_word <= '0;
    end else if (decision_load) begin
      flagged <= flagged_now;
      flag_word <= flag_at;
    end
  end

  // pass request
  assign pass_request = squash;
  assign pass_amplitude = decision_amplitude;
  assign pass_phase = decision_phase;
  assign pass_lane = s3_lane;
  assign pass_slot = s3_slot;
  assign pass_last = (s3_word[5:3] == 3'b111) ? ~s3_word[2:0] : 3'd7;
  assign pass_limit = limit;
  assign pass_word = s3_word;

  // release and tail
  assign release_decided = decision_load & (~make_pass | window_end_limit);
  assign release_passed = pass_written & (pass_written_index == 3'd0) & pass_written_limit;
  assign release_word = release_decided | release_passed;

  ccp_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (release_word),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= release_passed ? pass_written_tail : release_data;
  end

  // issue into the first stage
  assign s2_advance = s2_valid & (~s3_valid | decision_load) & ~squash;
  assign s1_advance = s1_valid & (~s2_valid | s2_advance) & ~squash;
  // the word under test must have had every subtraction, and the word after
  // it must have had them by the end of this cycle, when the peak search reads it
  assign frontier_next = pass_written ? {1'b0, pass_written_word} + 7'd1 : {1'b0, frontier_word};
  assign subtracted = ~frontier_active | ((test_word < frontier_word) & ((test_word == 6'd63) | ({1'b0, test_word} + 7'd1 < frontier_next)));
  assign issue = ~flush & ~squash & ~hold & subtracted & (ahead != 5'd0) & ((test_word == 6'd63) | (ahead != 5'd1)) &
                 (~s1_valid | s1_advance);

  assign occupancy_next = occupancy + {4'd0, fill} - {4'd0, release_word};

  // after a pass the first stage waits until the pass has written the word it
  // tests next, and the word after that is written one cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
      ahead <= '0;
      fill_pointer <= '0;
      release_pointer <= '0;
      test_pointer <= '0;
      test_word <= '0;
      hold <= 1'b0;
      hold_index <= 1'b0;
      pass_count <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (flush) begin
      occupancy <= '0;
      ahead <= '0;
      fill_pointer <= '0;
      release_pointer <= '0;
      test_pointer <= '0;
      test_word <= '0;
      hold <= 1'b0;
      hold_index <= 1'b0;
      pass_count <= '0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      if (fill) begin
        fill_pointer <= slot_after(fill_pointer);
      end
      if (release_word) begin
        release_pointer <= slot_after(release_pointer);
      end

      if (squash) begin
        ahead <= occupancy_next - {4'd0, limit};
        test_pointer <= limit ? slot_after(s3_slot) : s3_slot;
        test_word <= s3_word + {5'd0, limit};
      end else begin
        ahead <= ahead + {4'd0, fill} - {4'd0, issue};
        if (issue) begin
          test_pointer <= slot_after(test_pointer);
          test_word <= test_word + 6'd1;
        end
      end

      if (squash) begin
        hold <= 1'b1;
        hold_index <= limit & (pass_last != 3'd0);
      end else if (pass_written & (pass_written_index == {2'd0, hold_index})) begin
        hold <= 1'b0;
      end

      if (decision_load) begin
        pass_count <= retest ? pass_count + 2'd1 : 2'd0;
      end

      if (issue) begin
        s1_valid <= 1'b1;
      end else if (s1_advance | squash) begin
        s1_valid <= 1'b0;
      end

      if (s1_advance) begin
        s2_valid <= 1'b1;
      end else if (s2_advance | squash) begin
        s2_valid <= 1'b0;
      end

      if (s2_advance) begin
        s3_valid <= 1'b1;
      end else if (decision_load) begin
        s3_valid <= 1'b0;
      end
    end
  end

  assign busy = (occupancy != 5'd0) | s1_valid | s2_valid | s3_valid | hold;

endmodule
