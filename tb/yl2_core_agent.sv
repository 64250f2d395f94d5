// Eight cores on the crossbar port

module yl2_core_agent
  import yl2_tb_pkg::*;
  import yl2_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,

  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [2:0]   req_core,
  output logic [3:0]   req_id,
  output logic [37:0]  req_addr,
  output logic [15:0]  req_be,
  output logic [127:0] req_data,

  input  logic         rsp_valid,
  input  logic         rsp_ack,
  input  logic [2:0]   rsp_core,
  input  logic [3:0]   rsp_id,
  input  logic         rsp_beat,
  input  logic         rsp_error,
  input  logic [255:0] rsp_data,

  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic         inv_all,
  input  logic [35:0]  inv_addr,
  input  logic [7:0]   inv_cores
);

  typedef struct {
    int tag;
    int core;
    bit write;
    logic [37:0] address;
    logic [15:0] enables;
    logic [127:0] bytes;
    int pause;
  } operation_t;

  operation_t pending[$];
  operation_t offer;
  bit offering = 0;
  bit offer_taken = 0;
  int next_tag = 1;
  int pause_left = 0;
  logic [15:0] ids_busy[8];
  longint unsigned first_accept_cycle = 0;
  bit accepted_since_reset = 0;

  // Traffic controls set by the tests
  bit hold = 0;
  int gap_percent = 0;
  int inv_ready_percent = 100;
  longint unsigned inv_stall_until = 0;
  longint unsigned inv_open_at = '1;
  random_source random = new(64'h1);

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_core = '0;
    req_id = '0;
    req_addr = '0;
    req_be = '0;
    req_data = '0;
    inv_ready = 1'b0;
    for (int core = 0; core < 8; core++)
      ids_busy[core] = '0;
  end

  // Queue a request and return its tag
  function automatic int push(int core, bit write, logic [37:0] address, logic [15:0] enables = 16'hFFFF,
                              logic [127:0] bytes = '0);
    operation_t operation;
    operation.tag = next_tag++;
    operation.core = core;
    operation.write = write;
    operation.address = address;
    operation.enables = enables;
    operation.bytes = bytes;
    operation.pause = 0;
    pending.push_back(operation);
    return operation.tag;
  endfunction

  // Queue idle cycles between two requests
  function automatic void push_pause(int cycles);
    operation_t operation;
    operation.tag = 0;
    operation.pause = cycles;
    pending.push_back(operation);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !offering && model.outstanding_count == 0;
  endfunction

  // Sample the ports at the clock edge
  always @(posedge clk) begin
    offer_taken = 1'b0;
    if (!rst_n)
      accepted_since_reset = 0;
    if (rst_n && active) begin
      if (rsp_valid) begin
        if (model.response(int'(rsp_core), int'(rsp_id), rsp_ack, rsp_beat, rsp_error, rsp_data))
          ids_busy[rsp_core][rsp_id] = 1'b0;
      end
      if (inv_valid && inv_ready)
        model.invalidation(inv_all, inv_addr, inv_cores);
      if (req_valid && req_ready) begin
        model.accept(offer.tag, offer.core, int'(req_id), req_write, req_addr, req_be, req_data);
        offer_taken = 1'b1;
        if (!accepted_since_reset)
          first_accept_cycle = cycle;
        accepted_since_reset = 1;
      end
    end
  end

  // Drive the requests and inv_ready between edges
  always @(negedge clk) begin
    if (!rst_n || !active) begin
      req_valid = 1'b0;
      inv_ready = 1'b0;
      if (offering)
        pending.push_front(offer);
      offering = 0;
      for (int core = 0; core < 8; core++)
        ids_busy[core] = '0;
    end else begin
      if (offering && offer_taken)
        offering = 0;

      // Pauses and the next request
      if (!offering && pause_left > 0)
        pause_left--;
      while (!offering && pause_left == 0 && pending.size() > 0 && pending[0].tag == 0) begin
        pause_left = pending[0].pause;
        void'(pending.pop_front());
      end
      if (!offering && pause_left == 0 && !hold && pending.size() > 0 && ids_busy[pending[0].core] != 16'hFFFF
          && !(gap_percent > 0 && random.chance(gap_percent))) begin
        int id;
        offer = pending.pop_front();
        do
          id = int'(random.below(16));
        while (ids_busy[offer.core][id]);
        ids_busy[offer.core][id] = 1'b1;
        offering = 1;
        req_write = offer.write;
        req_core = 3'(offer.core);
        req_id = 4'(id);
        req_addr = offer.address;
        req_be = offer.write ? offer.enables : random.wide()[15:0];
        req_data = offer.write ? offer.bytes : random.wide();
      end
      req_valid = offering;

      // Invalidation port
      if (cycle < inv_stall_until && cycle != inv_open_at)
        inv_ready = 1'b0;
      else if (inv_ready_percent < 100)
        inv_ready = random.chance(inv_ready_percent);
      else
        inv_ready = 1'b1;
    end
  end

endmodule
