module ccp_cluster_finder #(
  parameter int WORKBUF_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [95:0] word_data,
  input  logic [23:0] word_pre,
  input  logic        word_flag,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [31:0] word_start_ts,
  input  logic [5:0]  word_q,
  input  logic [11:0] edge_threshold,
  input  logic        template_bank,
  input  logic        cfg_template_select,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_half_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_template_rdata,
  output logic [47:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        evt_cluster,
  output logic        busy
);

  logic        fill_enable;
  logic [3:0]  fill_slot;
  logic [WORKBUF_DEPTH-1:0] test_select;
  logic [95:0] test_data;
  logic        test_flag;
  logic [WORKBUF_DEPTH-1:0] before_select;
  logic [23:0] before_data;
  logic [3:0]  release_slot;
  logic [23:0] release_data;
  logic        update_enable;
  logic [WORKBUF_DEPTH-1:0] update_select;
  logic [95:0] update_old;
  logic [95:0] update_new;
  logic [2:0]  update_index;
  logic        update_limit;
  logic        pass_request;
  logic [9:0]  pass_amplitude;
  logic [3:0]  pass_phase;
  logic [2:0]  pass_lane;
  logic [3:0]  pass_slot;
  logic [2:0]  pass_last;
  logic        pass_limit;
  logic [5:0]  pass_word;
  logic [4:0]  resident;
  logic [5:0]  update_word;
  logic        frontier_active;
  logic [5:0]  frontier_word;
  logic        decision_accept;
  logic        decision_load;
  logic        decision_header;
  logic        decision_cluster;
  logic        decision_trailer;
  logic        decision_limit;
  logic [9:0]  decision_amplitude;
  logic [3:0]  decision_phase;
  logic [31:0] decision_time;
  logic [5:0]  window_q;
  logic [31:0] window_start;
  logic        fifo_space;
  logic        fifo_empty;
  logic        push;
  logic [47:0] push_data;
  logic        pass_template_enable;
  logic [7:0]  pass_template_address;
  logic        template_enable;
  logic        template_write;
  logic [7:0]  template_address;
  logic [63:0] template_mask;
  logic [63:0] template_data;
  logic [63:0] template_word;
  logic        read_pending;
  logic        read_half;
  logic        marker_busy;
  logic        pass_busy;
  logic        record_busy;
  logic        unused;

  assign unused = word_last;

  ccp_workbuf #(
    .WORKBUF_DEPTH (WORKBUF_DEPTH)
  ) u_workbuf (
    .clk           (clk),
    .scan_en       (scan_en),
    .fill_enable   (fill_enable),
    .fill_slot     (fill_slot),
    .fill_data     (word_data),
    .fill_flag     (word_flag),
    .update_enable (update_enable),
    .update_select (update_select),
    .update_data   (update_new),
    .update_old    (update_old),
    .test_select   (test_select),
    .test_data     (test_data),
    .test_flag     (test_flag),
    .before_select (before_select),
    .before_data   (before_data),
    .release_slot  (release_slot),
    .release_data  (release_data)
  );

  ccp_marker #(
    .WORKBUF_DEPTH (WORKBUF_DEPTH)
  ) u_marker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .flush              (flush),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_first         (word_first),
    .word_pre           (word_pre),
    .word_start_ts      (word_start_ts),
    .word_q             (word_q),
    .edge_threshold     (edge_threshold),
    .fill_enable        (fill_enable),
    .fill_slot          (fill_slot),
    .test_select        (test_select),
    .test_data          (test_data),
    .test_flag          (test_flag),
    .before_select      (before_select),
    .before_data        (before_data),
    .release_slot       (release_slot),
    .release_data       (release_data),
    .pass_request       (pass_request),
    .pass_amplitude     (pass_amplitude),
    .pass_phase         (pass_phase),
    .pass_lane          (pass_lane),
    .pass_slot          (pass_slot),
    .pass_last          (pass_last),
    .pass_limit         (pass_limit),
    .pass_word          (pass_word),
    .resident           (resident),
    .pass_written       (update_enable),
    .pass_written_index (update_index),
    .pass_written_limit (update_limit),
    .pass_written_tail  (update_new[95:72]),
    .pass_written_word  (update_word),
    .frontier_active    (frontier_active),
    .frontier_word      (frontier_word),
    .decision_accept    (decision_accept),
    .decision_load      (decision_load),
    .decision_header    (decision_header),
    .decision_cluster   (decision_cluster),
    .decision_trailer   (decision_trailer),
    .decision_limit     (decision_limit),
    .decision_amplitude (decision_amplitude),
    .decision_phase     (decision_phase),
    .decision_time      (decision_time),
    .window_q           (window_q),
    .window_start       (window_start),
    .busy               (marker_busy)
  );

  ccp_pass #(
    .WORKBUF_DEPTH (WORKBUF_DEPTH)
  ) u_pass (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .flush             (flush),
    .template_bank     (template_bank),
    .request           (pass_request),
    .request_amplitude (pass_amplitude),
    .request_phase     (pass_phase),
    .request_lane      (pass_lane),
    .request_slot      (pass_slot),
    .request_last      (pass_last),
    .request_limit     (pass_limit),
    .request_word      (pass_word),
    .resident          (resident),
    .fill              (fill_enable),
    .template_enable   (pass_template_enable),
    .template_address  (pass_template_address),
    .template_data     (template_data),
    .config_read       (read_pending),
    .template_word     (template_word),
    .update_enable     (update_enable),
    .update_select     (update_select),
    .update_old        (update_old),
    .update_new        (update_new),
    .update_index      (update_index),
    .update_limit      (update_limit),
    .update_word       (update_word),
    .frontier_active   (frontier_active),
    .frontier_word     (frontier_word),
    .busy              (pass_busy)
  );

  ccp_marker_record u_record (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .flush              (flush),
    .decision_load      (decision_load),
    .decision_header    (decision_header),
    .decision_cluster   (decision_cluster),
    .decision_trailer   (decision_trailer),
    .decision_limit     (decision_limit),
    .decision_amplitude (decision_amplitude),
    .decision_phase     (decision_phase),
    .decision_time      (decision_time),
    .decision_accept    (decision_accept),
    .window_q           (window_q),
    .window_start       (window_start),
    .fifo_space         (fifo_space),
    .push               (push),
    .push_data          (push_data),
    .evt_cluster        (evt_cluster),
    .busy               (record_busy)
  );

  ccp_record_fifo u_record_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .space     (fifo_space),
    .empty     (fifo_empty),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_ready (rec_ready)
  );

  // template port, shared with configuration accesses while the channel is idle
  assign template_enable = cfg_template_select | pass_template_enable;
  assign template_write = cfg_template_select & cfg_write;
  assign template_address = cfg_template_select ? cfg_half_addr[8:1] : pass_template_address;
  assign template_mask = cfg_half_addr[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  ccp_sram_1p_256x64 u_template (
    .clk        (clk),
    .enable     (template_enable),
    .write      (template_write),
    .addr       (template_address),
    .write_data ({cfg_wdata, cfg_wdata}),
    .write_mask (template_mask),
    .read_data  (template_data)
  );

  // configuration read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= cfg_template_select & ~cfg_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (cfg_template_select & ~cfg_write) begin
      read_half <= cfg_half_addr[0];
    end
  end

  assign cfg_template_rdata = read_half ? template_word[63:32] : template_word[31:0];

  assign busy = marker_busy | pass_busy | record_busy | ~fifo_empty;

endmodule
