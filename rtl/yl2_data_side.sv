// Data side: lanes, background work and miss unit

module yl2_data_side
  import yl2_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          rst_early,
  input  logic                                          scan_en,
  input  logic [SLICE_BITS-1:0]                         slice_id,

  // Data operation descriptor
  input  logic                                          dop_valid,
  input  logic [DOP_KIND_BITS-1:0]                      dop_kind,
  input  logic [SET_BITS-1:0]                           dop_set,
  input  logic [WAY_BITS-1:0]                           dop_way,
  input  logic                                          dop_half,
  input  logic                                          dop_group,
  input  logic [2:0]                                    dop_macro,
  input  logic [DATA_ROW_BITS-1:0]                      dop_row,
  input  logic [BE_BITS-1:0]                            dop_be,
  input  logic [CHUNK_BITS-1:0]                         dop_data,
  input  logic [DATA_CODE_BITS-1:0]                     dop_mask,

  // Read data and store results
  output logic [BEAT_BITS-1:0]                          lane_word,
  output logic [DATA_MACROS-1:0]                        lane_uncorrectable,
  output logic                                          store_silent,
  output logic                                          store_error_seen,

  // Lookups for the compare
  input  logic                                          lk_valid,
  // Lines of this slice differ in tag and set only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]                          lk_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SET_BITS-1:0]                           lk_set,
  output logic                                          lk_in_tracker,
  output logic                                          lk_in_wbtable,
  output logic                                          lk_tracker_free,
  output logic                                          lk_wb_free,
  output logic [WAYS-1:0]                               lk_held_ways,

  // Allocation at the compare
  input  logic                                          al_valid,
  input  logic [AL_KIND_BITS-1:0]                       al_kind,
  input  logic [CORE_BITS-1:0]                          al_core,
  input  logic [ID_BITS-1:0]                            al_id,
  input  logic [LINE_BITS-1:0]                          al_line,
  input  logic [SET_BITS-1:0]                           al_set,
  input  logic [WAY_BITS-1:0]                           al_way,
  input  logic [BE_BITS-1:0]                            al_be,
  input  logic [1:0]                                    al_chunk,
  input  logic [CHUNK_BITS-1:0]                         al_data,
  input  logic                                          al_victim_dirty,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0]                          al_victim_line,
  /* verilator lint_on UNUSEDSIGNAL */

  // Fills
  output logic                                          fill_ready,
  output logic                                          fill_buffer,
  output logic                                          fill_kind,
  output logic [CORE_BITS-1:0]                          fill_core,
  output logic [ID_BITS-1:0]                            fill_id,
  output logic [LINE_BITS-1:0]                          fill_line,
  output logic [SET_BITS-1:0]                           fill_set,
  output logic [WAY_BITS-1:0]                           fill_way,
  output logic                                          fill_dirty,
  output logic                                          fill_error,
  input  logic                                          fill_select,
  output logic [BEAT_BITS-1:0]                          fill_data_half0,
  output logic [BEAT_BITS-1:0]                          fill_data_half1,
  input  logic                                          fill_release,
  input  logic                                          fill_release_buffer,

  // Scrub walk
  input  logic                                          scrub_due,
  input  logic [DATA_ROW_BITS-1:0]                      scrub_row,
  output logic                                          scrub_row_done,
  output logic                                          scrub_retry_pending,
  output logic [DATA_MACROS-1:0]                        background_stalled,
  output logic                                          scrub_fix_valid,
  output logic [2:0]                                    scrub_fix_macro,
  output logic [DATA_ROW_BITS-1:0]                      scrub_fix_row,
  input  logic                                          scrub_fix_taken,

  // Error events
  output logic [DATA_MACROS-1:0]                        data_err_valid,
  output logic [DATA_MACROS-1:0]                        data_err_uncorrectable,
  output logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0]     data_err_row,
  output logic [1:0]                                    axi_err_count,

  output logic                                          ds_idle,

  // Data macro functional ports
  output logic [DATA_MACROS-1:0]                        func_ce,
  output logic [DATA_MACROS-1:0]                        func_we,
  output logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0]     func_addr,
  output logic [DATA_MACROS-1:0][DATA_CODE_BITS-1:0]    func_wdata,
  input  logic [DATA_MACROS-1:0][DATA_CODE_BITS-1:0]    rdata,

  // AXI4 master
  output logic [AXI_ID_BITS-1:0]                        m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0]                      m_axi_araddr,
  output logic [7:0]                                    m_axi_arlen,
  output logic [2:0]                                    m_axi_arsize,
  output logic [1:0]                                    m_axi_arburst,
  output logic                                          m_axi_arvalid,
  input  logic                                          m_axi_arready,
  input  logic [AXI_ID_BITS-1:0]                        m_axi_rid,
  input  logic [BEAT_BITS-1:0]                          m_axi_rdata,
  input  logic [1:0]                                    m_axi_rresp,
  input  logic                                          m_axi_rlast,
  input  logic                                          m_axi_rvalid,
  output logic                                          m_axi_rready,
  output logic [AXI_ID_BITS-1:0]                        m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0]                      m_axi_awaddr,
  output logic [7:0]                                    m_axi_awlen,
  output logic [2:0]                                    m_axi_awsize,
  output logic [1:0]                                    m_axi_awburst,
  output logic                                          m_axi_awvalid,
  input  logic                                          m_axi_awready,
  output logic [BEAT_BITS-1:0]                          m_axi_wdata,
  output logic [BEAT_BITS/8-1:0]                        m_axi_wstrb,
  output logic                                          m_axi_wlast,
  output logic                                          m_axi_wvalid,
  input  logic                                          m_axi_wready,
  input  logic [AXI_ID_BITS-1:0]                        m_axi_bid,
  input  logic [1:0]                                    m_axi_bresp,
  input  logic                                          m_axi_bvalid,
  output logic                                          m_axi_bready
);

  localparam logic [1:0] WRITE_STORE = 2'd0;
  localparam logic [1:0] WRITE_SCRUB = 2'd1;
  localparam logic [1:0] WRITE_INJECT = 2'd2;

  // Decode the descriptor
  logic                     dop_line_read;
  logic                     dop_store;
  logic                     dop_scrub_corr;
  logic                     dop_scrub_read;
  logic                     dop_inject;
  logic                     dop_writes;
  logic [DATA_MACROS-1:0]   dop_lanes;
  logic [DATA_ROW_BITS-1:0] dop_read_row;
  logic [1:0]               dop_write_kind;

  assign dop_line_read = dop_valid && dop_kind == DOP_LINE_READ;
  assign dop_store = dop_valid && dop_kind == DOP_STORE;
  assign dop_scrub_corr = dop_valid && dop_kind == DOP_SCRUB_CORR;
  assign dop_scrub_read = dop_valid && dop_kind == DOP_SCRUB_READ;
  assign dop_inject = dop_valid && dop_kind == DOP_INJECT;
  assign dop_writes = dop_store | dop_scrub_corr | dop_inject;

  always_comb begin
    dop_lanes = '0;
    if (dop_line_read || dop_scrub_read) begin
      dop_lanes = '1;
    end else if (dop_store) begin
      dop_lanes = dop_group ? 8'hf0 : 8'h0f;
    end else if (dop_scrub_corr || dop_inject) begin
      dop_lanes[dop_macro] = 1'b1;
    end
  end

  always_comb begin
    if (dop_line_read) begin
      dop_read_row = {dop_set, dop_way, 1'b0};
    end else if (dop_store) begin
      dop_read_row = {dop_set, dop_way, dop_half};
    end else begin
      dop_read_row = dop_row;
    end
  end

  always_comb begin
    if (dop_store) begin
      dop_write_kind = WRITE_STORE;
    end else if (dop_scrub_corr) begin
      dop_write_kind = WRITE_SCRUB;
    end else begin
      dop_write_kind = WRITE_INJECT;
    end
  end

  // Second half of a line read
  logic                              second_half_q;
  logic [SET_BITS+WAY_BITS-1:0]      second_half_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_half_q <= 1'b0;
    end else begin
      second_half_q <= dop_line_read;
    end
  end

  always_ff @(posedge clk) begin
    if (dop_line_read) begin
      second_half_line_q <= {dop_set, dop_way};
    end
  end

  // Foreground reads of this cycle
  logic [DATA_MACROS-1:0]   read_now;
  logic [DATA_ROW_BITS-1:0] read_row;

  assign read_now = dop_lanes | {DATA_MACROS{second_half_q}};
  assign read_row = second_half_q ? {second_half_line_q, 1'b1} : dop_read_row;

  // Writing operations at s+4, s+5 and s+6
  logic [6:4]                          write_valid;
  logic [6:4][1:0]                     write_kind;
  logic [6:4][DATA_MACROS-1:0]         write_lanes;
  logic [6:4][DATA_ROW_BITS-1:0]       write_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[5:4], dop_writes};
    end
  end

  always_ff @(posedge clk) begin
    write_kind <= {write_kind[5:4], dop_write_kind};
    write_lanes <= {write_lanes[5:4], dop_lanes};
    write_row <= {write_row[5:4], dop_read_row};
  end

  // Store bytes and injection mask for the later stages
  logic [BE_BITS-1:0]        store_be_q;
  logic [CHUNK_BITS-1:0]     store_data_q;
  logic [DATA_CODE_BITS-1:0] inject_mask_q;

  always_ff @(posedge clk) begin
    if (dop_store) begin
      store_be_q <= dop_be;
      store_data_q <= dop_data;
    end
  end

  always_ff @(posedge clk) begin
    if (dop_inject) begin
      inject_mask_q <= dop_mask;
    end
  end

  // Stage decodes
  logic merge_stage;
  logic store_stage;
  logic forward_stage;
  logic scrub_early_stage;
  logic scrub_late_stage;
  logic inject_stage;
  logic store_write_stage;
  logic scrub_write_stage;
  logic inject_write_stage;
  logic forward_rows_match;
  logic [DATA_ROW_BITS-1:0] scrub_watch_row;

  assign store_stage = write_valid[5] && write_kind[5] == WRITE_STORE;
  assign merge_stage = write_valid[5] && write_kind[5] != WRITE_INJECT;
  assign forward_stage = write_valid[4] && write_kind[4] != WRITE_INJECT && write_valid[6];
  assign scrub_early_stage = write_valid[4] && write_kind[4] == WRITE_SCRUB;
  assign scrub_late_stage = write_valid[5] && write_kind[5] == WRITE_SCRUB;
  assign inject_stage = write_valid[4] && write_kind[4] == WRITE_INJECT;
  assign store_write_stage = write_valid[6] && write_kind[6] == WRITE_STORE;
  assign scrub_write_stage = write_valid[6] && write_kind[6] == WRITE_SCRUB;
  assign inject_write_stage = write_valid[6] && write_kind[6] == WRITE_INJECT;
  assign forward_rows_match = write_row[4] == write_row[6];
  assign scrub_watch_row = write_valid[4] ? write_row[4] : write_row[5];

  // Silent result of the store, held for its write
  logic [DATA_MACROS-1:0] merge_silent;
  logic [DATA_MACROS-1:0] merge_error;
  logic                   store_silent_q;

  assign store_silent = store_stage & (&(merge_silent | ~write_lanes[5]));
  assign store_error_seen = store_stage & (|(merge_error & write_lanes[5]));

  always_ff @(posedge clk) begin
    if (rst) begin
      store_silent_q <= 1'b0;
    end else begin
      store_silent_q <= store_silent;
    end
  end

  // Lanes
  logic [DATA_MACROS-1:0]                     background_valid;
  logic [DATA_MACROS-1:0]                     background_write;
  logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0]  background_row;
  logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0] background_data;
  logic [DATA_MACROS-1:0]                     background_grant;
  logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0] word;
  logic [DATA_MACROS-1:0]                     word_single;
  logic [DATA_MACROS-1:0]                     word_double;
  logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0]  word_row;

  for (genvar lane = 0; lane < DATA_MACROS; lane++) begin : g_lane
    yl2_data_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .read_now          (read_now[lane]),
      .read_row          (read_row),
      .write_booked      (write_valid[6] & write_lanes[6][lane]),
      .write_go          ((store_write_stage & ~store_silent_q) | inject_write_stage),
      .write_scrub       (scrub_write_stage),
      .write_store       (store_write_stage),
      .write_row         (write_row[6]),
      .background_valid  (background_valid[lane]),
      .background_write  (background_write[lane]),
      .background_row    (background_row[lane]),
      .background_data   (background_data[lane]),
      .background_grant  (background_grant[lane]),
      .merge_valid       (merge_stage & write_lanes[5][lane]),
      .merge_be          (store_stage ? store_be_q[4*(lane%4) +: 4] : 4'd0),
      .merge_data        (store_data_q[DATA_WORD_BITS*(lane%4) +: DATA_WORD_BITS]),
      .forward_check     (forward_stage & forward_rows_match & write_lanes[4][lane] & write_lanes[6][lane]),
      .merge_silent      (merge_silent[lane]),
      .merge_error       (merge_error[lane]),
      .scrub_watch_early (scrub_early_stage & write_lanes[4][lane]),
      .scrub_watch_late  (scrub_late_stage & write_lanes[5][lane]),
      .scrub_row         (scrub_watch_row),
      .inject_valid      (inject_stage & write_lanes[4][lane]),
      .inject_mask       (inject_mask_q),
      .word              (word[lane]),
      .word_single       (word_single[lane]),
      .word_double       (word_double[lane]),
      .word_row          (word_row[lane]),
      .func_ce           (func_ce[lane]),
      .func_we           (func_we[lane]),
      .func_addr         (func_addr[lane]),
      .func_wdata        (func_wdata[lane]),
      .rdata             (rdata[lane])
    );
  end

  assign lane_word = word;
  assign lane_uncorrectable = word_double;

  // Miss unit
  logic [TRACKERS-1:0]                  tracker_kind;
  logic [TRACKERS-1:0][CORE_BITS-1:0]   tracker_core;
  logic [TRACKERS-1:0][ID_BITS-1:0]     tracker_id;
  logic [TRACKERS-1:0][LINE_BITS-1:0]   tracker_line;
  logic [TRACKERS-1:0][WAY_BITS-1:0]    tracker_way;
  logic [TRACKERS-1:0][BE_BITS-1:0]     tracker_be;
  logic [TRACKERS-1:0][1:0]             tracker_chunk;
  logic [TRACKERS-1:0][CHUNK_BITS-1:0]  tracker_data;
  logic                                 release_valid;
  logic [TRACKER_BITS-1:0]              release_tracker;
  logic                                 ar_offer;
  logic [AXI_ID_BITS-1:0]               ar_offer_id;
  logic [AXI_ADDR_BITS-1:0]             ar_offer_addr;
  logic                                 ar_take;
  logic                                 trackers_busy;
  logic                                 tracker_has_line;
  logic [WAYS-1:0]                      tracker_ways;
  logic                                 buffer_has_line;
  logic [WAYS-1:0]                      buffer_ways;

  // A line is held by its tracker until the last beat, then by its fill buffer
  assign lk_in_tracker = tracker_has_line | buffer_has_line;
  assign lk_held_ways = tracker_ways | buffer_ways;

  yl2_fill_trackers u_trackers (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .al_valid        (al_valid),
    .al_kind         (al_kind),
    .al_core         (al_core),
    .al_id           (al_id),
    .al_line         (al_line),
    .al_set          (al_set),
    .al_way          (al_way),
    .al_be           (al_be),
    .al_chunk        (al_chunk),
    .al_data         (al_data),
    .lk_line         (lk_line[LINE_BITS-1:SLICE_BITS]),
    .lk_set          (lk_set),
    .lk_in_tracker   (tracker_has_line),
    .lk_tracker_free (lk_tracker_free),
    .lk_held_ways    (tracker_ways),
    .release_valid   (release_valid),
    .release_tracker (release_tracker),
    .ar_offer        (ar_offer),
    .ar_offer_id     (ar_offer_id),
    .ar_offer_addr   (ar_offer_addr),
    .ar_take         (ar_take),
    .tracker_kind    (tracker_kind),
    .tracker_core    (tracker_core),
    .tracker_id      (tracker_id),
    .tracker_line    (tracker_line),
    .tracker_way     (tracker_way),
    .tracker_be      (tracker_be),
    .tracker_chunk   (tracker_chunk),
    .tracker_data    (tracker_data),
    .busy            (trackers_busy)
  );

  logic                                                              r_valid;
  logic [AXI_ID_BITS-1:0]                                            r_id;
  logic [BEAT_BITS-1:0]                                              r_data;
  logic [1:0]                                                        r_resp;
  logic                                                              r_last;
  logic                                                              r_ready_next;
  logic                                                              fill_load;
  logic                                                              fill_load_buffer;
  logic                                                              fill_load_half;
  logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0]                        fill_load_words;
  logic [SET_BITS-1:0]                                               fill_load_set;
  logic [WAY_BITS-1:0]                                               fill_load_way;
  logic [FILL_BUFFERS-1:0][SET_BITS-1:0]                             fill_buffer_set;
  logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]                             fill_buffer_way;
  logic [2*FILL_BUFFERS-1:0][BEAT_BITS-1:0]                          fill_words;
  logic [FILL_BUFFERS-1:0]                                           fill_writing;
  logic                                                              read_error;
  logic                                                              fill_busy;

  yl2_fill_buffers u_fill_buffers (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .r_valid         (r_valid),
    .r_id            (r_id),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .r_ready         (m_axi_rready),
    .r_ready_next    (r_ready_next),
    .tracker_kind    (tracker_kind),
    .tracker_core    (tracker_core),
    .tracker_id      (tracker_id),
    .tracker_line    (tracker_line),
    .tracker_way     (tracker_way),
    .tracker_be      (tracker_be),
    .tracker_chunk   (tracker_chunk),
    .tracker_data    (tracker_data),
    .release_valid   (release_valid),
    .release_tracker (release_tracker),
    .load_valid      (fill_load),
    .load_buffer     (fill_load_buffer),
    .load_half       (fill_load_half),
    .load_words      (fill_load_words),
    .load_set        (fill_load_set),
    .load_way        (fill_load_way),
    .buffer_set      (fill_buffer_set),
    .buffer_way      (fill_buffer_way),
    .buffer_words    (fill_words),
    .buffer_writing  (fill_writing),
    .fill_ready      (fill_ready),
    .fill_buffer     (fill_buffer),
    .fill_kind       (fill_kind),
    .fill_core       (fill_core),
    .fill_id         (fill_id),
    .fill_line       (fill_line),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_dirty      (fill_dirty),
    .fill_error      (fill_error),
    .fill_select     (fill_select),
    .fill_data_half0 (fill_data_half0),
    .fill_data_half1 (fill_data_half1),
    .fill_release    (fill_release),
    .fill_release_buffer (fill_release_buffer),
    .lk_line         (lk_line[LINE_BITS-1:SLICE_BITS]),
    .lk_set          (lk_set),
    .lk_in_buffer    (buffer_has_line),
    .lk_held_ways    (buffer_ways),
    .read_error      (read_error),
    .busy            (fill_busy)
  );

  logic                                 victim_allocate;
  logic                                 victim_buffer;
  logic [WB_BUFFERS-1:0]                victim_done;
  logic [DATA_MACROS-1:0]               victim_capture;
  logic [DATA_MACROS-1:0]               victim_capture_buffer;
  logic [DATA_MACROS-1:0]               victim_capture_half;
  logic                                 aw_offer;
  logic [AXI_ID_BITS-1:0]               aw_offer_id;
  logic [AXI_ADDR_BITS-1:0]             aw_offer_addr;
  logic                                 aw_take;
  logic                                 w_offer;
  logic [BEAT_BITS-1:0]                 w_offer_data;
  logic                                 w_offer_last;
  logic                                 w_take;
  logic                                 b_valid;
  logic [AXI_ID_BITS-1:0]               b_id;
  logic [1:0]                           b_resp;
  logic                                 write_error;
  logic                                 writeback_busy;

  assign victim_allocate = al_valid & al_victim_dirty;

  yl2_writeback u_writeback (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .allocate        (victim_allocate),
    .allocate_line   (al_victim_line[LINE_BITS-1:SLICE_BITS]),
    .allocate_buffer (victim_buffer),
    .lk_line         (lk_line[LINE_BITS-1:SLICE_BITS]),
    .lk_in_wbtable   (lk_in_wbtable),
    .lk_wb_free      (lk_wb_free),
    .capture         (victim_capture),
    .capture_buffer  (victim_capture_buffer),
    .capture_half    (victim_capture_half),
    .capture_word    (word),
    .victim_done     (victim_done),
    .aw_offer        (aw_offer),
    .aw_offer_id     (aw_offer_id),
    .aw_offer_addr   (aw_offer_addr),
    .aw_take         (aw_take),
    .w_offer         (w_offer),
    .w_offer_data    (w_offer_data),
    .w_offer_last    (w_offer_last),
    .w_take          (w_take),
    .b_valid         (b_valid),
    .b_id            (b_id),
    .b_resp          (b_resp),
    .write_error     (write_error),
    .busy            (writeback_busy)
  );

  // Background work
  logic [DATA_MACROS-1:0] scrub_report;
  logic                   scheduler_busy;

  yl2_data_scheduler u_scheduler (
    .clk                   (clk),
    .rst                   (rst),
    .victim_start          (victim_allocate),
    .victim_buffer         (victim_buffer),
    .victim_set            (al_set),
    .victim_way            (al_way),
    .victim_done           (victim_done),
    .victim_capture        (victim_capture),
    .victim_capture_buffer (victim_capture_buffer),
    .victim_capture_half   (victim_capture_half),
    .fill_load             (fill_load),
    .fill_load_buffer      (fill_load_buffer),
    .fill_load_half        (fill_load_half),
    .fill_load_words       (fill_load_words),
    .fill_load_set         (fill_load_set),
    .fill_load_way         (fill_load_way),
    .fill_set              (fill_buffer_set),
    .fill_way              (fill_buffer_way),
    .fill_words            (fill_words),
    .fill_writing          (fill_writing),
    .scrub_due             (scrub_due),
    .scrub_row             (scrub_row),
    .scrub_row_done        (scrub_row_done),
    .scrub_fix_valid       (scrub_fix_valid),
    .scrub_fix_macro       (scrub_fix_macro),
    .scrub_fix_row         (scrub_fix_row),
    .scrub_fix_taken       (scrub_fix_taken),
    .scrub_read            (dop_scrub_read),
    .scrub_read_row        (dop_row),
    .scrub_report          (scrub_report),
    .scrub_retry_pending   (scrub_retry_pending),
    .background_valid      (background_valid),
    .background_write      (background_write),
    .background_row        (background_row),
    .background_data       (background_data),
    .background_grant      (background_grant),
    .background_stalled    (background_stalled),
    .word_single           (word_single),
    .word_double           (word_double),
    .word_row              (word_row),
    .busy                  (scheduler_busy)
  );

  // AXI4 port registers
  yl2_axi_master u_axi_master (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .ar_offer      (ar_offer),
    .ar_offer_id   (ar_offer_id),
    .ar_offer_addr (ar_offer_addr),
    .ar_take       (ar_take),
    .r_valid       (r_valid),
    .r_id          (r_id),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_last        (r_last),
    .r_ready_next  (r_ready_next),
    .aw_offer      (aw_offer),
    .aw_offer_id   (aw_offer_id),
    .aw_offer_addr (aw_offer_addr),
    .aw_take       (aw_take),
    .w_offer       (w_offer),
    .w_offer_data  (w_offer_data),
    .w_offer_last  (w_offer_last),
    .w_take        (w_take),
    .b_valid       (b_valid),
    .b_id          (b_id),
    .b_resp        (b_resp),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready)
  );

  // Error events: line and store reads, victim reads, and scrub reads that start a correction
  logic [DATA_MACROS-1:0] report_flight;
  logic [DATA_MACROS-1:0] report_return;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_flight <= '0;
      report_return <= '0;
    end else begin
      report_flight <= (dop_line_read | dop_store) ? dop_lanes : {DATA_MACROS{second_half_q}};
      report_return <= report_flight;
    end
  end

  assign data_err_valid = (word_single | word_double) & (report_return | victim_capture | scrub_report);
  assign data_err_uncorrectable = word_double & data_err_valid;
  assign data_err_row = word_row;
  assign axi_err_count = 2'(read_error) + 2'(write_error);

  assign ds_idle = ~trackers_busy & ~fill_busy & ~writeback_busy & ~scheduler_busy & ~m_axi_arvalid & ~m_axi_awvalid & ~m_axi_wvalid;

  // Slots are two cycles apart, so writing operations never sit in adjacent stages
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_valid[4] && write_valid[5]));
      assert (!(dop_valid && second_half_q));
      assert (!lk_valid || lk_set == lk_line[SLICE_BITS +: SET_BITS]);
    end
  end

endmodule
