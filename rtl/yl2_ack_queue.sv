// Store acknowledgement queue

module yl2_ack_queue
  import yl2_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // Acknowledgements from the decision
  input  logic push,
  input  logic [CORE_BITS-1:0] push_core,
  input  logic [ID_BITS-1:0] push_id,
  input  logic [2:0] push_ahead,

  // Invalidations crossing the port
  input  logic inv_pop,

  // Response cycles
  input  logic response_busy,
  output logic load,
  output logic [CORE_BITS-1:0] load_core,
  output logic [ID_BITS-1:0] load_id
);

  // Each entry counts the invalidations queued up to its decision that have not crossed yet
  logic [ACK_DEPTH-1:0] valid;
  logic [ACK_DEPTH-1:0][CORE_BITS-1:0] core;
  logic [ACK_DEPTH-1:0][ID_BITS-1:0] id;
  logic [ACK_DEPTH-1:0][2:0] ahead;
  logic [2:0] head;
  logic [2:0] tail;

  assign load = valid[head] & ahead[head] == 3'd0 & ~response_busy;
  assign load_core = core[head];
  assign load_id = id[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      if (push) begin
        valid[tail] <= 1'b1;
        tail <= tail + 3'd1;
      end
      if (load) begin
        valid[head] <= 1'b0;
        head <= head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ACK_DEPTH; entry++) begin
      if (push && tail == 3'(entry)) begin
        core[entry] <= push_core;
        id[entry] <= push_id;
        ahead[entry] <= push_ahead;
      end else if (inv_pop && ahead[entry] != 3'd0) begin
        ahead[entry] <= ahead[entry] - 3'd1;
      end
    end
  end

  // Check the credit scheme
  always @(posedge clk) begin
    if (!rst) begin
      no_push_when_full: assert (!(push && valid[tail]));
    end
  end

endmodule
