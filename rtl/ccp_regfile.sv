module ccp_regfile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              request_start,
  input  logic              request_write,
  input  logic [11:2]       request_address,
  input  logic [31:0]       request_write_data,
  input  logic              request_strobe_ok,
  output logic              response_strobe,
  output logic [31:0]       response_data,
  output logic              response_error,
  input  logic [3:0]        channel_idle,
  input  logic              datapath_idle,
  input  logic              rdo_full,
  output logic [1:0]        counter_kind,
  output logic [1:0]        counter_channel,
  input  logic [31:0]       counter_data,
  output logic              run,
  output logic [3:0]        t2d_shift,
  output logic [9:0]        config_address,
  output logic [31:0]       config_write_data,
  output logic              config_write,
  output logic [3:0]        channel_select,
  output logic              table_select,
  input  logic [3:0][31:0]  channel_read_data,
  input  logic [15:0]       table_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h4343_5003;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    BUS_WAIT,
    BUS_READ
  } state_t;

  state_t      state;
  logic [9:0]  word;
  logic        is_identifier;
  logic        is_control;
  logic        is_status;
  logic        is_shift;
  logic        is_template_channel;
  logic        is_counter;
  logic        is_setting;
  logic        is_table;
  logic        is_template;
  logic        is_bus;
  logic        stopped;
  logic        error;
  logic [1:0]  template_channel;
  logic [3:0]  channel_idle_held;
  logic        status_idle;
  logic        access_error;
  logic        access_bus;
  logic [5:0]  access_local;
  logic [4:0]  access_target;
  logic [3:0]  bus_channel;
  logic [9:0]  bus_address;
  logic        decode_load;
  logic        decode_clk;
  logic        bus_load;
  logic        bus_clk;
  logic [31:0] local_data;
  logic [31:0] bus_data;

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_idle_held <= '0;
      status_idle       <= 1'b0;
    end else begin
      channel_idle_held <= channel_idle;
      status_idle       <= (&channel_idle) & datapath_idle;
    end
  end

  // address decode
  assign word                = request_address;
  assign is_identifier       = word == 10'h000;
  assign is_control          = word == 10'h001;
  assign is_status           = word == 10'h002;
  assign is_shift            = word == 10'h003;
  assign is_template_channel = word == 10'h004;
  assign is_counter          = (word[9:5] == 5'd0) & (word[4:3] != 2'd0) & ~word[2];
  assign is_setting          = (word[9:6] == 4'b0001) & (word[3:0] <= 4'd4);
  assign is_table            = word[9:8] == 2'b01;
  assign is_template         = word[9];
  assign is_bus              = is_setting | is_table | is_template;

  // access rules
  assign stopped = ~run & status_idle;

  always_comb begin
    error = 1'b0;
    if (~(is_identifier | is_control | is_status | is_shift | is_template_channel | is_counter | is_bus)) begin
      error = 1'b1;
    end else if (request_write) begin
      if (~request_strobe_ok) begin
        error = 1'b1;
      end else if (is_identifier | is_status | is_counter) begin
        error = 1'b1;
      end else if ((is_setting | is_shift | is_table | is_template) & ~stopped) begin
        error = 1'b1;
      end
    end else if ((is_table | is_template) & ~stopped) begin
      error = 1'b1;
    end
  end

  // bus target
  always_comb begin
    bus_channel = '0;
    if (is_setting) begin
      bus_channel[word[5:4]] = 1'b1;
      bus_address            = {6'd0, word[3:0]};
    end else if (is_template) begin
      bus_channel[template_channel] = 1'b1;
      bus_address                   = {1'b1, word[8:0]};
    end else begin
      bus_address = {2'd0, word[7:0]};
    end
  end

  assign decode_load = (state == IDLE) & request_start;
  assign bus_load    = decode_load & is_bus & ~error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request_start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (access_bus & ~access_error & ~request_write) begin
            state <= BUS_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        BUS_WAIT: begin
          state <= BUS_READ;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // decoded request
  ccp_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_error    <= 1'b0;
      access_bus      <= 1'b0;
      access_local    <= '0;
      access_target   <= '0;
      counter_kind    <= 2'd0;
      counter_channel <= 2'd0;
    end else begin
      access_error    <= error;
      access_bus      <= is_bus;
      access_local    <= {is_counter, is_template_channel, is_shift, is_status, is_control, is_identifier};
      access_target   <= {is_table, bus_channel};
      counter_kind    <= word[4:3];
      counter_channel <= word[1:0];
    end
  end

  // one-cycle bus access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_select <= '0;
      table_select   <= 1'b0;
    end else if (bus_load) begin
      channel_select <= bus_channel;
      table_select   <= is_table;
    end else begin
      channel_select <= '0;
      table_select   <= 1'b0;
    end
  end

  ccp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (bus_load),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_address    <= '0;
      config_write_data <= '0;
      config_write      <= 1'b0;
    end else begin
      config_address    <= bus_address;
      config_write_data <= request_write_data;
      config_write      <= request_write;
    end
  end

  // local registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run              <= 1'b0;
      t2d_shift        <= 4'd0;
      template_channel <= 2'd0;
    end else if ((state == ACCESS) & request_write & ~access_error) begin
      if (access_local[1]) begin
        run <= request_write_data[0];
      end
      if (access_local[3]) begin
        t2d_shift <= request_write_data[3:0];
      end
      if (access_local[4]) begin
        template_channel <= request_write_data[1:0];
      end
    end
  end

  // read data
  always_comb begin
    local_data = '0;
    case (1'b1)
      access_local[0]: local_data = IDENTIFIER;
      access_local[1]: local_data = {31'd0, run};
      access_local[2]: local_data = {20'd0, channel_idle_held, 5'd0, rdo_full, run, status_idle};
      access_local[3]: local_data = {28'd0, t2d_shift};
      access_local[4]: local_data = {30'd0, template_channel};
      access_local[5]: local_data = counter_data;
      default: local_data = '0;
    endcase
  end

  always_comb begin
    bus_data = '0;
    for (int c = 0; c < 4; c++) begin
      if (access_target[c]) begin
        bus_data = channel_read_data[c];
      end
    end
    if (access_target[4]) begin
      bus_data = {16'd0, table_read_data};
    end
  end

  assign response_strobe = ((state == ACCESS) & ~(access_bus & ~access_error & ~request_write)) | (state == BUS_READ);
  assign response_error  = access_error;

  always_comb begin
    if (access_error | request_write) begin
      response_data = '0;
    end else if (state == BUS_READ) begin
      response_data = bus_data;
    end else begin
      response_data = local_data;
    end
  end

endmodule
