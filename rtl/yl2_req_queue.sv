// Request queue

module yl2_req_queue
  import yl2_pkg::*;
#(
  parameter int REQ_DEPTH = 8,
  localparam int INDEX_BITS = REQ_DEPTH > 8 ? 4 : 3
) (
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic scan_en,
  input  logic accepting,

  // Request port
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [CORE_BITS-1:0] req_core,
  input  logic [ID_BITS-1:0] req_id,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [BE_BITS-1:0] req_be,
  input  logic [CHUNK_BITS-1:0] req_data,

  // Entries for the arbiter
  output logic [REQ_DEPTH-1:0] queue_pending,
  output logic [REQ_DEPTH-1:0] queue_write,
  output logic [REQ_DEPTH*ADDR_BITS-1:0] queue_addr,
  output logic [REQ_DEPTH*CORE_BITS-1:0] queue_core,
  output logic [REQ_DEPTH*ID_BITS-1:0] queue_id,
  output logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_older,
  output logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_same_line,
  output logic [REQ_DEPTH*REQ_DEPTH-1:0] queue_same_set,
  output logic [REQ_DEPTH-1:0] queue_unissued,
  output logic queue_empty,

  // Entry written in the previous cycle
  output logic newest_valid,
  output logic [INDEX_BITS-1:0] newest_index,
  output logic newest_blocked,
  output logic [REQ_DEPTH-1:0] newest_same_line,
  output logic [REQ_DEPTH-1:0] newest_same_set,
  output logic newest_write,
  output logic [ADDR_BITS-1:0] newest_addr,
  output logic [CORE_BITS-1:0] newest_core,
  output logic [ID_BITS-1:0] newest_id,

  // Entry updates from the pipeline
  input  logic issue,
  input  logic [INDEX_BITS-1:0] issue_index,
  input  logic retry_valid,
  input  logic [INDEX_BITS-1:0] retry_index,
  input  logic retry_wait,
  input  logic retry_for_fill,
  input  logic handoff_valid,
  input  logic [INDEX_BITS-1:0] handoff_index,
  input  logic complete_valid,
  input  logic [INDEX_BITS-1:0] complete_index,
  input  logic wake_fill,
  input  logic wake_writeback,

  // Store bytes of the entry at its compare
  input  logic [INDEX_BITS-1:0] payload_index,
  output logic [BE_BITS-1:0] payload_be,
  output logic [CHUNK_BITS-1:0] payload_data
);

  logic [REQ_DEPTH-1:0] valid;
  logic [REQ_DEPTH-1:0] issued;
  logic [REQ_DEPTH-1:0] waiting;
  logic [REQ_DEPTH-1:0] waiting_fill;
  logic [REQ_DEPTH-1:0][REQ_DEPTH-1:0] older;
  logic [REQ_DEPTH-1:0][REQ_DEPTH-1:0] same_line;
  logic [REQ_DEPTH-1:0][REQ_DEPTH-1:0] same_set;
  logic [REQ_DEPTH-1:0][ADDR_BITS-1:0] addr;
  logic [REQ_DEPTH-1:0] write;
  logic [REQ_DEPTH-1:0][CORE_BITS-1:0] core;
  logic [REQ_DEPTH-1:0][ID_BITS-1:0] id;
  logic [REQ_DEPTH-1:0][BE_BITS-1:0] be;
  logic [REQ_DEPTH-1:0][CHUNK_BITS-1:0] data;

  // Pick the lowest free entry
  logic [REQ_DEPTH-1:0] allocate;
  logic enqueue;

  always_comb begin
    allocate = '0;
    for (int entry = REQ_DEPTH - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        allocate = '0;
        allocate[entry] = 1'b1;
      end
    end
  end

  assign enqueue = req_valid & req_ready;

  // Keep ready high only while two entries are free, since one may fill in the cycle it is seen
  logic [3:0] free_count;

  always_comb begin
    free_count = 4'd0;
    for (int entry = 0; entry < REQ_DEPTH; entry++) begin
      free_count = free_count + 4'(!valid[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accepting & free_count >= 4'd2;
    end
  end

  // Write the payload on a gated clock per entry
  // The free entry is written in every cycle that ready is high, whether or not
  // a request comes, so that req_valid never reaches a clock gate's enable. A
  // gate's clock arrives ahead of its registers, and the north budget leaves no
  // room for the gate's setup behind the port.
  for (genvar entry = 0; entry < REQ_DEPTH; entry++) begin : g_payload
    logic entry_clock;
    logic [ADDR_BITS-1:0] entry_addr;
    logic entry_write;
    logic [CORE_BITS-1:0] entry_core;
    logic [ID_BITS-1:0] entry_id;
    logic [BE_BITS-1:0] entry_be;
    logic [CHUNK_BITS-1:0] entry_data;

    yl2_clock_gate u_gate (
      .clk(clk),
      .enable(req_ready & allocate[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_addr <= req_addr;
      entry_write <= req_write;
      entry_core <= req_core;
      entry_id <= req_id;
      entry_be <= req_be;
      entry_data <= req_data;
    end

    assign addr[entry] = entry_addr;
    assign write[entry] = entry_write;
    assign core[entry] = entry_core;
    assign id[entry] = entry_id;
    assign be[entry] = entry_be;
    assign data[entry] = entry_data;
  end

  // Keep a copy of the newest request for its first cycle
  logic [INDEX_BITS-1:0] allocate_index;

  always_comb begin
    allocate_index = '0;
    for (int entry = REQ_DEPTH - 1; entry >= 0; entry--) begin
      if (allocate[entry]) begin
        allocate_index = INDEX_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_valid <= 1'b0;
    end else begin
      newest_valid <= enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      newest_index <= allocate_index;
      newest_write <= req_write;
      newest_addr <= req_addr;
      newest_core <= req_core;
      newest_id <= req_id;
    end
  end

  // Compare the newest line with every older entry in its first cycle, which keeps
  // the comparison off the request port
  // Address bits 7:6 are left out, because req_addr[3:2] arrive as the crossbar
  // sent them and the slice ignores them.
  logic [REQ_DEPTH-1:0] newest_entry;
  logic [REQ_DEPTH-1:0] line_match;
  logic [REQ_DEPTH-1:0] set_match;

  always_comb begin
    newest_entry = '0;
    newest_entry[newest_index] = newest_valid;
  end

  for (genvar entry = 0; entry < REQ_DEPTH; entry++) begin : g_match
    assign line_match[entry] = valid[entry] & ~newest_entry[entry] & addr[entry][ADDR_BITS-1:4] == newest_addr[ADDR_BITS-1:4];
    assign set_match[entry] = valid[entry] & ~newest_entry[entry] & addr[entry][11:4] == newest_addr[11:4];
  end

  // Wake waiting entries
  // An entry waits for a fill release, or for a writeback buffer or table entry
  // to free. A wake in the cycle before a retry counts too, because the retry
  // rests on lookups two cycles old. A slow timer also wakes every entry, so that
  // a release the events do not show is never waited for in vain.
  logic wake_tick;
  logic wake_fill_recent;
  logic wake_writeback_recent;
  logic wake_fill_last;
  logic wake_writeback_last;
  logic [5:0] wake_timer;
  logic [REQ_DEPTH-1:0] wake_entry;

  assign wake_tick = wake_timer == 6'd0;
  assign wake_fill_recent = wake_fill | wake_fill_last | wake_tick;
  assign wake_writeback_recent = wake_writeback | wake_writeback_last | wake_tick;
  assign wake_entry = (waiting_fill & {REQ_DEPTH{wake_fill | wake_tick}}) | (~waiting_fill & {REQ_DEPTH{wake_writeback | wake_tick}});

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_fill_last <= 1'b0;
      wake_writeback_last <= 1'b0;
      wake_timer <= 6'd0;
    end else begin
      wake_fill_last <= wake_fill;
      wake_writeback_last <= wake_writeback;
      wake_timer <= wake_timer + 6'd1;
    end
  end

  // Track entry state

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      issued <= '0;
      waiting <= '0;
      waiting_fill <= '0;
      older <= '0;
      same_line <= '0;
      same_set <= '0;
    end else begin
      for (int entry = 0; entry < REQ_DEPTH; entry++) begin
        if (enqueue && allocate[entry]) begin
          valid[entry] <= 1'b1;
          issued[entry] <= 1'b0;
          waiting[entry] <= 1'b0;
        end else begin
          if ((handoff_valid && handoff_index == INDEX_BITS'(entry)) || (complete_valid && complete_index == INDEX_BITS'(entry))) begin
            valid[entry] <= 1'b0;
          end
          if (issue && issue_index == INDEX_BITS'(entry)) begin
            issued[entry] <= 1'b1;
          end else if (retry_valid && retry_index == INDEX_BITS'(entry)) begin
            issued[entry] <= 1'b0;
          end
          if (retry_valid && retry_index == INDEX_BITS'(entry)) begin
            waiting[entry] <= retry_wait & ~(retry_for_fill ? wake_fill_recent : wake_writeback_recent);
            waiting_fill[entry] <= retry_for_fill;
          end else if (wake_entry[entry]) begin
            waiting[entry] <= 1'b0;
          end
        end

        // A new entry is younger than every other, and its column is cleared.
        // Like the payload, the free entry's row and column are written whenever
        // ready is high, which keeps req_valid off these registers' enables.
        if (req_ready && allocate[entry]) begin
          older[entry] <= valid;
        end else if (req_ready) begin
          older[entry] <= older[entry] & ~allocate;
        end
        if (newest_entry[entry]) begin
          same_line[entry] <= line_match & ~({REQ_DEPTH{req_ready}} & allocate);
          same_set[entry] <= set_match & ~({REQ_DEPTH{req_ready}} & allocate);
        end else if (req_ready) begin
          same_line[entry] <= same_line[entry] & ~allocate;
          same_set[entry] <= same_set[entry] & ~allocate;
        end
      end
    end
  end

  // Report entries that may issue
  // An entry waits while an older one for the same line has not issued, so that
  // one line's requests issue in arrival order.
  logic [REQ_DEPTH-1:0] unissued;

  assign unissued = valid & ~issued;

  for (genvar entry = 0; entry < REQ_DEPTH; entry++) begin : g_pending
    logic [REQ_DEPTH-1:0] row;

    assign row = newest_entry[entry] ? line_match : same_line[entry];
    assign queue_pending[entry] = unissued[entry] & ~waiting[entry] & ~|(row & unissued);
    assign queue_addr[ADDR_BITS*entry +: ADDR_BITS] = addr[entry];
    assign queue_core[CORE_BITS*entry +: CORE_BITS] = core[entry];
    assign queue_id[ID_BITS*entry +: ID_BITS] = id[entry];
    assign queue_older[REQ_DEPTH*entry +: REQ_DEPTH] = older[entry] & valid;
    assign queue_same_line[REQ_DEPTH*entry +: REQ_DEPTH] = row;
    assign queue_same_set[REQ_DEPTH*entry +: REQ_DEPTH] = newest_entry[entry] ? set_match : same_set[entry];
  end

  assign queue_unissued = unissued;
  assign newest_blocked = |(line_match & unissued);
  assign newest_same_line = line_match;
  assign newest_same_set = set_match;

  assign queue_write = write;
  assign queue_empty = ~|valid;

  // Read the store bytes
  assign payload_be = be[payload_index];
  assign payload_data = data[payload_index];

  // Check the entry updates
  always @(posedge clk) begin
    if (!rst) begin
      enqueue_into_free: assert (!enqueue || |allocate);
      issue_pending: assert (!issue || queue_pending[issue_index]);
      retry_issued: assert (!retry_valid || (valid[retry_index] && issued[retry_index]));
    end
  end

endmodule
