module ccp_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3:0]        request_valid,
  input  logic [3:0][47:0]  request_data,
  output logic [3:0]        request_ready,
  input  logic              enable,
  input  logic              advance,
  output logic              out_valid,
  output logic [1:0]        out_channel,
  output logic [47:0]       out_record
);

  logic [1:0] last_grant;
  logic [3:0] rotated;
  logic [1:0] offset;
  logic [1:0] winner;
  logic       any_request;
  logic       take;
  logic       record_clk;

  // round robin from the channel after the last grant
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = request_valid[last_grant + 2'(i + 1)];
    end
  end

  always_comb begin
    offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 2'(i);
      end
    end
  end

  assign winner      = last_grant + 2'd1 + offset;
  assign any_request = |request_valid;
  assign take        = enable & advance;

  always_comb begin
    request_ready = '0;
    request_ready[winner] = take & any_request;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      last_grant <= 2'd3;
    end else if (!enable) begin
      out_valid  <= 1'b0;
      last_grant <= 2'd3;
    end else if (take) begin
      out_valid <= any_request;
      if (any_request) begin
        last_grant <= winner;
      end
    end
  end

  assign out_channel = last_grant;

  // output stage
  ccp_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (take & any_request),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_record <= '0;
    end else begin
      out_record <= request_data[winner];
    end
  end

endmodule
