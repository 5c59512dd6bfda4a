module ccp_marker_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        decision_load,
  input  logic        decision_header,
  input  logic        decision_cluster,
  input  logic        decision_trailer,
  input  logic        decision_limit,
  input  logic [9:0]  decision_amplitude,
  input  logic [3:0]  decision_phase,
  input  logic [31:0] decision_time,
  output logic        decision_accept,
  input  logic [5:0]  window_q,
  input  logic [31:0] window_start,
  input  logic        fifo_space,
  output logic        push,
  output logic [47:0] push_data,
  output logic        evt_cluster,
  output logic        busy
);

  logic        pending_header;
  logic        pending_cluster;
  logic        pending_trailer;
  logic [1:0]  pending_count;
  logic [9:0]  cluster_amplitude;
  logic [3:0]  cluster_phase;
  logic [31:0] cluster_time;
  logic        window_open;
  logic        abort_request;
  logic        abort_write;
  logic        normal_write;
  logic        write_header;
  logic        write_cluster;
  logic        write_trailer;
  logic [7:0]  sequence_number;
  logic [7:0]  cluster_count;
  logic        limit_reached;
  logic        decision_clk;
  logic        sequence_clk;
  logic        count_clk;

  assign pending_count = {1'b0, pending_header} + {1'b0, pending_cluster} + {1'b0, pending_trailer};

  // an open window is closed by the aborted trailer ahead of any later record
  assign abort_write = (flush | abort_request) & window_open & fifo_space;
  assign normal_write = ~flush & ~abort_request & (pending_count != 2'd0) & fifo_space;
  assign write_header = normal_write & pending_header;
  assign write_cluster = normal_write & ~pending_header & pending_cluster;
  assign write_trailer = normal_write & ~pending_header & ~pending_cluster;

  assign decision_accept = ~flush & ((pending_count == 2'd0) | ((pending_count == 2'd1) & normal_write));

  // decision held for its records
  ccp_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    cluster_amplitude <= decision_amplitude;
    cluster_phase <= decision_phase;
    cluster_time <= decision_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_header <= 1'b0;
      pending_cluster <= 1'b0;
      pending_trailer <= 1'b0;
    end else if (flush) begin
      pending_header <= 1'b0;
      pending_cluster <= 1'b0;
      pending_trailer <= 1'b0;
    end else if (decision_load) begin
      pending_header <= decision_header;
      pending_cluster <= decision_cluster;
      pending_trailer <= decision_trailer;
    end else begin
      if (write_header) begin
        pending_header <= 1'b0;
      end
      if (write_cluster) begin
        pending_cluster <= 1'b0;
      end
      if (write_trailer) begin
        pending_trailer <= 1'b0;
      end
    end
  end

  // window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      abort_request <= 1'b0;
      limit_reached <= 1'b0;
      evt_cluster <= 1'b0;
    end else begin
      if (write_header) begin
        window_open <= 1'b1;
      end else if (write_trailer | abort_write) begin
        window_open <= 1'b0;
      end
      abort_request <= (flush | abort_request) & window_open & ~abort_write;
      if (decision_load & decision_limit) begin
        limit_reached <= 1'b1;
      end else if (write_header) begin
        limit_reached <= 1'b0;
      end
      evt_cluster <= write_cluster;
    end
  end

  ccp_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (write_trailer | abort_write | (flush & ~window_open)),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (write_trailer) begin
      sequence_number <= sequence_number + 8'd1;
    end else begin
      sequence_number <= '0;
    end
  end

  ccp_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (write_header | write_cluster),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (write_header) begin
      cluster_count <= '0;
    end else if (cluster_count != 8'hff) begin
      cluster_count <= cluster_count + 8'd1;
    end
  end

  // record select
  assign push = abort_write | normal_write;

  always_comb begin
    if (abort_write) begin
      push_data = {2'b11, sequence_number, cluster_count, 1'b1, limit_reached, 28'd0};
    end else if (pending_header) begin
      push_data = {2'b01, sequence_number, window_q, window_start};
    end else if (pending_cluster) begin
      push_data = {2'b10, cluster_amplitude, cluster_phase, cluster_time};
    end else begin
      push_data = {2'b11, sequence_number, cluster_count, 1'b0, limit_reached, 28'd0};
    end
  end

  assign busy = (pending_count != 2'd0) | window_open | abort_request;

endmodule
