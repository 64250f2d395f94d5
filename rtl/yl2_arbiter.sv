// Slot arbiter

module yl2_arbiter
  import yl2_pkg::*;
#(
  parameter int REQ_DEPTH = 8,
  localparam int INDEX_BITS = REQ_DEPTH > 8 ? 4 : 3
) (
  input  logic clk,
  input  logic rst,
  output logic slot_first,

  // Request queue
  input  logic [REQ_DEPTH-1:0] queue_pending,
  input  logic [REQ_DEPTH-1:0] queue_write,
  input  logic [REQ_DEPTH*ADDR_BITS-1:0] queue_addr,
  input  logic [REQ_DEPTH*CORE_BITS-1:0] queue_core,
  input  logic [REQ_DEPTH*ID_BITS-1:0] queue_id,
  input  logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_older,
  input  logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_same_line,
  input  logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_same_set,
  input  logic [REQ_DEPTH-1:0] queue_unissued,
  input  logic newest_valid,
  input  logic [INDEX_BITS-1:0] newest_index,
  input  logic newest_blocked,
  input  logic [REQ_DEPTH-1:0] newest_same_line,
  input  logic [REQ_DEPTH-1:0] newest_same_set,
  input  logic newest_write,
  input  logic [ADDR_BITS-1:0] newest_addr,
  input  logic [CORE_BITS-1:0] newest_core,
  input  logic [ID_BITS-1:0] newest_id,
  output logic queue_issue,
  output logic [INDEX_BITS-1:0] queue_issue_index,

  // Operations in flight
  input  logic compared_valid,
  input  logic [OP_KIND_BITS-1:0] compared_kind,
  input  logic [7:0] compared_set,
  input  logic [INDEX_BITS-1:0] compared_index,
  input  logic lookup_valid,
  input  logic [OP_KIND_BITS-1:0] lookup_kind,
  input  logic [7:0] lookup_set,
  input  logic [INDEX_BITS-1:0] lookup_index,
  input  logic prepared_valid,
  input  logic [OP_KIND_BITS-1:0] prepared_kind,
  input  logic [7:0] prepared_set,
  input  logic [INDEX_BITS-1:0] prepared_index,

  // Invalidation queue contents and credits
  input  logic [INV_DEPTH-1:0] inv_entry_valid,
  input  logic [INV_DEPTH-1:0] inv_entry_all,
  input  logic [INV_DEPTH*8-1:0] inv_entry_set,
  input  logic inv_pop,
  input  logic inv_push,
  input  logic direct_inv_push,
  input  logic decide_valid,
  input  logic decide_ack_credit,
  input  logic ack_push,
  input  logic ack_pop,

  // Data macros on which a victim read or fill write waits in this cycle
  input  logic [DATA_MACROS-1:0] background_stalled,

  // Fills ready in the miss unit
  input  logic fill_ready,
  input  logic fill_buffer,
  input  logic fill_kind,
  input  logic [2:0] fill_core,
  input  logic [3:0] fill_id,
  input  logic [35:0] fill_line,
  input  logic [7:0] fill_set,
  input  logic [1:0] fill_way,
  input  logic fill_dirty,
  input  logic fill_release,
  input  logic release_buffer,

  // Scrub work
  input  logic scrub_read_force,
  input  logic [10:0] scrub_row,
  input  logic tag_scrub_force,
  input  logic tag_scrub_due,
  input  logic [7:0] tag_scrub_set,
  input  logic scrub_fix_valid,
  input  logic [2:0] scrub_fix_macro,
  input  logic [10:0] scrub_fix_row,
  output logic scrub_read_taken,
  output logic tag_scrub_taken,
  output logic scrub_fix_taken,

  // Slice control
  input  logic allow_requests,
  input  logic allow_fills,
  input  logic allow_fix,
  input  logic flush_step_valid,
  input  logic [7:0] flush_set,
  input  logic [1:0] flush_way,
  output logic flush_step_taken,
  input  logic inject_go,
  input  logic [MACRO_ID_BITS-1:0] inject_macro,
  input  logic [10:0] inject_row,
  output logic inject_taken,

  // Operation issued for the next slot
  output logic issue_valid,
  output logic [OP_KIND_BITS-1:0] issue_kind,
  output logic [7:0] issue_set,
  output logic [35:0] issue_line,
  output logic [2:0] issue_core,
  output logic [3:0] issue_id,
  output logic [INDEX_BITS-1:0] issue_index,
  output logic [1:0] issue_chunk,
  output logic [1:0] issue_way,
  output logic issue_fill_buffer,
  output logic issue_fill_read,
  output logic issue_fill_dirty,
  output logic [MACRO_ID_BITS-1:0] issue_macro,
  output logic [10:0] issue_row,
  output logic issue_ack_credit
);

  logic arbitrate;

  // Alternate the two cycles of a slot
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_first <= 1'b0;
    end else begin
      slot_first <= ~slot_first;
    end
  end

  assign arbitrate = ~slot_first;

  // Book the data macros
  // Operations read at s+3 and s+4 and write at s+6, so the bookings of one slot
  // reach the next slot only through the write at s+6, which falls on that slot's
  // s+4. Only a line read uses s+4, so only reads check the macros booked here.
  logic [DATA_MACROS-1:0] booked_write;
  logic [DATA_MACROS-1:0] next_write;
  logic read_book_free;

  assign read_book_free = ~|booked_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      booked_write <= '0;
    end else if (arbitrate) begin
      booked_write <= next_write;
    end
  end

  // Leave a slot free of data operations when victim reads or fill writes starve
  // Victim reads and fill writes take only macro cycles that no operation booked, and
  // reads in every slot book every cycle of every macro, so a miss would wait for as
  // long as the reads go on. A slot starves a macro when a victim read or fill write
  // waits on it in both of the slot's cycles. After BACKGROUND_PATIENCE slots in a
  // row that starved some macro, the next slot carries no request, scrub read,
  // correction or injection. Its s+3 is then free on every macro, and its s+4 too
  // unless the slot before wrote at s+6. So within BACKGROUND_PATIENCE + 2 slots
  // each macro with such work moves it on by at least one word. Fills, flush
  // steps and tag scrubs book no macro cycle and may still take the slot. In the
  // peak workload two of every four slots book nothing (the miss and the fill), so
  // the count never reaches the limit there.
  localparam int BACKGROUND_PATIENCE = 4;

  logic [2:0] starved_slots;
  logic [DATA_MACROS-1:0] stalled_before;
  logic slot_starved;
  logic data_hold;

  assign slot_starved = |(background_stalled & stalled_before);
  assign data_hold = starved_slots == 3'(BACKGROUND_PATIENCE);

  always_ff @(posedge clk) begin
    if (rst) begin
      stalled_before <= '0;
      starved_slots <= '0;
    end else begin
      stalled_before <= background_stalled;
      if (arbitrate) begin
        if (slot_starved && !data_hold) begin
          starved_slots <= starved_slots + 3'd1;
        end else begin
          starved_slots <= '0;
        end
      end
    end
  end

  // Credits for invalidation and acknowledgement queue entries
  logic [2:0] inv_credit;
  logic [3:0] ack_credit;
  logic inv_credit_free;
  logic ack_credit_free;

  assign inv_credit_free = inv_credit != 3'd0;
  assign ack_credit_free = ack_credit != 4'd0;

  // Decide which in-flight operations hold back a read of their set
  // An operation may queue an invalidation before its decision, except a fill or
  // a read of the line the held read asks for.
  logic issue_blocks;
  logic lookup_blocks;
  logic compared_blocks;
  logic prepared_blocks;

  assign issue_blocks = issue_valid & issue_kind != OP_FILL & issue_kind != OP_INJECT;
  assign lookup_blocks = lookup_valid & lookup_kind != OP_FILL & lookup_kind != OP_INJECT;
  assign compared_blocks = compared_valid & compared_kind != OP_FILL & compared_kind != OP_INJECT;
  assign prepared_blocks = prepared_valid & prepared_kind != OP_FILL & prepared_kind != OP_INJECT;

  // Hold stores back until the slot after them has other work
  // A store books s+6 on its macros, which a read in the next slot would need at
  // its s+4, so a store goes only when a fill or scrubber or control work can take
  // that slot. Reads of other lines pass it meanwhile, and a store that has waited
  // eight slots goes anyway. In the slot after a store no read can go, so further
  // stores follow at once. A waiting store does not count as work for the slot
  // after another, because the slot after the pair would then often stay empty.
  logic other_work;
  logic [FILL_BUFFERS-1:0] fill_in_pipe;
  logic [REQ_DEPTH-1:0] waiting_stores;
  logic [REQ_DEPTH-1:0][3:0] store_wait;
  logic [REQ_DEPTH-1:0] store_aged;

  assign waiting_stores = queue_pending & queue_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      other_work <= 1'b0;
    end else begin
      other_work <= (fill_ready & ~fill_in_pipe[fill_buffer]) | scrub_read_force | tag_scrub_force | tag_scrub_due
                  | scrub_fix_valid | flush_step_valid | inject_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < REQ_DEPTH; entry++) begin
      if (newest_valid && newest_index == INDEX_BITS'(entry)) begin
        store_wait[entry] <= 4'd0;
      end else if (arbitrate && waiting_stores[entry] && store_wait[entry] != 4'd8) begin
        store_wait[entry] <= store_wait[entry] + 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < REQ_DEPTH; entry++) begin : g_aged
    assign store_aged[entry] = store_wait[entry] == 4'd8;
  end

  // Keep younger requests of a set behind its waiting read fill
  // A fill waits for its set to leave the issue, lookup and compare stages, and
  // requests of the set would otherwise keep it there for as long as they come.
  // The fill is seen a cycle late, which keeps the fill buffers' selection off
  // the grant; the lag only delays the hold.
  logic fill_waiting;
  logic fill_waiting_buffer;
  logic [7:0] fill_waiting_set;
  logic fill_holds;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_waiting <= 1'b0;
    end else begin
      fill_waiting <= fill_ready & allow_fills & ~fill_in_pipe[fill_buffer] & fill_kind == FILL_READ;
    end
  end

  always_ff @(posedge clk) begin
    fill_waiting_buffer <= fill_buffer;
    fill_waiting_set <= fill_set;
  end

  assign fill_holds = fill_waiting & ~fill_in_pipe[fill_waiting_buffer];

  // Choose the oldest ready entry in the slot's first cycle
  // The three operations ahead of the next slot are already in the pipeline, the
  // one furthest ahead still in its compare stage. Only the entry written in that
  // cycle is judged again in the arbitration cycle below.
  // A read of a line may pass a read of the same line in flight, so a younger
  // request of the set waits while an older read of another line of the set is
  // pending.
  logic read_waits_booking;
  logic [2:0] booked_slots;
  logic store_hold;
  logic [REQ_DEPTH-1:0] eligible;
  logic [REQ_DEPTH-1:0] read_ready;
  logic [REQ_DEPTH-1:0] pending_reads;
  logic [REQ_DEPTH-1:0] grant;

  assign pending_reads = queue_pending & ~queue_write;

  for (genvar entry = 0; entry < REQ_DEPTH; entry++) begin : g_entry
    logic [7:0] set;
    logic [REQ_DEPTH-1:0] same_line;
    logic [REQ_DEPTH-1:0] same_set;
    logic [REQ_DEPTH-1:0] older;
    logic [INV_DEPTH-1:0] inv_hits;
    logic held_by_queue;
    logic held_by_flight;
    logic held_by_set;

    assign set = queue_addr[ADDR_BITS*entry + 4 +: 8];
    assign same_line = queue_same_line[REQ_DEPTH*entry +: REQ_DEPTH];
    assign same_set = queue_same_set[REQ_DEPTH*entry +: REQ_DEPTH];
    assign older = queue_older[REQ_DEPTH*entry +: REQ_DEPTH];

    for (genvar slot = 0; slot < INV_DEPTH; slot++) begin : g_inv
      assign inv_hits[slot] = inv_entry_valid[slot] & (inv_entry_all[slot] | inv_entry_set[8*slot +: 8] == set);
    end

    assign held_by_queue = |inv_hits;
    assign held_by_flight = (issue_blocks & issue_set == set & ~(issue_kind == OP_READ & same_line[issue_index]))
                          | (lookup_blocks & lookup_set == set & ~(lookup_kind == OP_READ & same_line[lookup_index]))
                          | (compared_blocks & compared_set == set & ~(compared_kind == OP_READ & same_line[compared_index]));
    assign held_by_set = |(same_set & ~same_line & pending_reads) | (fill_holds & fill_waiting_set == set);

    assign read_ready[entry] = pending_reads[entry] & ~held_by_queue & ~held_by_flight & ~held_by_set;
    assign eligible[entry] = queue_pending[entry] & ~held_by_set
                           & (queue_write[entry] ? ~store_hold & (other_work | store_aged[entry] | ~read_book_free)
                                                 : read_book_free & ~held_by_queue & ~held_by_flight);
    assign grant[entry] = eligible[entry] & ~|(eligible & older);
  end

  // Hold stores for a slot after reads waited on their bookings too long
  // Stores follow a store at once, and each books the cycle that a read in the
  // next slot needs, so stores in every slot would hold off reads for as long as
  // they come. After READ_PATIENCE slots in a row in which a read was ready but
  // for a store's booking, the next slot takes no store.
  localparam int READ_PATIENCE = 4;

  assign store_hold = booked_slots == 3'(READ_PATIENCE);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_waits_booking <= 1'b0;
      booked_slots <= '0;
    end else begin
      if (slot_first) begin
        read_waits_booking <= |read_ready & ~read_book_free;
      end
      if (arbitrate) begin
        if (read_waits_booking && !store_hold) begin
          booked_slots <= booked_slots + 3'd1;
        end else begin
          booked_slots <= '0;
        end
      end
    end
  end

  // Register the choice with its fields
  logic chosen_valid;
  logic [INDEX_BITS-1:0] chosen_index;
  logic [REQ_DEPTH-1:0] chosen_same_line;
  logic chosen_write;
  logic [ADDR_BITS-1:0] chosen_addr;
  logic [CORE_BITS-1:0] chosen_core;
  logic [ID_BITS-1:0] chosen_id;
  logic [INDEX_BITS-1:0] grant_index;
  logic [ADDR_BITS-1:0] grant_addr;
  logic [CORE_BITS-1:0] grant_core;
  logic [ID_BITS-1:0] grant_id;
  logic [REQ_DEPTH-1:0] grant_same_line;

  always_comb begin
    grant_index = '0;
    grant_addr = '0;
    grant_core = '0;
    grant_id = '0;
    grant_same_line = '0;
    for (int entry = 0; entry < REQ_DEPTH; entry++) begin
      if (grant[entry]) begin
        grant_index = INDEX_BITS'(entry);
      end
      grant_addr = grant_addr | ({ADDR_BITS{grant[entry]}} & queue_addr[ADDR_BITS*entry +: ADDR_BITS]);
      grant_core = grant_core | ({CORE_BITS{grant[entry]}} & queue_core[CORE_BITS*entry +: CORE_BITS]);
      grant_id = grant_id | ({ID_BITS{grant[entry]}} & queue_id[ID_BITS*entry +: ID_BITS]);
      grant_same_line = grant_same_line | ({REQ_DEPTH{grant[entry]}} & queue_same_line[REQ_DEPTH*entry +: REQ_DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= slot_first & |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_first) begin
      chosen_index <= grant_index;
      chosen_same_line <= grant_same_line;
      chosen_write <= |(grant & queue_write);
      chosen_addr <= grant_addr;
      chosen_core <= grant_core;
      chosen_id <= grant_id;
    end
  end

  // Confirm the choice in the arbitration cycle
  // A retry at the end of the first cycle can put an older entry of the same line
  // back in the queue, which then goes first. The entry written at the end of the
  // first cycle is left out. It is younger than the choice, but its bit in the
  // registered row can still name an older request of the line that completed.
  logic chosen_ready;
  logic [REQ_DEPTH-1:0] newest_entry;
  logic [INV_DEPTH-1:0] newest_inv_hits;
  logic [7:0] newest_set;
  logic newest_held;
  logic newest_set_held;
  logic newest_ready;

  always_comb begin
    newest_entry = '0;
    newest_entry[newest_index] = newest_valid;
  end

  assign chosen_ready = chosen_valid & ~|(chosen_same_line & queue_unissued & ~newest_entry) & (~chosen_write | ack_credit_free);

  // Judge the entry written in the previous cycle
  assign newest_set = newest_addr[11:4];

  for (genvar slot = 0; slot < INV_DEPTH; slot++) begin : g_newest_inv
    assign newest_inv_hits[slot] = inv_entry_valid[slot] & (inv_entry_all[slot] | inv_entry_set[8*slot +: 8] == newest_set);
  end

  assign newest_held = |newest_inv_hits | newest_set_held
                     | (issue_blocks & issue_set == newest_set & ~(issue_kind == OP_READ & newest_same_line[issue_index]))
                     | (lookup_blocks & lookup_set == newest_set & ~(lookup_kind == OP_READ & newest_same_line[lookup_index]))
                     | (prepared_blocks & prepared_set == newest_set & ~(prepared_kind == OP_READ & newest_same_line[prepared_index]));
  assign newest_set_held = |(newest_same_set & ~newest_same_line & pending_reads)
                         | (fill_holds & fill_waiting_set == newest_set);
  assign newest_ready = newest_valid & ~newest_blocked
                      & (newest_write ? ack_credit_free & ~newest_set_held
                                        & ~store_hold & (other_work | ~read_book_free)
                                      : read_book_free & ~newest_held);

  // Hold a fill with a read response like a read
  logic [INV_DEPTH-1:0] fill_inv_hits;
  logic fill_held;
  logic fill_candidate;

  for (genvar slot = 0; slot < INV_DEPTH; slot++) begin : g_fill_inv
    assign fill_inv_hits[slot] = inv_entry_valid[slot] & (inv_entry_all[slot] | inv_entry_set[8*slot +: 8] == fill_set);
  end

  assign fill_held = |fill_inv_hits
                   | (issue_blocks & issue_set == fill_set)
                   | (lookup_blocks & lookup_set == fill_set)
                   | (prepared_blocks & prepared_set == fill_set);
  assign fill_candidate = fill_ready & allow_fills & ~fill_in_pipe[fill_buffer]
                        & (fill_kind == FILL_STORE ? ack_credit_free : ~fill_held);

  // Pick the operation for the next slot
  logic scrub_fix_hold;
  logic take_inject;
  logic take_flush;
  logic take_fill;
  logic take_scrub_read;
  logic take_tag_force;
  logic take_fix;
  logic take_request;
  logic take_tag_due;
  logic take_chosen;

  always_comb begin
    take_inject = 1'b0;
    take_flush = 1'b0;
    take_fill = 1'b0;
    take_scrub_read = 1'b0;
    take_tag_force = 1'b0;
    take_fix = 1'b0;
    take_request = 1'b0;
    take_tag_due = 1'b0;
    if (arbitrate && inv_credit_free) begin
      if (inject_go && !data_hold) begin
        take_inject = 1'b1;
      end else if (flush_step_valid) begin
        take_flush = 1'b1;
      end else if (fill_candidate) begin
        take_fill = 1'b1;
      end else if (scrub_read_force && !data_hold) begin
        take_scrub_read = 1'b1;
      end else if (tag_scrub_force) begin
        take_tag_force = 1'b1;
      end else if (scrub_fix_valid && allow_fix && !scrub_fix_hold && !data_hold) begin
        take_fix = 1'b1;
      end else if (allow_requests && !data_hold && (chosen_ready || newest_ready)) begin
        take_request = 1'b1;
      end else if (tag_scrub_due) begin
        take_tag_due = 1'b1;
      end
    end
  end

  // Gather the fields of the chosen operation
  logic next_valid;
  logic [OP_KIND_BITS-1:0] next_kind;
  logic [7:0] next_set;
  logic [35:0] next_line;
  logic [2:0] next_core;
  logic [3:0] next_id;
  logic [1:0] next_chunk;
  logic [1:0] next_way;
  logic [MACRO_ID_BITS-1:0] next_macro;
  logic [10:0] next_row;
  logic next_ack_credit;
  logic request_write;
  logic [ADDR_BITS-1:0] request_addr;
  logic [CORE_BITS-1:0] request_core;
  logic [ID_BITS-1:0] request_id;
  logic [INDEX_BITS-1:0] request_index;

  // Prefer the older choice over the newest entry
  assign take_chosen = chosen_ready;
  assign request_write = take_chosen ? chosen_write : newest_write;
  assign request_addr = take_chosen ? chosen_addr : newest_addr;
  assign request_core = take_chosen ? chosen_core : newest_core;
  assign request_id = take_chosen ? chosen_id : newest_id;
  assign request_index = take_chosen ? chosen_index : newest_index;

  always_comb begin
    next_valid = 1'b1;
    next_kind = OP_TAG_SCRUB;
    next_set = tag_scrub_set;
    next_line = fill_line;
    next_core = fill_core;
    next_id = fill_id;
    next_chunk = request_addr[1:0];
    next_way = fill_way;
    next_macro = {1'b0, scrub_fix_macro};
    next_row = scrub_fix_row;
    next_ack_credit = 1'b0;
    next_write = '0;

    if (take_inject) begin
      next_kind = OP_INJECT;
      next_set = inject_macro[3] ? inject_row[7:0] : inject_row[10:3];
      next_macro = inject_macro;
      next_row = inject_row;
      if (!inject_macro[3]) begin
        next_write[inject_macro[2:0]] = 1'b1;
      end
    end else if (take_flush) begin
      next_kind = OP_FLUSH;
      next_set = flush_set;
      next_line = {{TAG_BITS{1'b0}}, flush_set, 2'b00};
      next_way = flush_way;
    end else if (take_fill) begin
      next_kind = OP_FILL;
      next_set = fill_set;
      next_ack_credit = fill_kind == FILL_STORE;
    end else if (take_scrub_read) begin
      next_kind = OP_SCRUB_READ;
      next_set = scrub_row[10:3];
      next_row = scrub_row;
    end else if (take_fix) begin
      next_kind = OP_SCRUB_CORR;
      next_set = scrub_fix_row[10:3];
      next_write[scrub_fix_macro] = 1'b1;
    end else if (take_request) begin
      next_kind = request_write ? OP_STORE : OP_READ;
      next_set = request_addr[11:4];
      next_line = request_addr[37:2];
      next_core = request_core;
      next_id = request_id;
      next_ack_credit = request_write;
      if (request_write) begin
        next_write = request_addr[0] ? 8'hf0 : 8'h0f;
      end
    end else if (!take_tag_force && !take_tag_due) begin
      next_valid = 1'b0;
    end
  end

  // Register the operation at the end of the slot's second cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (arbitrate) begin
      issue_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arbitrate && next_valid) begin
      issue_kind <= next_kind;
      issue_set <= next_set;
      issue_line <= next_line;
      issue_core <= next_core;
      issue_id <= next_id;
      issue_index <= request_index;
      issue_chunk <= next_chunk;
      issue_way <= next_way;
      issue_fill_buffer <= fill_buffer;
      issue_fill_read <= fill_kind == FILL_READ;
      issue_fill_dirty <= fill_dirty;
      issue_macro <= next_macro;
      issue_row <= next_row;
      issue_ack_credit <= next_ack_credit;
    end
  end

  assign queue_issue = take_request;
  assign queue_issue_index = request_index;
  assign scrub_read_taken = take_scrub_read;
  assign tag_scrub_taken = take_tag_force | take_tag_due;
  assign flush_step_taken = take_flush;
  assign inject_taken = take_inject;

  // Track fill buffers in the pipeline until their release
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_in_pipe <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
        if (take_fill && fill_buffer == 1'(buffer)) begin
          fill_in_pipe[buffer] <= 1'b1;
        end else if (fill_release && release_buffer == 1'(buffer)) begin
          fill_in_pipe[buffer] <= 1'b0;
        end
      end
    end
  end

  // Pulse the fix acknowledgement, and skip the fix at the next arbitration
  // because the data side drops it one cycle after the pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_fix_taken <= 1'b0;
      scrub_fix_hold <= 1'b0;
    end else begin
      scrub_fix_taken <= take_fix;
      if (take_fix) begin
        scrub_fix_hold <= 1'b1;
      end else if (arbitrate) begin
        scrub_fix_hold <= 1'b0;
      end
    end
  end

  // Count credits
  // An admitted operation holds one invalidation entry until its decision, which
  // keeps it only if it pushes.
  logic inv_credit_take;
  logic inv_credit_return;
  logic ack_credit_take;
  logic ack_credit_return;

  assign inv_credit_take = arbitrate & next_valid;
  assign inv_credit_return = decide_valid & ~inv_push;
  assign ack_credit_take = arbitrate & next_valid & next_ack_credit;
  assign ack_credit_return = decide_valid & decide_ack_credit & ~ack_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_credit <= 3'(INV_DEPTH);
      ack_credit <= 4'(ACK_DEPTH);
    end else begin
      inv_credit <= inv_credit + 3'(inv_pop) + 3'(inv_credit_return) - 3'(inv_credit_take) - 3'(direct_inv_push);
      ack_credit <= ack_credit + 4'(ack_pop) + 4'(ack_credit_return) - 4'(ack_credit_take);
    end
  end

  // Check the credit counts
  always @(posedge clk) begin
    if (!rst) begin
      inv_credit_bound: assert (inv_credit <= 3'(INV_DEPTH));
      ack_credit_bound: assert (ack_credit <= 4'(ACK_DEPTH));
      direct_push_alone: assert (!(direct_inv_push && (arbitrate || !inv_credit_free)));
      fill_not_twice: assert (!(take_fill && fill_in_pipe[fill_buffer]));
    end
  end

endmodule
