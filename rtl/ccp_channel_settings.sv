module ccp_channel_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_select,
  input  logic [31:0] template_rdata,
  output logic [31:0] cfg_rdata,
  output logic        template_select,
  output logic [9:0]  threshold,
  output logic [9:0]  pedestal,
  output logic [5:0]  pretrigger,
  output logic [11:0] edge_threshold,
  output logic        template_bank
);

  logic        setting_write;
  logic        setting_read;
  logic        threshold_clk;
  logic        pedestal_clk;
  logic        edge_clk;
  logic        read_clk;
  logic [11:0] read_value;
  logic [11:0] read_next;
  logic        read_template;

  // address decode
  assign template_select = cfg_select & cfg_addr[9];
  assign setting_write   = cfg_select & ~cfg_addr[9] & cfg_write;
  assign setting_read    = cfg_select & ~cfg_addr[9] & ~cfg_write;

  // run settings
  ccp_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (setting_write && cfg_addr[8:0] == 9'h000),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= cfg_wdata[9:0];
    end
  end

  ccp_clock_gate u_pedestal_gate (
    .clk         (clk),
    .enable      (setting_write && cfg_addr[8:0] == 9'h001),
    .test_enable (scan_en),
    .gated_clk   (pedestal_clk)
  );

  always_ff @(posedge pedestal_clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal <= '0;
    end else begin
      pedestal <= cfg_wdata[9:0];
    end
  end

  ccp_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (setting_write && cfg_addr[8:0] == 9'h003),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_threshold <= '0;
    end else begin
      edge_threshold <= cfg_wdata[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pretrigger    <= '0;
      template_bank <= 1'b0;
    end else begin
      if (setting_write && cfg_addr[8:0] == 9'h002) begin
        pretrigger <= (cfg_wdata > 32'd32) ? 6'd32 : cfg_wdata[5:0];
      end
      if (setting_write && cfg_addr[8:0] == 9'h004) begin
        template_bank <= cfg_wdata[0];
      end
    end
  end

  // read data, held until the next read
  always_comb begin
    case (cfg_addr[8:0])
      9'h000:  read_next = {2'b00, threshold};
      9'h001:  read_next = {2'b00, pedestal};
      9'h002:  read_next = {6'b000000, pretrigger};
      9'h003:  read_next = edge_threshold;
      9'h004:  read_next = {11'b0, template_bank};
      default: read_next = '0;
    endcase
  end

  ccp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (setting_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= '0;
    end else begin
      read_value <= read_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_template <= 1'b0;
    end else if (cfg_select && !cfg_write) begin
      read_template <= cfg_addr[9];
    end
  end

  assign cfg_rdata = read_template ? template_rdata : {20'b0, read_value};

endmodule
