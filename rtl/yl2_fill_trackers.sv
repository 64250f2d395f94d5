// Fill trackers

module yl2_fill_trackers
  import yl2_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic [SLICE_BITS-1:0]                      slice_id,

  // Allocation at the compare
  input  logic                                       al_valid,
  input  logic [AL_KIND_BITS-1:0]                    al_kind,
  input  logic [CORE_BITS-1:0]                       al_core,
  input  logic [ID_BITS-1:0]                         al_id,
  input  logic [LINE_BITS-1:0]                       al_line,
  input  logic [SET_BITS-1:0]                        al_set,
  input  logic [WAY_BITS-1:0]                        al_way,
  input  logic [BE_BITS-1:0]                         al_be,
  input  logic [1:0]                                 al_chunk,
  input  logic [CHUNK_BITS-1:0]                      al_data,

  // Lookups
  input  logic [LINE_BITS-1:SLICE_BITS]              lk_line,
  input  logic [SET_BITS-1:0]                        lk_set,
  output logic                                       lk_in_tracker,
  output logic                                       lk_tracker_free,
  output logic [WAYS-1:0]                            lk_held_ways,

  // Release after the fill
  input  logic                                       release_valid,
  input  logic [TRACKER_BITS-1:0]                    release_tracker,

  // Read address channel
  output logic                                       ar_offer,
  output logic [AXI_ID_BITS-1:0]                     ar_offer_id,
  output logic [AXI_ADDR_BITS-1:0]                   ar_offer_addr,
  input  logic                                       ar_take,

  // Held requests
  output logic [TRACKERS-1:0]                        tracker_kind,
  output logic [TRACKERS-1:0][CORE_BITS-1:0]         tracker_core,
  output logic [TRACKERS-1:0][ID_BITS-1:0]           tracker_id,
  output logic [TRACKERS-1:0][LINE_BITS-1:0]         tracker_line,
  output logic [TRACKERS-1:0][WAY_BITS-1:0]          tracker_way,
  output logic [TRACKERS-1:0][BE_BITS-1:0]           tracker_be,
  output logic [TRACKERS-1:0][1:0]                   tracker_chunk,
  output logic [TRACKERS-1:0][CHUNK_BITS-1:0]        tracker_data,

  output logic                                       busy
);

  localparam int TAG_SET_BITS = LINE_BITS - SLICE_BITS;

  logic [TRACKERS-1:0]     tracker_valid;
  logic [TRACKERS-1:0]     ar_pending;
  logic                    al_fill;
  logic [TRACKERS-1:0]     allocate;
  logic [TRACKER_BITS-1:0] allocate_index;

  // Take the lowest free tracker for a miss; a flush writeback takes none
  assign al_fill = al_valid && al_kind != AL_WRITEBACK;

  always_comb begin
    allocate = '0;
    allocate_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (!tracker_valid[t]) begin
        allocate = '0;
        allocate[t] = al_fill;
        allocate_index = TRACKER_BITS'(t);
      end
    end
  end

  // Store the whole request
  logic [TRACKERS-1:0][TAG_SET_BITS-1:0] tracker_tag_set;

  for (genvar t = 0; t < TRACKERS; t++) begin : g_tracker
    logic                  payload_clk;
    logic                  kind_q;
    logic [CORE_BITS-1:0]  core_q;
    logic [ID_BITS-1:0]    id_q;
    logic [TAG_SET_BITS-1:0] tag_set_q;
    logic [SLICE_BITS-1:0] slice_q;
    logic [WAY_BITS-1:0]   way_q;
    logic [BE_BITS-1:0]    be_q;
    logic [1:0]            chunk_q;
    logic [CHUNK_BITS-1:0] data_q;

    yl2_clock_gate u_payload_gate (
      .clk         (clk),
      .enable      (allocate[t]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      kind_q <= al_kind == AL_STORE;
      core_q <= al_core;
      id_q <= al_id;
      tag_set_q <= al_line[LINE_BITS-1:SLICE_BITS];
      slice_q <= al_line[SLICE_BITS-1:0];
      way_q <= al_way;
      be_q <= al_be;
      chunk_q <= al_chunk;
      data_q <= al_data;
    end

    assign tracker_kind[t] = kind_q;
    assign tracker_core[t] = core_q;
    assign tracker_id[t] = id_q;
    assign tracker_line[t] = {tag_set_q, slice_q};
    assign tracker_tag_set[t] = tag_set_q;
    assign tracker_way[t] = way_q;
    assign tracker_be[t] = be_q;
    assign tracker_chunk[t] = chunk_q;
    assign tracker_data[t] = data_q;
  end

  // Offer the oldest pending read first, else the new one at once
  logic                    pending_any;
  logic [TRACKER_BITS-1:0] pending_index;
  logic [TAG_SET_BITS-1:0] offer_line;

  always_comb begin
    pending_any = 1'b0;
    pending_index = '0;
    for (int t = TRACKERS - 1; t >= 0; t--) begin
      if (ar_pending[t]) begin
        pending_any = 1'b1;
        pending_index = TRACKER_BITS'(t);
      end
    end
  end

  always_comb begin
    if (pending_any) begin
      offer_line = tracker_tag_set[pending_index];
      ar_offer_id = pending_index;
    end else begin
      offer_line = al_line[LINE_BITS-1:SLICE_BITS];
      ar_offer_id = allocate_index;
    end
  end

  assign ar_offer = pending_any | al_fill;
  assign ar_offer_addr = {offer_line, slice_id, 6'd0};

  // Track valid trackers and unsent reads
  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_valid <= '0;
      ar_pending <= '0;
    end else begin
      if (release_valid) begin
        tracker_valid[release_tracker] <= 1'b0;
      end
      if (pending_any && ar_take) begin
        ar_pending[pending_index] <= 1'b0;
      end
      if (al_fill) begin
        tracker_valid[allocate_index] <= 1'b1;
        ar_pending[allocate_index] <= pending_any | ~ar_take;
      end
    end
  end

  // Answer lookups, counting the allocation of this cycle
  logic [TRACKERS-1:0] valid_after;
  logic                al_same_line;

  assign valid_after = tracker_valid | allocate;
  assign al_same_line = al_fill & (al_line[LINE_BITS-1:SLICE_BITS] == lk_line);
  assign lk_tracker_free = ~(&valid_after);

  always_comb begin
    lk_in_tracker = al_same_line;
    lk_held_ways = '0;
    if (al_fill && al_set == lk_set) begin
      lk_held_ways[al_way] = 1'b1;
    end
    for (int t = 0; t < TRACKERS; t++) begin
      logic [TAG_SET_BITS-1:0] tag_set;
      tag_set = tracker_tag_set[t];
      if (tracker_valid[t] && tag_set == lk_line) begin
        lk_in_tracker = 1'b1;
      end
      if (tracker_valid[t] && tag_set[SET_BITS-1:0] == lk_set) begin
        lk_held_ways[tracker_way[t]] = 1'b1;
      end
    end
  end

  assign busy = |tracker_valid;

  // Allocation finds a free tracker, release names a busy one
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!al_fill || !(&tracker_valid));
      assert (!release_valid || tracker_valid[release_tracker]);
    end
  end

endmodule
