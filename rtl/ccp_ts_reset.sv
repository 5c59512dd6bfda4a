module ccp_ts_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ts_reset,
  input  logic adc_clk,
  input  logic adc_rst_n,
  output logic ts_sync
);

  logic request;
  logic request_last;
  logic toggle;
  logic toggle_sync;
  logic toggle_last;

  // both samples reset high because a level held through reset is not a rise
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request      <= 1'b1;
      request_last <= 1'b1;
    end else begin
      request      <= ts_reset;
      request_last <= request;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle <= 1'b0;
    end else if (request & ~request_last) begin
      toggle <= ~toggle;
    end
  end

  // adc_dclk side, beside the clock root
  ccp_sync u_toggle_sync (
    .clk      (adc_clk),
    .rst_n    (adc_rst_n),
    .async_in (toggle),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      toggle_last <= 1'b0;
      ts_sync     <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      ts_sync     <= toggle_sync ^ toggle_last;
    end
  end

endmodule
