// Invalidation queue

module yl2_inv_queue
  import yl2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,

  // Pushes from the decision and from slice control
  input  logic push,
  input  logic push_all,
  input  logic [LINE_BITS-1:0] push_addr,
  input  logic [CORES-1:0] push_cores,

  // Invalidation port
  output logic inv_valid,
  input  logic inv_ready,
  output logic inv_all,
  output logic [LINE_BITS-1:0] inv_addr,
  output logic [CORES-1:0] inv_cores,

  // Contents for the arbiter and the acknowledgement queue
  output logic [INV_DEPTH-1:0] entry_valid,
  output logic [INV_DEPTH-1:0] entry_all,
  output logic [INV_DEPTH*8-1:0] entry_set,
  output logic pop,
  output logic [2:0] count_next,
  output logic empty
);

  // Entries stay in place in a ring, and the port registers hold a copy of the
  // oldest, so inv_ready only enables the port registers.
  logic [INV_DEPTH-1:0] all;
  logic [INV_DEPTH-1:0][LINE_BITS-1:0] addr;
  logic [INV_DEPTH-1:0][CORES-1:0] cores;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [1:0] next_head;

  assign pop = inv_valid & inv_ready;
  assign count_next = count - 3'(pop) + 3'(push);
  assign next_head = head + 2'd1;

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      inv_valid <= 1'b0;
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      inv_valid <= count_next != 3'd0;
      head <= head + 2'(pop);
      tail <= tail + 2'(push);
      count <= count_next;
    end
  end

  // Write every push into the ring
  always_ff @(posedge clk) begin
    if (push) begin
      all[tail] <= push_all;
      addr[tail] <= push_addr;
      cores[tail] <= push_cores;
    end
  end

  // Load the port registers with the next oldest entry, or with the push into an empty queue
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      inv_all <= 1'b0;
    end else if (pop || count == 3'd0) begin
      if (count > 3'd1) begin
        inv_all <= all[next_head];
        inv_addr <= addr[next_head];
        inv_cores <= cores[next_head];
      end else begin
        inv_all <= push && push_all;
        inv_addr <= push_addr;
        inv_cores <= push_cores;
      end
    end
  end

  // Report the entries waiting to cross
  for (genvar slot = 0; slot < INV_DEPTH; slot++) begin : g_contents
    assign entry_valid[slot] = 2'(slot) - head < count[1:0] || count == 3'(INV_DEPTH);
    assign entry_set[8*slot +: 8] = addr[slot][9:2];
  end

  assign entry_all = all;
  assign empty = count == 3'd0;

  // Check the credit scheme
  always @(posedge clk) begin
    if (!rst) begin
      no_push_when_full: assert (!(push && count == 3'(INV_DEPTH)));
    end
  end

endmodule
