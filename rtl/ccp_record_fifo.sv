module ccp_record_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [47:0] push_data,
  output logic        space,
  output logic        empty,
  output logic [47:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready
);

  logic [47:0] entry [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        pop;

  assign pop = rec_valid & rec_ready;
  assign space = ~count[3];
  assign empty = (count == 4'd0);
  assign rec_valid = ~empty;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        gated_clk;
    logic [47:0] stored;

    ccp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    rec_data = '0;
    for (int e = 0; e < 8; e++) begin
      rec_data = rec_data | (entry[e] & {48{read_pointer == 3'(e)}});
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
