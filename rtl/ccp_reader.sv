module ccp_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  head_gray,
  input  logic        window_toggle,
  input  logic [8:0]  window_start,
  input  logic [31:0] trigger_time,
  input  logic [5:0]  window_q,
  input  logic        advance,
  output logic [8:0]  head,
  output logic        announce,
  output logic        read_enable,
  output logic [7:0]  read_addr,
  output logic        read_first,
  output logic        read_last,
  output logic [31:0] current_time,
  output logic [5:0]  current_q,
  output logic        window_held,
  output logic [8:0]  oldest_start,
  output logic        empty
);

  logic [8:0]       head_gray_synced;
  logic [8:0]       head_binary;
  wire  [3:0][46:0] queue_entry;
  logic [46:0]      queue_head;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic             queue_empty;
  logic             active;
  logic [8:0]       current_start;
  logic [8:0]       read_point;
  logic [5:0]       read_index;
  logic [8:0]       distance;
  logic             available;
  logic             finish;
  logic             take;
  logic             current_clk;
  logic             adjust;
  logic             time_clk;
  logic             point_clk;

  // head pointer from adc_dclk
  ccp_sync #(
    .WIDTH (9)
  ) u_head_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (head_gray),
    .sync_out (head_gray_synced)
  );

  for (genvar i = 0; i < 9; i++) begin : g_gray
    assign head_binary[i] = ^head_gray_synced[8:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= head_binary;
    end
  end

  // descriptor queue
  ccp_toggle_receiver u_window_toggle (
    .clk    (clk),
    .rst_n  (rst_n),
    .toggle (window_toggle),
    .pulse  (announce)
  );

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [46:0] stored;

    ccp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (announce && write_ptr[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= {window_start, trigger_time, window_q};
      end
    end

    assign queue_entry[i] = stored;
  end

  assign queue_head  = queue_entry[read_ptr[1:0]];
  assign queue_empty = write_ptr == read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
    end else if (announce) begin
      write_ptr <= write_ptr + 3'd1;
    end
  end

  // one word per cycle once the head shows it written
  assign distance    = head - read_point;
  assign available   = active & (distance != '0) & (~distance[8] | (distance[7:0] == '0));
  assign read_enable = available & advance;
  assign read_addr   = read_point[7:0];
  assign read_first  = read_index == '0;
  assign read_last   = read_index == 6'd63;
  assign finish      = read_enable & read_last;
  assign take        = ~queue_empty & (~active | finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_index <= '0;
      read_ptr   <= '0;
    end else begin
      if (take) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (take) begin
        read_index <= '0;
      end else if (read_enable) begin
        read_index <= read_index + 6'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 3'd1;
      end
    end
  end

  ccp_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (take | read_enable),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_point <= '0;
    end else if (take) begin
      read_point <= queue_head[46:38];
    end else begin
      read_point <= read_point + 9'd1;
    end
  end

  ccp_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_start <= '0;
      current_q     <= '0;
    end else begin
      current_start <= queue_head[46:38];
      current_q     <= queue_head[5:0];
    end
  end

  // the start time is the trigger time less Q, formed in the cycle after the
  // window is taken to keep the subtraction off the queue read path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust <= 1'b0;
    end else begin
      adjust <= take;
    end
  end

  ccp_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (take | adjust),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  // Q has six bits, so only the low six bits are subtracted; the upper bits
  // take their decrement when the low part borrows. The decrement and the
  // borrow are formed side by side, which keeps the adjustment within one
  // cycle at the slow corner (a whole 32-bit subtraction missed setup by
  // 0.60 ns in the ccp_channel_route6 sign-off)
  logic [6:0]  low_difference;
  logic [25:0] upper_less_one;
  assign low_difference = {1'b0, current_time[5:0]} - {1'b0, current_q};

  // Bit i of the decrement flips when all upper bits below it are zero. That
  // condition is formed in groups of four bits and a prefix over the groups,
  // and the group and prefix nets are kept through synthesis: mapped for
  // area, 'current_time[31:6] - 1' became a ripple of 16 gates, and the path
  // through it followed the placement (+0.22 ns in release 1.1, -2.20 ns in
  // the revision 2.0 trial build at the slow corner). The function is
  // unchanged. The prefix is a tree of kept pair and quad nets: with only the
  // prefix nets kept, area mapping formed each from the one below it, a
  // chain of 12 gates (-0.635 ns in revision 2.0's second clean build).
  (* keep *) logic [5:0] upper_group_zero;   // bits 4g+3..4g of the upper part are zero
  (* keep *) logic [2:0] upper_pair_zero;    // groups 2p+1 and 2p are zero
  (* keep *) logic       upper_quad_zero;    // groups 3..0 are zero
  (* keep *) logic [6:1] upper_prefix_zero;  // groups 0..g-1 are zero
  logic [25:0] upper_zero_below;
  for (genvar g = 0; g < 6; g++) begin : g_upper_group
    assign upper_group_zero[g] = ~|current_time[6 + 4*g +: 4];
  end
  for (genvar p = 0; p < 3; p++) begin : g_upper_pair
    assign upper_pair_zero[p] = &upper_group_zero[2*p +: 2];
  end
  assign upper_quad_zero = &upper_pair_zero[1:0];
  assign upper_prefix_zero[1] = upper_group_zero[0];
  assign upper_prefix_zero[2] = upper_pair_zero[0];
  assign upper_prefix_zero[3] = upper_pair_zero[0] & upper_group_zero[2];
  assign upper_prefix_zero[4] = upper_quad_zero;
  assign upper_prefix_zero[5] = upper_quad_zero & upper_group_zero[4];
  assign upper_prefix_zero[6] = upper_quad_zero & upper_pair_zero[2];
  for (genvar i = 0; i < 26; i++) begin : g_upper_borrow
    if (i < 4 && i == 0) begin : g_first
      assign upper_zero_below[i] = 1'b1;
    end else if (i < 4) begin : g_low
      assign upper_zero_below[i] = ~|current_time[6 +: i];
    end else if (i % 4 == 0) begin : g_group_start
      assign upper_zero_below[i] = upper_prefix_zero[i/4];
    end else begin : g_inner
      assign upper_zero_below[i] = upper_prefix_zero[i/4] & ~|current_time[6 + 4*(i/4) +: i%4];
    end
    assign upper_less_one[i] = current_time[6 + i] ^ upper_zero_below[i];
  end

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_time <= '0;
    end else if (adjust) begin
      current_time <= {low_difference[6] ? upper_less_one : current_time[31:6], low_difference[5:0]};
    end else begin
      current_time <= queue_head[37:6];
    end
  end

  // oldest window whose last word is not read yet
  assign window_held  = active | ~queue_empty;
  assign oldest_start = active ? current_start : queue_head[46:38];
  assign empty        = ~active & queue_empty & ~announce;

endmodule
