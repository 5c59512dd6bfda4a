module ccp_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic [47:0] in_record,
  input  logic [15:0] in_distance,
  input  logic        room,
  output logic        advance,
  output logic        write_enable,
  output logic [15:0] write_data
);

  logic [1:0]  word;
  logic        cluster;
  logic [59:0] payload;

  // payload
  assign cluster        = in_record[47:46] == 2'b10;
  assign payload[59:42] = {in_channel, in_record[47:32]};
  assign payload[41:16] = cluster ? in_record[25:0] : in_record[31:6];
  assign payload[15:0]  = cluster ? in_distance : {in_record[5:0], 10'd0};

  // a record is started only with room for all four words
  assign write_enable = ~clear & in_valid & ((word != 2'd0) | room);
  assign advance      = ~in_valid | (word == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 2'd0;
    end else if (clear) begin
      word <= 2'd0;
    end else if (write_enable) begin
      word <= word + 2'd1;
    end
  end

  always_comb begin
    case (word)
      2'd0: write_data = {1'b1, payload[59:45]};
      2'd1: write_data = {1'b0, payload[44:30]};
      2'd2: write_data = {1'b0, payload[29:15]};
      default: write_data = {1'b0, payload[14:0]};
    endcase
  end

endmodule
