module ccp_toggle_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic pulse
);

  logic synced;
  logic seen;

  ccp_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (toggle),
    .sync_out (synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= synced;
    end
  end

  assign pulse = synced ^ seen;

endmodule
