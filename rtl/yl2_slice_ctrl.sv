// Slice control

module yl2_slice_ctrl
  import yl2_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic slot_first,

  // Commands
  input  logic inject_command,
  input  logic bist_command,
  input  logic flush_command,

  // Memory test engine
  output logic init_start,
  output logic bist_start,
  input  logic init_done,
  input  logic bist_done,

  // Activity
  input  logic ds_idle,
  input  logic pipe_busy,
  input  logic queue_empty,
  input  logic inv_empty,

  // Arbiter controls
  output logic accepting,
  output logic allow_requests,
  output logic allow_fills,
  output logic allow_fix,
  output logic allow_scrub,
  output logic flush_step_valid,
  output logic [7:0] flush_set,
  output logic [1:0] flush_way,
  input  logic flush_step_taken,
  input  logic flush_retry,
  input  logic [7:0] flush_retry_set,
  input  logic [1:0] flush_retry_way,
  output logic inject_go,
  input  logic inject_taken,

  // Invalidation of every line
  output logic direct_inv_push,

  // Status
  output logic status_ready,
  output logic status_bist_busy,
  output logic status_flush_busy,
  output logic status_init_busy,
  output logic status_inject_pending,
  output logic status_bist_done,
  output logic bist_finished
);

  typedef enum logic [3:0] {
    START_INIT,
    INIT_WAIT,
    INIT_INVALIDATE,
    RUN,
    DRAIN,
    FLUSH_WALK,
    FLUSH_SETTLE,
    FLUSH_INVALIDATE,
    BIST_RUN
  } state_t;

  state_t state;
  logic bist_pending;
  logic flush_pending;
  logic inject_pending;
  logic inject_issued;
  logic bist_sequence;
  logic invalidate_sent;
  logic [9:0] flush_step;
  logic flush_walk_done;
  logic [9:0] retry_step;
  logic quiet;

  assign retry_step = {flush_retry_set, flush_retry_way};

  assign quiet = ~pipe_busy & ds_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= START_INIT;
      bist_pending <= 1'b0;
      flush_pending <= 1'b0;
      bist_sequence <= 1'b0;
      invalidate_sent <= 1'b0;
      flush_step <= 10'd0;
      flush_walk_done <= 1'b0;
      status_bist_done <= 1'b0;
    end else begin
      // Hold commands until the slice can take them
      if (bist_command) begin
        bist_pending <= 1'b1;
        status_bist_done <= 1'b0;
      end
      if (flush_command) begin
        flush_pending <= 1'b1;
      end

      case (state)
        START_INIT: begin
          state <= INIT_WAIT;
        end

        INIT_WAIT: begin
          if (init_done) begin
            state <= INIT_INVALIDATE;
            invalidate_sent <= 1'b0;
          end
        end

        // Send one inv_all to every core and let it cross before requests are taken
        INIT_INVALIDATE: begin
          if (direct_inv_push) begin
            invalidate_sent <= 1'b1;
          end
          if (invalidate_sent && inv_empty) begin
            state <= RUN;
            if (bist_sequence) begin
              bist_sequence <= 1'b0;
              status_bist_done <= 1'b1;
            end
          end
        end

        RUN: begin
          if (!inject_pending && (bist_pending || flush_pending)) begin
            state <= DRAIN;
            bist_sequence <= bist_pending;
            bist_pending <= 1'b0;
            flush_pending <= 1'b0;
          end
        end

        // Finish every accepted request and all miss unit work
        DRAIN: begin
          if (queue_empty && quiet) begin
            state <= FLUSH_WALK;
            flush_step <= 10'd0;
            flush_walk_done <= 1'b0;
          end
        end

        // Write back and invalidate every way, one way per slot
        // A retry rewinds the walk only to a step before the next one, because the steps issued after a retried
        // step can come back before it is issued again, and moving on to them would skip it.
        FLUSH_WALK: begin
          if (flush_retry) begin
            if (flush_walk_done || retry_step < flush_step) begin
              flush_step <= retry_step;
              flush_walk_done <= 1'b0;
            end
          end else if (flush_step_taken) begin
            flush_step <= flush_step + 10'd1;
            flush_walk_done <= flush_step == 10'h3ff;
          end else if (flush_walk_done && !pipe_busy) begin
            state <= FLUSH_SETTLE;
          end
        end

        // Wait for the last write responses
        FLUSH_SETTLE: begin
          if (quiet) begin
            state <= FLUSH_INVALIDATE;
            invalidate_sent <= 1'b0;
          end
        end

        FLUSH_INVALIDATE: begin
          if (direct_inv_push) begin
            invalidate_sent <= 1'b1;
          end
          if (invalidate_sent && inv_empty && bist_sequence) begin
            state <= BIST_RUN;
          end else if (invalidate_sent && inv_empty) begin
            state <= RUN;
          end
        end

        BIST_RUN: begin
          if (bist_done) begin
            state <= START_INIT;
          end
        end

        default: begin
          state <= START_INIT;
        end
      endcase
    end
  end

  // Pulse the memory test engine on entry to its states
  always_ff @(posedge clk) begin
    if (rst) begin
      init_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      init_start <= state == START_INIT;
      bist_start <= state == FLUSH_INVALIDATE & invalidate_sent & inv_empty & bist_sequence;
    end
  end

  // Push inv_all in a cycle without arbitration, once the pipeline and the queue are empty
  assign direct_inv_push = (state == INIT_INVALIDATE | state == FLUSH_INVALIDATE) & ~invalidate_sent
                         & slot_first & inv_empty & ~pipe_busy;

  // Serialize an error injection with an empty pipeline and an idle miss unit
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_pending <= 1'b0;
      inject_issued <= 1'b0;
    end else begin
      if (inject_command) begin
        inject_pending <= 1'b1;
      end else if (inject_issued && !pipe_busy && !inject_taken) begin
        inject_pending <= 1'b0;
      end
      if (inject_taken) begin
        inject_issued <= 1'b1;
      end else if (!pipe_busy) begin
        inject_issued <= 1'b0;
      end
    end
  end

  // Register the go signal to keep the idle checks off the arbitration path
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_go <= 1'b0;
    end else begin
      inject_go <= state == RUN & inject_pending & ~inject_issued & ~inject_taken & quiet;
    end
  end

  // Open the arbiter by state
  assign accepting = state == RUN & ~bist_pending & ~flush_pending;
  assign allow_requests = (state == RUN & ~inject_pending) | state == DRAIN;
  assign allow_fills = (state == RUN & ~inject_issued) | state == DRAIN;
  assign allow_fix = (state == RUN & ~inject_pending) | state == DRAIN;
  assign allow_scrub = state == RUN & ~inject_pending & ~bist_pending & ~flush_pending;
  assign flush_step_valid = state == FLUSH_WALK & ~flush_walk_done;
  assign flush_set = flush_step[9:2];
  assign flush_way = flush_step[1:0];

  assign status_ready = accepting;
  assign status_bist_busy = bist_pending | bist_sequence;
  assign status_flush_busy = flush_pending | state == DRAIN | state == FLUSH_WALK | state == FLUSH_SETTLE | state == FLUSH_INVALIDATE;
  assign status_init_busy = state == START_INIT | state == INIT_WAIT | state == INIT_INVALIDATE;
  assign status_inject_pending = inject_pending;
  assign bist_finished = state == INIT_INVALIDATE & invalidate_sent & inv_empty & bist_sequence;

endmodule
