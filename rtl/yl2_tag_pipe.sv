// Tag pipeline

module yl2_tag_pipe
  import yl2_pkg::*;
#(
  parameter int REQ_DEPTH = 8,
  localparam int INDEX_BITS = REQ_DEPTH > 8 ? 4 : 3
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic slot_first,
  input  logic [1:0] slice_id,

  // Operation issued for this slot
  input  logic issue_valid,
  input  logic [OP_KIND_BITS-1:0] issue_kind,
  input  logic [7:0] issue_set,
  input  logic [35:0] issue_line,
  input  logic [2:0] issue_core,
  input  logic [3:0] issue_id,
  input  logic [INDEX_BITS-1:0] issue_index,
  input  logic [1:0] issue_chunk,
  input  logic [1:0] issue_way,
  input  logic issue_fill_buffer,
  input  logic issue_fill_read,
  input  logic issue_fill_dirty,
  input  logic [MACRO_ID_BITS-1:0] issue_macro,
  input  logic [10:0] issue_row,
  input  logic issue_ack_credit,

  // Tag and sharer macros
  output logic [3:0] tag_ce,
  output logic [3:0] tag_we,
  output logic [7:0] tag_addr,
  output logic [4*TAG_CODE_BITS-1:0] tag_wdata,
  input  logic [4*TAG_CODE_BITS-1:0] tag_rdata,
  output logic sharer_ce,
  output logic sharer_we,
  output logic [7:0] sharer_addr,
  output logic [SHARER_ROW_BITS-1:0] sharer_wdata,
  input  logic [SHARER_ROW_BITS-1:0] sharer_rdata,
  input  logic [63:0] inject_mask,

  // Miss unit lookups
  output logic lk_valid,
  output logic [35:0] lk_line,
  output logic [7:0] lk_set,
  input  logic lk_in_tracker,
  input  logic lk_in_wbtable,
  input  logic lk_tracker_free,
  input  logic lk_wb_free,
  input  logic [3:0] lk_held_ways,

  // Request payload of the operation at its compare
  output logic [INDEX_BITS-1:0] payload_index,
  input  logic [15:0] payload_be,
  input  logic [127:0] payload_data,

  // Data operation descriptor
  output logic dop_valid,
  output logic [OP_KIND_BITS-1:0] dop_kind,
  output logic [7:0] dop_set,
  output logic [1:0] dop_way,
  output logic dop_half,
  output logic dop_group,
  output logic [2:0] dop_macro,
  output logic [10:0] dop_row,
  output logic [15:0] dop_be,
  output logic [127:0] dop_data,

  // Allocation
  output logic al_valid,
  output logic [1:0] al_kind,
  output logic [2:0] al_core,
  output logic [3:0] al_id,
  output logic [35:0] al_line,
  output logic [7:0] al_set,
  output logic [1:0] al_way,
  output logic [1:0] al_chunk,
  output logic al_victim_dirty,
  output logic [35:0] al_victim_line,

  // Store outcome from the data side
  input  logic store_silent,

  // Fills
  output logic fill_select,
  output logic fill_release,
  output logic release_buffer,

  // Request queue updates
  output logic retry_valid,
  output logic [INDEX_BITS-1:0] retry_index,
  output logic retry_wait,
  output logic retry_for_fill,
  output logic handoff_valid,
  output logic [INDEX_BITS-1:0] handoff_index,
  output logic complete_valid,
  output logic [INDEX_BITS-1:0] complete_index,

  // Flush step outcome
  output logic flush_retry,
  output logic [7:0] flush_retry_set,
  output logic [1:0] flush_retry_way,

  // Invalidation and acknowledgement pushes at the decision
  output logic inv_push,
  output logic inv_push_all,
  output logic [35:0] inv_push_addr,
  output logic [7:0] inv_push_cores,
  output logic ack_push,
  output logic [2:0] ack_push_core,
  output logic [3:0] ack_push_id,
  output logic decide_valid,
  output logic decide_ack_credit,

  // Response beats
  output logic beat_load,
  output logic beat_index,
  output logic beat_from_fill,
  output logic [2:0] beat_core,
  output logic [3:0] beat_id,

  // Operations in flight, for the arbiter
  output logic compared_valid,
  output logic [OP_KIND_BITS-1:0] compared_kind,
  output logic [7:0] compared_set,
  output logic [INDEX_BITS-1:0] compared_index,
  output logic lookup_valid,
  output logic [OP_KIND_BITS-1:0] lookup_kind,
  output logic [7:0] lookup_set,
  output logic [INDEX_BITS-1:0] lookup_index,
  output logic prepared_valid,
  output logic [OP_KIND_BITS-1:0] prepared_kind,
  output logic [7:0] prepared_set,
  output logic [INDEX_BITS-1:0] prepared_index,
  output logic pipe_busy,

  // Tag and sharer errors seen by the operation's own read
  output logic [3:0] tag_error,
  output logic [3:0] tag_uncorrectable,
  output logic [3:0] sharer_error,
  output logic [3:0] sharer_uncorrectable,
  output logic [7:0] error_set
);

  // Operation at its compare (valid s+2 and s+3)
  logic [2:0] lookup_core;
  logic [3:0] lookup_id;
  logic [35:0] lookup_line;
  logic [1:0] lookup_chunk;
  logic [1:0] lookup_way;
  logic lookup_fill_buffer;
  logic lookup_fill_read;
  logic lookup_fill_dirty;
  logic [MACRO_ID_BITS-1:0] lookup_macro;
  logic [10:0] lookup_row;
  logic lookup_ack_credit;
  logic lookup_own_read;
  logic lookup_forward_previous;
  logic lookup_forward_second;
  logic lookup_forward_third;
  logic lookup_in_tracker;
  logic lookup_in_wbtable;
  logic lookup_tracker_free;
  logic lookup_wb_free;
  logic [3:0] lookup_held_ways;

  // Corrected rows of the operation's own read
  logic [3:0] corrected_valid;
  logic [3:0][TAG_BITS-1:0] corrected_tag;
  logic [3:0][1:0] corrected_age;
  logic [3:0][7:0] corrected_sharers;
  logic [3:0] corrected_dirty;
  logic [3:0] corrected_tag_single;
  logic [3:0] corrected_tag_double;
  logic [3:0] corrected_sharer_single;
  logic [3:0] corrected_sharer_double;

  // Operation after its compare (valid s+3 and s+4)
  logic [35:0] compared_line;
  logic [2:0] compared_core;
  logic [3:0] compared_id;
  logic compared_fill_buffer;
  logic compared_fill_read;
  logic compared_fill_dirty;
  logic [1:0] compared_way;
  logic compared_hit;
  logic compared_allocate;
  logic compared_victim_valid;
  logic [TAG_BITS-1:0] compared_victim_tag;
  logic compared_retry;
  logic compared_flush_done;
  logic [3:0] compared_dropped;
  logic compared_forward_previous;
  logic compared_ack_credit;
  logic [3:0] compared_row_valid;
  logic [3:0][TAG_BITS-1:0] compared_row_tag;
  logic [3:0][1:0] compared_row_age;
  logic [3:0][7:0] compared_row_sharers;
  logic [3:0] compared_row_dirty;

  // Sharers and dirty bits that the operation after its compare carries to its decision
  logic [3:0][7:0] carried_sharers;
  logic [3:0] carried_dirty;

  // Operation prepared for its decision (valid s+5 and s+6)
  logic [2:0] prepared_core;
  logic [3:0] prepared_id;
  logic prepared_fill_buffer;
  logic [1:0] prepared_way;
  logic prepared_store_hit;
  logic [7:0] prepared_store_others;
  logic [7:0] prepared_inv_cores;
  logic prepared_inv_all;
  logic [35:0] prepared_inv_addr;
  logic prepared_beats;
  logic prepared_from_fill;
  logic prepared_ack;
  logic prepared_complete;
  logic prepared_ack_credit;
  logic [3:0] prepared_row_valid;
  logic [3:0][TAG_BITS-1:0] prepared_row_tag;
  logic [3:0][1:0] prepared_row_age;
  logic [3:0][7:0] prepared_row_sharers;
  logic [3:0] prepared_row_dirty;

  // Operation after its decision (valid s+6 and s+7)
  logic decided_valid;
  logic [OP_KIND_BITS-1:0] decided_kind;
  logic [7:0] decided_set;
  logic decided_fill_buffer;
  logic [3:0] decided_row_valid;
  logic [3:0][TAG_BITS-1:0] decided_row_tag;
  logic [3:0][1:0] decided_row_age;
  logic [3:0][7:0] decided_row_sharers;
  logic [3:0] decided_row_dirty;

  // Rows written at s+7, kept for the operation three slots behind
  logic [3:0] written_row_valid;
  logic [3:0][TAG_BITS-1:0] written_row_tag;
  logic [3:0][1:0] written_row_age;
  logic [3:0][7:0] written_row_sharers;
  logic [3:0] written_row_dirty;

  // Macro write registers
  logic write_valid;
  logic [7:0] write_set;
  logic [3:0] write_tag_enable;
  logic write_sharer_enable;
  logic [4*TAG_CODE_BITS-1:0] write_tag_code;
  logic [SHARER_ROW_BITS-1:0] write_sharer_code;

  logic issue_reads;
  logic issue_inject_array;
  logic [1:0] issue_inject_way;

  // Read the set in the slot's first cycle, write rows in the second
  assign issue_reads = issue_valid & slot_first & issue_kind != OP_INJECT;
  assign issue_inject_array = issue_valid & issue_kind == OP_INJECT & issue_macro >= MACRO_TAG_FIRST;
  assign issue_inject_way = issue_macro[1:0];

  assign tag_ce = write_valid ? write_tag_enable : {4{issue_reads | (issue_inject_array & slot_first)}};
  assign tag_we = write_valid ? write_tag_enable : 4'b0000;
  assign tag_addr = write_valid ? write_set : issue_set;
  assign tag_wdata = write_tag_code;
  assign sharer_ce = write_valid ? write_sharer_enable : issue_reads | (issue_inject_array & slot_first);
  assign sharer_we = write_valid & write_sharer_enable;
  assign sharer_addr = write_valid ? write_set : issue_set;
  assign sharer_wdata = write_sharer_code;

  // Correct the words of the own read
  logic [3:0] read_valid;
  logic [3:0][TAG_BITS-1:0] read_tag;
  logic [3:0][1:0] read_age;
  logic [3:0][7:0] read_sharers;
  logic [3:0] read_dirty;
  logic [3:0] read_tag_single;
  logic [3:0] read_tag_double;
  logic [3:0] read_sharer_single;
  logic [3:0] read_sharer_double;

  for (genvar way = 0; way < WAYS; way++) begin : g_correct
    yl2_ecc_pkg::tag_decoded_t tag_word;
    yl2_ecc_pkg::sharer_decoded_t sharer_word;

    assign tag_word = yl2_ecc_pkg::tag_decode(tag_rdata[TAG_CODE_BITS*way +: TAG_CODE_BITS]);
    assign sharer_word = yl2_ecc_pkg::sharer_decode(sharer_rdata[SHARER_CODE_BITS*way +: SHARER_CODE_BITS]);
    assign read_valid[way] = tag_word.data[26];
    assign read_tag[way] = tag_word.data[TAG_BITS-1:0];
    assign read_tag_single[way] = tag_word.single_error;
    assign read_tag_double[way] = tag_word.double_error;
    assign read_sharer_single[way] = sharer_word.single_error;
    assign read_sharer_double[way] = sharer_word.double_error;

    // An uncorrectable sharer word stands for every core, dirty and oldest, so that
    // each later row write keeps it visible instead of clearing it.
    assign read_sharers[way] = sharer_word.double_error ? 8'hff : sharer_word.data[10:3];
    assign read_dirty[way] = sharer_word.double_error | sharer_word.data[2];
    assign read_age[way] = sharer_word.double_error ? 2'd3 : sharer_word.data[1:0];
  end

  // Find the operations ahead on the same set
  logic compared_rows;
  logic prepared_rows;
  logic decided_rows;
  logic forward_previous;
  logic forward_second;
  logic forward_third;

  assign compared_rows = compared_valid & compared_kind != OP_INJECT;
  assign prepared_rows = prepared_valid & prepared_kind != OP_INJECT;
  assign decided_rows = decided_valid & decided_kind != OP_INJECT;
  assign forward_previous = compared_rows & compared_set == issue_set;
  assign forward_second = prepared_rows & prepared_set == issue_set;
  assign forward_third = decided_rows & decided_set == issue_set;

  // Put slice_id in bits 7:6 of the line
  // A request carries req_addr[3:2] as the crossbar sent them, and lines built
  // from slice_id in the miss unit and the invalidation queue must match it.
  logic [35:0] issue_own_line;

  assign issue_own_line = {issue_line[35:2], slice_id};

  // Register the lookup stage at the end of s+1
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (!slot_first) begin
      lookup_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_first && issue_valid) begin
      lookup_kind <= issue_kind;
      lookup_set <= issue_set;
      lookup_line <= issue_own_line;
      lookup_core <= issue_core;
      lookup_id <= issue_id;
      lookup_index <= issue_index;
      lookup_chunk <= issue_chunk;
      lookup_way <= issue_way;
      lookup_fill_buffer <= issue_fill_buffer;
      lookup_fill_read <= issue_fill_read;
      lookup_fill_dirty <= issue_fill_dirty;
      lookup_macro <= issue_macro;
      lookup_row <= issue_row;
      lookup_ack_credit <= issue_ack_credit;
      lookup_forward_previous <= forward_previous;
      lookup_forward_second <= forward_second;
      lookup_forward_third <= forward_third;
      lookup_own_read <= ~(forward_previous | forward_second | forward_third) & issue_kind != OP_INJECT;
      lookup_in_tracker <= lk_in_tracker;
      lookup_in_wbtable <= lk_in_wbtable;
      lookup_tracker_free <= lk_tracker_free;
      lookup_wb_free <= lk_wb_free;
      lookup_held_ways <= lk_held_ways;
      corrected_valid <= read_valid;
      corrected_tag <= read_tag;
      corrected_age <= read_age;
      corrected_sharers <= read_sharers;
      corrected_dirty <= read_dirty;
      corrected_tag_single <= read_tag_single;
      corrected_tag_double <= read_tag_double;
      corrected_sharer_single <= read_sharer_single;
      corrected_sharer_double <= read_sharer_double;
    end
  end

  // Present the line to the miss unit during s+1
  assign lk_valid = issue_valid & !slot_first & (issue_kind == OP_READ | issue_kind == OP_STORE | issue_kind == OP_FLUSH);
  assign lk_line = issue_own_line;
  assign lk_set = issue_set;

  // Report errors of the own read
  assign tag_error = {4{lookup_valid & slot_first & lookup_own_read}} & (corrected_tag_single | corrected_tag_double);
  assign tag_uncorrectable = {4{lookup_valid & slot_first & lookup_own_read}} & corrected_tag_double;
  assign sharer_error = {4{lookup_valid & slot_first & lookup_own_read}} & (corrected_sharer_single | corrected_sharer_double);
  assign sharer_uncorrectable = {4{lookup_valid & slot_first & lookup_own_read}} & corrected_sharer_double;
  assign error_set = lookup_set;

  // Take the nearest copy of the set
  logic [3:0] dropped;
  logic [3:0] set_valid;
  logic [3:0][TAG_BITS-1:0] set_tag;
  logic [3:0][1:0] set_age;
  logic [3:0][7:0] set_sharers;
  logic [3:0] set_dirty;

  // A way whose tag word is uncorrectable is dropped without writeback.
  assign dropped = {4{lookup_own_read}} & corrected_tag_double;

  // The operation one slot ahead prepares its decision in this cycle, so its sharers
  // and dirty bits already hold every change but the outcome of its own store.
  always_comb begin
    if (lookup_forward_previous) begin
      set_valid = compared_row_valid;
      set_tag = compared_row_tag;
      set_age = compared_row_age;
      set_sharers = carried_sharers;
      set_dirty = carried_dirty;
    end else if (lookup_forward_second) begin
      set_valid = decided_row_valid;
      set_tag = decided_row_tag;
      set_age = decided_row_age;
      set_sharers = decided_row_sharers;
      set_dirty = decided_row_dirty;
    end else if (lookup_forward_third) begin
      set_valid = written_row_valid;
      set_tag = written_row_tag;
      set_age = written_row_age;
      set_sharers = written_row_sharers;
      set_dirty = written_row_dirty;
    end else begin
      set_valid = corrected_valid & ~dropped;
      set_tag = corrected_tag;
      set_age = corrected_age;
      set_sharers = corrected_sharers;
      set_dirty = corrected_dirty;
    end
  end

  // Compare the tags
  logic [3:0] match;
  logic hit;
  logic [1:0] hit_way;

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign match[way] = set_valid[way] & set_tag[way] == lookup_line[35:10];
  end

  assign hit = |match;

  always_comb begin
    hit_way = 2'd3;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (match[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  // Choose the victim among the ways no tracker holds
  logic [3:0] victim_candidates;
  logic victim_found;
  logic [1:0] victim_way;
  logic [2:0] victim_rank;
  logic victim_valid;
  logic victim_dirty;
  logic previous_store_hit;

  assign victim_candidates = ~lookup_held_ways;

  // Rank invalid ways above valid ones, and keep the lowest way on a tie
  always_comb begin
    victim_found = 1'b0;
    victim_way = 2'd0;
    victim_rank = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (victim_candidates[way]) begin
        if (!victim_found || (set_valid[way] ? {1'b0, set_age[way]} : 3'b100) > victim_rank) begin
          victim_found = 1'b1;
          victim_way = 2'(way);
          victim_rank = set_valid[way] ? {1'b0, set_age[way]} : 3'b100;
        end
      end
    end
  end

  // A store one slot ahead has not decided yet, so a victim it hits counts as dirty.
  assign previous_store_hit = lookup_forward_previous & compared_valid & compared_kind == OP_STORE & compared_hit;
  assign victim_valid = set_valid[victim_way];
  assign victim_dirty = victim_valid & (set_dirty[victim_way] | (previous_store_hit & compared_way == victim_way));

  // Decide the outcome of a request
  logic is_request;
  logic cancel;
  logic request_hit;
  logic miss;
  logic miss_wait;
  logic allocate;

  assign is_request = lookup_kind == OP_READ | lookup_kind == OP_STORE;

  // A younger request for a line whose older request went back is sent back too.
  assign cancel = is_request & compared_valid & compared_retry & compared_line == lookup_line;
  assign request_hit = is_request & ~cancel & hit;
  assign miss = is_request & ~cancel & ~hit;
  assign miss_wait = lookup_in_tracker | lookup_in_wbtable | ~lookup_tracker_free | ~victim_found | (victim_dirty & ~lookup_wb_free);
  assign allocate = miss & ~miss_wait;

  // Decide a flush step
  logic flush_step;
  logic flush_dirty;
  logic flush_writeback;

  assign flush_step = lookup_kind == OP_FLUSH;
  assign flush_dirty = set_valid[lookup_way] & set_dirty[lookup_way];
  assign flush_writeback = flush_step & flush_dirty & lookup_wb_free;

  // Update tags and ages
  logic access;
  logic [1:0] access_way;
  logic fill;
  logic [3:0] new_valid;
  logic [3:0][TAG_BITS-1:0] new_tag;
  logic [3:0][1:0] new_age;

  assign fill = lookup_kind == OP_FILL;
  assign access = request_hit | fill;
  assign access_way = fill ? lookup_way : hit_way;

  always_comb begin
    new_valid = set_valid;
    new_tag = set_tag;
    new_age = set_age;

    // Age the ways that were as recent as the accessed one
    if (access) begin
      for (int way = 0; way < WAYS; way++) begin
        if (2'(way) == access_way) begin
          new_age[way] = 2'd0;
        end else if (set_age[way] <= set_age[access_way] && set_age[way] != 2'd3) begin
          new_age[way] = set_age[way] + 2'd1;
        end
      end
    end

    if (fill) begin
      new_valid[lookup_way] = 1'b1;
      new_tag[lookup_way] = lookup_line[35:10];
    end

    if (allocate) begin
      new_valid[victim_way] = 1'b0;
    end

    if (flush_step && !(flush_dirty && !lookup_wb_free)) begin
      new_valid[lookup_way] = 1'b0;
    end
  end

  // Send requests back to the queue at the end of s+2
  assign retry_valid = lookup_valid & slot_first & (cancel | (miss & miss_wait));
  assign retry_index = lookup_index;
  assign retry_wait = ~cancel;
  assign retry_for_fill = lookup_in_tracker | ~lookup_tracker_free | ~victim_found;

  // Send a flush step back to the walk when no writeback buffer is free
  assign flush_retry = lookup_valid & slot_first & flush_step & flush_dirty & ~lookup_wb_free;
  assign flush_retry_set = lookup_set;
  assign flush_retry_way = lookup_way;

  // Register the compare stage at the end of s+2
  always_ff @(posedge clk) begin
    if (rst) begin
      compared_valid <= 1'b0;
    end else if (slot_first) begin
      compared_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first && lookup_valid) begin
      compared_kind <= lookup_kind;
      compared_set <= lookup_set;
      compared_line <= lookup_line;
      compared_core <= lookup_core;
      compared_id <= lookup_id;
      compared_index <= lookup_index;
      compared_fill_buffer <= lookup_fill_buffer;
      compared_fill_read <= lookup_fill_read;
      compared_fill_dirty <= lookup_fill_dirty;
      compared_way <= flush_step | fill ? lookup_way : (request_hit ? hit_way : victim_way);
      compared_hit <= request_hit;
      compared_allocate <= allocate;
      compared_victim_valid <= victim_valid;
      compared_victim_tag <= set_tag[victim_way];
      compared_retry <= cancel | (miss & miss_wait);
      compared_flush_done <= flush_step & ~(flush_dirty & ~lookup_wb_free);
      compared_dropped <= dropped;
      compared_forward_previous <= lookup_forward_previous;
      compared_ack_credit <= lookup_ack_credit;
      compared_row_valid <= new_valid;
      compared_row_tag <= new_tag;
      compared_row_age <= new_age;
      compared_row_sharers <= set_sharers;
      compared_row_dirty <= set_dirty;
    end
  end

  // Describe the data operation for s+3
  logic data_operation;
  logic [OP_KIND_BITS-1:0] data_kind;
  logic store_payload;

  always_comb begin
    data_operation = 1'b0;
    data_kind = DOP_LINE_READ;
    case (lookup_kind)
      OP_READ: begin
        data_operation = request_hit;
        data_kind = DOP_LINE_READ;
      end
      OP_STORE: begin
        data_operation = request_hit;
        data_kind = DOP_STORE;
      end
      OP_SCRUB_CORR: begin
        data_operation = 1'b1;
        data_kind = DOP_SCRUB_CORR;
      end
      OP_SCRUB_READ: begin
        data_operation = 1'b1;
        data_kind = DOP_SCRUB_READ;
      end
      OP_INJECT: begin
        data_operation = ~lookup_macro[3];
        data_kind = DOP_INJECT;
      end
      default: begin
        data_operation = 1'b0;
        data_kind = DOP_LINE_READ;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dop_valid <= 1'b0;
      al_valid <= 1'b0;
    end else begin
      dop_valid <= slot_first & lookup_valid & data_operation;
      al_valid <= slot_first & lookup_valid & (allocate | flush_writeback);
    end
  end

  logic [TAG_BITS-1:0] al_victim_tag;

  always_ff @(posedge clk) begin
    if (slot_first && lookup_valid) begin
      dop_kind <= data_kind;
      dop_way <= hit_way;
      dop_half <= lookup_kind == OP_STORE ? lookup_chunk[1] : lookup_row[0];
      dop_macro <= lookup_macro[2:0];
      dop_row <= is_request ? {lookup_set, hit_way, lookup_chunk[1] & lookup_kind == OP_STORE} : lookup_row;
      al_kind <= flush_step ? AL_WRITEBACK : (lookup_kind == OP_STORE ? AL_STORE : AL_READ);
      al_way <= flush_step ? lookup_way : victim_way;
      al_chunk <= lookup_chunk;
      al_victim_dirty <= flush_step | victim_dirty;
      al_victim_tag <= set_tag[flush_step ? lookup_way : victim_way];
    end
  end

  // Descriptor fields that the compare stage already holds
  assign dop_set = compared_set;
  assign dop_group = al_chunk[0];
  assign al_core = compared_core;
  assign al_id = compared_id;
  assign al_line = compared_line;
  assign al_set = compared_set;
  assign al_victim_line = {al_victim_tag, compared_set, slice_id};

  // Hold the store bytes for the descriptor and the allocation on a gated clock
  logic payload_clock;

  assign payload_index = lookup_index;
  assign store_payload = slot_first & lookup_valid & lookup_kind == OP_STORE;

  yl2_clock_gate u_payload_gate (
    .clk(clk),
    .enable(store_payload),
    .test_enable(scan_en),
    .gated_clk(payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    dop_be <= payload_be;
    dop_data <= payload_data;
  end

  // Tell the queue at s+3 that a miss went to a tracker
  assign handoff_valid = compared_valid & ~slot_first & compared_allocate;
  assign handoff_index = compared_index;

  // Prepare the decision during s+4
  logic [3:0][7:0] base_sharers;
  logic [3:0] base_dirty;
  logic [7:0] core_bit;
  logic [7:0] fixed_cores;

  assign core_bit = 8'(1) << compared_core;

  // Take sharers and dirty bits from the decided operation one slot ahead on the set
  assign base_sharers = compared_forward_previous ? decided_row_sharers : compared_row_sharers;
  assign base_dirty = compared_forward_previous ? decided_row_dirty : compared_row_dirty;

  always_comb begin
    carried_sharers = base_sharers;
    carried_dirty = base_dirty;
    fixed_cores = 8'd0;

    for (int way = 0; way < WAYS; way++) begin
      if (compared_dropped[way]) begin
        fixed_cores = fixed_cores | base_sharers[way];
        carried_sharers[way] = 8'd0;
        carried_dirty[way] = 1'b0;
      end
    end

    if (compared_hit && compared_kind == OP_READ) begin
      carried_sharers[compared_way] = base_sharers[compared_way] | core_bit;
    end

    if (compared_allocate) begin
      carried_sharers[compared_way] = 8'd0;
      carried_dirty[compared_way] = 1'b0;
      if (compared_victim_valid) begin
        fixed_cores = fixed_cores | base_sharers[compared_way];
      end
    end

    if (compared_kind == OP_FILL) begin
      carried_sharers[compared_way] = compared_fill_read ? core_bit : 8'd0;
      carried_dirty[compared_way] = compared_fill_dirty;
    end

    if (compared_flush_done) begin
      carried_sharers[compared_way] = 8'd0;
      carried_dirty[compared_way] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prepared_valid <= 1'b0;
    end else if (slot_first) begin
      prepared_valid <= compared_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first && compared_valid) begin
      prepared_kind <= compared_kind;
      prepared_set <= compared_set;
      prepared_core <= compared_core;
      prepared_id <= compared_id;
      prepared_index <= compared_index;
      prepared_fill_buffer <= compared_fill_buffer;
      prepared_way <= compared_way;
      prepared_store_hit <= compared_hit & compared_kind == OP_STORE;
      prepared_store_others <= base_sharers[compared_way] & ~core_bit;
      prepared_inv_cores <= fixed_cores;
      prepared_inv_all <= |compared_dropped;
      if (|compared_dropped) begin
        prepared_inv_addr <= '0;
      end else if (compared_allocate) begin
        prepared_inv_addr <= {compared_victim_tag, compared_set, slice_id};
      end else begin
        prepared_inv_addr <= compared_line;
      end
      prepared_beats <= (compared_hit & compared_kind == OP_READ) | (compared_kind == OP_FILL & compared_fill_read);
      prepared_from_fill <= compared_kind == OP_FILL;
      prepared_ack <= (compared_hit & compared_kind == OP_STORE) | (compared_kind == OP_FILL & ~compared_fill_read);
      prepared_complete <= (compared_kind == OP_READ | compared_kind == OP_STORE) & compared_hit;
      prepared_ack_credit <= compared_ack_credit;
      prepared_row_valid <= compared_row_valid;
      prepared_row_tag <= compared_row_tag;
      prepared_row_age <= compared_row_age;
      prepared_row_sharers <= carried_sharers;
      prepared_row_dirty <= carried_dirty;
    end
  end

  // Decide during s+5
  logic decide;
  logic store_write;
  logic [7:0] decide_cores;
  logic [3:0][7:0] final_sharers;
  logic [3:0] final_dirty;

  assign decide = prepared_valid & ~slot_first;
  assign store_write = prepared_store_hit & ~store_silent;
  assign decide_cores = prepared_inv_cores | (store_write ? prepared_store_others : 8'd0);

  always_comb begin
    final_sharers = prepared_row_sharers;
    final_dirty = prepared_row_dirty;
    if (store_write) begin
      final_sharers[prepared_way] = prepared_row_sharers[prepared_way] & (8'(1) << prepared_core);
      final_dirty[prepared_way] = 1'b1;
    end
  end

  assign inv_push = decide & |decide_cores;
  assign inv_push_all = prepared_inv_all;
  assign inv_push_addr = prepared_inv_addr;
  assign inv_push_cores = decide_cores;
  assign ack_push = decide & prepared_ack;
  assign ack_push_core = prepared_core;
  assign ack_push_id = prepared_id;
  assign decide_valid = decide;
  assign decide_ack_credit = prepared_ack_credit;
  assign complete_valid = decide & prepared_complete;
  assign complete_index = prepared_index;

  // Load the response beats at the end of s+5 and s+6
  assign beat_load = prepared_valid & prepared_beats;
  assign beat_index = slot_first;
  assign beat_from_fill = prepared_from_fill;
  assign beat_core = prepared_core;
  assign beat_id = prepared_id;
  assign fill_select = prepared_fill_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_valid <= 1'b0;
    end else if (!slot_first) begin
      decided_valid <= prepared_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_first && prepared_valid) begin
      decided_kind <= prepared_kind;
      decided_set <= prepared_set;
      decided_fill_buffer <= prepared_fill_buffer;
      decided_row_valid <= prepared_row_valid;
      decided_row_tag <= prepared_row_tag;
      decided_row_age <= prepared_row_age;
      decided_row_sharers <= final_sharers;
      decided_row_dirty <= final_dirty;
    end
  end

  // Release the fill buffer during s+7
  assign fill_release = decided_valid & ~slot_first & decided_kind == OP_FILL;
  assign release_buffer = decided_fill_buffer;

  // Encode the rows during s+6 for the write at s+7
  logic [4*TAG_CODE_BITS-1:0] encoded_tags;
  logic [SHARER_ROW_BITS-1:0] encoded_sharers;
  logic [4*TAG_CODE_BITS-1:0] injected_tags;

  for (genvar way = 0; way < WAYS; way++) begin : g_encode
    assign encoded_tags[TAG_CODE_BITS*way +: TAG_CODE_BITS] = yl2_ecc_pkg::tag_encode({decided_row_valid[way], decided_row_tag[way]});
    assign encoded_sharers[SHARER_CODE_BITS*way +: SHARER_CODE_BITS] = yl2_ecc_pkg::sharer_encode({decided_row_sharers[way], decided_row_dirty[way], decided_row_age[way]});
    assign injected_tags[TAG_CODE_BITS*way +: TAG_CODE_BITS] = tag_rdata[TAG_CODE_BITS*way +: TAG_CODE_BITS] ^ inject_mask[TAG_CODE_BITS-1:0];
  end

  // An injection into a tag or sharer row writes the flipped raw word at s+2, while
  // the pipeline is otherwise empty.
  logic write_rows;
  logic write_inject;

  assign write_rows = slot_first & decided_valid & decided_kind != OP_INJECT;
  assign write_inject = ~slot_first & issue_inject_array;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_rows | write_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (write_rows) begin
      write_set <= decided_set;
      write_tag_enable <= 4'b1111;
      write_sharer_enable <= 1'b1;
      write_tag_code <= encoded_tags;
      write_sharer_code <= encoded_sharers;
    end else if (write_inject) begin
      write_set <= issue_set;
      write_tag_enable <= issue_macro == MACRO_SHARER ? 4'b0000 : 4'b0001 << issue_inject_way;
      write_sharer_enable <= issue_macro == MACRO_SHARER;
      write_tag_code <= injected_tags;
      write_sharer_code <= sharer_rdata ^ inject_mask;
    end
  end

  // Keep the written rows for the operation three slots behind
  always_ff @(posedge clk) begin
    if (!slot_first && decided_valid) begin
      written_row_valid <= decided_row_valid;
      written_row_tag <= decided_row_tag;
      written_row_age <= decided_row_age;
      written_row_sharers <= decided_row_sharers;
      written_row_dirty <= decided_row_dirty;
    end
  end

  assign pipe_busy = issue_valid | lookup_valid | compared_valid | prepared_valid | decided_valid | write_valid;

  // Check the single-ported tag and sharer macros
  always @(posedge clk) begin
    if (!rst) begin
      one_row_writer: assert (!(write_rows && write_inject));
      no_read_during_write: assert (!(write_valid && issue_reads));
      inject_alone: assert (!(issue_valid && issue_kind == OP_INJECT && (lookup_valid || compared_valid || prepared_valid || decided_valid)));
    end
  end

endmodule
