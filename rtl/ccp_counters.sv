module ccp_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  evt_window,
  input  logic [3:0]  evt_drop,
  input  logic [3:0]  evt_cluster,
  input  logic [1:0]  read_kind,
  input  logic [1:0]  read_channel,
  output logic [31:0] read_data
);

  logic [11:0]      event_held;
  logic [31:0]      count [12];

  // event pulses, registered beside the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= '0;
    end else begin
      event_held <= {evt_cluster, evt_drop, evt_window};
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_count
    logic        count_clk;
    logic [31:0] value;

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_held[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // kind 1 windows, 2 dropped, 3 clusters
  always_comb begin
    read_data = '0;
    for (int k = 1; k < 4; k++) begin
      if (read_kind == 2'(k)) begin
        read_data = count[(k - 1) * 4 + int'(read_channel)];
      end
    end
  end

endmodule
