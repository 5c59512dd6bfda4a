module ccp_ring_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  pretrigger,
  input  logic        word_valid,
  input  logic [79:0] word_data,
  input  logic        word_flag,
  input  logic [31:0] word_time,
  input  logic        trigger,
  input  logic        release_request,
  input  logic [8:0]  release_hold,
  output logic        release_ack,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [80:0] write_data,
  output logic [8:0]  head_gray,
  output logic        window_toggle,
  output logic [8:0]  window_start,
  output logic [31:0] trigger_time,
  output logic [5:0]  window_q,
  output logic        drop_toggle
);

  logic       release_pulse;
  logic       release_clk;
  logic [8:0] release_point;
  logic [8:0] head;
  logic [8:0] head_next;
  logic       head_clk;
  logic [8:0] distance;
  logic [5:0] span_left;
  logic [5:0] gap;
  logic [5:0] fresh;
  logic [5:0] q;
  logic       full;
  logic       write;
  logic       new_span;
  logic       fresh_enough;
  logic       fits;
  logic       open;
  logic       drop;
  logic       window_clk;

  // release from core_clk
  ccp_toggle_receiver u_release_request (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (release_request),
    .pulse  (release_pulse)
  );

  ccp_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (release_pulse),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_point <= '0;
    end else begin
      release_point <= release_hold;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ack <= 1'b0;
    end else begin
      release_ack <= release_ack ^ release_pulse;
    end
  end

  // admission of the trigger word
  assign full         = distance[8];
  assign write        = word_valid & ~full;
  assign new_span     = word_valid & trigger & (span_left == '0);
  assign q            = (pretrigger < gap) ? pretrigger : gap;
  assign fresh_enough = fresh >= q;
  assign fits         = distance <= {3'b011, q};
  assign open         = new_span & write & fresh_enough & fits;
  assign drop         = new_span & ~open;

  // head pointer
  ccp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head + 9'd1;
    end
  end

  assign head_next = write ? head + 9'd1 : head;

  // distance lags a new release by one cycle, which only makes it larger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance  <= '0;
      head_gray <= '0;
    end else begin
      distance  <= head_next - release_point;
      head_gray <= head ^ (head >> 1);
    end
  end

  // span, gap since the last span and words written in a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_left <= '0;
      gap       <= 6'd32;
      fresh     <= '0;
    end else if (word_valid) begin
      if (new_span) begin
        span_left <= ~q;
      end else if (span_left != '0) begin
        span_left <= span_left - 6'd1;
      end
      if (new_span || span_left != '0) begin
        gap <= '0;
      end else if (!gap[5]) begin
        gap <= gap + 6'd1;
      end
      if (!write) begin
        fresh <= '0;
      end else if (!fresh[5]) begin
        fresh <= fresh + 6'd1;
      end
    end
  end

  // write port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
    end else begin
      write_enable <= write;
      write_addr   <= head[7:0];
      write_data   <= {word_flag, word_data};
    end
  end

  // descriptor, held until the next window opens
  ccp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= '0;
      trigger_time  <= '0;
      window_q     <= '0;
    end else begin
      window_start <= head - 9'(q);
      trigger_time  <= word_time;
      window_q     <= q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_toggle <= 1'b0;
      drop_toggle   <= 1'b0;
    end else begin
      window_toggle <= window_toggle ^ open;
      drop_toggle   <= drop_toggle ^ drop;
    end
  end

endmodule
