module ccp_relay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready
);

  logic        skid_valid;
  logic [47:0] skid_data;
  logic        accept;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic        head_clk;
  logic        skid_clk;

  // ready comes straight from a register for the long wire to the channel
  assign in_ready  = enable & ~skid_valid;
  assign accept    = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= skid_valid | accept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (head_free) begin
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  ccp_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ccp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

endmodule
