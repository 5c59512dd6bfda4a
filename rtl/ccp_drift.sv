module ccp_drift (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,
  input  logic        advance,
  input  logic [3:0]  shift,
  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic [47:0] in_record,
  input  logic        config_select,
  input  logic        config_write,
  input  logic [7:0]  config_address,
  input  logic [15:0] config_write_data,
  output logic        table_enable,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [15:0] table_write_data,
  input  logic [15:0] table_read_data,
  output logic        busy,
  output logic        out_valid,
  output logic [1:0]  out_channel,
  output logic [47:0] out_record,
  output logic [15:0] out_distance
);

  logic        in_cluster;
  logic [30:0] shifted;
  logic [7:0]  index;
  logic        lookup;
  logic        stage_valid;
  logic [1:0]  stage_channel;
  logic [47:0] stage_record;
  logic        stage_cluster;
  logic        config_read;
  logic        capture;
  logic        stage_clk;
  logic        out_clk;
  logic        distance_clk;

  // table index
  assign in_cluster = in_record[47:46] == 2'b10;
  assign shifted    = in_record[30:0] >> shift;

  always_comb begin
    if (in_record[31]) begin
      index = 8'd0;
    end else if (|shifted[30:8]) begin
      index = 8'hFF;
    end else begin
      index = shifted[7:0];
    end
  end

  // table port, shared with configuration accesses made while idle
  assign lookup           = ~clear & advance & in_valid & in_cluster;
  assign table_enable     = config_select | lookup;
  assign table_write      = config_select & config_write;
  assign table_address    = config_select ? config_address : index;
  assign table_write_data = config_write_data;

  // record waits here while the table is read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_cluster <= 1'b0;
    end else if (clear) begin
      stage_valid   <= 1'b0;
      stage_cluster <= 1'b0;
    end else if (advance) begin
      stage_valid   <= in_valid;
      stage_cluster <= in_valid & in_cluster;
    end
  end

  ccp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_channel <= '0;
      stage_record  <= '0;
    end else begin
      stage_channel <= in_channel;
      stage_record  <= in_record;
    end
  end

  // output stage, distance taken straight from the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage_valid;
    end
  end

  ccp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance & stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_channel <= '0;
      out_record  <= '0;
    end else begin
      out_channel <= stage_channel;
      out_record  <= stage_record;
    end
  end

  // configuration reads share the distance register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_read <= 1'b0;
    end else begin
      config_read <= config_select & ~config_write;
    end
  end

  assign capture = config_read | (advance & stage_cluster);

  ccp_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_distance <= '0;
    end else begin
      out_distance <= table_read_data;
    end
  end

  assign busy = stage_valid | out_valid;

endmodule
