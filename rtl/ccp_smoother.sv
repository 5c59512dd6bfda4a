module ccp_smoother (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  pedestal,
  input  logic        read_enable,
  input  logic        read_first,
  input  logic        read_last,
  input  logic [31:0] wave0_data,
  input  logic [31:0] wave1_data,
  input  logic [16:0] wave2_data,
  input  logic        word_ready,
  output logic        advance,
  output logic        word_valid,
  output logic [95:0] word_data,
  output logic [23:0] word_pre,
  output logic        word_flag,
  output logic        word_first,
  output logic        word_last,
  output logic        busy
);

  logic             access_valid;
  logic             access_first;
  logic             access_last;
  logic             read_clk0;
  logic             read_clk1;
  logic             read_clk2;
  logic [31:0]      read_word0;
  logic [31:0]      read_word1;
  logic [16:0]      read_word2;
  logic             read_valid;
  logic             read_first_q;
  logic             read_last_q;
  logic [79:0]      read_samples;
  logic [7:0][10:0] sample_next;
  logic             sample_clk;
  logic [7:0][10:0] sample;
  logic             sample_flag;
  logic             sample_valid;
  logic             sample_first;
  logic             sample_last;
  logic [7:0][10:0] before2;
  logic [7:0][10:0] before1;
  logic [7:0][12:0] total;
  logic [7:0][11:0] smooth_next;
  logic [11:0]      double0;
  logic [23:0]      pre_next;
  logic             smooth_clk;
  logic [7:0][11:0] smooth;
  logic [23:0]      smooth_pre;
  logic [1:0][10:0] history;
  logic             smooth_flag;
  logic             smooth_valid;
  logic             smooth_first;
  logic             smooth_last;
  logic             smooth_take;
  logic             out_free;
  logic             out_load;
  logic             out_clk;
  logic             skid_load;
  logic             skid_clk;
  logic             skid_valid;
  logic [95:0]      skid_data;
  logic [23:0]      skid_pre;
  logic             skid_flag;
  logic             skid_first;
  logic             skid_last;

  // every stage moves together while the skid register is empty
  assign advance = ~skid_valid;

  // ring access in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_first <= 1'b0;
      access_last  <= 1'b0;
    end else if (advance) begin
      access_valid <= read_enable;
      access_first <= read_first;
      access_last  <= read_last;
    end
  end

  // macro outputs, registered with no logic in between
  ccp_clock_gate u_read_gate0 (
    .clk         (clk),
    .enable      (advance & access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk0)
  );

  ccp_clock_gate u_read_gate1 (
    .clk         (clk),
    .enable      (advance & access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk1)
  );

  ccp_clock_gate u_read_gate2 (
    .clk         (clk),
    .enable      (advance & access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk2)
  );

  always_ff @(posedge read_clk0 or negedge rst_n) begin
    if (!rst_n) begin
      read_word0 <= '0;
    end else begin
      read_word0 <= wave0_data;
    end
  end

  always_ff @(posedge read_clk1 or negedge rst_n) begin
    if (!rst_n) begin
      read_word1 <= '0;
    end else begin
      read_word1 <= wave1_data;
    end
  end

  always_ff @(posedge read_clk2 or negedge rst_n) begin
    if (!rst_n) begin
      read_word2 <= '0;
    end else begin
      read_word2 <= wave2_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_first_q <= 1'b0;
      read_last_q  <= 1'b0;
    end else if (advance) begin
      read_valid   <= access_valid;
      read_first_q <= access_first;
      read_last_q  <= access_last;
    end
  end

  // pedestal subtraction
  assign read_samples = {read_word2[15:0], read_word1, read_word0};

  for (genvar i = 0; i < 8; i++) begin : g_sample
    assign sample_next[i] = {1'b0, read_samples[10*i+9:10*i]} - {1'b0, pedestal};
  end

  ccp_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (advance & read_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= '0;
      sample_flag <= 1'b0;
    end else begin
      sample      <= sample_next;
      sample_flag <= read_word2[16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else if (advance) begin
      sample_valid <= read_valid;
      sample_first <= read_first_q;
      sample_last  <= read_last_q;
    end
  end

  // three-tap smoothing
  // a first word takes its own first sample in place of the previous word
  assign before2[0] = sample_first ? sample[0] : history[0];
  assign before1[0] = sample_first ? sample[0] : history[1];
  assign before2[1] = sample_first ? sample[0] : history[1];
  assign before1[1] = sample[0];

  for (genvar i = 2; i < 8; i++) begin : g_tap
    assign before2[i] = sample[i-2];
    assign before1[i] = sample[i-1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_smooth
    assign total[i]       = {{2{before2[i][10]}}, before2[i]}
                          + {before1[i][10], before1[i], 1'b0}
                          + {{2{sample[i][10]}}, sample[i]};
    assign smooth_next[i] = total[i][12:1];
  end

  assign double0  = {sample[0], 1'b0};
  assign pre_next = sample_first ? {double0, double0} : {smooth[7], smooth[6]};

  ccp_clock_gate u_smooth_gate (
    .clk         (clk),
    .enable      (advance & sample_valid),
    .test_enable (scan_en),
    .gated_clk   (smooth_clk)
  );

  always_ff @(posedge smooth_clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth      <= '0;
      smooth_pre  <= '0;
      smooth_flag <= 1'b0;
      history     <= '0;
    end else begin
      smooth      <= smooth_next;
      smooth_pre  <= pre_next;
      smooth_flag <= sample_flag;
      history     <= {sample[7], sample[6]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smooth_valid <= 1'b0;
      smooth_first <= 1'b0;
      smooth_last  <= 1'b0;
    end else if (advance) begin
      smooth_valid <= sample_valid;
      smooth_first <= sample_first;
      smooth_last  <= sample_last;
    end
  end

  // output register with a skid register behind it
  assign smooth_take = advance & smooth_valid;
  assign out_free    = ~word_valid | word_ready;
  assign out_load    = out_free & (skid_valid | smooth_take);
  assign skid_load   = ~out_free & smooth_take;

  ccp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data  <= '0;
      skid_pre   <= '0;
      skid_flag  <= 1'b0;
      skid_first <= 1'b0;
      skid_last  <= 1'b0;
    end else begin
      skid_data  <= smooth;
      skid_pre   <= smooth_pre;
      skid_flag  <= smooth_flag;
      skid_first <= smooth_first;
      skid_last  <= smooth_last;
    end
  end

  ccp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data  <= '0;
      word_pre   <= '0;
      word_flag  <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else if (skid_valid) begin
      word_data  <= skid_data;
      word_pre   <= skid_pre;
      word_flag  <= skid_flag;
      word_first <= skid_first;
      word_last  <= skid_last;
    end else begin
      word_data  <= smooth;
      word_pre   <= smooth_pre;
      word_flag  <= smooth_flag;
      word_first <= smooth_first;
      word_last  <= smooth_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      word_valid <= skid_valid | smooth_take;
      skid_valid <= 1'b0;
    end else if (smooth_take) begin
      skid_valid <= 1'b1;
    end
  end

  assign busy = access_valid | read_valid | sample_valid | smooth_valid | skid_valid | word_valid;

endmodule
