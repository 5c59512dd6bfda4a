module ccp_adc_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] adc_data,
  input  logic        ts_sync,
  output logic [79:0] port_data,
  output logic        port_flag,
  output logic        port_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data  <= '0;
      port_flag  <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_data  <= adc_data;
      port_flag  <= ts_sync;
      port_valid <= 1'b1;
    end
  end

endmodule
