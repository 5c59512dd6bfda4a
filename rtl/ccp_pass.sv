module ccp_pass #(
  parameter int WORKBUF_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        template_bank,
  input  logic        request,
  input  logic [9:0]  request_amplitude,
  input  logic [3:0]  request_phase,
  input  logic [2:0]  request_lane,
  input  logic [3:0]  request_slot,
  input  logic [2:0]  request_last,
  input  logic        request_limit,
  input  logic [5:0]  request_word,
  input  logic [4:0]  resident,
  input  logic        fill,
  output logic        template_enable,
  output logic [7:0]  template_address,
  input  logic [63:0] template_data,
  input  logic        config_read,
  output logic [63:0] template_word,
  output logic        update_enable,
  output logic [WORKBUF_DEPTH-1:0] update_select,
  input  logic [95:0] update_old,
  output logic [95:0] update_new,
  output logic [2:0]  update_index,
  output logic        update_limit,
  output logic [5:0]  update_word,
  output logic        frontier_active,
  output logic [5:0]  frontier_word,
  output logic        busy
);

  logic        request_valid;
  logic [9:0]  held_amplitude;
  logic [3:0]  held_phase;
  logic [2:0]  held_lane;
  logic [3:0]  held_slot;
  logic [2:0]  held_last;
  logic        held_limit;
  logic [5:0]  held_word;
  logic        start;
  logic        issuing;
  logic        issue_step;
  logic [2:0]  issue_index;
  logic [3:0]  issue_phase;
  logic [2:0]  issue_last;
  logic [3:0]  issue_ready;
  logic [3:0]  ready_count;
  logic        fetch_valid;
  logic [2:0]  fetch_index;
  logic [55:0] template_before;
  logic        align_valid;
  logic [2:0]  align_index;
  logic [2:0]  align_lane;
  logic [63:0] aligned;
  logic [95:0] scaled;
  logic [95:0] scaled_q;
  logic        scale_valid;
  logic [2:0]  scale_index;
  logic [9:0]  scale_amplitude;
  logic [11:0] scale_triple;
  logic [12:0] scale_quintuple;
  logic [12:0] scale_septuple;
  logic [2:0]  scale_last;
  logic        scale_limit;
  logic [5:0]  scale_word;
  logic        scale_first;
  logic        request_clk;
  logic        fetch_clk;
  logic        align_clk;
  logic        scale_clk;
  logic        select_clk;

  // request
  ccp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_amplitude <= request_amplitude;
    held_phase <= request_phase;
    held_lane <= request_lane;
    held_slot <= request_slot;
    held_last <= request_last;
    held_limit <= request_limit;
    held_word <= request_word;
  end

  // the pass word is the oldest in the buffer when the pass starts, so the
  // words that follow it are counted from there; a template word is read only
  // once its buffer word has arrived, which leaves gaps in the pass when the
  // front end falls behind
  assign start = request_valid & ~issuing;
  assign ready_count = start ? ((resident > 5'd8) ? 4'd8 : resident[3:0]) : issue_ready;
  assign issue_step = issuing & ((issue_index > issue_last) | (ready_count > {1'b0, issue_index}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ready <= '0;
    end else if (ready_count == 4'd8) begin
      issue_ready <= 4'd8;
    end else begin
      issue_ready <= ready_count + {3'd0, fill};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      issuing <= 1'b0;
      issue_index <= '0;
      issue_phase <= '0;
      issue_last <= '0;
    end else if (flush) begin
      request_valid <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (request) begin
        request_valid <= 1'b1;
      end else if (start) begin
        request_valid <= 1'b0;
      end
      if (start) begin
        issuing <= 1'b1;
        issue_index <= 3'd1;
        issue_phase <= held_phase;
        issue_last <= held_last;
      end else if (issue_step) begin
        issue_index <= issue_index + 3'd1;
        if (issue_index == 3'd7) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // template read
  assign template_enable = issue_step | start;
  assign template_address = issuing ? {template_bank, issue_phase, issue_index} : {template_bank, held_phase, 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_index <= '0;
      align_valid <= 1'b0;
      align_index <= '0;
      scale_valid <= 1'b0;
      scale_index <= '0;
    end else if (flush) begin
      fetch_valid <= 1'b0;
      align_valid <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      fetch_valid <= template_enable;
      fetch_index <= issuing ? issue_index : 3'd0;
      align_valid <= fetch_valid;
      align_index <= fetch_index;
      scale_valid <= align_valid;
      scale_index <= align_index;
    end
  end

  // template word registered straight from the macro
  // a configuration read of the template uses the same register, so DOUT has one load
  ccp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid | config_read),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    template_word <= template_data;
    template_before <= (fetch_index == 3'd0) ? 56'd0 : template_word[63:8];
  end

  logic multiple_clk;

  ccp_clock_gate u_multiple_gate (
    .clk         (clk),
    .enable      (fetch_valid & (fetch_index == 3'd0)),
    .test_enable (scan_en),
    .gated_clk   (multiple_clk)
  );

  always_ff @(posedge multiple_clk) begin
    align_lane <= held_lane;
    scale_amplitude <= held_amplitude;
    scale_triple <= {2'd0, held_amplitude} + {1'd0, held_amplitude, 1'b0};
    scale_quintuple <= {3'd0, held_amplitude} + {1'd0, held_amplitude, 2'b0};
    scale_septuple <= {held_amplitude, 3'b0} - {3'd0, held_amplitude};
  end

  // lane alignment
  always_comb begin
    logic [119:0] joined;
    joined = {template_word, template_before};
    for (int i = 0; i < 8; i++) begin
      aligned[8 * i +: 8] = joined[8 * (7 + i - int'(align_lane)) +: 8];
    end
  end

  // scale
  for (genvar i = 0; i < 8; i++) begin : g_lane
    ccp_multiplier u_multiplier (
      .amplitude (scale_amplitude),
      .triple    (scale_triple),
      .quintuple (scale_quintuple),
      .septuple  (scale_septuple),
      .sample    (aligned[8 * i +: 8]),
      .scaled    (scaled[12 * i +: 12])
    );
  end

  ccp_clock_gate u_align_gate (
    .clk         (clk),
    .enable      (align_valid),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  always_ff @(posedge align_clk) begin
    scaled_q <= scaled;
  end

  // subtract
  assign scale_first = align_valid & (align_index == 3'd0);

  ccp_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_first),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    scale_last <= held_last;
    scale_limit <= held_limit;
    scale_word <= held_word;
  end

  // target slot kept one-hot, so the buffer read and write need no decode
  ccp_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (scale_first | scale_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (scale_first) begin
      for (int s = 0; s < WORKBUF_DEPTH; s++) begin
        update_select[s] <= (held_slot == 4'(s));
      end
    end else begin
      update_select <= {update_select[WORKBUF_DEPTH-2:0], update_select[WORKBUF_DEPTH-1]};
    end
  end

  // the scaled template is never negative, so only the low bound can be crossed
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic signed [13:0] difference;
      difference = $signed({{2{update_old[12 * i + 11]}}, update_old[12 * i +: 12]}) - $signed({2'd0, scaled_q[12 * i +: 12]});
      update_new[12 * i +: 12] = (difference < -14'sd2048) ? 12'h800 : difference[11:0];
    end
  end

  // the template tail past the window's last word is read but not applied
  assign update_enable = scale_valid & (scale_index <= scale_last);
  assign update_index = scale_index;
  assign update_limit = scale_limit;
  assign update_word = scale_word + {3'd0, scale_index};

  // words from frontier_word on still wait for the subtraction of the latest pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frontier_active <= 1'b0;
      frontier_word <= '0;
    end else if (flush) begin
      frontier_active <= 1'b0;
    end else if (update_enable) begin
      frontier_active <= (scale_index != scale_last);
      frontier_word <= update_word + 6'd1;
    end
  end

  assign busy = request_valid | issuing | fetch_valid | align_valid | scale_valid;

endmodule
