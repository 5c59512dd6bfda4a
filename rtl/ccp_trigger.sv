module ccp_trigger (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [9:0]  threshold,
  input  logic [9:0]  pedestal,
  input  logic        port_valid,
  input  logic [79:0] port_data,
  input  logic        port_flag,
  output logic        word_valid,
  output logic [79:0] word_data,
  output logic        word_flag,
  output logic        trigger,
  output logic        run_settled
);

  logic [10:0] level;
  logic [7:0]  above;
  logic [7:0]  crossing;
  logic        previous_above;
  logic [1:0]  run_delay;

  // sample minus pedestal against threshold
  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign above[i] = {1'b0, port_data[10*i+9:10*i]} >= level;
  end

  assign crossing = above & ~{above[6:0], previous_above};

  // previous_above starts high, so lane 0 of the first word never crosses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level          <= '0;
      previous_above <= 1'b1;
      word_valid     <= 1'b0;
      word_data      <= '0;
      word_flag      <= 1'b0;
      trigger        <= 1'b0;
    end else begin
      level      <= {1'b0, pedestal} + {1'b0, threshold};
      word_valid <= port_valid;
      word_data  <= port_data;
      word_flag  <= port_flag;
      trigger    <= port_valid & run & (|crossing);
      if (port_valid) begin
        previous_above <= above[7];
      end
    end
  end

  // the run value returned to core_clk falls two cycles after the last
  // possible window toggle, so a window opened before the stop is seen first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay   <= '0;
      run_settled <= 1'b0;
    end else begin
      run_delay   <= {run_delay[0], run};
      run_settled <= run_delay[1];
    end
  end

endmodule
