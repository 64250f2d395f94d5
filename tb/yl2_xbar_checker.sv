// Crossbar port checker

module yl2_xbar_checker
  import yl2_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         active,

  input logic         req_valid,
  input logic         req_ready,
  input logic         req_write,
  input logic [2:0]   req_core,
  input logic [3:0]   req_id,
  input logic [37:0]  req_addr,
  input logic [15:0]  req_be,
  input logic [127:0] req_data,

  input logic         rsp_valid,
  input logic         rsp_ack,
  input logic [2:0]   rsp_core,
  input logic [3:0]   rsp_id,
  input logic         rsp_beat,
  input logic         rsp_error,

  input logic         inv_valid,
  input logic         inv_ready,
  input logic         inv_all,
  input logic [35:0]  inv_addr,
  input logic [7:0]   inv_cores
);

  // Edges since the reset pin fell and since it rose
  int edges_in_reset = 0;
  int edges_after_release = 1000;
  bit init_sent = 0;
  bit ready_seen = 0;

  // Previous cycle
  bit held_request = 0;
  logic [189:0] last_request = '0;
  bit held_invalidation = 0;
  logic [44:0] last_invalidation = '0;
  bit beat_pending = 0;
  logic [6:0] beat_owner = '0;

  // Init walk timing
  longint unsigned init_inv_cycle = 0;
  longint unsigned ready_cycle = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_reset++;
      edges_after_release = 0;
      init_sent = 0;
      ready_seen = 0;
    end else if (edges_after_release < 1000) begin
      edges_after_release++;
    end

    if (active) begin
      // Port flops clear before the logic resets and stay clear through reset
      if ((!rst_n && edges_in_reset >= RESET_QUIET_EDGE) || (rst_n && edges_after_release <= 3)) begin
        if (req_ready !== 1'b0 || rsp_valid !== 1'b0 || inv_valid !== 1'b0) begin
          fail($sformatf("crossbar port active in reset: req_ready %b rsp_valid %b inv_valid %b",
                         req_ready, rsp_valid, inv_valid));
        end
      end

      if (rst_n) begin
        // Control outputs are known
        if ($isunknown({req_ready, rsp_valid, inv_valid}))
          fail("unknown value on req_ready, rsp_valid or inv_valid");
        if (rsp_valid && $isunknown({rsp_ack, rsp_core, rsp_id, rsp_beat, rsp_error}))
          fail("unknown value on the response port while rsp_valid is high");
        if (inv_valid && $isunknown({inv_all, inv_addr, inv_cores}))
          fail("unknown value on the invalidation port while inv_valid is high");

        // Requests are held until taken
        if (held_request && (!req_valid || {req_write, req_core, req_id, req_addr, req_be, req_data} != last_request))
          fail("request withdrawn or changed before req_ready");

        // The init walk ends with an inv_all to every core before req_ready rises
        if (inv_valid && inv_ready && inv_all && inv_cores == 8'hFF && !init_sent) begin
          init_sent = 1;
          init_inv_cycle = cycle;
        end
        if (req_ready && !ready_seen) begin
          ready_seen = 1;
          ready_cycle = cycle;
          if (!init_sent)
            fail("req_ready rose before the inv_all to all eight cores");
        end

        // Invalidations
        if (inv_valid) begin
          if (inv_cores == 8'h00)
            fail("invalidation with no core named");
          if (inv_all && inv_addr != '0)
            fail($sformatf("inv_all with inv_addr %09h, expected zero", inv_addr));
        end
        if (held_invalidation && (!inv_valid || {inv_all, inv_addr, inv_cores} != last_invalidation))
          fail("invalidation withdrawn or changed before inv_ready");

        // Two consecutive beats for a read, one cycle for an acknowledgement
        if (rsp_valid && rsp_ack && rsp_beat)
          fail("acknowledgement with rsp_beat set");
        if (beat_pending) begin
          if (!(rsp_valid && !rsp_ack && rsp_beat && {rsp_core, rsp_id} == beat_owner))
            fail($sformatf("beat 1 of core %0d id %0d missing in the cycle after beat 0", beat_owner[6:4],
                           beat_owner[3:0]));
        end else if (rsp_valid && !rsp_ack && rsp_beat) begin
          fail($sformatf("beat 1 to core %0d id %0d without beat 0", rsp_core, rsp_id));
        end
      end
    end

    held_request = rst_n && req_valid && !req_ready;
    last_request = {req_write, req_core, req_id, req_addr, req_be, req_data};
    held_invalidation = rst_n && active && inv_valid && !inv_ready;
    last_invalidation = {inv_all, inv_addr, inv_cores};
    beat_pending = rst_n && active && rsp_valid && !rsp_ack && !rsp_beat;
    beat_owner = {rsp_core, rsp_id};
    if (rst_n)
      edges_in_reset = 0;
  end

endmodule
