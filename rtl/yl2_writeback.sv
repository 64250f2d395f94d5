// Writeback buffers and table

module yl2_writeback
  import yl2_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       scan_en,
  input  logic [SLICE_BITS-1:0]                      slice_id,

  // Allocation of a dirty victim
  input  logic                                       allocate,
  input  logic [LINE_BITS-1:SLICE_BITS]              allocate_line,
  output logic                                       allocate_buffer,

  // Lookups
  input  logic [LINE_BITS-1:SLICE_BITS]              lk_line,
  output logic                                       lk_in_wbtable,
  output logic                                       lk_wb_free,

  // Victim words from the lanes
  input  logic [DATA_MACROS-1:0]                     capture,
  input  logic [DATA_MACROS-1:0]                     capture_buffer,
  input  logic [DATA_MACROS-1:0]                     capture_half,
  input  logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0] capture_word,
  input  logic [WB_BUFFERS-1:0]                      victim_done,

  // Write address and data channels
  output logic                                       aw_offer,
  output logic [AXI_ID_BITS-1:0]                     aw_offer_id,
  output logic [AXI_ADDR_BITS-1:0]                   aw_offer_addr,
  input  logic                                       aw_take,
  output logic                                       w_offer,
  output logic [BEAT_BITS-1:0]                       w_offer_data,
  output logic                                       w_offer_last,
  input  logic                                       w_take,

  // Write response, as captured at the port
  input  logic                                       b_valid,
  input  logic [AXI_ID_BITS-1:0]                     b_id,
  input  logic [1:0]                                 b_resp,

  output logic                                       write_error,
  output logic                                       busy
);

  localparam int ENTRY_BITS = AXI_ID_BITS;
  localparam int TAG_SET_BITS = LINE_BITS - SLICE_BITS;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  logic [WB_BUFFERS-1:0]                 buffer_busy;
  logic [WB_BUFFERS-1:0]                 buffer_full;
  logic [WB_BUFFERS-1:0][ENTRY_BITS-1:0] buffer_entry;
  logic [WB_TABLE-1:0]                   entry_valid;
  logic [WB_TABLE-1:0][TAG_SET_BITS-1:0] entry_line;

  // Take the lowest free buffer and table entry
  logic [WB_BUFFERS-1:0] buffer_taken;
  logic [WB_TABLE-1:0]   entry_taken;
  logic [ENTRY_BITS-1:0] allocate_entry;

  assign allocate_buffer = buffer_busy[0];

  always_comb begin
    buffer_taken = '0;
    buffer_taken[allocate_buffer] = allocate;
  end

  always_comb begin
    entry_taken = '0;
    allocate_entry = '0;
    for (int e = WB_TABLE - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        entry_taken = '0;
        entry_taken[e] = allocate;
        allocate_entry = ENTRY_BITS'(e);
      end
    end
  end

  // Answer lookups, counting the allocation of this cycle
  always_comb begin
    lk_in_wbtable = allocate && allocate_line == lk_line;
    for (int e = 0; e < WB_TABLE; e++) begin
      if (entry_valid[e] && entry_line[e] == lk_line) begin
        lk_in_wbtable = 1'b1;
      end
    end
  end

  assign lk_wb_free = ~(&(buffer_busy | buffer_taken)) & ~(&(entry_valid | entry_taken));

  // Victim words, one clock gate for each word
  logic [2*WB_BUFFERS-1:0][BEAT_BITS-1:0] buffer_words;

  for (genvar b = 0; b < WB_BUFFERS; b++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      for (genvar lane = 0; lane < DATA_MACROS; lane++) begin : g_word
        logic                      word_clk;
        logic [DATA_WORD_BITS-1:0] word_q;

        yl2_clock_gate u_word_gate (
          .clk         (clk),
          .enable      (capture[lane] && capture_buffer[lane] == b[0] && capture_half[lane] == h[0]),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word_q <= capture_word[lane];
        end

        assign buffer_words[2*b+h][DATA_WORD_BITS*lane +: DATA_WORD_BITS] = word_q;
      end
    end
  end

  // Send one full buffer at a time, address and both beats
  // The address and the first beat are offered in the cycle the send starts.
  logic                  send_active;
  logic                  send_buffer;
  logic                  send_current;
  logic                  send_beat;
  logic                  aw_sent;
  logic                  w_sent;
  logic                  send_start;
  logic                  send_pick;
  logic                  last_beat_taken;
  logic                  send_done;
  logic [ENTRY_BITS-1:0] send_entry;

  assign send_start = ~send_active & (|buffer_full);
  assign send_pick = ~buffer_full[0];
  assign send_current = send_active ? send_buffer : send_pick;
  assign send_entry = buffer_entry[send_current];

  assign aw_offer = send_start | (send_active & ~aw_sent);
  assign aw_offer_id = send_entry;
  assign aw_offer_addr = {entry_line[send_entry], slice_id, 6'd0};
  assign w_offer = send_start | (send_active & ~w_sent);
  assign w_offer_data = buffer_words[{send_current, send_active & send_beat}];
  assign w_offer_last = send_active & send_beat;
  assign last_beat_taken = send_active & w_offer & w_take & send_beat;
  assign send_done = send_active & (aw_sent | (aw_offer & aw_take)) & (w_sent | last_beat_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      send_active <= 1'b0;
      send_beat <= 1'b0;
      aw_sent <= 1'b0;
      w_sent <= 1'b0;
    end else if (send_start) begin
      send_active <= 1'b1;
      send_beat <= w_take;
      aw_sent <= aw_take;
      w_sent <= 1'b0;
    end else if (send_active) begin
      if (aw_offer && aw_take) begin
        aw_sent <= 1'b1;
      end
      if (w_offer && w_take) begin
        send_beat <= 1'b1;
      end
      if (last_beat_taken) begin
        w_sent <= 1'b1;
      end
      if (send_done) begin
        send_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_start) begin
      send_buffer <= send_pick;
    end
  end

  // Buffer and table state
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= '0;
      buffer_full <= '0;
      entry_valid <= '0;
    end else begin
      if (b_valid) begin
        entry_valid[b_id] <= 1'b0;
      end
      if (allocate) begin
        buffer_busy[allocate_buffer] <= 1'b1;
        entry_valid[allocate_entry] <= 1'b1;
      end
      for (int b = 0; b < WB_BUFFERS; b++) begin
        if (victim_done[b]) begin
          buffer_full[b] <= 1'b1;
        end
      end
      if (send_start) begin
        buffer_full[send_pick] <= 1'b0;
      end
      // Free the buffer only when both AW and W of its send are taken. An AW still held
      // at the port reads the buffer's table entry, which a new victim would overwrite.
      if (send_done) begin
        buffer_busy[send_buffer] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      buffer_entry[allocate_buffer] <= allocate_entry;
      entry_line[allocate_entry] <= allocate_line;
    end
  end

  assign write_error = b_valid & (b_resp != RESP_OKAY);
  assign busy = (|buffer_busy) | (|entry_valid);

  // Allocation finds room, a response names a write in flight
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!allocate || !(&buffer_busy));
      assert (!allocate || !(&entry_valid));
      assert (!b_valid || entry_valid[b_id]);
    end
  end

endmodule
