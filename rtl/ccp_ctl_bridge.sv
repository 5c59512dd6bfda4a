module ccp_ctl_bridge (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        ctl_request_load,
  input  logic        ctl_request_write,
  input  logic [11:2] ctl_request_address,
  input  logic [31:0] ctl_request_write_data,
  input  logic        ctl_request_strobe_ok,
  output logic        ctl_response_done,
  output logic [31:0] ctl_response_data,
  output logic        ctl_response_error,
  output logic        core_request_start,
  output logic        core_request_write,
  output logic [11:2] core_request_address,
  output logic [31:0] core_request_write_data,
  output logic        core_request_strobe_ok,
  input  logic        core_response_strobe,
  input  logic [31:0] core_response_data,
  input  logic        core_response_error
);

  logic [43:0] ctl_request;
  logic        ctl_request_toggle;
  logic        ctl_response_seen;
  logic        ctl_response_last;
  logic        core_request_seen;
  logic        core_request_last;
  logic        core_request_edge;
  logic        core_response_toggle;
  logic [31:0] core_response_held;
  logic        core_response_error_held;
  logic        ctl_request_clk;
  logic        ctl_response_clk;
  logic        core_request_clk;
  logic        core_response_clk;

  // ctl_clk is core_clk divided by two and timed with it. Plain registers
  // take each toggle, and the held fields are read one cycle later.

  // request, ctl side
  ccp_clock_gate u_ctl_request_gate (
    .clk         (ctl_clk),
    .enable      (ctl_request_load),
    .test_enable (scan_en),
    .gated_clk   (ctl_request_clk)
  );

  always_ff @(posedge ctl_request_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_request <= '0;
    end else begin
      ctl_request <= {ctl_request_write, ctl_request_strobe_ok, ctl_request_address, ctl_request_write_data};
    end
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_request_toggle <= 1'b0;
    end else if (ctl_request_load) begin
      ctl_request_toggle <= ~ctl_request_toggle;
    end
  end

  // request, core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request_seen  <= 1'b0;
      core_request_last  <= 1'b0;
      core_request_start <= 1'b0;
    end else begin
      core_request_seen  <= ctl_request_toggle;
      core_request_last  <= core_request_seen;
      core_request_start <= core_request_edge;
    end
  end

  assign core_request_edge = core_request_seen ^ core_request_last;

  ccp_clock_gate u_core_request_gate (
    .clk         (core_clk),
    .enable      (core_request_edge),
    .test_enable (scan_en),
    .gated_clk   (core_request_clk)
  );

  always_ff @(posedge core_request_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_request_write      <= 1'b0;
      core_request_strobe_ok  <= 1'b0;
      core_request_address    <= '0;
      core_request_write_data <= '0;
    end else begin
      core_request_write      <= ctl_request[43];
      core_request_strobe_ok  <= ctl_request[42];
      core_request_address    <= ctl_request[41:32];
      core_request_write_data <= ctl_request[31:0];
    end
  end

  // response, core side
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_response_toggle <= 1'b0;
    end else if (core_response_strobe) begin
      core_response_toggle <= ~core_response_toggle;
    end
  end

  ccp_clock_gate u_core_response_gate (
    .clk         (core_clk),
    .enable      (core_response_strobe),
    .test_enable (scan_en),
    .gated_clk   (core_response_clk)
  );

  always_ff @(posedge core_response_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_response_held       <= '0;
      core_response_error_held <= 1'b0;
    end else begin
      core_response_held       <= core_response_data;
      core_response_error_held <= core_response_error;
    end
  end

  // response, ctl side
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_response_seen <= 1'b0;
      ctl_response_last <= 1'b0;
    end else begin
      ctl_response_seen <= core_response_toggle;
      ctl_response_last <= ctl_response_seen;
    end
  end

  assign ctl_response_done = ctl_response_seen ^ ctl_response_last;

  ccp_clock_gate u_ctl_response_gate (
    .clk         (ctl_clk),
    .enable      (ctl_response_done),
    .test_enable (scan_en),
    .gated_clk   (ctl_response_clk)
  );

  always_ff @(posedge ctl_response_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_response_data  <= '0;
      ctl_response_error <= 1'b0;
    end else begin
      ctl_response_data  <= core_response_held;
      ctl_response_error <= core_response_error_held;
    end
  end

endmodule
