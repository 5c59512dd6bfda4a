module ccp_timestamp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_valid,
  input  logic        port_flag,
  output logic [31:0] word_time
);

  // reset to all ones, so the first word after reset counts 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_time <= '1;
    end else if (port_flag) begin
      word_time <= '0;
    end else begin
      word_time <= word_time + 32'(port_valid);
    end
  end

endmodule
