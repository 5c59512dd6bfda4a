module ccp_workbuf #(
  parameter int WORKBUF_DEPTH = 12
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        fill_enable,
  input  logic [3:0]  fill_slot,
  input  logic [95:0] fill_data,
  input  logic        fill_flag,
  input  logic        update_enable,
  input  logic [WORKBUF_DEPTH-1:0] update_select,
  input  logic [95:0] update_data,
  output logic [95:0] update_old,
  input  logic [WORKBUF_DEPTH-1:0] test_select,
  output logic [95:0] test_data,
  output logic        test_flag,
  input  logic [WORKBUF_DEPTH-1:0] before_select,
  output logic [23:0] before_data,
  input  logic [3:0]  release_slot,
  output logic [23:0] release_data
);

  logic [95:0] word [WORKBUF_DEPTH];
  logic        flag [WORKBUF_DEPTH];

  for (genvar s = 0; s < WORKBUF_DEPTH; s++) begin : g_slot
    logic        fill_here;
    logic        update_here;
    logic        gated_clk;
    logic [95:0] stored;
    logic        stored_flag;

    assign fill_here = fill_enable & (fill_slot == 4'(s));
    assign update_here = update_enable & update_select[s];

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_here | update_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= update_here ? update_data : fill_data;
    end

    always_ff @(posedge clk) begin
      if (fill_here) begin
        stored_flag <= fill_flag;
      end
    end

    assign word[s] = stored;
    assign flag[s] = stored_flag;
  end

  // read ports
  always_comb begin
    update_old = '0;
    test_data = '0;
    test_flag = 1'b0;
    before_data = '0;
    release_data = '0;
    for (int s = 0; s < WORKBUF_DEPTH; s++) begin
      update_old = update_old | (word[s] & {96{update_select[s]}});
      test_data = test_data | (word[s] & {96{test_select[s]}});
      test_flag = test_flag | (flag[s] & test_select[s]);
      before_data = before_data | (word[s][95:72] & {24{before_select[s]}});
      release_data = release_data | (word[s][95:72] & {24{release_slot == 4'(s)}});
    end
  end

endmodule
