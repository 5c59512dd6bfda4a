module ccp_release (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [8:0] head,
  input  logic [5:0] pretrigger,
  input  logic       window_held,
  input  logic [8:0] oldest_start,
  input  logic       release_ack,
  output logic       release_request,
  output logic [8:0] release_hold
);

  logic [8:0] follow;
  logic [8:0] target;
  logic [8:0] step;
  logic       move;
  logic [8:0] release_point;
  logic       point_clk;
  logic       ack_synced;
  logic       load;
  logic       hold_clk;

  // target without a window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow <= '0;
    end else begin
      follow <= head - 9'(pretrigger) - 9'd8;
    end
  end

  // a step with bit 8 set is backwards, also while the head is closer than
  // the pretrigger plus 8 words
  assign target = window_held ? oldest_start : follow;
  assign step   = target - release_point;
  assign move   = ~step[8] & (step != '0);

  ccp_clock_gate u_point_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_point <= '0;
    end else begin
      release_point <= target;
    end
  end

  // held value with request and acknowledge toggles
  ccp_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (release_ack),
    .sync_out (ack_synced)
  );

  assign load = (release_request == ack_synced) & (release_hold != release_point);

  ccp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_hold <= '0;
    end else begin
      release_hold <= release_point;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_request <= 1'b0;
    end else begin
      release_request <= release_request ^ load;
    end
  end

endmodule
