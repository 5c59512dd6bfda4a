module ccp_rdo_write (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       scan_en,
  input  logic       write_enable,
  output logic [7:0] write_address,
  input  logic [6:0] sent_gray,
  output logic [6:0] published_gray,
  output logic       room,
  output logic       empty,
  output logic       held
);

  logic [8:0] write_pointer;
  logic [6:0] sent_sync;
  logic [6:0] sent_binary;
  logic [6:0] sent_record;
  logic [6:0] used;
  logic       pointer_clk;

  ccp_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (write_enable | clear),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (clear) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  assign write_address = write_pointer[7:0];

  // the record index moves only when the fourth word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published_gray <= '0;
    end else if (clear) begin
      published_gray <= '0;
    end else begin
      published_gray <= write_pointer[8:2] ^ (write_pointer[8:2] >> 1);
    end
  end

  // records sent, from the link side
  ccp_sync #(
    .WIDTH (7)
  ) u_sent_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (sent_gray),
    .sync_out (sent_sync)
  );

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      sent_binary[i] = ^(sent_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_record <= '0;
    end else if (clear) begin
      sent_record <= '0;
    end else begin
      sent_record <= sent_binary;
    end
  end

  // acknowledge to the link side, launched on the edge that clears the
  // published pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b1;
    end else begin
      held <= clear;
    end
  end

  // at most 64 records are held, and bit 6 of the difference marks a full FIFO
  assign used  = write_pointer[8:2] - sent_record;
  assign room  = ~used[6];
  assign empty = used == 7'd0;

endmodule
