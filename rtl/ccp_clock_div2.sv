module ccp_clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic clk_div
);

  logic phase;

  // the reset is synchronous, so that its assertion ends a high phase of the
  // divided clock at the next edge of clk instead of cutting it short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // the generated clock is defined on this buffer's output, not on the register
  sg13g2_buf_4 u_root (
    .A (phase),
    .X (clk_div)
  );

endmodule
