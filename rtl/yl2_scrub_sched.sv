// Scrub walk scheduler

module yl2_scrub_sched
  import yl2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic [31:0] interval,

  // Detection reads by the data side
  output logic scrub_due,
  output logic [DATA_ROW_BITS-1:0] scrub_row,
  input  logic scrub_row_done,
  input  logic retry_pending,

  // Slots for the walk
  output logic read_force,
  input  logic read_taken,
  output logic tag_due,
  output logic tag_force,
  output logic [7:0] tag_set,
  input  logic tag_taken,

  output logic pass_done
);

  logic interval_zero;
  logic [31:0] timer;
  logic expire;
  logic step_due;
  logic step_behind;
  logic [1:0] force_gap;
  logic advance;
  logic tag_pending;
  logic tag_behind;

  // Make a walk step due every interval
  assign interval_zero = interval == 32'd0;
  assign expire = enable & ~interval_zero & timer + 32'd1 >= interval;

  always_ff @(posedge clk) begin
    if (rst || !enable || expire) begin
      timer <= 32'd0;
    end else begin
      timer <= timer + 32'd1;
    end
  end

  // Advance on each finished row, and on each forced read as it is taken
  // A forced read reads all eight macros at a fixed cycle, so its row counts as
  // done at once. The data side reports a finished row only while it is the
  // current one, so a forced read reports nothing after the pointer has moved.
  // While the data side keeps rows to read again, a forced read leaves the pointer
  // where it is and only frees the cycle after its own for those reads.
  assign advance = scrub_row_done | (read_taken & ~retry_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_row <= '0;
      step_due <= 1'b0;
      step_behind <= 1'b0;
      force_gap <= 2'd0;
      pass_done <= 1'b0;
    end else begin
      pass_done <= advance & scrub_row == 11'h7ff;
      if (advance) begin
        scrub_row <= scrub_row + 11'd1;
      end

      // A step still due when the next one comes puts the walk behind
      if (!enable) begin
        step_due <= 1'b0;
        step_behind <= 1'b0;
      end else if (interval_zero) begin
        step_due <= 1'b1;
        step_behind <= 1'b0;
      end else begin
        step_due <= (step_due & ~(advance & ~step_behind)) | expire;
        step_behind <= (step_behind & ~advance) | (expire & step_due & ~(advance & ~step_behind));
      end

      // Space forced reads two slots apart
      if (read_taken) begin
        force_gap <= 2'd3;
      end else if (force_gap != 2'd0) begin
        force_gap <= force_gap - 2'd1;
      end
    end
  end

  // Withdraw detection reads until a forced read has reached the data side, which
  // finishes one scrub row at a time. Reads of kept rows go on meanwhile, because at
  // small intervals the next forced read is taken as soon as the gap ends.
  assign scrub_due = enable & step_due & (force_gap == 2'd0 | retry_pending);
  assign read_force = enable & step_behind & force_gap == 2'd0;

  // Scrub one tag set for every eight data rows
  logic tag_step;
  logic tag_pending_kept;

  assign tag_step = advance & scrub_row[2:0] == 3'd7;
  assign tag_pending_kept = tag_pending & ~(tag_taken & ~tag_behind);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_set <= 8'd0;
      tag_pending <= 1'b0;
      tag_behind <= 1'b0;
    end else begin
      if (tag_taken) begin
        tag_set <= tag_set + 8'd1;
      end
      tag_pending <= tag_pending_kept | tag_step;
      tag_behind <= (tag_behind & ~tag_taken) | (tag_step & tag_pending_kept);
    end
  end

  assign tag_due = enable & tag_pending & ~tag_behind;
  assign tag_force = enable & tag_behind & ~interval_zero;

endmodule
