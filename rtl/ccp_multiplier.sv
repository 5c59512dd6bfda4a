module ccp_multiplier (
  input  logic [9:0]  amplitude,
  input  logic [7:0]  sample,
  input  logic [11:0] value,
  output logic [11:0] result
);

  logic [17:0]        product;
  logic signed [19:0] scaled;
  logic signed [13:0] difference;

  assign product = {8'd0, amplitude} * {10'd0, sample};

  // 64 y + 63 - A t shifted down by 6 equals y - floor(A t / 64), so the
  // product and the subtraction form one adder tree with a single carry chain
  assign scaled = $signed({{2{value[11]}}, value, 6'b111111}) - $signed({2'b00, product});
  assign difference = 14'(scaled >>> 6);

  // the product is never negative, so only the low bound can be crossed
  assign result = (difference < -14'sd2048) ? 12'h800 : difference[11:0];

endmodule
