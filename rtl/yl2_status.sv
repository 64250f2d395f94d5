// Error and status registers

module yl2_status
  import yl2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic cfg_in_reset,

  // Command toggles from the control registers
  input  logic cmd_inject_toggle,
  input  logic cmd_bist_toggle,
  input  logic cmd_flush_toggle,
  input  logic cmd_err_clear_toggle,
  input  logic cmd_irq_clear_toggle,
  input  logic [3:0] cmd_irq_clear_bits,
  output logic inject_command,
  output logic bist_command,
  output logic flush_command,

  // Error events
  input  logic [DATA_MACROS-1:0] data_err_valid,
  input  logic [DATA_MACROS-1:0] data_err_uncorrectable,
  input  logic [DATA_MACROS*DATA_ROW_BITS-1:0] data_err_row,
  input  logic [WAYS-1:0] tag_error,
  input  logic [WAYS-1:0] tag_uncorrectable,
  input  logic [WAYS-1:0] sharer_error,
  input  logic [WAYS-1:0] sharer_uncorrectable,
  input  logic [7:0] error_set,
  input  logic [1:0] axi_err_count,
  input  logic scrub_pass_done,
  input  logic bist_finished,

  // Status registers
  output logic [31:0] st_scrub_passes,
  output logic [31:0] st_err_corrected,
  output logic [31:0] st_err_uncorrected,
  output logic [31:0] st_err_log,
  output logic [3:0] st_irq_status,
  output logic [31:0] st_axi_errors
);

  // Turn command toggles into pulses
  // The seen copy follows the toggle in every cycle, so a reset of either domain
  // makes no command.
  logic [4:0] toggle;
  logic [4:0] toggle_seen;
  logic [4:0] command;

  assign toggle = {cmd_irq_clear_toggle, cmd_err_clear_toggle, cmd_flush_toggle, cmd_bist_toggle, cmd_inject_toggle};
  assign command = (toggle ^ toggle_seen) & {5{~rst & ~cfg_in_reset}};

  always_ff @(posedge clk) begin
    toggle_seen <= toggle;
  end

  assign inject_command = command[0];
  assign bist_command = command[1];
  assign flush_command = command[2];

  logic err_clear;
  logic irq_clear;

  assign err_clear = command[3];
  assign irq_clear = command[4];

  // Register the error events
  logic [DATA_MACROS-1:0] data_error_seen;
  logic [DATA_MACROS-1:0] data_uncorrectable_seen;
  logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0] data_row_seen;
  logic [WAYS-1:0] tag_error_seen;
  logic [WAYS-1:0] tag_uncorrectable_seen;
  logic [WAYS-1:0] sharer_error_seen;
  logic [WAYS-1:0] sharer_uncorrectable_seen;
  logic [7:0] set_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_error_seen <= '0;
      tag_error_seen <= '0;
      sharer_error_seen <= '0;
    end else begin
      data_error_seen <= data_err_valid;
      tag_error_seen <= tag_error;
      sharer_error_seen <= sharer_error;
    end
  end

  always_ff @(posedge clk) begin
    data_uncorrectable_seen <= data_err_uncorrectable;
    data_row_seen <= data_err_row;
    tag_uncorrectable_seen <= tag_uncorrectable;
    sharer_uncorrectable_seen <= sharer_uncorrectable;
    set_seen <= error_set;
  end

  // Count corrected and uncorrectable words, a cycle ahead of the counters
  logic [15:0] error_valid;
  logic [15:0] error_uncorrectable;
  logic [4:0] corrected_words;
  logic [4:0] uncorrected_words;
  logic [4:0] corrected_count;
  logic [4:0] uncorrected_count;

  assign error_valid = {sharer_error_seen, tag_error_seen, data_error_seen};
  assign error_uncorrectable = {sharer_uncorrectable_seen, tag_uncorrectable_seen, data_uncorrectable_seen};

  always_comb begin
    corrected_words = 5'd0;
    uncorrected_words = 5'd0;
    for (int source = 0; source < 16; source++) begin
      corrected_words = corrected_words + 5'(error_valid[source] && !error_uncorrectable[source]);
      uncorrected_words = uncorrected_words + 5'(error_valid[source] && error_uncorrectable[source]);
    end
  end

  // Drop the words seen in the cycle of a clear, because the clear also keeps them out of the log
  always_ff @(posedge clk) begin
    if (rst || err_clear) begin
      corrected_count <= 5'd0;
      uncorrected_count <= 5'd0;
    end else begin
      corrected_count <= corrected_words;
      uncorrected_count <= uncorrected_words;
    end
  end

  logic [32:0] corrected_sum;
  logic [32:0] uncorrected_sum;
  logic [32:0] axi_sum;

  assign corrected_sum = {1'b0, st_err_corrected} + 33'(corrected_count);
  assign uncorrected_sum = {1'b0, st_err_uncorrected} + 33'(uncorrected_count);
  assign axi_sum = {1'b0, st_axi_errors} + 33'(axi_err_count);

  always_ff @(posedge clk) begin
    if (rst || err_clear) begin
      st_err_corrected <= 32'd0;
      st_err_uncorrected <= 32'd0;
    end else begin
      st_err_corrected <= corrected_sum[32] ? 32'hffff_ffff : corrected_sum[31:0];
      st_err_uncorrected <= uncorrected_sum[32] ? 32'hffff_ffff : uncorrected_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_axi_errors <= 32'd0;
      st_scrub_passes <= 32'd0;
    end else begin
      st_axi_errors <= axi_sum[32] ? 32'hffff_ffff : axi_sum[31:0];
      st_scrub_passes <= st_scrub_passes + 32'(scrub_pass_done);
    end
  end

  // Log the first error since the last clear, lowest macro number first
  logic [31:0] log_entry;

  always_comb begin
    log_entry = 32'd0;
    for (int source = 15; source >= 0; source--) begin
      if (error_valid[source]) begin
        log_entry = 32'd0;
        log_entry[31] = 1'b1;
        log_entry[30] = error_uncorrectable[source];
        if (source < 8) begin
          log_entry[29:28] = ERR_SOURCE_DATA;
          log_entry[27:24] = 4'(source);
          log_entry[10:0] = data_row_seen[source % 8];
        end else if (source < 12) begin
          log_entry[29:28] = ERR_SOURCE_TAG;
          log_entry[27:24] = 4'(source);
          log_entry[7:0] = set_seen;
        end else begin
          log_entry[29:28] = ERR_SOURCE_SHARER;
          log_entry[27:24] = MACRO_SHARER;
          log_entry[7:0] = set_seen;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || err_clear) begin
      st_err_log <= 32'd0;
    end else if (!st_err_log[31]) begin
      st_err_log <= log_entry;
    end
  end

  // Raise interrupt status bits, which a clear never hides in the cycle they are set
  logic [3:0] irq_events;

  assign irq_events[IRQ_CORRECTED] = |(error_valid & ~error_uncorrectable);
  assign irq_events[IRQ_UNCORRECTED] = |(error_valid & error_uncorrectable);
  assign irq_events[IRQ_AXI_ERROR] = |axi_err_count;
  assign irq_events[IRQ_BIST_DONE] = bist_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_irq_status <= 4'd0;
    end else begin
      st_irq_status <= (st_irq_status & ~({4{irq_clear}} & cmd_irq_clear_bits)) | irq_events;
    end
  end

endmodule
