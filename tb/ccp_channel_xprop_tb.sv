`timescale 1ps/1ps

module ccp_channel_xprop_tb;

  localparam int CONTROLS = 5;

  logic        adc_dclk = 1'b0;
  logic        core_clk = 1'b0;
  logic        adc_rst_n;
  logic        core_rst_n;
  logic [79:0] adc_data = '0;
  logic        idle;
  logic [47:0] rec_data;
  logic        rec_valid;
  logic [31:0] cfg_rdata;
  logic        evt_window;
  logic        evt_drop;
  logic        evt_cluster;
  logic [3:0]  scan_out;

  always #4000 adc_dclk = ~adc_dclk;
  always #3760 core_clk = ~core_clk;

  // a ramp on every lane keeps the port registers moving
  always @(negedge adc_dclk) begin
    for (int lane = 0; lane < 8; lane++) begin
      adc_data[10*lane +: 10] <= adc_data[10*lane +: 10] + 10'd8 + 10'(lane);
    end
  end

  ccp_channel dut (
    .adc_dclk    (adc_dclk),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data),
    .ts_sync     (1'b0),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .run         (1'b0),
    .idle        (idle),
    .rec_data    (rec_data),
    .rec_valid   (rec_valid),
    .rec_ready   (1'b1),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_write   (1'b0),
    .cfg_select  (1'b0),
    .cfg_rdata   (cfg_rdata),
    .evt_window  (evt_window),
    .evt_drop    (evt_drop),
    .evt_cluster (evt_cluster),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out)
  );

  wire [CONTROLS-1:0] control = {idle, rec_valid, evt_window, evt_drop, evt_cluster};

  function automatic string control_name(int index);
    case (index)
      4: return "idle";
      3: return "rec_valid";
      2: return "evt_window";
      1: return "evt_drop";
      default: return "evt_cluster";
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
    #100000;
    adc_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // synchronizers and the cross resets settle within a few cycles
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
