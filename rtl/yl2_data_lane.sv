// Data lane

module yl2_data_lane
  import yl2_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Foreground read
  input  logic                      read_now,
  input  logic [DATA_ROW_BITS-1:0]  read_row,

  // Booked write cycle
  input  logic                      write_booked,
  input  logic                      write_go,
  input  logic                      write_scrub,
  input  logic                      write_store,
  input  logic [DATA_ROW_BITS-1:0]  write_row,

  // Background work
  input  logic                      background_valid,
  input  logic                      background_write,
  input  logic [DATA_ROW_BITS-1:0]  background_row,
  input  logic [DATA_WORD_BITS-1:0] background_data,
  output logic                      background_grant,

  // Store merge
  input  logic                      merge_valid,
  input  logic [3:0]                merge_be,
  input  logic [DATA_WORD_BITS-1:0] merge_data,
  input  logic                      forward_check,
  output logic                      merge_silent,
  output logic                      merge_error,

  // Scrub match
  input  logic                      scrub_watch_early,
  input  logic                      scrub_watch_late,
  input  logic [DATA_ROW_BITS-1:0]  scrub_row,

  // Injection
  input  logic                      inject_valid,
  input  logic [DATA_CODE_BITS-1:0] inject_mask,

  // Corrected read word
  output logic [DATA_WORD_BITS-1:0] word,
  output logic                      word_single,
  output logic                      word_double,
  output logic [DATA_ROW_BITS-1:0]  word_row,

  // Macro functional port
  output logic                      func_ce,
  output logic                      func_we,
  output logic [DATA_ROW_BITS-1:0]  func_addr,
  output logic [DATA_CODE_BITS-1:0] func_wdata,
  input  logic [DATA_CODE_BITS-1:0] rdata
);

  logic [DATA_CODE_BITS-1:0] pending_word;
  logic                      pending_double;
  logic                      forward_q;
  logic                      scrub_match_early_q;
  logic                      scrub_cancel_q;
  logic                      write_enable;
  logic                      write_hits_scrub_row;
  logic [DATA_ROW_BITS-1:0]  access_row_q;

  // Access mux
  assign write_enable = write_booked & (write_go | (write_scrub & ~scrub_cancel_q));
  assign background_grant = background_valid & ~read_now & ~write_booked;
  assign func_ce = read_now | write_enable | background_grant;
  assign func_we = write_enable | (background_grant & background_write);

  always_comb begin
    if (read_now) begin
      func_addr = read_row;
    end else if (write_booked) begin
      func_addr = write_row;
    end else begin
      func_addr = background_row;
    end
  end

  always_comb begin
    if (write_booked) begin
      func_wdata = pending_word;
    end else begin
      func_wdata = yl2_ecc_pkg::data_encode(background_data);
    end
  end

  // Correct every read word
  yl2_ecc_pkg::data_decoded_t decoded;

  assign decoded = yl2_ecc_pkg::data_decode(rdata);

  always_ff @(posedge clk) begin
    word <= decoded.data;
    word_single <= decoded.single_error;
    word_double <= decoded.double_error;
  end

  // Track the row of each read for the error log
  always_ff @(posedge clk) begin
    access_row_q <= func_addr;
    word_row <= access_row_q;
  end

  // Merge, compare and encode
  logic [DATA_WORD_BITS-1:0] old_word;
  logic                      old_single;
  logic                      old_double;
  logic [DATA_WORD_BITS-1:0] merged_word;
  logic [3:0]                byte_equal;

  always_comb begin
    if (forward_q) begin
      old_word = pending_word[DATA_WORD_BITS-1:0];
      old_single = 1'b0;
      old_double = pending_double;
    end else begin
      old_word = word;
      old_single = word_single;
      old_double = word_double;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (merge_be[b]) begin
        merged_word[8*b +: 8] = merge_data[8*b +: 8];
      end else begin
        merged_word[8*b +: 8] = old_word[8*b +: 8];
      end
      byte_equal[b] = ~merge_be[b] | (merge_data[8*b +: 8] == old_word[8*b +: 8]);
    end
  end

  assign merge_silent = (&byte_equal) & ~old_single & ~old_double;
  assign merge_error = old_single | old_double;

  // Hold the word for the booked write
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      if (old_double) begin
        pending_word <= yl2_ecc_pkg::data_error_pattern();
      end else begin
        pending_word <= yl2_ecc_pkg::data_encode(merged_word);
      end
      pending_double <= old_double;
    end else if (inject_valid) begin
      pending_word <= rdata ^ inject_mask;
      pending_double <= 1'b0;
    end
  end

  // Forward the word written one slot ahead to the same row
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_q <= 1'b0;
    end else begin
      forward_q <= forward_check & write_enable;
    end
  end

  // Cancel a scrub correction overtaken by a store or fill write
  assign write_hits_scrub_row = func_we & (func_addr == scrub_row);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_match_early_q <= 1'b0;
      scrub_cancel_q <= 1'b0;
    end else begin
      scrub_match_early_q <= scrub_watch_early & write_hits_scrub_row;
      scrub_cancel_q <= scrub_watch_late & (scrub_match_early_q | write_hits_scrub_row);
    end
  end

  // One access per cycle, background only in unbooked cycles
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_now && write_booked));
      assert (!(background_grant && (read_now || write_booked)));
    end
  end

  // A store writes exactly three cycles after its read, on the row it read
  always_ff @(posedge clk) begin
    if (!rst && write_booked && write_store) begin
      assert ($past(read_now, 3) && $past(read_row, 3) == write_row);
    end
  end

endmodule
