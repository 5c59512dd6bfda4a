module ccp_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        request_load,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic        request_strobe_ok,
  input  logic        response_done
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   write_ready;

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;

  // ready is registered and rises the cycle after valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      write_ready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid & axi_wvalid) begin
            write_ready <= 1'b1;
            state       <= WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state       <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          state       <= WAIT;
        end
        READ_ACCEPT: begin
          axi_arready <= 1'b0;
          state       <= WAIT;
        end
        WAIT: begin
          if (response_done & request_write) begin
            axi_bvalid <= 1'b1;
            state      <= WRITE_RESPONSE;
          end else if (response_done) begin
            axi_rvalid <= 1'b1;
            state      <= READ_RESPONSE;
          end
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields, registered in the bridge at the handshake
  assign request_load      = (state == WRITE_ACCEPT) | (state == READ_ACCEPT);
  assign request_address   = (state == WRITE_ACCEPT) ? axi_awaddr[11:2] : axi_araddr[11:2];
  assign request_strobe_ok = axi_wstrb == 4'b1111;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
    end else if (state == IDLE) begin
      request_write <= axi_awvalid & axi_wvalid;
    end
  end

endmodule
