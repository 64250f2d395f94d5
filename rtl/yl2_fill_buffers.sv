// Fill buffers

module yl2_fill_buffers
  import yl2_pkg::*;
(
  input  logic                                                              clk,
  input  logic                                                              rst,
  input  logic                                                              scan_en,

  // Read data beats, as captured at the port
  input  logic                                                              r_valid,
  input  logic [AXI_ID_BITS-1:0]                                            r_id,
  input  logic [BEAT_BITS-1:0]                                              r_data,
  input  logic [1:0]                                                        r_resp,
  input  logic                                                              r_last,
  input  logic                                                              r_ready,
  output logic                                                              r_ready_next,

  // Held requests
  input  logic [TRACKERS-1:0]                                               tracker_kind,
  input  logic [TRACKERS-1:0][CORE_BITS-1:0]                                tracker_core,
  input  logic [TRACKERS-1:0][ID_BITS-1:0]                                  tracker_id,
  input  logic [TRACKERS-1:0][LINE_BITS-1:0]                                tracker_line,
  input  logic [TRACKERS-1:0][WAY_BITS-1:0]                                 tracker_way,
  input  logic [TRACKERS-1:0][BE_BITS-1:0]                                  tracker_be,
  input  logic [TRACKERS-1:0][1:0]                                          tracker_chunk,
  input  logic [TRACKERS-1:0][CHUNK_BITS-1:0]                               tracker_data,
  output logic                                                              release_valid,
  output logic [TRACKER_BITS-1:0]                                           release_tracker,

  // Fill writes into the data macros
  output logic                                                              load_valid,
  output logic                                                              load_buffer,
  output logic                                                              load_half,
  output logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0]                        load_words,
  output logic [SET_BITS-1:0]                                               load_set,
  output logic [WAY_BITS-1:0]                                               load_way,
  output logic [FILL_BUFFERS-1:0][SET_BITS-1:0]                             buffer_set,
  output logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]                             buffer_way,
  output logic [2*FILL_BUFFERS-1:0][BEAT_BITS-1:0]                          buffer_words,
  input  logic [FILL_BUFFERS-1:0]                                           buffer_writing,

  // Fill operations
  output logic                                                              fill_ready,
  output logic                                                              fill_buffer,
  output logic                                                              fill_kind,
  output logic [CORE_BITS-1:0]                                              fill_core,
  output logic [ID_BITS-1:0]                                                fill_id,
  output logic [LINE_BITS-1:0]                                              fill_line,
  output logic [SET_BITS-1:0]                                               fill_set,
  output logic [WAY_BITS-1:0]                                               fill_way,
  output logic                                                              fill_dirty,
  output logic                                                              fill_error,
  input  logic                                                              fill_select,
  output logic [BEAT_BITS-1:0]                                              fill_data_half0,
  output logic [BEAT_BITS-1:0]                                              fill_data_half1,
  input  logic                                                              fill_release,
  input  logic                                                              fill_release_buffer,

  // Lookups
  input  logic [LINE_BITS-1:SLICE_BITS]                                     lk_line,
  input  logic [SET_BITS-1:0]                                               lk_set,
  output logic                                                              lk_in_buffer,
  output logic [WAYS-1:0]                                                   lk_held_ways,

  output logic                                                              read_error,
  output logic                                                              busy
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam int TAG_SET_BITS = LINE_BITS - SLICE_BITS;

  logic [FILL_BUFFERS-1:0]                   buffer_busy;
  logic [2*FILL_BUFFERS-1:0]                 buffer_loaded;
  logic [FILL_BUFFERS-1:0]                   buffer_silent;
  logic [FILL_BUFFERS-1:0]                   buffer_error;
  logic [FILL_BUFFERS-1:0]                   buffer_ready;
  logic                                      older_buffer;

  // Burst in progress
  logic                   burst_open;
  logic                   burst_buffer;
  logic [AXI_ID_BITS-1:0] burst_id;

  // Place each beat: a first beat claims the lowest free buffer
  logic first_beat;
  logic second_beat;
  logic claim_buffer;
  logic target_buffer;

  assign first_beat = r_valid & ~burst_open;
  assign second_beat = r_valid & burst_open;
  assign claim_buffer = buffer_busy[0];
  assign target_buffer = burst_open ? burst_buffer : claim_buffer;
  assign load_valid = r_valid;
  assign load_buffer = target_buffer;
  assign load_half = burst_open;
  // Read the request of the beat's tracker
  logic                  held_kind;
  logic [LINE_BITS-1:0]  held_line;
  logic [BE_BITS-1:0]    held_be;
  logic [1:0]            held_chunk;
  logic [CHUNK_BITS-1:0] held_data;

  assign held_kind = tracker_kind[r_id];
  assign held_line = tracker_line[r_id];
  assign held_be = tracker_be[r_id];
  assign held_chunk = tracker_chunk[r_id];
  assign held_data = tracker_data[r_id];
  assign load_set = held_line[SLICE_BITS +: SET_BITS];
  assign load_way = tracker_way[r_id];

  // Merge the held store into its half
  logic                   merge_store;
  logic [BEAT_BITS-1:0]   merged_beat;
  logic [BEAT_BITS/8-1:0] beat_be;
  logic                   beat_unchanged;

  assign merge_store = held_kind == FILL_STORE && held_chunk[1] == burst_open;

  // Write each chunk under a fixed base, as a variable base is misread in the Yosys model
  always_comb begin
    for (int chunk = 0; chunk < 2; chunk++) begin
      if (merge_store && held_chunk[0] == chunk[0]) begin
        beat_be[BE_BITS*chunk +: BE_BITS] = held_be;
      end else begin
        beat_be[BE_BITS*chunk +: BE_BITS] = '0;
      end
    end
  end

  always_comb begin
    beat_unchanged = 1'b1;
    for (int b = 0; b < BEAT_BITS / 8; b++) begin
      if (beat_be[b]) begin
        merged_beat[8*b +: 8] = held_data[8*(b%16) +: 8];
        if (held_data[8*(b%16) +: 8] != r_data[8*b +: 8]) begin
          beat_unchanged = 1'b0;
        end
      end else begin
        merged_beat[8*b +: 8] = r_data[8*b +: 8];
      end
    end
  end

  // The beat also goes to the lanes, which may write it in this cycle
  assign load_words = merged_beat;

  // Buffer storage, one clock gate for each half
  // The first beat also copies the request, because the tracker is freed with the last beat.
  logic [FILL_BUFFERS-1:0]                 request_kind;
  logic [FILL_BUFFERS-1:0][CORE_BITS-1:0]  request_core;
  logic [FILL_BUFFERS-1:0][ID_BITS-1:0]    request_id;
  logic [FILL_BUFFERS-1:0][TAG_SET_BITS-1:0] request_tag_set;
  logic [FILL_BUFFERS-1:0][SLICE_BITS-1:0] request_slice;
  logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]   request_way;

  for (genvar f = 0; f < FILL_BUFFERS; f++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                 half_clk;
      logic [BEAT_BITS-1:0] half_q;

      yl2_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (r_valid && target_buffer == f[0] && burst_open == h[0]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        half_q <= merged_beat;
      end

      assign buffer_words[2*f+h] = half_q;

      if (h == 0) begin : g_request
        logic                 kind_q;
        logic [CORE_BITS-1:0] core_q;
        logic [ID_BITS-1:0]   id_q;
        logic [TAG_SET_BITS-1:0] tag_set_q;
        logic [SLICE_BITS-1:0] slice_q;
        logic [WAY_BITS-1:0]  way_q;

        always_ff @(posedge half_clk) begin
          kind_q <= held_kind;
          core_q <= tracker_core[r_id];
          id_q <= tracker_id[r_id];
          tag_set_q <= held_line[LINE_BITS-1:SLICE_BITS];
          slice_q <= held_line[SLICE_BITS-1:0];
          way_q <= tracker_way[r_id];
        end

        assign request_kind[f] = kind_q;
        assign request_core[f] = core_q;
        assign request_id[f] = id_q;
        assign request_tag_set[f] = tag_set_q;
        assign request_slice[f] = slice_q;
        assign request_way[f] = way_q;
      end
    end
  end

  // Buffer state
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
      buffer_loaded <= '0;
      burst_open <= 1'b0;
      older_buffer <= 1'b0;
    end else begin
      if (fill_release) begin
        buffer_busy[fill_release_buffer] <= 1'b0;
        for (int f = 0; f < FILL_BUFFERS; f++) begin
          if (fill_release_buffer == f[0]) begin
            buffer_loaded[2*f +: 2] <= '0;
          end
        end
        older_buffer <= ~fill_release_buffer;
      end
      if (first_beat) begin
        buffer_busy[claim_buffer] <= 1'b1;
        buffer_loaded[2*claim_buffer] <= 1'b1;
        burst_open <= 1'b1;
        if (!buffer_busy[~claim_buffer] || (fill_release && fill_release_buffer != claim_buffer)) begin
          older_buffer <= claim_buffer;
        end
      end
      if (second_beat) begin
        buffer_loaded[2*burst_buffer + 1] <= 1'b1;
        burst_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      burst_buffer <= claim_buffer;
      burst_id <= r_id;
      buffer_silent[claim_buffer] <= beat_unchanged;
      buffer_error[claim_buffer] <= r_resp != RESP_OKAY;
    end
    if (second_beat) begin
      buffer_silent[burst_buffer] <= buffer_silent[burst_buffer] & beat_unchanged;
      buffer_error[burst_buffer] <= buffer_error[burst_buffer] | (r_resp != RESP_OKAY);
    end
  end

  // Count one error for each burst
  assign read_error = second_beat & (buffer_error[burst_buffer] | (r_resp != RESP_OKAY));

  // Accept a beat only where it surely finds room, so the ready flop needs no port input
  logic [FILL_BUFFERS-1:0] busy_next;
  logic                    open_next;

  always_comb begin
    busy_next = buffer_busy;
    if (fill_release) begin
      busy_next[fill_release_buffer] = 1'b0;
    end
    if (first_beat) begin
      busy_next[claim_buffer] = 1'b1;
    end
  end

  assign open_next = first_beat | (burst_open & ~second_beat);
  assign r_ready_next = ~(&busy_next) | (open_next & ~r_ready);

  // Present the older ready buffer first
  // With both ready, the port turns to the other buffer after two cycles, so a
  // second fill can enter while the first is still in the pipeline.
  logic                    present_valid;
  logic                    present_buffer;
  logic                    present_long;
  logic                    present_kept;
  logic                    present_turn;
  logic [FILL_BUFFERS-1:0] offered;

  always_comb begin
    for (int f = 0; f < FILL_BUFFERS; f++) begin
      buffer_ready[f] = buffer_busy[f] & (&buffer_loaded[2*f +: 2]) & ~buffer_writing[f];
    end
  end

  // A release hands the port to the other buffer in the same cycle
  always_comb begin
    offered = buffer_ready;
    if (fill_release) begin
      offered[fill_release_buffer] = 1'b0;
    end
  end

  assign present_kept = present_valid & offered[present_buffer];
  assign present_turn = present_kept & present_long & offered[~present_buffer];

  always_comb begin
    if (present_kept && !present_turn) begin
      fill_ready = 1'b1;
      fill_buffer = present_buffer;
    end else if (present_turn) begin
      fill_ready = 1'b1;
      fill_buffer = ~present_buffer;
    end else if (offered[older_buffer]) begin
      fill_ready = 1'b1;
      fill_buffer = older_buffer;
    end else begin
      fill_ready = offered[~older_buffer];
      fill_buffer = ~older_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present_valid <= 1'b0;
      present_long <= 1'b0;
    end else begin
      present_valid <= fill_ready;
      present_long <= fill_ready & present_kept & ~present_turn & ~present_long;
    end
  end

  always_ff @(posedge clk) begin
    present_buffer <= fill_buffer;
  end

  // Describe the presented fill
  assign fill_kind = request_kind[fill_buffer];
  assign fill_core = request_core[fill_buffer];
  assign fill_id = request_id[fill_buffer];
  assign fill_line = {request_tag_set[fill_buffer], request_slice[fill_buffer]};
  assign fill_set = fill_line[SLICE_BITS +: SET_BITS];
  assign fill_way = request_way[fill_buffer];
  assign fill_dirty = request_kind[fill_buffer] == FILL_STORE && !buffer_silent[fill_buffer];
  assign fill_error = buffer_error[fill_buffer];
  assign fill_data_half0 = buffer_words[{fill_select, 1'b0}];
  assign fill_data_half1 = buffer_words[{fill_select, 1'b1}];

  // Free the tracker with the last beat; the buffer holds the line from then on
  assign release_valid = second_beat;
  assign release_tracker = r_id;

  // Answer lookups for the lines whose trackers are already free
  always_comb begin
    lk_in_buffer = 1'b0;
    lk_held_ways = '0;
    for (int f = 0; f < FILL_BUFFERS; f++) begin
      logic [TAG_SET_BITS-1:0] tag_set;
      tag_set = request_tag_set[f];
      buffer_set[f] = tag_set[SET_BITS-1:0];
      buffer_way[f] = request_way[f];
      if (buffer_busy[f] && buffer_loaded[2*f]) begin
        if (tag_set == lk_line) begin
          lk_in_buffer = 1'b1;
        end
        if (tag_set[SET_BITS-1:0] == lk_set) begin
          lk_held_ways[request_way[f]] = 1'b1;
        end
      end
    end
  end

  assign busy = |buffer_busy;

  // Room for every first beat, and no interleaving of read data
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!first_beat || !(&buffer_busy));
      assert (!second_beat || r_id == burst_id);
      assert (!r_valid || r_last == burst_open);
      assert (!fill_release || buffer_ready[fill_release_buffer]);
    end
  end

endmodule
