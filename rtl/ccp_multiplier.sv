module ccp_multiplier (
  input  logic [9:0]  amplitude,
  input  logic [11:0] triple,
  input  logic [12:0] quintuple,
  input  logic [12:0] septuple,
  input  logic [7:0]  sample,
  output logic [11:0] scaled
);

  logic [12:0] partial [3];
  logic [2:0]  digit [3];
  logic [5:0]  fraction_unused;

  // radix-8 digits select shared multiples of the amplitude
  assign digit[0] = sample[2:0];
  assign digit[1] = sample[5:3];
  assign digit[2] = {1'b0, sample[7:6]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      case (digit[k])
        3'd0: partial[k] = 13'd0;
        3'd1: partial[k] = {3'd0, amplitude};
        3'd2: partial[k] = {2'd0, amplitude, 1'b0};
        3'd3: partial[k] = {1'd0, triple};
        3'd4: partial[k] = {1'd0, amplitude, 2'b0};
        3'd5: partial[k] = quintuple;
        3'd6: partial[k] = {triple, 1'b0};
        default: partial[k] = septuple;
      endcase
    end
  end

  assign {scaled, fraction_unused} = {5'd0, partial[0]} + {2'd0, partial[1], 3'd0} + {partial[2][11:0], 6'd0};

endmodule
