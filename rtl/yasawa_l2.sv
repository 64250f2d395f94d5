// yasawa_l2 slice

module yasawa_l2
  import yl2_pkg::*;
#(
  parameter int REQ_DEPTH = 8,
  localparam int INDEX_BITS = REQ_DEPTH > 8 ? 4 : 3
) (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,
  input  logic [SLICE_BITS-1:0] slice_id,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,
  output logic irq,

  // Crossbar request
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [CORE_BITS-1:0] req_core,
  input  logic [ID_BITS-1:0] req_id,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [BE_BITS-1:0] req_be,
  input  logic [CHUNK_BITS-1:0] req_data,

  // Crossbar response
  output logic rsp_valid,
  output logic rsp_ack,
  output logic [CORE_BITS-1:0] rsp_core,
  output logic [ID_BITS-1:0] rsp_id,
  output logic rsp_beat,
  output logic rsp_error,
  output logic [BEAT_BITS-1:0] rsp_data,

  // Crossbar invalidation
  output logic inv_valid,
  input  logic inv_ready,
  output logic inv_all,
  output logic [LINE_BITS-1:0] inv_addr,
  output logic [CORES-1:0] inv_cores,

  // Memory controller
  output logic [AXI_ID_BITS-1:0] m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [BEAT_BITS-1:0] m_axi_wdata,
  output logic [BEAT_BITS/8-1:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [AXI_ID_BITS-1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [AXI_ID_BITS-1:0] m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [AXI_ID_BITS-1:0] m_axi_rid,
  input  logic [BEAT_BITS-1:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // Control registers
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready
);

  // Pass the scan ports through until the chains are stitched
  assign scan_out = scan_in;

  // Resets
  logic rst_core;
  logic rst_core_early;
  logic rst_cfg;
  logic rst_cfg_early;

  yl2_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst_early(rst_core_early),
    .rst(rst_core)
  );

  yl2_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_pin(cfg_rst_n),
    .rst_early(rst_cfg_early),
    .rst(rst_cfg)
  );

  // Open the clock gates in test mode
  logic clock_test;

  assign clock_test = scan_en | test_mode;

  // Control registers
  logic cfg_scrub_enable;
  logic [31:0] cfg_scrub_interval;
  logic [MACRO_ID_BITS-1:0] cfg_inject_macro;
  logic [10:0] cfg_inject_row;
  logic [63:0] cfg_inject_mask;
  logic cmd_inject_toggle;
  logic cmd_bist_toggle;
  logic cmd_flush_toggle;
  logic cmd_err_clear_toggle;
  logic cmd_irq_clear_toggle;
  logic [3:0] cmd_irq_clear_bits;
  logic st_ready;
  logic st_bist_busy;
  logic st_flush_busy;
  logic st_init_busy;
  logic [31:0] st_scrub_passes;
  logic [31:0] st_err_corrected;
  logic [31:0] st_err_uncorrected;
  logic [31:0] st_err_log;
  logic [3:0] st_irq_status;
  logic st_inject_pending;
  logic [MACROS-1:0] st_bist_fail;
  logic st_bist_done;
  logic [31:0] st_axi_errors;

  yl2_csr u_csr (
    .clk(cfg_clk),
    .rst(rst_cfg),
    .rst_early(rst_cfg_early),
    .rst_core(rst_core),
    .rst_core_early(rst_core_early),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .cfg_scrub_enable(cfg_scrub_enable),
    .cfg_scrub_interval(cfg_scrub_interval),
    .cfg_irq_enable_global(),
    .cfg_irq_enable(),
    .cfg_inject_macro(cfg_inject_macro),
    .cfg_inject_row(cfg_inject_row),
    .cfg_inject_mask(cfg_inject_mask),
    .cmd_inject_toggle(cmd_inject_toggle),
    .cmd_bist_toggle(cmd_bist_toggle),
    .cmd_flush_toggle(cmd_flush_toggle),
    .cmd_err_clear_toggle(cmd_err_clear_toggle),
    .cmd_irq_clear_toggle(cmd_irq_clear_toggle),
    .cmd_irq_clear_bits(cmd_irq_clear_bits),
    .st_ready(st_ready),
    .st_bist_busy(st_bist_busy),
    .st_flush_busy(st_flush_busy),
    .st_init_busy(st_init_busy),
    .st_scrub_passes(st_scrub_passes),
    .st_err_corrected(st_err_corrected),
    .st_err_uncorrected(st_err_uncorrected),
    .st_err_log(st_err_log),
    .st_irq_status(st_irq_status),
    .st_inject_pending(st_inject_pending),
    .st_bist_fail(st_bist_fail),
    .st_bist_done(st_bist_done),
    .st_axi_errors(st_axi_errors),
    .irq(irq)
  );

  // Macro ports
  logic test_select;
  logic data_test_ce;
  logic data_test_we;
  logic [DATA_ROW_BITS-1:0] data_test_addr;
  logic [DATA_CODE_BITS-1:0] data_test_wdata;
  logic tag_test_ce;
  logic tag_test_we;
  logic [7:0] tag_test_addr;
  logic [TAG_CODE_BITS-1:0] tag_test_wdata;
  logic sharer_test_ce;
  logic sharer_test_we;
  logic [7:0] sharer_test_addr;
  logic [SHARER_ROW_BITS-1:0] sharer_test_wdata;
  logic [DATA_MACROS-1:0] data_func_ce;
  logic [DATA_MACROS-1:0] data_func_we;
  logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0] data_func_addr;
  logic [DATA_MACROS-1:0][DATA_CODE_BITS-1:0] data_func_wdata;
  logic [DATA_MACROS-1:0][DATA_CODE_BITS-1:0] data_rdata;
  logic [3:0] tag_func_ce;
  logic [3:0] tag_func_we;
  logic [7:0] tag_func_addr;
  logic [4*TAG_CODE_BITS-1:0] tag_func_wdata;
  logic [4*TAG_CODE_BITS-1:0] tag_rdata;
  logic sharer_func_ce;
  logic sharer_func_we;
  logic [7:0] sharer_func_addr;
  logic [SHARER_ROW_BITS-1:0] sharer_func_wdata;
  logic [SHARER_ROW_BITS-1:0] sharer_rdata;

  for (genvar w = 0; w < DATA_MACROS; w++) begin : g_data_ram
    yl2_ram_data u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .test_select(test_select),
      .test_ce(data_test_ce),
      .test_we(data_test_we),
      .test_addr(data_test_addr),
      .test_wdata(data_test_wdata),
      .func_ce(data_func_ce[w]),
      .func_we(data_func_we[w]),
      .func_addr(data_func_addr[w]),
      .func_wdata(data_func_wdata[w]),
      .rdata(data_rdata[w])
    );
  end

  for (genvar t = 0; t < WAYS; t++) begin : g_tag_ram
    yl2_ram_tag u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .test_select(test_select),
      .test_ce(tag_test_ce),
      .test_we(tag_test_we),
      .test_addr(tag_test_addr),
      .test_wdata(tag_test_wdata),
      .func_ce(tag_func_ce[t]),
      .func_we(tag_func_we[t]),
      .func_addr(tag_func_addr),
      .func_wdata(tag_func_wdata[TAG_CODE_BITS*t +: TAG_CODE_BITS]),
      .rdata(tag_rdata[TAG_CODE_BITS*t +: TAG_CODE_BITS])
    );
  end

  yl2_ram_sharer u_sharer_ram (
    .clk(clk),
    .scan_en(scan_en),
    .test_select(test_select),
    .test_ce(sharer_test_ce),
    .test_we(sharer_test_we),
    .test_addr(sharer_test_addr),
    .test_wdata(sharer_test_wdata),
    .func_ce(sharer_func_ce),
    .func_we(sharer_func_we),
    .func_addr(sharer_func_addr),
    .func_wdata(sharer_func_wdata),
    .rdata(sharer_rdata)
  );

  // Memory test and initialization
  logic init_start;
  logic bist_start;
  logic init_done;
  logic bist_done;

  yl2_mem_test u_mem_test (
    .clk(clk),
    .rst(rst_core),
    .init_start(init_start),
    .bist_start(bist_start),
    .data_rdata(data_rdata),
    .tag_rdata(tag_rdata),
    .sharer_rdata(sharer_rdata),
    .test_select(test_select),
    .data_test_ce(data_test_ce),
    .data_test_we(data_test_we),
    .data_test_addr(data_test_addr),
    .data_test_wdata(data_test_wdata),
    .tag_test_ce(tag_test_ce),
    .tag_test_we(tag_test_we),
    .tag_test_addr(tag_test_addr),
    .tag_test_wdata(tag_test_wdata),
    .sharer_test_ce(sharer_test_ce),
    .sharer_test_we(sharer_test_we),
    .sharer_test_addr(sharer_test_addr),
    .sharer_test_wdata(sharer_test_wdata),
    .init_done(init_done),
    .bist_done(bist_done),
    .bist_fail(st_bist_fail),
    .busy()
  );

  // Request queue
  logic accepting;
  logic [REQ_DEPTH-1:0] queue_pending;
  logic [REQ_DEPTH-1:0] queue_write;
  logic [REQ_DEPTH*ADDR_BITS-1:0] queue_addr;
  logic [REQ_DEPTH*CORE_BITS-1:0] queue_core;
  logic [REQ_DEPTH*ID_BITS-1:0] queue_id;
  logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_older;
  logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_same_line;
  logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_same_set;
  logic [REQ_DEPTH-1:0] queue_unissued;
  logic newest_valid;
  logic [INDEX_BITS-1:0] newest_index;
  logic newest_blocked;
  logic [REQ_DEPTH-1:0] newest_same_line;
  logic [REQ_DEPTH-1:0] newest_same_set;
  logic newest_write;
  logic [ADDR_BITS-1:0] newest_addr;
  logic [CORE_BITS-1:0] newest_core;
  logic [ID_BITS-1:0] newest_id;
  logic queue_empty;
  logic queue_issue;
  logic [INDEX_BITS-1:0] queue_issue_index;
  logic retry_valid;
  logic [INDEX_BITS-1:0] retry_index;
  logic retry_wait;
  logic retry_for_fill;
  logic handoff_valid;
  logic [INDEX_BITS-1:0] handoff_index;
  logic complete_valid;
  logic [INDEX_BITS-1:0] complete_index;
  logic wake_fill;
  logic wake_writeback;
  logic [INDEX_BITS-1:0] payload_index;
  logic [BE_BITS-1:0] payload_be;
  logic [CHUNK_BITS-1:0] payload_data;

  yl2_req_queue #(
    .REQ_DEPTH(REQ_DEPTH)
  ) u_req_queue (
    .clk(clk),
    .rst(rst_core),
    .rst_early(rst_core_early),
    .scan_en(clock_test),
    .accepting(accepting),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_core(req_core),
    .req_id(req_id),
    .req_addr(req_addr),
    .req_be(req_be),
    .req_data(req_data),
    .queue_pending(queue_pending),
    .queue_write(queue_write),
    .queue_addr(queue_addr),
    .queue_core(queue_core),
    .queue_id(queue_id),
    .queue_older(queue_older),
    .queue_same_line(queue_same_line),
    .queue_same_set(queue_same_set),
    .queue_unissued(queue_unissued),
    .queue_empty(queue_empty),
    .newest_valid(newest_valid),
    .newest_index(newest_index),
    .newest_blocked(newest_blocked),
    .newest_same_line(newest_same_line),
    .newest_same_set(newest_same_set),
    .newest_write(newest_write),
    .newest_addr(newest_addr),
    .newest_core(newest_core),
    .newest_id(newest_id),
    .issue(queue_issue),
    .issue_index(queue_issue_index),
    .retry_valid(retry_valid),
    .retry_index(retry_index),
    .retry_wait(retry_wait),
    .retry_for_fill(retry_for_fill),
    .handoff_valid(handoff_valid),
    .handoff_index(handoff_index),
    .complete_valid(complete_valid),
    .complete_index(complete_index),
    .wake_fill(wake_fill),
    .wake_writeback(wake_writeback),
    .payload_index(payload_index),
    .payload_be(payload_be),
    .payload_data(payload_data)
  );

  // Wake waiting requests when a tracker, a writeback buffer or a table entry frees
  logic fill_release;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      wake_fill <= 1'b0;
      wake_writeback <= 1'b0;
    end else begin
      wake_fill <= fill_release;
      wake_writeback <= (m_axi_bvalid & m_axi_bready) | (m_axi_wvalid & m_axi_wready & m_axi_wlast);
    end
  end

  // Arbiter
  logic slot_first;
  logic issue_valid;
  logic [OP_KIND_BITS-1:0] issue_kind;
  logic [7:0] issue_set;
  logic [LINE_BITS-1:0] issue_line;
  logic [CORE_BITS-1:0] issue_core;
  logic [ID_BITS-1:0] issue_id;
  logic [INDEX_BITS-1:0] issue_index;
  logic [1:0] issue_chunk;
  logic [1:0] issue_way;
  logic issue_fill_buffer;
  logic issue_fill_read;
  logic issue_fill_dirty;
  logic [MACRO_ID_BITS-1:0] issue_macro;
  logic [10:0] issue_row;
  logic issue_ack_credit;
  logic compared_valid;
  logic [OP_KIND_BITS-1:0] compared_kind;
  logic [7:0] compared_set;
  logic [INDEX_BITS-1:0] compared_index;
  logic lookup_valid;
  logic [OP_KIND_BITS-1:0] lookup_kind;
  logic [7:0] lookup_set;
  logic [INDEX_BITS-1:0] lookup_index;
  logic prepared_valid;
  logic [OP_KIND_BITS-1:0] prepared_kind;
  logic [7:0] prepared_set;
  logic [INDEX_BITS-1:0] prepared_index;
  logic [INV_DEPTH-1:0] inv_entry_valid;
  logic [INV_DEPTH-1:0] inv_entry_all;
  logic [INV_DEPTH*8-1:0] inv_entry_set;
  logic inv_pop;
  logic [2:0] inv_count_next;
  logic inv_empty;
  logic inv_push;
  logic inv_push_all;
  logic [LINE_BITS-1:0] inv_push_addr;
  logic [CORES-1:0] inv_push_cores;
  logic direct_inv_push;
  logic decide_valid;
  logic decide_ack_credit;
  logic ack_push;
  logic [CORE_BITS-1:0] ack_push_core;
  logic [ID_BITS-1:0] ack_push_id;
  logic ack_load;
  logic fill_ready;
  logic [DATA_MACROS-1:0] background_stalled;
  logic fill_buffer;
  logic fill_kind;
  logic [CORE_BITS-1:0] fill_core;
  logic [ID_BITS-1:0] fill_id;
  logic [LINE_BITS-1:0] fill_line;
  logic [7:0] fill_set;
  logic [1:0] fill_way;
  logic fill_dirty;
  logic release_buffer;
  logic scrub_read_force;
  logic [DATA_ROW_BITS-1:0] scrub_row;
  logic tag_scrub_force;
  logic tag_scrub_due;
  logic [7:0] tag_scrub_set;
  logic scrub_fix_valid;
  logic [2:0] scrub_fix_macro;
  logic [DATA_ROW_BITS-1:0] scrub_fix_row;
  logic scrub_read_taken;
  logic tag_scrub_taken;
  logic scrub_fix_taken;
  logic allow_requests;
  logic allow_fills;
  logic allow_fix;
  logic allow_scrub;
  logic flush_step_valid;
  logic [7:0] flush_set;
  logic [1:0] flush_way;
  logic flush_step_taken;
  logic inject_go;
  logic inject_taken;

  yl2_arbiter #(
    .REQ_DEPTH(REQ_DEPTH)
  ) u_arbiter (
    .clk(clk),
    .rst(rst_core),
    .slot_first(slot_first),
    .queue_pending(queue_pending),
    .queue_write(queue_write),
    .queue_addr(queue_addr),
    .queue_core(queue_core),
    .queue_id(queue_id),
    .queue_older(queue_older),
    .queue_same_line(queue_same_line),
    .queue_same_set(queue_same_set),
    .queue_unissued(queue_unissued),
    .newest_valid(newest_valid),
    .newest_index(newest_index),
    .newest_blocked(newest_blocked),
    .newest_same_line(newest_same_line),
    .newest_same_set(newest_same_set),
    .newest_write(newest_write),
    .newest_addr(newest_addr),
    .newest_core(newest_core),
    .newest_id(newest_id),
    .queue_issue(queue_issue),
    .queue_issue_index(queue_issue_index),
    .compared_valid(compared_valid),
    .compared_kind(compared_kind),
    .compared_set(compared_set),
    .compared_index(compared_index),
    .lookup_valid(lookup_valid),
    .lookup_kind(lookup_kind),
    .lookup_set(lookup_set),
    .lookup_index(lookup_index),
    .prepared_valid(prepared_valid),
    .prepared_kind(prepared_kind),
    .prepared_set(prepared_set),
    .prepared_index(prepared_index),
    .inv_entry_valid(inv_entry_valid),
    .inv_entry_all(inv_entry_all),
    .inv_entry_set(inv_entry_set),
    .inv_pop(inv_pop),
    .inv_push(inv_push),
    .direct_inv_push(direct_inv_push),
    .decide_valid(decide_valid),
    .decide_ack_credit(decide_ack_credit),
    .ack_push(ack_push),
    .ack_pop(ack_load),
    .background_stalled(background_stalled),
    .fill_ready(fill_ready),
    .fill_buffer(fill_buffer),
    .fill_kind(fill_kind),
    .fill_core(fill_core),
    .fill_id(fill_id),
    .fill_line(fill_line),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_dirty(fill_dirty),
    .fill_release(fill_release),
    .release_buffer(release_buffer),
    .scrub_read_force(scrub_read_force),
    .scrub_row(scrub_row),
    .tag_scrub_force(tag_scrub_force),
    .tag_scrub_due(tag_scrub_due),
    .tag_scrub_set(tag_scrub_set),
    .scrub_fix_valid(scrub_fix_valid),
    .scrub_fix_macro(scrub_fix_macro),
    .scrub_fix_row(scrub_fix_row),
    .scrub_read_taken(scrub_read_taken),
    .tag_scrub_taken(tag_scrub_taken),
    .scrub_fix_taken(scrub_fix_taken),
    .allow_requests(allow_requests),
    .allow_fills(allow_fills),
    .allow_fix(allow_fix),
    .flush_step_valid(flush_step_valid),
    .flush_set(flush_set),
    .flush_way(flush_way),
    .flush_step_taken(flush_step_taken),
    .inject_go(inject_go),
    .inject_macro(cfg_inject_macro),
    .inject_row(cfg_inject_row),
    .inject_taken(inject_taken),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_set(issue_set),
    .issue_line(issue_line),
    .issue_core(issue_core),
    .issue_id(issue_id),
    .issue_index(issue_index),
    .issue_chunk(issue_chunk),
    .issue_way(issue_way),
    .issue_fill_buffer(issue_fill_buffer),
    .issue_fill_read(issue_fill_read),
    .issue_fill_dirty(issue_fill_dirty),
    .issue_macro(issue_macro),
    .issue_row(issue_row),
    .issue_ack_credit(issue_ack_credit)
  );

  // Tag pipeline
  logic lk_valid;
  logic [LINE_BITS-1:0] lk_line;
  logic [7:0] lk_set;
  logic lk_in_tracker;
  logic lk_in_wbtable;
  logic lk_tracker_free;
  logic lk_wb_free;
  logic [WAYS-1:0] lk_held_ways;
  logic dop_valid;
  logic [DOP_KIND_BITS-1:0] dop_kind;
  logic [7:0] dop_set;
  logic [1:0] dop_way;
  logic dop_half;
  logic dop_group;
  logic [2:0] dop_macro;
  logic [DATA_ROW_BITS-1:0] dop_row;
  logic [BE_BITS-1:0] dop_be;
  logic [CHUNK_BITS-1:0] dop_data;
  logic al_valid;
  logic [AL_KIND_BITS-1:0] al_kind;
  logic [CORE_BITS-1:0] al_core;
  logic [ID_BITS-1:0] al_id;
  logic [LINE_BITS-1:0] al_line;
  logic [7:0] al_set;
  logic [1:0] al_way;
  logic [1:0] al_chunk;
  logic al_victim_dirty;
  logic [LINE_BITS-1:0] al_victim_line;
  logic store_silent;
  logic store_error_seen;
  logic fill_select;
  logic flush_retry;
  logic [7:0] flush_retry_set;
  logic [1:0] flush_retry_way;
  logic beat_load;
  logic beat_index;
  logic beat_from_fill;
  logic [CORE_BITS-1:0] beat_core;
  logic [ID_BITS-1:0] beat_id;
  logic pipe_busy;
  logic [WAYS-1:0] tag_error;
  logic [WAYS-1:0] tag_uncorrectable;
  logic [WAYS-1:0] sharer_error;
  logic [WAYS-1:0] sharer_uncorrectable;
  logic [7:0] error_set;

  yl2_tag_pipe #(
    .REQ_DEPTH(REQ_DEPTH)
  ) u_tag_pipe (
    .clk(clk),
    .rst(rst_core),
    .scan_en(clock_test),
    .slot_first(slot_first),
    .slice_id(slice_id),
    .issue_valid(issue_valid),
    .issue_kind(issue_kind),
    .issue_set(issue_set),
    .issue_line(issue_line),
    .issue_core(issue_core),
    .issue_id(issue_id),
    .issue_index(issue_index),
    .issue_chunk(issue_chunk),
    .issue_way(issue_way),
    .issue_fill_buffer(issue_fill_buffer),
    .issue_fill_read(issue_fill_read),
    .issue_fill_dirty(issue_fill_dirty),
    .issue_macro(issue_macro),
    .issue_row(issue_row),
    .issue_ack_credit(issue_ack_credit),
    .tag_ce(tag_func_ce),
    .tag_we(tag_func_we),
    .tag_addr(tag_func_addr),
    .tag_wdata(tag_func_wdata),
    .tag_rdata(tag_rdata),
    .sharer_ce(sharer_func_ce),
    .sharer_we(sharer_func_we),
    .sharer_addr(sharer_func_addr),
    .sharer_wdata(sharer_func_wdata),
    .sharer_rdata(sharer_rdata),
    .inject_mask(cfg_inject_mask),
    .lk_valid(lk_valid),
    .lk_line(lk_line),
    .lk_set(lk_set),
    .lk_in_tracker(lk_in_tracker),
    .lk_in_wbtable(lk_in_wbtable),
    .lk_tracker_free(lk_tracker_free),
    .lk_wb_free(lk_wb_free),
    .lk_held_ways(lk_held_ways),
    .payload_index(payload_index),
    .payload_be(payload_be),
    .payload_data(payload_data),
    .dop_valid(dop_valid),
    .dop_kind(dop_kind),
    .dop_set(dop_set),
    .dop_way(dop_way),
    .dop_half(dop_half),
    .dop_group(dop_group),
    .dop_macro(dop_macro),
    .dop_row(dop_row),
    .dop_be(dop_be),
    .dop_data(dop_data),
    .al_valid(al_valid),
    .al_kind(al_kind),
    .al_core(al_core),
    .al_id(al_id),
    .al_line(al_line),
    .al_set(al_set),
    .al_way(al_way),
    .al_chunk(al_chunk),
    .al_victim_dirty(al_victim_dirty),
    .al_victim_line(al_victim_line),
    .store_silent(store_silent),
    .fill_select(fill_select),
    .fill_release(fill_release),
    .release_buffer(release_buffer),
    .retry_valid(retry_valid),
    .retry_index(retry_index),
    .retry_wait(retry_wait),
    .retry_for_fill(retry_for_fill),
    .handoff_valid(handoff_valid),
    .handoff_index(handoff_index),
    .complete_valid(complete_valid),
    .complete_index(complete_index),
    .flush_retry(flush_retry),
    .flush_retry_set(flush_retry_set),
    .flush_retry_way(flush_retry_way),
    .inv_push(inv_push),
    .inv_push_all(inv_push_all),
    .inv_push_addr(inv_push_addr),
    .inv_push_cores(inv_push_cores),
    .ack_push(ack_push),
    .ack_push_core(ack_push_core),
    .ack_push_id(ack_push_id),
    .decide_valid(decide_valid),
    .decide_ack_credit(decide_ack_credit),
    .beat_load(beat_load),
    .beat_index(beat_index),
    .beat_from_fill(beat_from_fill),
    .beat_core(beat_core),
    .beat_id(beat_id),
    .compared_valid(compared_valid),
    .compared_kind(compared_kind),
    .compared_set(compared_set),
    .compared_index(compared_index),
    .lookup_valid(lookup_valid),
    .lookup_kind(lookup_kind),
    .lookup_set(lookup_set),
    .lookup_index(lookup_index),
    .prepared_valid(prepared_valid),
    .prepared_kind(prepared_kind),
    .prepared_set(prepared_set),
    .prepared_index(prepared_index),
    .pipe_busy(pipe_busy),
    .tag_error(tag_error),
    .tag_uncorrectable(tag_uncorrectable),
    .sharer_error(sharer_error),
    .sharer_uncorrectable(sharer_uncorrectable),
    .error_set(error_set)
  );

  // Invalidation queue
  // Slice control pushes its inv_all in a cycle without a decision.
  logic [LINE_BITS-1:0] inv_queue_addr;
  logic [CORES-1:0] inv_queue_cores;

  assign inv_queue_addr = direct_inv_push ? '0 : inv_push_addr;
  assign inv_queue_cores = direct_inv_push ? '1 : inv_push_cores;

  yl2_inv_queue u_inv_queue (
    .clk(clk),
    .rst(rst_core),
    .rst_early(rst_core_early),
    .push(inv_push | direct_inv_push),
    .push_all(inv_push_all | direct_inv_push),
    .push_addr(inv_queue_addr),
    .push_cores(inv_queue_cores),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_all(inv_all),
    .inv_addr(inv_addr),
    .inv_cores(inv_cores),
    .entry_valid(inv_entry_valid),
    .entry_all(inv_entry_all),
    .entry_set(inv_entry_set),
    .pop(inv_pop),
    .count_next(inv_count_next),
    .empty(inv_empty)
  );

  // Acknowledgement queue
  logic [CORE_BITS-1:0] ack_core;
  logic [ID_BITS-1:0] ack_id;

  yl2_ack_queue u_ack_queue (
    .clk(clk),
    .rst(rst_core),
    .push(ack_push),
    .push_core(ack_push_core),
    .push_id(ack_push_id),
    .push_ahead(inv_count_next),
    .inv_pop(inv_pop),
    .response_busy(beat_load),
    .load(ack_load),
    .load_core(ack_core),
    .load_id(ack_id)
  );

  // Response registers
  logic [BEAT_BITS-1:0] lane_word;
  logic [DATA_MACROS-1:0] lane_uncorrectable;
  logic [BEAT_BITS-1:0] fill_data_half0;
  logic [BEAT_BITS-1:0] fill_data_half1;

  yl2_response u_response (
    .clk(clk),
    .rst(rst_core),
    .rst_early(rst_core_early),
    .beat_load(beat_load),
    .beat_index(beat_index),
    .beat_from_fill(beat_from_fill),
    .beat_core(beat_core),
    .beat_id(beat_id),
    .lane_word(lane_word),
    .lane_uncorrectable(lane_uncorrectable),
    .fill_data_half0(fill_data_half0),
    .fill_data_half1(fill_data_half1),
    .ack_load(ack_load),
    .ack_core(ack_core),
    .ack_id(ack_id),
    .rsp_valid(rsp_valid),
    .rsp_ack(rsp_ack),
    .rsp_core(rsp_core),
    .rsp_id(rsp_id),
    .rsp_beat(rsp_beat),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data)
  );

  // Slice control
  logic ds_idle;
  logic inject_command;
  logic bist_command;
  logic flush_command;
  logic bist_finished;

  yl2_slice_ctrl u_slice_ctrl (
    .clk(clk),
    .rst(rst_core),
    .slot_first(slot_first),
    .inject_command(inject_command),
    .bist_command(bist_command),
    .flush_command(flush_command),
    .init_start(init_start),
    .bist_start(bist_start),
    .init_done(init_done),
    .bist_done(bist_done),
    .ds_idle(ds_idle),
    .pipe_busy(pipe_busy),
    .queue_empty(queue_empty),
    .inv_empty(inv_empty),
    .accepting(accepting),
    .allow_requests(allow_requests),
    .allow_fills(allow_fills),
    .allow_fix(allow_fix),
    .allow_scrub(allow_scrub),
    .flush_step_valid(flush_step_valid),
    .flush_set(flush_set),
    .flush_way(flush_way),
    .flush_step_taken(flush_step_taken),
    .flush_retry(flush_retry),
    .flush_retry_set(flush_retry_set),
    .flush_retry_way(flush_retry_way),
    .inject_go(inject_go),
    .inject_taken(inject_taken),
    .direct_inv_push(direct_inv_push),
    .status_ready(st_ready),
    .status_bist_busy(st_bist_busy),
    .status_flush_busy(st_flush_busy),
    .status_init_busy(st_init_busy),
    .status_inject_pending(st_inject_pending),
    .status_bist_done(st_bist_done),
    .bist_finished(bist_finished)
  );

  // Scrub walk
  logic scrub_due;
  logic scrub_row_done;
  logic scrub_retry_pending;
  logic scrub_pass_done;

  yl2_scrub_sched u_scrub_sched (
    .clk(clk),
    .rst(rst_core),
    .enable(cfg_scrub_enable & allow_scrub),
    .interval(cfg_scrub_interval),
    .scrub_due(scrub_due),
    .scrub_row(scrub_row),
    .scrub_row_done(scrub_row_done),
    .retry_pending(scrub_retry_pending),
    .read_force(scrub_read_force),
    .read_taken(scrub_read_taken),
    .tag_due(tag_scrub_due),
    .tag_force(tag_scrub_force),
    .tag_set(tag_scrub_set),
    .tag_taken(tag_scrub_taken),
    .pass_done(scrub_pass_done)
  );

  // Data lanes and miss unit
  logic [DATA_MACROS-1:0] data_err_valid;
  logic [DATA_MACROS-1:0] data_err_uncorrectable;
  logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0] data_err_row;
  logic [1:0] axi_err_count;

  yl2_data_side u_data_side (
    .clk(clk),
    .rst(rst_core),
    .rst_early(rst_core_early),
    .scan_en(clock_test),
    .slice_id(slice_id),
    .dop_valid(dop_valid),
    .dop_kind(dop_kind),
    .dop_set(dop_set),
    .dop_way(dop_way),
    .dop_half(dop_half),
    .dop_group(dop_group),
    .dop_macro(dop_macro),
    .dop_row(dop_row),
    .dop_be(dop_be),
    .dop_data(dop_data),
    .dop_mask(cfg_inject_mask[DATA_CODE_BITS-1:0]),
    .lane_word(lane_word),
    .lane_uncorrectable(lane_uncorrectable),
    .store_silent(store_silent),
    .store_error_seen(store_error_seen),
    .lk_valid(lk_valid),
    .lk_line(lk_line),
    .lk_set(lk_set),
    .lk_in_tracker(lk_in_tracker),
    .lk_in_wbtable(lk_in_wbtable),
    .lk_tracker_free(lk_tracker_free),
    .lk_wb_free(lk_wb_free),
    .lk_held_ways(lk_held_ways),
    .al_valid(al_valid),
    .al_kind(al_kind),
    .al_core(al_core),
    .al_id(al_id),
    .al_line(al_line),
    .al_set(al_set),
    .al_way(al_way),
    .al_be(dop_be),
    .al_chunk(al_chunk),
    .al_data(dop_data),
    .al_victim_dirty(al_victim_dirty),
    .al_victim_line(al_victim_line),
    .fill_ready(fill_ready),
    .fill_buffer(fill_buffer),
    .fill_kind(fill_kind),
    .fill_core(fill_core),
    .fill_id(fill_id),
    .fill_line(fill_line),
    .fill_set(fill_set),
    .fill_way(fill_way),
    .fill_dirty(fill_dirty),
    .fill_error(),
    .fill_select(fill_select),
    .fill_data_half0(fill_data_half0),
    .fill_data_half1(fill_data_half1),
    .fill_release(fill_release),
    .fill_release_buffer(release_buffer),
    .scrub_due(scrub_due),
    .scrub_row(scrub_row),
    .scrub_row_done(scrub_row_done),
    .scrub_retry_pending(scrub_retry_pending),
    .background_stalled(background_stalled),
    .scrub_fix_valid(scrub_fix_valid),
    .scrub_fix_macro(scrub_fix_macro),
    .scrub_fix_row(scrub_fix_row),
    .scrub_fix_taken(scrub_fix_taken),
    .data_err_valid(data_err_valid),
    .data_err_uncorrectable(data_err_uncorrectable),
    .data_err_row(data_err_row),
    .axi_err_count(axi_err_count),
    .ds_idle(ds_idle),
    .func_ce(data_func_ce),
    .func_we(data_func_we),
    .func_addr(data_func_addr),
    .func_wdata(data_func_wdata),
    .rdata(data_rdata),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready)
  );

  // Error and status registers
  yl2_status u_status (
    .clk(clk),
    .rst(rst_core),
    .cfg_in_reset(rst_cfg | rst_cfg_early),
    .cmd_inject_toggle(cmd_inject_toggle),
    .cmd_bist_toggle(cmd_bist_toggle),
    .cmd_flush_toggle(cmd_flush_toggle),
    .cmd_err_clear_toggle(cmd_err_clear_toggle),
    .cmd_irq_clear_toggle(cmd_irq_clear_toggle),
    .cmd_irq_clear_bits(cmd_irq_clear_bits),
    .inject_command(inject_command),
    .bist_command(bist_command),
    .flush_command(flush_command),
    .data_err_valid(data_err_valid),
    .data_err_uncorrectable(data_err_uncorrectable),
    .data_err_row(data_err_row),
    .tag_error(tag_error),
    .tag_uncorrectable(tag_uncorrectable),
    .sharer_error(sharer_error),
    .sharer_uncorrectable(sharer_uncorrectable),
    .error_set(error_set),
    .axi_err_count(axi_err_count),
    .scrub_pass_done(scrub_pass_done),
    .bist_finished(bist_finished),
    .st_scrub_passes(st_scrub_passes),
    .st_err_corrected(st_err_corrected),
    .st_err_uncorrected(st_err_uncorrected),
    .st_err_log(st_err_log),
    .st_irq_status(st_irq_status),
    .st_axi_errors(st_axi_errors)
  );

  // Check the store read-to-write bound
  // A store that reads its four macros at s+3 and is not silent writes them at s+6.
  logic [3:1] store_read;
  logic [3:1] store_group;
  logic store_written;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      store_read <= 3'b000;
    end else begin
      store_read <= {store_read[2:1], dop_valid & dop_kind == DOP_STORE};
    end
  end

  always_ff @(posedge clk) begin
    store_group <= {store_group[2:1], dop_group};
    if (store_read[2]) begin
      store_written <= ~store_silent;
    end
  end

  always @(posedge clk) begin
    if (!rst_core) begin
      store_write_bound: assert (!(store_read[3] && store_written) || &(data_func_ce[4*store_group[3] +: 4] & data_func_we[4*store_group[3] +: 4]));
      store_silent_clean: assert (!(store_silent && store_error_seen));
    end
  end

endmodule
