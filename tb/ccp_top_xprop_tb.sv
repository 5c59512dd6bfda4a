`timescale 1ps/1ps

module ccp_top_xprop_tb;

  localparam int CONTROLS = 11;

  logic        adc_dclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        adc_rst_n;
  logic        core_rst_n;
  logic        link_rst_n;
  logic [79:0] adc_data = '0;
  logic        ctl_clk_out;
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic [15:0] rdo_data;
  logic        rdo_valid;
  logic [19:0] scan_out;

  always #4000 adc_dclk = ~adc_dclk;
  always #3760 core_clk = ~core_clk;
  always #6250 link_clk = ~link_clk;
  always #20000 scan_clk = ~scan_clk;

  // a ramp on every lane keeps the port registers moving
  always @(negedge adc_dclk) begin
    for (int lane = 0; lane < 8; lane++) begin
      adc_data[10*lane +: 10] <= adc_data[10*lane +: 10] + 10'd8 + 10'(lane);
    end
  end

  ccp_top dut (
    .adc_dclk     (adc_dclk),
    .adc_rst_n    (adc_rst_n),
    .adc_data_ch0 (adc_data),
    .adc_data_ch1 (~adc_data),
    .adc_data_ch2 (adc_data),
    .adc_data_ch3 (~adc_data),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ctl_clk_out  (ctl_clk_out),
    .axi_awaddr   (12'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_araddr   (12'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .ts_reset     (1'b0),
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .rdo_data     (rdo_data),
    .rdo_valid    (rdo_valid),
    .rdo_ready    (1'b1),
    .scan_clk     (scan_clk),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  wire [CONTROLS-1:0] control = {ctl_clk_out, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                                 axi_rvalid, axi_rresp, rdo_valid};

  function automatic string control_name(int index);
    case (index)
      10: return "ctl_clk_out";
      9: return "axi_awready";
      8: return "axi_wready";
      7: return "axi_bvalid";
      6: return "axi_bresp[1]";
      5: return "axi_bresp[0]";
      4: return "axi_arready";
      3: return "axi_rvalid";
      2: return "axi_rresp[1]";
      1: return "axi_rresp[0]";
      default: return "rdo_valid";
    endcase
  endfunction

  int unknown [CONTROLS];
  int samples = 0;
  logic checking = 1'b0;

  // sample every 250 ps, so a value that is unknown for part of a cycle is seen
  always #250 begin
    if (checking) begin
      samples++;
      for (int k = 0; k < CONTROLS; k++) begin
        if (control[k] !== 1'b0 && control[k] !== 1'b1) begin
          unknown[k]++;
        end
      end
    end
  end

  initial begin
    for (int k = 0; k < CONTROLS; k++) begin
      unknown[k] = 0;
    end

    // resets start unknown and fall after 1 ns, so every asynchronous
    // reset sees an edge even where its clock is held in reset
    #1000;
    adc_rst_n = 1'b0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    #100000;
    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // synchronizers, cross resets and the link handshake settle within a few cycles
    #100000;
    checking = 1'b1;
    #2000000;
    checking = 1'b0;

    for (int k = CONTROLS - 1; k >= 0; k--) begin
      $display("xprop %0s %0d %0d", control_name(k), unknown[k], samples);
    end
    $display("xprop done");
    $finish;
  end

  initial begin
    #10000000;
    $display("xprop watchdog");
    $finish;
  end

endmodule
