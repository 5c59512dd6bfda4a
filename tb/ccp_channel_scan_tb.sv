`timescale 1ns/1ps

module ccp_channel_scan_tb;

  localparam int CHAINS = 4;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  int                cycles;

  always #20 scan_clk = ~scan_clk;

  // shift mode with scan_clk on both clock ports and the resets released
  ccp_channel dut (
    .adc_dclk    (scan_clk),
    .adc_rst_n   (1'b1),
    .adc_data    (80'd0),
    .ts_sync     (1'b0),
    .core_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .run         (1'b0),
    .idle        (),
    .rec_data    (),
    .rec_valid   (),
    .rec_ready   (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_write   (1'b0),
    .cfg_select  (1'b0),
    .cfg_rdata   (),
    .evt_window  (),
    .evt_drop    (),
    .evt_cluster (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // one pseudo-random stream a chain; each line holds the outputs seen
  // before this falling edge and the inputs set on it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan error no +cycles");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
    end
    repeat (cycles) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        pattern[k] = {pattern[k][30:0], pattern[k][31] ^ pattern[k][21] ^ pattern[k][1] ^ pattern[k][0]};
        scan_in[k] = pattern[k][0];
      end
      $display("scan %b %b", scan_out, scan_in);
    end
    $display("scan done");
    $finish;
  end

endmodule
