`timescale 1ns/1ps

module ccp_top_scan_tb;

  localparam int CHAINS = 20;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       pattern [CHAINS];
  int                cycles;

  always #20 scan_clk = ~scan_clk;

  // in shift mode test_mode puts scan_clk on every clock root, so the
  // functional clocks stay low
  ccp_top dut (
    .adc_dclk     (1'b0),
    .adc_rst_n    (1'b1),
    .adc_data_ch0 (80'd0),
    .adc_data_ch1 (80'd0),
    .adc_data_ch2 (80'd0),
    .adc_data_ch3 (80'd0),
    .core_clk     (1'b0),
    .core_rst_n   (1'b1),
    .ctl_clk_out  (),
    .axi_awaddr   (12'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_araddr   (12'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .ts_reset     (1'b0),
    .link_clk     (1'b0),
    .link_rst_n   (1'b1),
    .rdo_data     (),
    .rdo_valid    (),
    .rdo_ready    (1'b0),
    .scan_clk     (scan_clk),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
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
