module ccp_top (
  input  logic        adc_dclk,
  input  logic        adc_rst_n,
  input  logic [79:0] adc_data_ch0,
  input  logic [79:0] adc_data_ch1,
  input  logic [79:0] adc_data_ch2,
  input  logic [79:0] adc_data_ch3,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        ctl_clk_out,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  input  logic        ts_reset,
  input  logic        link_clk,
  input  logic        link_rst_n,
  output logic [15:0] rdo_data,
  output logic        rdo_valid,
  input  logic        rdo_ready,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  logic             core_clock;
  logic             adc_clock;
  logic             link_clock;
  logic             ctl_clock_divided;
  logic             ctl_clock;
  logic             core_reset_n;
  logic             ctl_reset_n;
  logic             ctl_div_reset_n;
  logic             toggle_reset_n;
  logic             ts_adc_reset_n;
  logic             link_reset_n;
  logic             core_link_reset_n;
  logic             link_ready_reset_n;
  logic             link_ready;
  logic             write_ready;
  logic             write_clear;
  logic             write_held;
  logic             ts_sync;
  logic             run;
  logic [3:0]       t2d_shift;
  logic [9:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic             cfg_write;
  logic [3:0]       cfg_select;
  logic [3:0][31:0] cfg_rdata;
  logic             table_select;
  logic [3:0]       channel_idle;
  logic [3:0][47:0] rec_data;
  logic [3:0]       rec_valid;
  logic [3:0]       rec_ready;
  logic [3:0]       evt_window;
  logic [3:0]       evt_drop;
  logic [3:0]       evt_cluster;
  logic [3:0][47:0] merge_data;
  logic [3:0]       merge_valid;
  logic [3:0]       merge_ready;
  logic             advance;
  logic             granted_valid;
  logic [1:0]       granted_channel;
  logic [47:0]      granted_record;
  logic             table_enable;
  logic             table_write;
  logic [7:0]       table_address;
  logic [15:0]      table_write_data;
  logic [15:0]      table_read_data;
  logic             drift_busy;
  logic             packer_valid;
  logic [1:0]       packer_channel;
  logic [47:0]      packer_record;
  logic [15:0]      packer_distance;
  logic             fifo_room;
  logic             fifo_empty;
  logic             fifo_write;
  logic [7:0]       fifo_write_address;
  logic [15:0]      fifo_write_data;
  logic             fifo_read;
  logic [7:0]       fifo_read_address;
  logic [15:0]      fifo_read_data;
  logic [6:0]       published_gray;
  logic [6:0]       sent_gray;
  logic             datapath_idle;
  logic             rdo_full;
  logic             axi_request_load;
  logic             axi_request_write;
  logic [11:2]      axi_request_address;
  logic             axi_request_strobe_ok;
  logic             axi_response_done;
  logic             axi_response_error;
  logic             request_start;
  logic             request_write;
  logic [11:2]      request_address;
  logic [31:0]      request_write_data;
  logic             request_strobe_ok;
  logic             response_strobe;
  logic [31:0]      response_data;
  logic             response_error;
  logic [1:0]       counter_kind;
  logic [1:0]       counter_channel;
  logic [31:0]      counter_data;
  logic [15:0]      channel_scan_in;
  logic [15:0]      channel_scan_out;

  // clock roots
  ccp_clock_mux u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  ccp_clock_mux u_adc_clk_mux (
    .func_clk  (adc_dclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (adc_clock)
  );

  ccp_clock_mux u_link_clk_mux (
    .func_clk  (link_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (link_clock)
  );

  // the divider takes core_rst_n through two more core_clk registers, so that
  // its synchronous reset never changes inside a setup or hold window and
  // ctl_clk_out stops and restarts with whole phases
  ccp_sync #(
    .WIDTH (1)
  ) u_ctl_div_reset_sync (
    .clk      (core_clock),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (ctl_div_reset_n)
  );

  ccp_clock_div2 u_ctl_div (
    .clk     (core_clock),
    .rst_n   (ctl_div_reset_n),
    .clk_div (ctl_clock_divided)
  );

  ccp_clock_mux u_ctl_clk_mux (
    .func_clk  (ctl_clock_divided),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (ctl_clock)
  );

  assign ctl_clk_out = ctl_clock_divided;

  // reset synchronizers
  ccp_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  ccp_reset_sync u_ctl_reset_sync (
    .clk         (ctl_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ctl_reset_n)
  );

  // core_rst_n stays out of the timestamp reset, so that it never cuts a
  // ts_sync pulse that the channels' port registers sample
  ccp_reset_sync u_toggle_reset_sync (
    .clk         (core_clock),
    .async_rst_n (adc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (toggle_reset_n)
  );

  ccp_reset_sync u_ts_adc_reset_sync (
    .clk         (adc_clock),
    .async_rst_n (adc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (ts_adc_reset_n)
  );

  ccp_reset_sync u_link_reset_sync (
    .clk         (link_clock),
    .async_rst_n (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (link_reset_n)
  );

  ccp_reset_sync u_core_link_reset_sync (
    .clk         (link_clock),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_link_reset_n)
  );

  ccp_reset_sync u_link_ready_reset_sync (
    .clk         (link_clock),
    .async_rst_n (link_rst_n & core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (link_ready_reset_n)
  );

  // readout write side release
  // link_ready covers link_rst_n and the pending core reset request. It
  // clears the write side synchronously, so rec_ready and the ready inputs
  // of the relays change only on core_clk edges while the channels run on.
  ccp_sync u_link_ready_sync (
    .clk      (core_clock),
    .rst_n    (core_reset_n),
    .async_in (link_ready),
    .sync_out (write_ready)
  );

  assign write_clear = ~write_ready;

  // timestamp reset
  ccp_ts_reset u_ts_reset (
    .core_clk   (core_clock),
    .core_rst_n (toggle_reset_n),
    .ts_reset   (ts_reset),
    .adc_clk    (adc_clock),
    .adc_rst_n  (ts_adc_reset_n),
    .ts_sync    (ts_sync)
  );

  // scan data gates
  // the scan data ports carry nothing in func, so test_mode gates them and
  // case analysis leaves them without a path in that mode
  assign channel_scan_in = scan_in[15:0] & {16{test_mode}};
  assign scan_out[15:0] = channel_scan_out & {16{test_mode}};

  // channels
  ccp_channel u_ch0 (
    .adc_dclk    (adc_clock),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data_ch0),
    .ts_sync     (ts_sync),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .run         (run),
    .idle        (channel_idle[0]),
    .rec_data    (rec_data[0]),
    .rec_valid   (rec_valid[0]),
    .rec_ready   (rec_ready[0]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_select  (cfg_select[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .evt_window  (evt_window[0]),
    .evt_drop    (evt_drop[0]),
    .evt_cluster (evt_cluster[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (channel_scan_in[3:0]),
    .scan_out    (channel_scan_out[3:0])
  );

  ccp_channel u_ch1 (
    .adc_dclk    (adc_clock),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data_ch1),
    .ts_sync     (ts_sync),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .run         (run),
    .idle        (channel_idle[1]),
    .rec_data    (rec_data[1]),
    .rec_valid   (rec_valid[1]),
    .rec_ready   (rec_ready[1]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_select  (cfg_select[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .evt_window  (evt_window[1]),
    .evt_drop    (evt_drop[1]),
    .evt_cluster (evt_cluster[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (channel_scan_in[7:4]),
    .scan_out    (channel_scan_out[7:4])
  );

  ccp_channel u_ch2 (
    .adc_dclk    (adc_clock),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data_ch2),
    .ts_sync     (ts_sync),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .run         (run),
    .idle        (channel_idle[2]),
    .rec_data    (rec_data[2]),
    .rec_valid   (rec_valid[2]),
    .rec_ready   (rec_ready[2]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_select  (cfg_select[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .evt_window  (evt_window[2]),
    .evt_drop    (evt_drop[2]),
    .evt_cluster (evt_cluster[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (channel_scan_in[11:8]),
    .scan_out    (channel_scan_out[11:8])
  );

  ccp_channel u_ch3 (
    .adc_dclk    (adc_clock),
    .adc_rst_n   (adc_rst_n),
    .adc_data    (adc_data_ch3),
    .ts_sync     (ts_sync),
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .run         (run),
    .idle        (channel_idle[3]),
    .rec_data    (rec_data[3]),
    .rec_valid   (rec_valid[3]),
    .rec_ready   (rec_ready[3]),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_write   (cfg_write),
    .cfg_select  (cfg_select[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .evt_window  (evt_window[3]),
    .evt_drop    (evt_drop[3]),
    .evt_cluster (evt_cluster[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (channel_scan_in[15:12]),
    .scan_out    (channel_scan_out[15:12])
  );

  // the top's own chains are inserted by the flow, behind the same gates
  assign scan_out[19:16] = 4'd0;

  // control path
  ccp_axi_slave u_axi_slave (
    .clk               (ctl_clock),
    .rst_n             (ctl_reset_n),
    .axi_awaddr        (axi_awaddr),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .request_load      (axi_request_load),
    .request_write     (axi_request_write),
    .request_address   (axi_request_address),
    .request_strobe_ok (axi_request_strobe_ok),
    .response_done     (axi_response_done)
  );

  assign axi_bresp = {axi_response_error, 1'b0};
  assign axi_rresp = {axi_response_error, 1'b0};

  ccp_ctl_bridge u_bridge (
    .ctl_clk                 (ctl_clock),
    .ctl_rst_n               (ctl_reset_n),
    .core_clk                (core_clock),
    .core_rst_n              (core_reset_n),
    .scan_en                 (scan_en),
    .ctl_request_load        (axi_request_load),
    .ctl_request_write       (axi_request_write),
    .ctl_request_address     (axi_request_address),
    .ctl_request_write_data  (axi_wdata),
    .ctl_request_strobe_ok   (axi_request_strobe_ok),
    .ctl_response_done       (axi_response_done),
    .ctl_response_data       (axi_rdata),
    .ctl_response_error      (axi_response_error),
    .core_request_start      (request_start),
    .core_request_write      (request_write),
    .core_request_address    (request_address),
    .core_request_write_data (request_write_data),
    .core_request_strobe_ok  (request_strobe_ok),
    .core_response_strobe    (response_strobe),
    .core_response_data      (response_data),
    .core_response_error     (response_error)
  );

  ccp_regfile u_regfile (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .request_start      (request_start),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe_ok  (request_strobe_ok),
    .response_strobe    (response_strobe),
    .response_data      (response_data),
    .response_error     (response_error),
    .channel_idle       (channel_idle),
    .datapath_idle      (datapath_idle),
    .rdo_full           (rdo_full),
    .counter_kind       (counter_kind),
    .counter_channel    (counter_channel),
    .counter_data       (counter_data),
    .run                (run),
    .t2d_shift          (t2d_shift),
    .config_address     (cfg_addr),
    .config_write_data  (cfg_wdata),
    .config_write       (cfg_write),
    .channel_select     (cfg_select),
    .table_select       (table_select),
    .channel_read_data  (cfg_rdata),
    .table_read_data    (packer_distance)
  );

  ccp_counters u_counters (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .evt_window   (evt_window),
    .evt_drop     (evt_drop),
    .evt_cluster  (evt_cluster),
    .read_kind    (counter_kind),
    .read_channel (counter_channel),
    .read_data    (counter_data)
  );

  // record relays for the western channels
  ccp_relay u_relay0 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (write_ready),
    .in_valid  (rec_valid[0]),
    .in_data   (rec_data[0]),
    .in_ready  (rec_ready[0]),
    .out_valid (merge_valid[0]),
    .out_data  (merge_data[0]),
    .out_ready (merge_ready[0])
  );

  ccp_relay u_relay1 (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .enable    (write_ready),
    .in_valid  (rec_valid[1]),
    .in_data   (rec_data[1]),
    .in_ready  (rec_ready[1]),
    .out_valid (merge_valid[1]),
    .out_data  (merge_data[1]),
    .out_ready (merge_ready[1])
  );

  assign merge_valid[3:2] = rec_valid[3:2];
  assign merge_data[3:2]  = rec_data[3:2];
  assign rec_ready[3:2]   = merge_ready[3:2];

  // readout path, cleared with the readout FIFO write side
  ccp_arbiter u_arbiter (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .request_valid (merge_valid),
    .request_data  (merge_data),
    .request_ready (merge_ready),
    .enable        (write_ready),
    .advance       (advance),
    .out_valid     (granted_valid),
    .out_channel   (granted_channel),
    .out_record    (granted_record)
  );

  ccp_drift u_drift (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .clear             (write_clear),
    .scan_en           (scan_en),
    .advance           (advance),
    .shift             (t2d_shift),
    .in_valid          (granted_valid),
    .in_channel        (granted_channel),
    .in_record         (granted_record),
    .config_select     (table_select),
    .config_write      (cfg_write),
    .config_address    (cfg_addr[7:0]),
    .config_write_data (cfg_wdata[15:0]),
    .table_enable      (table_enable),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data),
    .busy              (drift_busy),
    .out_valid         (packer_valid),
    .out_channel       (packer_channel),
    .out_record        (packer_record),
    .out_distance      (packer_distance)
  );

  ccp_sram_1p_256x16 u_t2d (
    .clk        (core_clock),
    .enable     (table_enable),
    .write      (table_write),
    .addr       (table_address),
    .write_data (table_write_data),
    .write_mask (16'hFFFF),
    .read_data  (table_read_data)
  );

  ccp_packer u_packer (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .clear        (write_clear),
    .in_valid     (packer_valid),
    .in_channel   (packer_channel),
    .in_record    (packer_record),
    .in_distance  (packer_distance),
    .room         (fifo_room),
    .advance      (advance),
    .write_enable (fifo_write),
    .write_data   (fifo_write_data)
  );

  ccp_rdo_write u_rdo_write (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .clear          (write_clear),
    .scan_en        (scan_en),
    .write_enable   (fifo_write),
    .write_address  (fifo_write_address),
    .sent_gray      (sent_gray),
    .published_gray (published_gray),
    .room           (fifo_room),
    .empty          (fifo_empty),
    .held           (write_held)
  );

  ccp_sram_2p_256x16 u_rdo_fifo (
    .write_clk    (core_clock),
    .write_enable (fifo_write),
    .write_addr   (fifo_write_address),
    .write_data   (fifo_write_data),
    .write_mask   (16'hFFFF),
    .read_clk     (link_clock),
    .read_enable  (fifo_read),
    .read_addr    (fifo_read_address),
    .read_data    (fifo_read_data)
  );

  ccp_rdo_read u_rdo_read (
    .clk            (link_clock),
    .rst_n          (link_reset_n),
    .core_reset_n   (core_link_reset_n),
    .ready_reset_n  (link_ready_reset_n),
    .scan_en        (scan_en),
    .published_gray (published_gray),
    .sent_gray      (sent_gray),
    .write_held     (write_held),
    .link_ready     (link_ready),
    .read_enable    (fifo_read),
    .read_address   (fifo_read_address),
    .read_data      (fifo_read_data),
    .rdo_data       (rdo_data),
    .rdo_valid      (rdo_valid),
    .rdo_ready      (rdo_ready)
  );

  assign rdo_full = ~fifo_room;

  assign datapath_idle = ~merge_valid[0] & ~merge_valid[1] & ~granted_valid & ~drift_busy & fifo_empty;

endmodule
