module ccp_rdo_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n,
  input  logic        ready_reset_n,
  input  logic        scan_en,
  input  logic [6:0]  published_gray,
  output logic [6:0]  sent_gray,
  input  logic        write_held,
  output logic        link_ready,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [15:0] read_data,
  output logic [15:0] rdo_data,
  output logic        rdo_valid,
  input  logic        rdo_ready
);

  logic        pending;
  logic        pending_sync;
  logic        held_sync;
  logic        acknowledged;
  logic [6:0]  published_sync;
  logic [8:0]  read_pointer;
  logic [8:0]  sent_pointer;
  logic [6:0]  fetch_gray;
  logic [1:0]  sent_low;
  logic        take;
  logic        offered;
  logic        clear;
  logic        available;
  logic        space;
  logic        macro_valid;
  logic        hold_valid;
  logic [15:0] hold_data;
  logic        hold_load;
  logic        output_load;
  logic        hold_move;
  logic        read_clk;
  logic        sent_clk;
  logic        hold_clk;
  logic        output_clk;

  // core reset request, held until the record in transmission is complete
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pending <= 1'b1;
    end else if (clear) begin
      pending <= 1'b0;
    end
  end

  ccp_sync u_pending_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (pending),
    .sync_out (pending_sync)
  );

  // acknowledge from the write side
  // after a link reset nothing is fetched until the write side has been seen
  // cleared, because the published pointer may still hold its old value
  ccp_sync u_held_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_held),
    .sync_out (held_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledged <= 1'b0;
    end else if (held_sync) begin
      acknowledged <= 1'b1;
    end
  end

  // write side release
  always_ff @(posedge clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= acknowledged & ~pending;
    end
  end

  ccp_sync #(
    .WIDTH (7)
  ) u_published_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (published_gray),
    .sync_out (published_sync)
  );

  // a first word already offered has begun its record, so the clear waits
  // until that record has moved, because a serializer may not see it withdrawn
  assign take     = rdo_valid & rdo_ready;
  assign offered  = rdo_valid & ~take;
  assign sent_low = sent_pointer[1:0] + {1'b0, take};
  assign clear    = pending_sync & (sent_low == 2'd0) & ~offered;

  // fetch
  // while a reset is pending only the record already begun is fetched, because
  // the published pointer may be passing through its reset
  assign fetch_gray   = read_pointer[8:2] ^ (read_pointer[8:2] >> 1);
  assign available    = pending_sync ? (read_pointer[1:0] != 2'd0) : (acknowledged & (published_sync != fetch_gray));
  assign space        = ~macro_valid | ~hold_valid | ~rdo_valid | rdo_ready;
  assign read_enable  = available & space;
  assign read_address = read_pointer[7:0];

  // the macro output holds a fetched word until the hold register is free
  assign output_load = ~rdo_valid | take;
  assign hold_move   = hold_valid & output_load;
  assign hold_load   = macro_valid & (~hold_valid | hold_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      hold_valid  <= 1'b0;
      rdo_valid   <= 1'b0;
    end else if (clear) begin
      macro_valid <= 1'b0;
      hold_valid  <= 1'b0;
      rdo_valid   <= 1'b0;
    end else begin
      macro_valid <= read_enable | (macro_valid & ~hold_load);
      hold_valid  <= hold_load | (hold_valid & ~hold_move);
      rdo_valid   <= hold_move | (rdo_valid & ~take);
    end
  end

  // pointers
  ccp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | clear),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (clear) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  ccp_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (take | clear),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_pointer <= '0;
    end else if (clear) begin
      sent_pointer <= '0;
    end else begin
      sent_pointer <= sent_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_gray <= '0;
    end else if (clear) begin
      sent_gray <= '0;
    end else begin
      sent_gray <= sent_pointer[8:2] ^ (sent_pointer[8:2] >> 1);
    end
  end

  // prefetch registers
  ccp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= read_data;
    end
  end

  ccp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (hold_move),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_data <= '0;
    end else begin
      rdo_data <= hold_data;
    end
  end

endmodule
