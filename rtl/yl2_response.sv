// North-edge response registers

module yl2_response
  import yl2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,

  // Line beats
  input  logic beat_load,
  input  logic beat_index,
  input  logic beat_from_fill,
  input  logic [CORE_BITS-1:0] beat_core,
  input  logic [ID_BITS-1:0] beat_id,
  input  logic [BEAT_BITS-1:0] lane_word,
  input  logic [DATA_MACROS-1:0] lane_uncorrectable,
  input  logic [BEAT_BITS-1:0] fill_data_half0,
  input  logic [BEAT_BITS-1:0] fill_data_half1,

  // Store acknowledgements
  input  logic ack_load,
  input  logic [CORE_BITS-1:0] ack_core,
  input  logic [ID_BITS-1:0] ack_id,

  // Response port
  output logic rsp_valid,
  output logic rsp_ack,
  output logic [CORE_BITS-1:0] rsp_core,
  output logic [ID_BITS-1:0] rsp_id,
  output logic rsp_beat,
  output logic rsp_error,
  output logic [BEAT_BITS-1:0] rsp_data
);

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= beat_load | ack_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      rsp_ack <= 1'b0;
      rsp_beat <= 1'b0;
      rsp_error <= 1'b0;
    end else if (beat_load) begin
      rsp_ack <= 1'b0;
      rsp_core <= beat_core;
      rsp_id <= beat_id;
      rsp_beat <= beat_index;
      rsp_error <= ~beat_from_fill & |lane_uncorrectable;
    end else if (ack_load) begin
      rsp_ack <= 1'b1;
      rsp_core <= ack_core;
      rsp_id <= ack_id;
      rsp_beat <= 1'b0;
      rsp_error <= 1'b0;
    end
  end

  // Leave the data as it is for an acknowledgement
  always_ff @(posedge clk) begin
    if (beat_load) begin
      if (!beat_from_fill) begin
        rsp_data <= lane_word;
      end else if (beat_index) begin
        rsp_data <= fill_data_half1;
      end else begin
        rsp_data <= fill_data_half0;
      end
    end
  end

  // Check that beats and acknowledgements never meet
  always @(posedge clk) begin
    if (!rst) begin
      one_response: assert (!(beat_load && ack_load));
    end
  end

endmodule
