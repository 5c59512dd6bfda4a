module ccp_channel #(
  parameter int WORKBUF_DEPTH = 8
) (
  input  logic        adc_dclk,
  input  logic        adc_rst_n,
  input  logic [79:0] adc_data,
  input  logic        ts_sync,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        run,
  output logic        idle,
  output logic [47:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_write,
  input  logic        cfg_select,
  output logic [31:0] cfg_rdata,
  output logic        evt_window,
  output logic        evt_drop,
  output logic        evt_cluster,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic        adc_reset_n;
  logic        adc_cross_reset_n;
  logic        adc_ring_reset_n;
  logic        core_reset_n;
  logic        core_cross_reset_n;
  logic        core_cross_ready;
  logic        core_ring_reset_n;
  logic        release_reset_n;
  logic        run_adc;
  logic        run_settled;
  logic        run_returned;
  logic [9:0]  threshold;
  logic [9:0]  pedestal;
  logic [5:0]  pretrigger;
  logic [11:0] edge_threshold;
  logic        template_bank;
  logic        template_select;
  logic [31:0] template_rdata;
  logic [9:0]  threshold_adc;
  logic [9:0]  pedestal_adc;
  logic [5:0]  pretrigger_adc;
  logic [79:0] port_data;
  logic        port_flag;
  logic        port_valid;
  logic [31:0] word_time;
  logic        stage_valid;
  logic [79:0] stage_data;
  logic        stage_flag;
  logic        trigger;
  logic        release_request;
  logic [8:0]  release_hold;
  logic        release_ack;
  logic        write_enable;
  logic [7:0]  write_addr;
  logic [80:0] write_data;
  logic [8:0]  head_gray;
  logic        window_toggle;
  logic [8:0]  window_start;
  logic [31:0] trigger_time;
  logic [5:0]  window_q;
  logic        drop_toggle;
  logic        window_announce;
  logic        drop_pulse;
  logic [2:0]  window_event;
  logic [2:0]  drop_event;
  logic [8:0]  head;
  logic        read_enable;
  logic [7:0]  read_addr;
  logic        read_first;
  logic        read_last;
  logic        window_held;
  logic [8:0]  oldest_start;
  logic        reader_empty;
  logic [31:0] wave0_data;
  logic [31:0] wave1_data;
  logic [31:0] wave2_data;
  logic        advance;
  logic        smoother_busy;
  logic        word_valid;
  logic        word_ready;
  logic [95:0] word_data;
  logic [23:0] word_pre;
  logic        word_flag;
  logic        word_first;
  logic        word_last;
  logic [31:0] word_start_ts;
  logic [5:0]  word_q;
  logic        finder_busy;

  // resets, each side of the ring also taking the other side's reset
  ccp_reset_sync u_adc_reset_sync (
    .clk         (adc_dclk),
    .async_rst_n (adc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_reset_n)
  );

  ccp_reset_sync u_adc_cross_reset_sync (
    .clk         (adc_dclk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (adc_cross_reset_n)
  );

  ccp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  ccp_reset_sync u_core_cross_reset_sync (
    .clk         (core_clk),
    .async_rst_n (adc_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_cross_reset_n)
  );

  // adc_rst_n clears the core side of the ring from core_clk registers,
  // because the finder, the record FIFO and the counters stay out of that
  // reset. The registers have no reset, so that core_rst_n alone releases
  // the ring together with the rest of the core side.
  ccp_sync #(
    .WIDTH (1)
  ) u_core_ring_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (core_cross_reset_n),
    .sync_out (core_cross_ready)
  );

  assign adc_ring_reset_n  = adc_reset_n & adc_cross_reset_n;
  assign core_ring_reset_n = core_reset_n & (core_cross_ready | test_mode);

  // the release handshake is reset at once on both sides, as it reaches
  // nothing on core_clk outside the ring
  assign release_reset_n = core_reset_n & core_cross_reset_n;

  // settings
  ccp_channel_settings u_settings (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_write       (cfg_write),
    .cfg_select      (cfg_select),
    .template_rdata  (template_rdata),
    .cfg_rdata       (cfg_rdata),
    .template_select (template_select),
    .threshold       (threshold),
    .pedestal        (pedestal),
    .pretrigger      (pretrigger),
    .edge_threshold  (edge_threshold),
    .template_bank   (template_bank)
  );

  ccp_sync #(
    .WIDTH (26)
  ) u_settings_sync (
    .clk      (adc_dclk),
    .rst_n    (adc_reset_n),
    .async_in ({pretrigger, pedestal, threshold}),
    .sync_out ({pretrigger_adc, pedestal_adc, threshold_adc})
  );

  // run bit there and back
  ccp_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (adc_dclk),
    .rst_n    (adc_reset_n),
    .async_in (run),
    .sync_out (run_adc)
  );

  ccp_sync #(
    .WIDTH (1)
  ) u_run_return_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (run_settled),
    .sync_out (run_returned)
  );

  // adc side
  ccp_adc_port u_adc_port (
    .clk        (adc_dclk),
    .rst_n      (adc_reset_n),
    .adc_data   (adc_data),
    .ts_sync    (ts_sync),
    .port_data  (port_data),
    .port_flag  (port_flag),
    .port_valid (port_valid)
  );

  ccp_timestamp u_timestamp (
    .clk        (adc_dclk),
    .rst_n      (adc_reset_n),
    .port_valid (port_valid),
    .port_flag  (port_flag),
    .word_time  (word_time)
  );

  ccp_trigger u_trigger (
    .clk         (adc_dclk),
    .rst_n       (adc_reset_n),
    .run         (run_adc),
    .threshold   (threshold_adc),
    .pedestal    (pedestal_adc),
    .port_valid  (port_valid),
    .port_data   (port_data),
    .port_flag   (port_flag),
    .word_valid  (stage_valid),
    .word_data   (stage_data),
    .word_flag   (stage_flag),
    .trigger     (trigger),
    .run_settled (run_settled)
  );

  ccp_ring_writer u_ring_writer (
    .clk             (adc_dclk),
    .rst_n           (adc_ring_reset_n),
    .scan_en         (scan_en),
    .pretrigger      (pretrigger_adc),
    .word_valid      (stage_valid),
    .word_data       (stage_data),
    .word_flag       (stage_flag),
    .word_time       (word_time),
    .trigger         (trigger),
    .release_request (release_request),
    .release_hold    (release_hold),
    .release_ack     (release_ack),
    .write_enable    (write_enable),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .head_gray       (head_gray),
    .window_toggle   (window_toggle),
    .window_start    (window_start),
    .trigger_time    (trigger_time),
    .window_q        (window_q),
    .drop_toggle     (drop_toggle)
  );

  // waveform ring
  ccp_sram_2p_256x32 u_wave0 (
    .write_clk    (adc_dclk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[31:0]),
    .write_mask   (32'hFFFF_FFFF),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (wave0_data)
  );

  ccp_sram_2p_256x32 u_wave1 (
    .write_clk    (adc_dclk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:32]),
    .write_mask   (32'hFFFF_FFFF),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (wave1_data)
  );

  ccp_sram_2p_256x32 u_wave2 (
    .write_clk    (adc_dclk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({15'b0, write_data[80:64]}),
    .write_mask   (32'h0001_FFFF),
    .read_clk     (core_clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (wave2_data)
  );

  // core side
  ccp_reader u_reader (
    .clk           (core_clk),
    .rst_n         (core_ring_reset_n),
    .scan_en       (scan_en),
    .head_gray     (head_gray),
    .window_toggle (window_toggle),
    .window_start  (window_start),
    .trigger_time  (trigger_time),
    .window_q      (window_q),
    .advance       (advance),
    .head          (head),
    .announce      (window_announce),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_first    (read_first),
    .read_last     (read_last),
    .current_time  (word_start_ts),
    .current_q     (word_q),
    .window_held   (window_held),
    .oldest_start  (oldest_start),
    .empty         (reader_empty)
  );

  ccp_release u_release (
    .clk             (core_clk),
    .rst_n           (release_reset_n),
    .scan_en         (scan_en),
    .head            (head),
    .pretrigger      (pretrigger),
    .window_held     (window_held),
    .oldest_start    (oldest_start),
    .release_ack     (release_ack),
    .release_request (release_request),
    .release_hold    (release_hold)
  );

  ccp_toggle_receiver u_drop_toggle (
    .clk    (core_clk),
    .rst_n  (core_ring_reset_n),
    .toggle (drop_toggle),
    .pulse  (drop_pulse)
  );

  // event pulses to the counters
  // adc_rst_n clears the window and drop toggles at once, while the ring
  // reset reaches their receivers up to four core_clk edges after the
  // change. The pulses therefore pass three registers, which this reset
  // clears before a false pulse reaches a counter.
  always_ff @(posedge core_clk or negedge core_ring_reset_n) begin
    if (!core_ring_reset_n) begin
      window_event <= '0;
      drop_event   <= '0;
    end else begin
      window_event <= {window_event[1:0], window_announce};
      drop_event   <= {drop_event[1:0], drop_pulse};
    end
  end

  assign evt_window = window_event[2];
  assign evt_drop   = drop_event[2];

  // word_start_ts and word_q come from the reader's current window, which
  // cannot move on while that window's first word is still in the smoother
  ccp_smoother u_smoother (
    .clk         (core_clk),
    .rst_n       (core_ring_reset_n),
    .scan_en     (scan_en),
    .pedestal    (pedestal),
    .read_enable (read_enable),
    .read_first  (read_first),
    .read_last   (read_last),
    .wave0_data  (wave0_data),
    .wave1_data  (wave1_data),
    .wave2_data  (wave2_data[16:0]),
    .word_ready  (word_ready),
    .advance     (advance),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_pre    (word_pre),
    .word_flag   (word_flag),
    .word_first  (word_first),
    .word_last   (word_last),
    .busy        (smoother_busy)
  );

  // cluster finder
  ccp_cluster_finder #(
    .WORKBUF_DEPTH (WORKBUF_DEPTH)
  ) u_finder (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .flush               (~core_ring_reset_n),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_data           (word_data),
    .word_pre            (word_pre),
    .word_flag           (word_flag),
    .word_first          (word_first),
    .word_last           (word_last),
    .word_start_ts       (word_start_ts),
    .word_q              (word_q),
    .edge_threshold      (edge_threshold),
    .template_bank       (template_bank),
    .cfg_template_select (template_select),
    .cfg_write           (cfg_write),
    .cfg_half_addr       (cfg_addr[8:0]),
    .cfg_wdata           (cfg_wdata),
    .cfg_template_rdata  (template_rdata),
    .rec_data            (rec_data),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .evt_cluster         (evt_cluster),
    .busy                (finder_busy)
  );

  // idle once the returned run bit is low and nothing is left in flight
  assign idle = ~run_returned & reader_empty & ~smoother_busy & ~finder_busy;

  // chains are inserted by the flow
  assign scan_out = '0;

endmodule
