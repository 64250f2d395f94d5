// yasawa_l2 top-level testbench

module yasawa_l2_tb;
  import yl2_tb_pkg::*;
  import yl2_model_pkg::*;

  // Clocks, resets and straps
  real period_ns = 1.072;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [1:0] slice_id = 2'd2;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic irq;
  logic active = 1'b1;

  // Crossbar ports
  logic req_valid;
  logic req_ready;
  logic req_write;
  logic [2:0] req_core;
  logic [3:0] req_id;
  logic [37:0] req_addr;
  logic [15:0] req_be;
  logic [127:0] req_data;
  logic rsp_valid;
  logic rsp_ack;
  logic [2:0] rsp_core;
  logic [3:0] rsp_id;
  logic rsp_beat;
  logic rsp_error;
  logic [255:0] rsp_data;
  logic inv_valid;
  logic inv_ready;
  logic inv_all;
  logic [35:0] inv_addr;
  logic [7:0] inv_cores;

  // Memory port
  logic [2:0] m_axi_awid;
  logic [41:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [2:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [2:0] m_axi_arid;
  logic [41:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [2:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // Control port
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  yasawa_l2 dut (.*);

  yl2_core_agent cores (.*);
  yl2_axi_memory memory (.*);
  yl2_axil_master control (.*);
  yl2_xbar_checker xbar_check (.*);
  yl2_axi_checker axi_check (.*);
  yl2_axil_checker axil_check (.*);

  // Run settings
  string test = "smoke";
  int seed = 1;
  longint unsigned watchdog_cycles = 60000;
  longint unsigned request_age_limit = 6000;
  random_source random;
  int next_tag_number = 1;
  bit stopping = 0;

  // Toggle cfg_clk at every rising edge of clk, so that its rising edges align with every other one
  // In shift mode both pins carry the 10 ns scan clock instead.
  bit scan_clock = 0;

  initial begin
    forever begin
      #((scan_clock ? 10.0 : period_ns) / 2.0);
      clk = 1'b1;
      cfg_clk = scan_clock ? 1'b1 : ~cfg_clk;
      #((scan_clock ? 10.0 : period_ns) / 2.0);
      clk = 1'b0;
      if (scan_clock)
        cfg_clk = 1'b0;
    end
  end

  // Hold assertions off until the first reset has acted
  // Flops and macros start from arbitrary values in a random-start run, so the wrappers'
  // access checks would fire before rst_n has cleared the test engine and the pipeline.
  initial
    $assertoff;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Watchdogs
  always @(posedge clk) begin
    if (!stopping && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      stopping = 1;
    end
    if (!stopping && cycle % 512 == 0 && rst_n) begin
      for (int core = 0; core < 8; core++)
        for (int id = 0; id < 16; id++)
          if (model.outstanding[core][id] != null
              && cycle - model.accept_cycle[model.outstanding[core][id].tag] > request_age_limit) begin
            fail($sformatf("request of core %0d id %0d unanswered after %0d cycles", core, id, request_age_limit));
            if (!stopping)
              note($sformatf("ports: req_valid %b req_ready %b inv_valid %b inv_ready %b arvalid %b rvalid %b rready %b awvalid %b wvalid %b bvalid %b, memory model %s",
                             req_valid, req_ready, inv_valid, inv_ready, m_axi_arvalid, m_axi_rvalid, m_axi_rready,
                             m_axi_awvalid, m_axi_wvalid, m_axi_bvalid, memory.idle() ? "idle" : "busy"));
            stopping = 1;
          end
    end
  end

  // Print every transfer at the ports with +trace
  bit trace = 0;

  always @(posedge clk)
    if (trace && rst_n) begin
      if (req_valid && req_ready)
        $display("[cycle %0d] req core %0d id %0d %s addr %010h be %04h", cycle, req_core, req_id,
                 req_write ? "store" : "read", req_addr, req_be);
      if (rsp_valid)
        $display("[cycle %0d] rsp core %0d id %0d %s beat %0d error %0d", cycle, rsp_core, rsp_id,
                 rsp_ack ? "ack" : "data", rsp_beat, rsp_error);
      if (inv_valid && inv_ready)
        $display("[cycle %0d] inv all %0d line %09h cores %08b", cycle, inv_all, inv_addr, inv_cores);
      if (m_axi_arvalid && m_axi_arready)
        $display("[cycle %0d] AR id %0d line %09h", cycle, m_axi_arid, m_axi_araddr[41:6]);
      if (m_axi_rvalid && m_axi_rready)
        $display("[cycle %0d] R id %0d last %0d resp %0d", cycle, m_axi_rid, m_axi_rlast, m_axi_rresp);
      if (m_axi_awvalid && m_axi_awready)
        $display("[cycle %0d] AW id %0d line %09h", cycle, m_axi_awid, m_axi_awaddr[41:6]);
      if (m_axi_wvalid && m_axi_wready)
        $display("[cycle %0d] W last %0d", cycle, m_axi_wlast);
      if (m_axi_bvalid && m_axi_bready)
        $display("[cycle %0d] B id %0d resp %0d", cycle, m_axi_bid, m_axi_bresp);
    end

  // Stop soon after the first error, so the messages around it are kept
  initial begin
    do
      @(posedge clk);
    while (error_count == 0 && !stopping);
    repeat (40)
      @(posedge clk);
    finish_run();
  end

  task automatic finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Addresses
  function automatic logic [37:0] chunk_at(int tag, int set, int chunk = 0);
    return chunk_address(26'(tag), 8'(set), slice_id, 2'(chunk));
  endfunction

  function automatic line_addr_t line_at(int tag, int set);
    return line_of(chunk_at(tag, set));
  endfunction

  function automatic int new_tag();
    return 'h1000 + next_tag_number++;
  endfunction

  // Requests
  function automatic int read(int core, logic [37:0] address);
    return cores.push(core, 1'b0, address);
  endfunction

  function automatic int store(int core, logic [37:0] address, logic [15:0] enables, logic [127:0] bytes);
    return cores.push(core, 1'b1, address, enables, bytes);
  endfunction

  // A store that writes the bytes already there
  function automatic int silent_store(int core, logic [37:0] address, logic [15:0] enables);
    line_data_t data = model.current_line(line_of(address));
    return store(core, address, enables, data[128 * int'(address[1:0]) +: 128]);
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (!(cores.idle() && memory.idle())) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("traffic still open after %0d cycles (%0d requests outstanding)", limit,
                       model.outstanding_count));
        return;
      end
    end
  endtask

  // Idle requests, memory port and invalidation port for some cycles
  task automatic wait_quiet(int limit = 20000);
    int calm = 0;
    int waited = 0;
    while (calm < 24) begin
      @(negedge clk);
      if (cores.idle() && memory.idle() && !inv_valid && !m_axi_awvalid && !m_axi_arvalid)
        calm++;
      else
        calm = 0;
      if (++waited > limit) begin
        fail($sformatf("slice not quiet after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic load(int core, logic [37:0] address);
    void'(read(core, address));
    wait_idle();
  endtask

  // Control registers, shared by the test and the error log watcher in turn
  int control_ticket = 0;
  int control_turn = 0;

  task automatic control_acquire();
    int ticket = control_ticket;
    control_ticket++;
    while (control_turn != ticket)
      @(negedge clk);
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobes = 4'hF);
    bit dropped;
    control_acquire();
    control.write(address, value, strobes, dropped);
    control_turn++;
    if (dropped)
      fail($sformatf("register write to %03h dropped", address));
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] value);
    bit dropped;
    control_acquire();
    control.read(address, value, dropped);
    control_turn++;
    if (dropped)
      fail($sformatf("register read of %03h dropped", address));
  endtask

  task automatic csr_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
  endtask

  task automatic csr_at_least(logic [11:0] address, logic [31:0] minimum, string what);
    logic [31:0] value;
    csr_read(address, value);
    if (value < minimum)
      fail($sformatf("%s: register %03h reads %0d, expected at least %0d", what, address, value, minimum));
  endtask

  function automatic logic [31:0] log_value(bit uncorrectable, int source, int macro, int row);
    return {1'b1, uncorrectable, 2'(source), 4'(macro), 13'h0, 11'(row)};
  endfunction

  // Flip stored bits through the injection registers
  task automatic inject(int macro, int row, logic [63:0] mask);
    logic [31:0] value;
    int polls = 0;
    csr_write(CSR_INJECT_MASK_LO, mask[31:0]);
    csr_write(CSR_INJECT_MASK_HI, mask[63:32]);
    csr_write(CSR_INJECT, {1'b1, 16'h0, 11'(row), 4'(macro)});
    do begin
      csr_read(CSR_INJECT, value);
      if (++polls > 200) begin
        fail($sformatf("injection into macro %0d row %0d never finished", macro, row));
        return;
      end
    end while (value[31]);
  endtask

  task automatic clear_errors();
    csr_write(CSR_ERR_CLEAR, 32'h1);
    csr_write(CSR_IRQ_STATUS, 32'hF);
  endtask

  // Wait for req_ready after a reset or BIST
  task automatic wait_ready(int limit);
    int waited = 0;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("req_ready still low after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Wait for a register field to reach a value
  task automatic poll_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, int limit,
                               int spacing, string what);
    logic [31:0] value;
    longint unsigned start = cycle;
    forever begin
      csr_read(address, value);
      if ((value & mask) == expected)
        return;
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: register %03h still %08h after %0d cycles", what, address, value, limit));
        return;
      end
      wait_cycles(spacing);
    end
  endtask

  // Reset at a chosen point inside the clock period
  task automatic assert_core_reset(real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    model.reset_core_domain();
  endtask

  task automatic release_core_reset(real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b1;
  endtask

  // Power-on reset and init walk
  task automatic start_run(bit check_status = 0);
    longint unsigned release_cycle;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_cycle = cycle;
    $asserton;
    if (check_status) begin
      wait_cycles(100);
      csr_expect(CSR_STATUS, 32'h8, 32'hF, "STATUS during the init walk");
    end
    wait_ready(4000);
    wait_cycles(1);
    note($sformatf("slice ready %0d cycles after rst_n, inv_all sent %0d cycles before req_ready",
                   xbar_check.ready_cycle - release_cycle, xbar_check.ready_cycle - xbar_check.init_inv_cycle));
    if (cycle - release_cycle < 2048)
      fail($sformatf("req_ready rose %0d cycles after rst_n, before a 2,048-cycle init walk", cycle - release_cycle));
  endtask

  // Flush, then the memory must hold every line as the model has it and no core a copy
  task automatic flush_check();
    int all_before = model.invalidate_all_count;
    csr_write(CSR_FLUSH_CTRL, 32'h1);
    csr_expect(CSR_STATUS, 32'h4, 32'h5, "STATUS during a flush");
    poll_register(CSR_STATUS, 32'h5, 32'h1, 20000, 64, "flush");
    wait_quiet();
    if (model.invalidate_all_count != all_before + 1)
      fail($sformatf("flush sent %0d inv_all, expected 1", model.invalidate_all_count - all_before));
    if (model.unflushed_lines() != 0)
      fail($sformatf("%0d lines not written back by the flush", model.unflushed_lines()));
    for (int core = 0; core < 8; core++)
      if (model.copies(core) != 0)
        fail($sformatf("core %0d still holds %0d lines after the flush", core, model.copies(core)));
    note("flush wrote back every dirty line and invalidated every copy");
  endtask

  // Flush while requests keep coming, with the model checking every response and writeback
  task automatic flush_with_traffic();
    int all_before = model.invalidate_all_count;
    csr_write(CSR_FLUSH_CTRL, 32'h1);
    wait_cycles(8);
    poll_register(CSR_STATUS, 32'h4, 32'h0, 20000, 32, "flush with traffic");
    if (model.invalidate_all_count == all_before)
      fail("flush with traffic sent no inv_all");
    note("flush with traffic done");
  endtask

  // Bring new lines into a set, one after the other, so that older ones leave
  task automatic fill_set(int set, int count, int core);
    for (int index = 0; index < count; index++)
      load(core, chunk_at(new_tag(), set));
  endtask

  function automatic int writebacks(line_addr_t line);
    return model.writebacks_of.exists(line) ? model.writebacks_of[line] : 0;
  endfunction

  function automatic int memory_reads(line_addr_t line);
    return model.reads_of.exists(line) ? model.reads_of[line] : 0;
  endfunction

  function automatic int invalidations(line_addr_t line);
    return model.invalidations_of.exists(line) ? model.invalidations_of[line] : 0;
  endfunction

  // Cycles of the last invalidation and the last memory read of each line
  longint unsigned invalidated_at[line_addr_t];
  longint unsigned fetched_at[line_addr_t];

  always @(posedge clk)
    if (rst_n) begin
      if (inv_valid && inv_ready && !inv_all)
        invalidated_at[inv_addr] = cycle;
      if (m_axi_arvalid && m_axi_arready)
        fetched_at[m_axi_araddr[41:6]] = cycle;
    end

  // Random traffic over a set of lines
  task automatic push_random(line_addr_t lines[$], int count, int store_percent, int silent_percent,
                             int pause_percent);
    for (int index = 0; index < count; index++) begin
      line_addr_t line = lines[random.below(32'(lines.size()))];
      logic [37:0] address = {line, 2'(random.below(4))};
      int core = int'(random.below(8));
      if (random.chance(store_percent)) begin
        logic [15:0] enables = random.chance(30) ? 16'hFFFF : random.wide()[15:0];
        if (enables == 0)
          enables = 16'h0001;
        if (random.chance(silent_percent))
          void'(silent_store(core, address, enables));
        else
          void'(store(core, address, enables, random.wide()));
      end else begin
        void'(read(core, address));
      end
      if (random.chance(pause_percent))
        cores.push_pause(random.range(1, 6));
    end
  endtask

  function automatic void spread_lines(output line_addr_t lines[$], input int first_set, input int sets,
                                       input int per_set);
    lines.delete();
    for (int set = first_set; set < first_set + sets; set++)
      for (int way = 0; way < per_set; way++)
        lines.push_back(line_at(new_tag(), set));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Reset, init walk, a miss, a hit, a store and a read back
  task automatic run_smoke();
    logic [37:0] address = chunk_at(new_tag(), 5, 1);
    line_addr_t line = line_of(address);
    int tag;

    start_run(1);
    csr_expect(CSR_CTRL, CTRL_RESET, '1, "CTRL after reset");
    csr_expect(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, '1, "SCRUB_INTERVAL after reset");
    csr_expect(CSR_STATUS, 32'h1, 32'hF, "STATUS ready");
    csr_expect(CSR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after reset");
    csr_expect(CSR_BIST_RESULT, 32'h0, 32'h3_1FFF, "BIST_RESULT after reset");

    // Unmapped addresses and byte strobes
    csr_write(12'h100, 32'hDEADBEEF);
    csr_expect(12'h100, 32'h0, '1, "unmapped address");
    csr_write(CSR_SCRUB_INTERVAL, 32'h12345678, 4'b0101);
    csr_expect(CSR_SCRUB_INTERVAL, 32'h00340478, '1, "SCRUB_INTERVAL written through strobes 0101");
    csr_write(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET);
    csr_write(CSR_SCRUB_INTERVAL + 12'h1, 32'h0000_0010);
    csr_expect(CSR_SCRUB_INTERVAL + 12'h1, 32'h0, '1, "address that is not a multiple of 4");
    csr_expect(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, '1, "SCRUB_INTERVAL after a write to a misaligned address");

    // Injection registers read back without starting an injection
    csr_write(CSR_INJECT_MASK_LO, 32'hA5A5_0001);
    csr_write(CSR_INJECT_MASK_HI, 32'h0000_5A5A);
    csr_write(CSR_INJECT, {1'b0, 16'h0, 11'h5A3, 4'hC});
    csr_expect(CSR_INJECT_MASK_LO, 32'hA5A5_0001, '1, "INJECT_MASK_LO");
    csr_expect(CSR_INJECT_MASK_HI, 32'h0000_5A5A, '1, "INJECT_MASK_HI");
    csr_expect(CSR_INJECT, {1'b0, 16'h0, 11'h5A3, 4'hC}, '1, "INJECT without go");
    csr_write(CSR_INJECT_MASK_LO, 32'h0);
    csr_write(CSR_INJECT_MASK_HI, 32'h0);

    note("read miss");
    tag = read(0, address);
    wait_idle();
    if (memory_reads(line) != 1)
      fail($sformatf("read miss made %0d memory reads, expected 1", memory_reads(line)));

    note("read hit");
    tag = read(1, address);
    wait_idle();
    if (memory_reads(line) != 1)
      fail("read hit went to memory");
    note($sformatf("hit latency %0d edges", model.first_beat_cycle[tag] - model.accept_cycle[tag] - 1));

    note("store hit and read back");
    void'(store(2, address, 16'h0FF0, random.wide()));
    wait_idle();
    if (model.holds(0, line) || model.holds(1, line))
      fail("store did not invalidate the other cores' copies");
    void'(read(3, address));
    void'(read(2, chunk_at(new_tag(), 6)));
    wait_idle();

    flush_check();
    csr_expect(CSR_ERR_CORRECTED, 32'h0, '1, "ERR_CORRECTED at the end of an error-free run");
    csr_expect(CSR_ERR_UNCORRECTED, 32'h0, '1, "ERR_UNCORRECTED at the end of an error-free run");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Hit latency on an idle slice and the rate of a hit stream
  task automatic run_hits();
    logic [37:0] lines[32];
    int tags[$];
    longint unsigned first_beat = '1;
    longint unsigned last_beat = 0;
    int latency = 0;
    int shortest = 1000;
    int reads_before;
    real per_line;
    int amid_misses = 1;
    int amid_latency = 40;
    bit amid_stores = $test$plusargs("amid_hits_store_misses");

    // Measurement options for misses together amid hits
    void'($value$plusargs("amid_hits_misses=%d", amid_misses));
    void'($value$plusargs("amid_hits_latency=%d", amid_latency));

    start_run();
    csr_write(CSR_CTRL, 32'h0);

    // Measure only, when any of these options is given
    if ($test$plusargs("amid_hits_misses=") || amid_stores || $test$plusargs("amid_hits_latency=")) begin
      misses_amid_hits(amid_misses, amid_stores, amid_latency);
      note("measurement of misses together amid hits, not judged");
      return;
    end

    // One line in each of 32 sets
    for (int index = 0; index < 32; index++) begin
      lines[index] = chunk_at(new_tag(), 'h40 + index, index % 4);
      void'(read(index % 8, lines[index]));
    end
    wait_idle();

    // Hits to an idle slice
    for (int index = 0; index < 16; index++) begin
      int tag = read((index + 3) % 8, lines[index]);
      int edges;
      wait_idle();
      wait_cycles(4);
      edges = int'(model.first_beat_cycle[tag] - model.accept_cycle[tag] - 1);
      if (edges > latency)
        latency = edges;
      if (edges < shortest)
        shortest = edges;
    end

    // Hits at random phases of the two-cycle slot
    for (int index = 0; index < 60; index++) begin
      int tag;
      int edges;
      wait_cycles(int'(random.below(4)));
      tag = read(index % 8, lines[index % 16]);
      wait_idle();
      edges = int'(model.first_beat_cycle[tag] - model.accept_cycle[tag] - 1);
      if (edges > latency)
        latency = edges;
      if (edges < shortest)
        shortest = edges;
    end
    $display("FIGURE hit_latency_cycles %0d", latency);
    $display("FIGURE hit_latency_shortest_cycles %0d", shortest);
    if (latency > 8)
      fail($sformatf("hit latency %0d edges, limit 8", latency));

    // Stream 64 hits from all cores, every other one to the line of the one before
    reads_before = memory.reads_accepted;
    cores.hold = 1;
    for (int index = 0; index < 32; index++) begin
      tags.push_back(read((2 * index) % 8, lines[index]));
      tags.push_back(read((2 * index + 1) % 8, lines[index]));
    end
    cores.hold = 0;
    wait_idle();
    foreach (tags[index]) begin
      if (model.first_beat_cycle[tags[index]] < first_beat)
        first_beat = model.first_beat_cycle[tags[index]];
      if (model.done_cycle[tags[index]] > last_beat)
        last_beat = model.done_cycle[tags[index]];
    end
    if (memory.reads_accepted != reads_before)
      fail("a read of the hit stream went to memory");
    per_line = real'(last_beat - first_beat + 1) / real'(tags.size());
    $display("FIGURE hit_cycles_per_line %0.3f", per_line);
    note($sformatf("%0d hits from the first beat at cycle %0d to the last at cycle %0d", tags.size(), first_beat,
                   last_beat));
    if (per_line > 2.0)
      fail($sformatf("hit stream took %0.3f cycles per line, limit 2.0", per_line));
    line_stream();
    miss_amid_hits(0, 0);
    miss_amid_hits(1, 0);
    miss_amid_hits(1, 1);
    request_amid_set_reads("miss");
    request_amid_set_reads("hit");
    request_amid_set_reads("fill");
    request_amid_set_reads("stores");

    // Walks while reads are offered in every cycle
    csr_write(CSR_CTRL, CTRL_RESET);
    scrub_retry_parts('{"hits"});
    flush_check();

    csr_write(CSR_CTRL, 32'h0);
    miss_behind_waiting_reads();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Silent and partial stores, same-word races, store runs, R1 and R2
  task automatic run_stores();
    logic [37:0] address;
    line_addr_t line;
    int count_before;
    int set = 'h10;

    start_run();

    note("silent store to a clean shared line");
    address = chunk_at(new_tag(), set, 1);
    line = line_of(address);
    void'(read(0, address));
    void'(read(1, address));
    wait_idle();
    count_before = invalidations(line);
    void'(silent_store(2, address, 16'h3C5A));
    wait_idle();
    wait_cycles(40);
    if (invalidations(line) != count_before)
      fail("silent store sent an invalidation");
    if (!model.holds(0, line) || !model.holds(1, line))
      fail("silent store took a copy away");
    fill_set(set, 4, 3);
    wait_quiet();
    if (writebacks(line) != 0)
      fail("clean line written back after a silent store");
    set++;

    note("silent store to a dirty line keeps it dirty");
    address = chunk_at(new_tag(), set, 0);
    line = line_of(address);
    load(0, address);
    void'(store(0, address, 16'hFFFF, random.wide()));
    wait_idle();
    void'(silent_store(1, {line, 2'd2}, 16'hFFFF));
    void'(silent_store(2, address, 16'h00FF));
    wait_idle();
    fill_set(set, 4, 3);
    wait_quiet();
    if (writebacks(line) != 1)
      fail($sformatf("dirty line after silent stores written back %0d times, expected 1", writebacks(line)));
    void'(read(4, address));
    wait_idle();
    set++;

    note("partial stores with random byte enables");
    begin
      line_addr_t lines[$];
      spread_lines(lines, set, 3, 1);
      set += 3;
      push_random(lines, 40, 70, 10, 20);
      wait_idle();
      foreach (lines[index])
        void'(read(index, {lines[index], 2'd0}));
      wait_idle();
    end

    note("one word stored back to back by two cores");
    for (int round = 0; round < 4; round++) begin
      address = chunk_at(new_tag(), set, round);
      if (round % 2 == 0)
        load(5, address);
      cores.hold = 1;
      void'(store(0, address, 16'h00F0, random.wide()));
      void'(store(1, address, round < 2 ? 16'h0030 : 16'h00C0, random.wide()));
      void'(read(2, address));
      cores.hold = 0;
      wait_idle();
    end
    set++;

    note("store run to one line");
    for (int round = 0; round < 2; round++) begin
      int first_tag;
      int last_tag;
      address = chunk_at(new_tag(), set, 0);
      if (round == 0)
        load(6, address);
      cores.hold = 1;
      for (int index = 0; index < 16; index++) begin
        int tag = store(index % 8, {line_of(address), 2'(index % 4)}, 16'hFFFF, random.wide());
        if (index == 0)
          first_tag = tag;
        last_tag = tag;
      end
      void'(read(7, address));
      cores.hold = 0;
      wait_idle();
      note($sformatf("16 stores to one %s line acknowledged in %0d cycles", round == 0 ? "present" : "absent",
                     model.done_cycle[last_tag] - model.accept_cycle[first_tag]));
    end
    set++;

    note("silent store beside a non-silent one");
    for (int round = 0; round < 2; round++) begin
      logic [127:0] bytes = random.wide();
      address = chunk_at(new_tag(), set, round);
      line = line_of(address);
      void'(read(0, address));
      void'(read(1, address));
      wait_idle();
      count_before = invalidations(line);
      cores.hold = 1;
      if (round == 0) begin
        void'(store(2, address, 16'hFFFF, bytes));
        void'(store(3, address, 16'h0F0F, bytes));
      end else begin
        void'(silent_store(3, address, 16'hF0F0));
        void'(store(2, address, 16'hFFFF, bytes));
      end
      cores.hold = 0;
      wait_idle();
      wait_cycles(40);
      if (invalidations(line) != count_before + 1)
        fail($sformatf("silent and non-silent store pair sent %0d invalidations, expected 1",
                       invalidations(line) - count_before));
    end
    set++;

    note("R1: store, idle slot, hit on the same set; then evict the stored line and store to the hit line");
    for (int pause = 0; pause < 5; pause++) begin
      logic [37:0] stored = chunk_at(new_tag(), set, 0);
      logic [37:0] hit = chunk_at(new_tag(), set, 1);
      load(0, stored);
      load(1, hit);
      cores.hold = 1;
      void'(store(2, stored, 16'hFFFF, random.wide()));
      if (pause > 0)
        cores.push_pause(pause);
      void'(read(3, hit));
      cores.hold = 0;
      wait_idle();

      // Reads may pass the store, so touch the hit line again to leave the stored line oldest
      load(6, hit);
      fill_set(set, 3, 4);
      wait_quiet();
      if (writebacks(line_of(stored)) != 1)
        fail($sformatf("stored line written back %0d times after its eviction, expected 1",
                       writebacks(line_of(stored))));
      void'(store(4, hit, 16'h00FF, random.wide()));
      wait_idle();
      if (model.holds(1, line_of(hit)) || model.holds(3, line_of(hit)) || model.holds(6, line_of(hit)))
        fail("store to the hit line left a sharer's copy");
      void'(read(5, stored));
      wait_idle();
      set++;
    end

    note("R2: a store, then a store that misses on a dirty victim");
    for (int pause = 0; pause < 4; pause++) begin
      logic [37:0] first;
      logic [37:0] resident[4];
      int victim_set = pause % 2 == 0 ? set + 1 : set;
      for (int way = 0; way < 4; way++) begin
        resident[way] = chunk_at(new_tag(), set + 1, way);
        load(way, resident[way]);
        void'(store(way, resident[way], 16'hFFFF, random.wide()));
        wait_idle();
      end
      first = chunk_at(new_tag(), set, 2);
      load(5, first);
      for (int way = 0; way < 3; way++) begin
        logic [37:0] other = chunk_at(new_tag(), set, way);
        load(5, other);
        void'(store(5, other, 16'hFFFF, random.wide()));
        wait_idle();
      end
      cores.hold = 1;
      void'(store(6, first, 16'hF00F, random.wide()));
      if (pause == 3)
        cores.push_pause(1);
      void'(store(7, chunk_at(new_tag(), victim_set, 1), 16'h0FF0, random.wide()));
      cores.hold = 0;
      wait_quiet();
      void'(read(0, first));
      for (int way = 0; way < 4; way++)
        void'(read(1, resident[way]));
      wait_idle();
      set += 2;
    end

    note("victim choice after back-to-back stores to the four dirty lines of a set");
    run_lru_order('hC0);

    flush_check();
  endtask

  // Make the four lines of a set dirty, store to them again in consecutive slots, then miss. The stores to
  // different lines may be issued out of their port order, so the order of their acknowledgements, which leave in
  // pipeline order when no invalidation is owed, gives the access order. Only the line stored first must leave,
  // and the other three must still hit.
  task automatic run_lru_order(int first_set);
    int orders[$][4] = '{'{0, 1, 2, 3}, '{1, 0, 2, 3}, '{2, 1, 3, 0}, '{3, 2, 1, 0}, '{1, 3, 0, 2},
                         '{0, 2, 1, 3}, '{3, 1, 2, 0}, '{2, 0, 1, 3}};
    int chained = 0;

    // Add random orders to the fixed ones
    for (int extra = 0; extra < 8; extra++) begin
      int order[4] = '{0, 1, 2, 3};
      for (int index = 3; index > 0; index--) begin
        int other = int'(random.below(32'(index + 1)));
        int kept = order[index];
        order[index] = order[other];
        order[other] = kept;
      end
      orders.push_back(order);
    end

    foreach (orders[round]) begin
      int set = first_set + round;
      logic [37:0] lines[4];
      int tags[4];
      int reads_before[4];
      int taken[4];
      string order_text = "";
      line_addr_t oldest;

      // Load and dirty every way
      for (int way = 0; way < 4; way++) begin
        lines[way] = chunk_at(new_tag(), set, way);
        load(way, lines[way]);
        void'(store(way, lines[way], 16'hFFFF, random.wide()));
        wait_idle();
      end

      cores.hold = 1;
      for (int step = 0; step < 4; step++) begin
        int way = orders[round][step];
        tags[way] = store(way, {line_of(lines[way]), 2'(step)}, 16'h0FF0, random.wide());
      end
      cores.hold = 0;
      wait_idle();
      for (int way = 0; way < 4; way++)
        reads_before[way] = memory_reads(line_of(lines[way]));

      // Sort the lines by acknowledgement
      for (int way = 0; way < 4; way++)
        taken[way] = way;
      for (int first = 0; first < 3; first++)
        for (int later = first + 1; later < 4; later++)
          if (model.done_cycle[tags[taken[later]]] < model.done_cycle[tags[taken[first]]]) begin
            int kept = taken[first];
            taken[first] = taken[later];
            taken[later] = kept;
          end
      foreach (taken[step])
        order_text = {order_text, $sformatf("%0d", taken[step])};
      if (model.done_cycle[tags[taken[3]]] - model.done_cycle[tags[taken[0]]] == 6)
        chained++;
      oldest = line_of(lines[taken[0]]);

      // Miss, then check the writeback and the hits
      void'(read(4, chunk_at(new_tag(), set, 3)));
      wait_quiet();
      for (int way = 0; way < 4; way++) begin
        line_addr_t line = line_of(lines[way]);
        int expected = line == oldest ? 1 : 0;
        if (writebacks(line) != expected)
          fail($sformatf("stores in order %s in set %02h: line %0d written back %0d times, expected %0d",
                         order_text, set, way, writebacks(line), expected));
      end
      for (int way = 0; way < 4; way++)
        if (line_of(lines[way]) != oldest)
          void'(read(5 + way % 3, lines[way]));
      wait_idle();
      for (int way = 0; way < 4; way++)
        if (line_of(lines[way]) != oldest && memory_reads(line_of(lines[way])) != reads_before[way])
          fail($sformatf("stores in order %s in set %02h: line %0d missed after the eviction of line %s",
                         order_text, set, way, order_text.substr(0, 0)));
      note($sformatf("pushed in order %0d%0d%0d%0d, acknowledged in order %s, line %s written back",
                     orders[round][0], orders[round][1], orders[round][2], orders[round][3], order_text,
                     order_text.substr(0, 0)));
    end
    note($sformatf("%0d of %0d store runs acknowledged in consecutive slots", chained, orders.size()));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Victims, back-invalidations, writeback table, trackers, S1, S3, S4 and the stale dirty bit
  task automatic run_misses();
    int set = 'h20;
    logic [37:0] lines[4];
    line_addr_t line;

    start_run();
    memory.latency = 30;

    note("clean and dirty victims with back-invalidations");
    for (int way = 0; way < 4; way++) begin
      lines[way] = chunk_at(new_tag(), set, way);
      void'(read(way, lines[way]));
      void'(read(way + 4, lines[way]));
      wait_idle();
    end
    void'(store(1, lines[1], 16'hFFFF, random.wide()));
    void'(store(3, lines[3], 16'h8001, random.wide()));
    wait_idle();
    fill_set(set, 4, 0);
    wait_quiet();
    for (int way = 0; way < 4; way++) begin
      int expected = way % 2;
      if (writebacks(line_of(lines[way])) != expected)
        fail($sformatf("victim %0d written back %0d times, expected %0d", way, writebacks(line_of(lines[way])),
                       expected));
      for (int core = 0; core < 8; core++)
        if (model.holds(core, line_of(lines[way])))
          fail($sformatf("core %0d kept victim %0d after its eviction", core, way));
    end
    for (int way = 0; way < 4; way++)
      void'(read(way, lines[way]));
    wait_idle();
    set++;

    note("read of a line whose writeback awaits its write response");
    begin
      logic [37:0] address = chunk_at(new_tag(), set, 0);
      int waited = 0;
      line = line_of(address);
      load(0, address);
      void'(store(1, address, 16'hFFFF, random.wide()));
      wait_idle();
      memory.write_hold[line] = 300;
      for (int index = 0; index < 4; index++)
        void'(read(2, chunk_at(new_tag(), set, index)));
      while (writebacks(line) == 0 && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      if (writebacks(line) == 0)
        fail("dirty victim never written back");
      void'(read(3, address));
      void'(store(4, {line, 2'd3}, 16'h0001, random.wide()));
      wait_idle();
      if (memory_reads(line) != 2)
        fail($sformatf("line read %0d times from memory, expected 2", memory_reads(line)));
      memory.write_hold.delete(line);
    end
    set++;

    note("requests for a line held by a fill tracker");
    begin
      logic [37:0] address = chunk_at(new_tag(), set, 1);
      int first;
      int second;
      line = line_of(address);
      memory.latency = 80;
      first = read(0, address);
      cores.push_pause(10);
      second = read(1, address);
      void'(store(2, address, 16'hFFFF, random.wide()));
      void'(read(3, address));
      wait_idle();
      if (memory_reads(line) != 1)
        fail($sformatf("line read %0d times from memory while its fill was outstanding", memory_reads(line)));
      if (model.done_cycle[second] <= model.done_cycle[first])
        fail("waiting request answered before the request that missed");
    end
    set++;

    note("all eight fill trackers busy, and two stores to one absent line (S3)");
    begin
      logic [37:0] absent = chunk_at(new_tag(), set + 10, 0);
      logic [37:0] present = chunk_at(new_tag(), set + 11, 0);
      load(0, present);
      memory.latency = 150;
      for (int index = 0; index < 8; index++)
        void'(read(index, chunk_at(new_tag(), set + index, 0)));
      void'(read(1, chunk_at(new_tag(), set + 8, 0)));
      void'(store(5, absent, 16'h000F, random.wide()));
      void'(store(5, absent, 16'h000F, random.wide()));
      void'(read(6, absent));
      void'(read(2, present));
      void'(store(3, chunk_at(new_tag(), set + 9, 2), 16'hFF00, random.wide()));
      wait_idle();
      void'(read(7, absent));
      wait_idle();
    end
    set += 12;

    note("store to a clean line, then at once a store that misses and must evict it (S4)");
    for (int round = 0; round < 3; round++) begin
      line_addr_t last;
      memory.latency = 30;
      for (int way = 0; way < 4; way++) begin
        lines[way] = chunk_at(new_tag(), set, way);
        load(way, lines[way]);
      end
      last = line_of(lines[3]);
      memory.latency = 200;
      for (int index = 0; index < 3; index++)
        void'(read(4, chunk_at(new_tag(), set, index)));
      wait_cycles(30 + 2 * round);
      cores.hold = 1;
      void'(store(1, lines[3], 16'hFFFF, random.wide()));
      void'(store(2, chunk_at(new_tag(), set, 3), 16'h00FF, random.wide()));
      cores.hold = 0;
      wait_quiet();
      note($sformatf("stored line written back %0d times", writebacks(last)));
      void'(read(5, lines[3]));
      wait_idle();
      set++;
    end

    note("read of a line right after its fill (S1)");
    memory.latency = 40;
    for (int offset = 30; offset < 70; offset += 3) begin
      logic [37:0] address = chunk_at(new_tag(), set, offset % 4);
      void'(read(0, address));
      cores.push_pause(offset);
      void'(read(1, address));
      void'(store(2, address, 16'h1111, random.wide()));
      void'(read(3, address));
      wait_idle();
    end
    set++;

    note("stale dirty bit at the compare: reads of B, C, D and E right behind the fill of a store miss to A");
    run_stale_dirty(set, 0);
    set += 16;
    note("stale dirty bit at the compare: stores to B, C, D and E right behind the fill of a store miss to A");
    run_stale_dirty(set, 1);
    set += 16;

    note("second read of each line of eight high-address misses, sent at the line's last R beat");
    run_tracker_lines(set);
    set += 8;

    memory.latency = 20;
    flush_check();

    // Leave one dirty line in the last set that the flush walks, and answer its write late. The flush must not
    // report done before that write response.
    note("flush whose last writeback is answered 300 cycles after the walk");
    begin
      logic [37:0] address = chunk_at(new_tag(), 'hFF, 3);
      void'(store(5, address, 16'hFFFF, random.wide()));
      wait_idle();
      memory.write_hold[line_of(address)] = 300;
      csr_write(CSR_FLUSH_CTRL, 32'h1);
      csr_expect(CSR_STATUS, 32'h4, 32'h5, "STATUS during a flush");
      poll_register(CSR_STATUS, 32'h4, 32'h0, 20000, 4, "flush with a late write response");
      if (writebacks(line_of(address)) != 1 || !memory.idle())
        fail("flush reported done before the write response of its last writeback");
      memory.write_hold.delete(line_of(address));
      wait_quiet();
      if (model.unflushed_lines() != 0)
        fail($sformatf("%0d lines not written back by the flush", model.unflushed_lines()));
    end

    // Run the held-AW writebacks here too, because the bench allows twelve runs
    send_held_writebacks();

    note("misses gathered behind a stalled read address channel");
    run_held_reads(set);
  endtask

  // Hold arready low while 3 to 8 misses gather, then open it. The first read waits on the port and the others in
  // their trackers, which must send them in turn, each with its own ID and line. The last round opens arready in
  // one cycle of five, so that new misses meet unsent ones.
  task automatic run_held_reads(int first_set);
    memory.latency = 30;
    for (int round = 0; round < 7; round++) begin
      int count = round < 6 ? round + 3 : 8;
      line_addr_t lines[$];
      int tags[$];
      int reads_before = memory.reads_accepted;

      // Send the misses into a closed port
      memory.ar_ready_percent = round < 6 ? 0 : 20;
      for (int index = 0; index < count; index++) begin
        logic [37:0] address = chunk_at(new_tag(), first_set + index, index % 4);
        lines.push_back(line_of(address));
        tags.push_back(read((index + round) % 8, address));
      end
      wait_cycles(40);
      if (round < 6 && memory.reads_accepted != reads_before)
        fail($sformatf("%0d reads taken while arready was low", memory.reads_accepted - reads_before));

      // Open the port and check each line was read once
      memory.ar_ready_percent = 100;
      wait_idle();
      foreach (lines[index])
        if (memory_reads(lines[index]) != 1)
          fail($sformatf("line %s read %0d times from memory, expected 1", hex_line(lines[index]),
                         memory_reads(lines[index])));
      foreach (tags[index])
        if (!model.done_cycle.exists(tags[index]))
          fail($sformatf("miss %0d of round %0d not answered", index, round));
      note($sformatf("round %0d: %0d misses held at the read address channel, each read once and answered", round,
                     count));
    end
  endtask

  // Fill every tracker with lines whose top address bits are set, and read each line again as its last R beat
  // arrives, which is before its fill has been written
  line_addr_t tracker_line_of[8];
  bit tracker_reread = 0;
  bit tracker_open[line_addr_t];
  int tracker_high_ids = 0;

  always @(posedge clk)
    if (rst_n && tracker_reread) begin
      if (m_axi_arvalid && m_axi_arready) begin
        line_addr_t line = m_axi_araddr[41:6];
        if (tracker_open.exists(line))
          fail($sformatf("second AR (id %0d) for line %s before its first read was answered", m_axi_arid,
                         hex_line(line)));
        tracker_open[line] = 1;
        tracker_line_of[m_axi_arid] = line;
        if (line[31])
          tracker_high_ids |= 1 << m_axi_arid;
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast)
        void'(read(int'(m_axi_rid), {tracker_line_of[m_axi_rid], 2'(m_axi_rid % 4)}));
    end

  task automatic run_tracker_lines(int first_set);
    line_addr_t lines[8];

    memory.latency = 100;
    for (int round = 0; round < 2; round++) begin
      tracker_open.delete();
      tracker_high_ids = 0;
      tracker_reread = 1;
      for (int index = 0; index < 8; index++) begin
        logic [25:0] tag = 26'h3E0_0000 | 26'(new_tag()) | 26'(round << 16);
        lines[index] = line_of(chunk_address(tag, 8'(first_set + index), slice_id, 2'(index % 4)));
        void'(read(index, {lines[index], 2'(index % 4)}));
      end
      wait_idle();
      tracker_reread = 0;
      if (tracker_high_ids != 'hFF)
        fail($sformatf("trackers %08b took no line with address bit 37 set, so the case tested nothing",
                       ~tracker_high_ids[7:0]));
      foreach (lines[index])
        if (memory_reads(lines[index]) != 1)
          fail($sformatf("line %s read %0d times from memory, expected 1", hex_line(lines[index]),
                         memory_reads(lines[index])));

      // The same lines with the top bits clear are other lines, with their own data
      foreach (lines[index])
        void'(read(index, {lines[index] & ~36'hF_8000_0000, 2'd0}));
      wait_idle();
      foreach (lines[index])
        void'(read(7 - index, {lines[index], 2'd1}));
      wait_idle();
      foreach (lines[index])
        if (memory_reads(lines[index]) != 1)
          fail($sformatf("line %s missed after its fill", hex_line(lines[index])));
      note($sformatf("round %0d: eight lines read again at their last R beat, trackers %08b held high lines", round,
                     tracker_high_ids[7:0]));
    end
  endtask

  // Sweep the arrival of the requests to B, C, D and E around A's second R beat, so that in some rounds
  // they take the slots right after A's fill. A is then the oldest way when E misses.
  task automatic run_stale_dirty(int first_set, bit stores);
    int chained = 0;
    int evicted = 0;

    memory.latency = 30;
    csr_write(CSR_CTRL, 32'h0);
    for (int offset = -6; offset < 10; offset++) begin
      int set = first_set + offset + 6;
      logic [37:0] stored = chunk_at(new_tag(), set, 0);
      logic [37:0] missing = chunk_at(new_tag(), set, 1);
      logic [37:0] resident[3];
      int others_before = 0;
      int others_after = 0;
      int store_tag;
      int tags[3];
      longint unsigned start;
      longint unsigned answered[3];

      // Fill three ways with clean lines and leave the fourth free
      for (int way = 0; way < 3; way++) begin
        resident[way] = chunk_at(new_tag(), set, way + 1);
        load(way, resident[way]);
        others_before += invalidations(line_of(resident[way]));
      end

      // Time the requests from the AR of A
      store_tag = store(3, stored, 16'hFFFF, random.wide());
      while (memory_reads(line_of(stored)) == 0)
        wait_cycles(1);
      wait_cycles(memory.latency + 1 + offset);
      cores.hold = 1;
      for (int way = 0; way < 3; way++)
        if (stores)
          tags[way] = store(way, resident[way], 16'hFFFF, random.wide());
        else
          tags[way] = read(4 + way, resident[way]);
      if (stores)
        void'(store(7, missing, 16'h00FF, random.wide()));
      else
        void'(read(7, missing));
      cores.hold = 0;
      wait_quiet();

      // Each of B, C and D has a sharer, so only A leaves without an invalidation
      start = model.done_cycle[store_tag];
      foreach (tags[way]) begin
        answered[way] = stores ? model.done_cycle[tags[way]] : model.first_beat_cycle[tags[way]];
        others_after += invalidations(line_of(resident[way]));
      end
      note($sformatf("offset %0d: A acknowledged at cycle %0d, then B, C and D answered at %0d, %0d and %0d, E read from memory at %0d, A written back %0d times",
                     offset, start, int'(answered[0] - start), int'(answered[1] - start),
                     int'(answered[2] - start), int'(fetched_at[line_of(missing)] - start),
                     writebacks(line_of(stored))));
      if (others_after == others_before) begin
        evicted++;
        if (answered[1] == answered[0] + 2 && answered[2] == answered[1] + 2)
          chained++;
        if (writebacks(line_of(stored)) != 1)
          fail($sformatf("line A of set %02h, stored by a miss and evicted by E, written back %0d times", set,
                         writebacks(line_of(stored))));
      end
      void'(read(0, stored));
      wait_idle();
    end
    note($sformatf("E evicted A in %0d of 16 rounds, %0d of them with B, C and D in consecutive slots",
                   evicted, chained));
    csr_write(CSR_CTRL, CTRL_RESET);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ordering under inv_ready stalls, R3, R4, R5 and a fill right after its miss
  task automatic run_ordering();
    int set = 'h60;
    line_addr_t shared[$];

    start_run();
    memory.reorder = 1;
    memory.gap_percent = 20;
    memory.beat_gap_percent = 20;
    memory.latency = 20;
    memory.latency_spread = 30;

    note("R4: inv_ready low for 200 cycles under store runs and misses");
    spread_lines(shared, set, 8, 1);
    foreach (shared[index])
      for (int core = 0; core < 4; core++)
        void'(read(core, {shared[index], 2'(core)}));
    wait_idle();
    cores.inv_stall_until = cycle + 200;
    for (int index = 0; index < 24; index++)
      void'(store(4 + index % 4, {shared[index % 8], 2'(index % 4)}, 16'hFFFF, random.wide()));
    for (int index = 0; index < 8; index++)
      for (int way = 0; way < 4; way++)
        void'(read(index, chunk_at(new_tag(), set + index, way)));
    wait_cycles(150);
    if (model.owed_count() == 0)
      fail("no invalidation owed during the stall, so the stall tested nothing");
    wait_idle();
    set += 8;

    note("R3: acknowledgement and read of a line behind an older invalidation (S5)");
    for (int round = 0; round < 4; round++) begin
      logic [37:0] address = chunk_at(new_tag(), set, round);
      logic [127:0] bytes = random.wide();
      load(1, address);
      cores.inv_stall_until = cycle + 100;
      cores.hold = 1;
      void'(store(0, address, 16'hFFFF, bytes));
      void'(store(2, address, round % 2 != 0 ? 16'h00FF : 16'hFFFF, bytes));
      void'(read(3, address));
      void'(read(1, chunk_at(new_tag(), set + 1, 0)));
      cores.hold = 0;
      wait_idle();
    end
    set += 2;

    note("R3: a line evicted by a miss right after a core read it");
    for (int round = 0; round < 3; round++) begin
      logic [37:0] lines[4];
      memory.latency = 20;
      memory.latency_spread = 0;
      for (int way = 0; way < 4; way++) begin
        lines[way] = chunk_at(new_tag(), set, way);
        load(way, lines[way]);
      end
      memory.latency = 150;
      for (int index = 0; index < 3; index++)
        void'(read(6, chunk_at(new_tag(), set, 0)));
      wait_cycles(30);
      cores.hold = 1;
      void'(read(5, lines[3]));
      if (round > 0)
        cores.push_pause(round - 1);
      void'(read(7, chunk_at(new_tag(), set, 1)));
      cores.hold = 0;
      wait_idle();
      void'(store(2, lines[3], 16'hFFFF, random.wide()));
      wait_idle();
      set++;
    end

    note("fill right after its own miss: memory answering at once, inv_ready low, a victim held by two cores");

    // Answer every read in the cycle after its AR, the shortest the port allows
    memory.latency = 1;
    memory.latency_spread = 0;
    memory.gap_percent = 0;
    memory.beat_gap_percent = 0;
    run_fast_fill(set);
    memory.gap_percent = 20;
    memory.beat_gap_percent = 20;
    set += 4;

    note("invalidation queue filled to its four entries while inv_ready is low");
    memory.latency = 20;
    memory.latency_spread = 0;
    run_full_inv_queue(set);
    set += 24;

    note("full invalidation queue popped once under a waiting read, at each queue place and cycle parity");
    run_full_queue_pop(set);
    set += 40;

    note("read of another line of a set taken right behind a miss that evicts a held line, inv_ready low");
    run_read_behind_miss(set);
    set += 6;

    note("random traffic with inv_ready stalls and a reordering memory");
    memory.latency = 10;
    memory.latency_spread = 40;
    cores.inv_ready_percent = 40;
    spread_lines(shared, set, 3, 6);
    for (int round = 0; round < 4; round++) begin
      push_random(shared, 150, 50, 25, 10);
      cores.inv_stall_until = cycle + 60 + random.below(120);
      wait_idle();
    end
    cores.inv_ready_percent = 100;
    memory.reorder = 0;
    memory.gap_percent = 0;
    memory.beat_gap_percent = 0;
    wait_idle();
    request_line_bits();
    flush_check();
  endtask

  // Count the invalidations that cross in a window of cycles
  int crossed_count = 0;
  longint unsigned crossed_cycles[$];
  line_addr_t crossed_lines[$];

  always @(posedge clk)
    if (rst_n && inv_valid && inv_ready && !inv_all) begin
      crossed_count++;
      crossed_cycles.push_back(cycle);
      crossed_lines.push_back(inv_addr);
    end

  // Four stores to lines that cores 0 and 6 hold, with inv_ready low, and a read of the last line. In odd rounds
  // inv_ready opens for one cycle only, so the read waits through a full queue, and from round 3 on the read
  // reaches the port around that cycle.
  task automatic run_full_inv_queue(int first_set);
    for (int round = 0; round < 12; round++) begin
      logic [37:0] lines[4];
      int count_before[4];
      int count;
      int read_tag;
      int first;
      int owed_before;
      longint unsigned opened;
      bit pulse = round % 2 != 0;
      bit late = round >= 3 && pulse;

      for (int index = 0; index < 4; index++) begin
        lines[index] = chunk_at(new_tag(), first_set + 2 * round + index / 2, index);
        void'(read(0, lines[index]));
        void'(read(6, lines[index]));
      end
      wait_idle();
      wait_cycles(4);
      foreach (lines[index])
        count_before[index] = invalidations(line_of(lines[index]));

      // Queue four invalidations, then the read
      owed_before = model.owed_count();
      cores.inv_stall_until = cycle + 400;
      cores.hold = 1;
      foreach (lines[index])
        void'(store(1 + index, lines[index], 16'hFFFF, random.wide()));
      if (!late)
        read_tag = read(5, lines[3]);
      cores.hold = 0;
      wait_cycles(80);
      if (model.owed_count() - owed_before != 4)
        fail($sformatf("%0d invalidations owed with inv_ready low, expected 4", model.owed_count() - owed_before));
      if (!late && model.first_beat_cycle.exists(read_tag))
        fail("read of a line with a queued invalidation answered while inv_ready was low");

      // Open the port for one cycle, or for good
      crossed_cycles.delete();
      crossed_lines.delete();
      first = crossed_count;
      opened = cycle + 1;
      if (pulse) begin
        cores.inv_open_at = opened;
        if (late) begin
          wait_cycles(round / 2 - 1);
          read_tag = read(5, lines[3]);
        end
        wait_cycles(60);
        if (crossed_count - first != 1)
          fail($sformatf("%0d invalidations crossed in a one-cycle opening of inv_ready", crossed_count - first));
        if (model.first_beat_cycle.exists(read_tag))
          fail("read answered while its line's invalidation was still queued");
      end
      cores.inv_stall_until = cycle + 1;
      wait_idle();
      wait_cycles(20);
      cores.inv_open_at = '1;

      count = crossed_count - first;
      if (count != 4)
        fail($sformatf("%0d invalidations crossed after the stall, expected 4", count));
      else if (!pulse && crossed_cycles[3] != crossed_cycles[0] + 3)
        fail($sformatf("the four queued invalidations crossed at cycles %0d to %0d, not in one burst",
                       crossed_cycles[0], crossed_cycles[3]));
      foreach (crossed_lines[index])
        if (index < 4 && crossed_lines[index] != line_of(lines[index]))
          fail($sformatf("invalidation %0d after the stall names line %s, expected %s in store order", index,
                         hex_line(crossed_lines[index]), hex_line(line_of(lines[index]))));
      foreach (lines[index])
        if (invalidations(line_of(lines[index])) != count_before[index] + 1)
          fail($sformatf("line %0d of the full queue invalidated %0d times, expected once", index,
                         invalidations(line_of(lines[index])) - count_before[index]));
      note($sformatf("round %0d: four invalidations crossed from cycle %0d to %0d, the read of the last line answered at %0d",
                     round, crossed_cycles[0],
                     crossed_cycles[crossed_cycles.size() - 1], model.first_beat_cycle[read_tag]));
    end
  endtask

  // One store invalidation that crosses at once, then four stores to lines in four new sets that cores 0 and 6
  // hold, with inv_ready low, and a read of the last of them. inv_ready then opens for one cycle, and the read
  // must wait for the last invalidation. Each round moves the queue's ring on by one place, and rounds 4 to 7
  // open the port on the other cycle parity, so the read's invalidation sits at every place of a full queue when
  // the one-cycle opening falls in either cycle of a slot.
  task automatic run_full_queue_pop(int first_set);
    for (int round = 0; round < 8; round++) begin
      logic [37:0] lines[5];
      int read_tag;
      int owed_before;
      longint unsigned opened;

      for (int index = 0; index < 5; index++) begin
        lines[index] = chunk_at(new_tag(), first_set + 5 * round + index, index % 4);
        void'(read(0, lines[index]));
        void'(read(6, lines[index]));
      end
      wait_idle();
      void'(store(2, lines[0], 16'hFFFF, random.wide()));
      wait_idle();
      wait_cycles(4);

      owed_before = model.owed_count();
      cores.inv_stall_until = cycle + 400;
      cores.hold = 1;
      for (int index = 1; index < 5; index++)
        void'(store(1 + index, lines[index], 16'hFFFF, random.wide()));
      read_tag = read(7, lines[4]);
      cores.hold = 0;
      wait_cycles(80);
      if (model.owed_count() - owed_before != 4)
        fail($sformatf("%0d invalidations owed with inv_ready low, expected 4", model.owed_count() - owed_before));

      opened = cycle + 1;
      opened += (opened + longint'(round / 4)) % 2;
      cores.inv_open_at = opened;
      wait_cycles(60);
      if (model.first_beat_cycle.exists(read_tag))
        fail($sformatf("round %0d: read answered at cycle %0d while its line's invalidation was still queued",
                       round, model.first_beat_cycle[read_tag]));
      cores.inv_stall_until = cycle + 1;
      wait_idle();
      wait_cycles(20);
      cores.inv_open_at = '1;
    end
  endtask

  // Miss on a set whose oldest line V is held by cores 0 and 4, then a read of the set's newest line H, taken
  // 1 to 6 cycles later. The miss is older and meets no hold, so it is decided first, and the back-invalidation
  // of V that it queues must cross before any beat of H leaves.
  task automatic run_read_behind_miss(int first_set);
    for (int gap = 0; gap < 6; gap++) begin
      int set = first_set + gap;
      logic [37:0] lines[4];
      line_addr_t victim;
      int count_before;
      int miss_tag;
      int hit_tag;
      longint unsigned crossed;

      // Leave V the oldest line of a full set
      for (int way = 0; way < 4; way++)
        lines[way] = chunk_at(new_tag(), set, way);
      victim = line_of(lines[0]);
      void'(read(0, lines[0]));
      void'(read(4, lines[0]));
      wait_idle();
      for (int way = 1; way < 4; way++)
        load(way, lines[way]);
      wait_cycles(4);

      // Take the miss, then the read of H, with inv_ready low
      count_before = invalidations(victim);
      cores.inv_stall_until = cycle + 120;
      cores.hold = 1;
      miss_tag = read(2, chunk_at(new_tag(), set, 2));
      if (gap > 0)
        cores.push_pause(gap);
      hit_tag = read(6, lines[3]);
      cores.hold = 0;
      wait_idle();
      wait_cycles(20);

      crossed = invalidated_at.exists(victim) ? invalidated_at[victim] : 0;
      note($sformatf("gap %0d: miss taken at cycle %0d, read of H at %0d, V invalidated at %0d, H answered at %0d",
                     gap, model.accept_cycle[miss_tag], model.accept_cycle[hit_tag], crossed,
                     model.first_beat_cycle[hit_tag]));
      if (invalidations(victim) != count_before + 1)
        fail($sformatf("miss in set %02h sent no invalidation of V, so the case tested nothing", set));
      else if (model.accept_cycle[hit_tag] <= model.accept_cycle[miss_tag])
        fail("read of H taken before the miss, so the case tested nothing");
      else if (model.first_beat_cycle[hit_tag] <= crossed)
        fail($sformatf("read of H in set %02h left at cycle %0d, before the invalidation of V %s%0d", set,
                       model.first_beat_cycle[hit_tag], "that the older miss queued crossed at cycle ", crossed));
    end
  endtask

  // Miss on a set whose oldest line V is held by cores 0 and 4, then read V from core 5
  task automatic run_fast_fill(int first_set);
    for (int round = 0; round < 4; round++) begin
      int set = first_set + round;
      logic [37:0] lines[4];
      logic [37:0] missing = chunk_at(new_tag(), set, 2);
      line_addr_t victim;
      int count_before;
      int miss_tag;
      int again_tag;
      longint unsigned crossed;

      // Leave V the oldest line of a full set
      for (int way = 0; way < 4; way++)
        lines[way] = chunk_at(new_tag(), set, way);
      victim = line_of(lines[0]);
      void'(read(0, lines[0]));
      void'(read(4, lines[0]));
      wait_idle();
      for (int way = 1; way < 4; way++)
        load(way, lines[way]);

      count_before = invalidations(victim);
      cores.inv_stall_until = cycle + 60;
      cores.hold = 1;
      miss_tag = read(2, missing);
      if (round > 0)
        cores.push_pause(round);
      again_tag = read(5, {victim, 2'd1});
      cores.hold = 0;
      wait_idle();
      wait_cycles(20);

      crossed = invalidated_at.exists(victim) ? invalidated_at[victim] : 0;
      note($sformatf("pause %0d: invalidation of V crossed at cycle %0d, the miss answered at %0d, the read of V at %0d",
                     round, crossed, model.first_beat_cycle[miss_tag], model.first_beat_cycle[again_tag]));
      if (invalidations(victim) != count_before + 1 || (model.last_cores_of[victim] & 8'h11) != 8'h11)
        fail($sformatf("miss in set %02h sent no invalidation of V to cores 0 and 4, so the case tested nothing",
                       set));
      else if (model.first_beat_cycle[again_tag] <= crossed && !model.last_cores_of[victim][5])
        fail($sformatf("read of V (line %s) to core 5 left at cycle %0d, not after V's invalidation at cycle %0d",
                       hex_line(victim), model.first_beat_cycle[again_tag], crossed));
    end
  endtask

  // Record the invalidations that cross while a test listens
  bit listening = 0;
  logic [44:0] heard[$];

  always @(posedge clk)
    if (rst_n && listening && inv_valid && inv_ready)
      heard.push_back({inv_all, inv_addr, inv_cores});

  // A read that finds an uncorrectable tag word in way 0, taken between two stores whose invalidations wait at a
  // stalled port. Each round queues three invalidations, so over four rounds the inv_all takes each of the four
  // queue places, wherever the queue's ring starts. It must cross second, as an inv_all to the two cores that held
  // the dropped line.
  task automatic run_queued_inv_all(int first_set);
    int set = first_set;

    for (int round = 0; round < 4; round++) begin
      logic [37:0] held = chunk_at(new_tag(), set, 0);
      logic [37:0] stored[2];
      logic [44:0] expected[3];

      // Cores 2 and 5 hold a line in way 0 of one set, core 0 the two lines to be stored in the next
      void'(read(2, held));
      void'(read(5, held));
      for (int index = 0; index < 2; index++) begin
        stored[index] = chunk_at(new_tag(), set + 1, index);
        void'(read(0, stored[index]));
      end
      wait_idle();
      inject(MACRO_TAG, set, 64'h3);
      model.drop_line(line_of(held));

      // Queue a store invalidation, the inv_all of the bad set, then another store invalidation
      heard.delete();
      listening = 1;
      cores.inv_stall_until = cycle + 400;
      void'(store(1, stored[0], 16'hFFFF, random.wide()));
      wait_cycles(60);
      void'(read(3, held));
      wait_cycles(60);
      void'(store(1, stored[1], 16'hFFFF, random.wide()));
      wait_cycles(60);
      cores.inv_stall_until = cycle + 1;
      wait_idle();
      wait_cycles(20);
      listening = 0;

      expected[0] = {1'b0, line_of(stored[0]), 8'h01};
      expected[1] = {1'b1, 36'h0, 8'h24};
      expected[2] = {1'b0, line_of(stored[1]), 8'h01};
      if (heard.size() != 3)
        fail($sformatf("round %0d: %0d invalidations crossed, expected 3", round, heard.size()));
      else
        foreach (expected[index])
          if (heard[index] != expected[index])
            fail($sformatf("round %0d: invalidation %0d is all %0b line %s cores %08b, %s %0b line %s cores %08b",
                           round, index, heard[index][44], hex_line(heard[index][43:8]), heard[index][7:0],
                           "expected all", expected[index][44], hex_line(expected[index][43:8]),
                           expected[index][7:0]));
      set += 2;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Injected data, tag and sharer errors, counters, log, irq, R10 and S6
  task automatic run_errors();
    int set = 'h80;
    logic [37:0] address;
    line_addr_t line;
    int all_before;

    start_run();
    csr_write(CSR_CTRL, 32'h0);
    clear_errors();

    note("single error in a data word");
    address = chunk_at(new_tag(), set, 0);
    line = line_of(address);
    load(0, address);
    inject(3, data_row(8'(set), 0, 3), 64'h20);
    void'(read(1, address));
    wait_idle();
    csr_expect(CSR_ERR_CORRECTED, 32'd1, '1, "ERR_CORRECTED after one corrected read");
    csr_expect(CSR_ERR_UNCORRECTED, 32'd0, '1, "ERR_UNCORRECTED");
    csr_expect(CSR_ERR_LOG, log_value(0, 0, 3, data_row(8'(set), 0, 3)), '1, "ERR_LOG of a corrected data word");
    csr_expect(CSR_IRQ_STATUS, 32'h1, 32'hF, "IRQ_STATUS after a corrected error");
    if (irq !== 1'b0)
      fail("irq high with interrupts disabled");

    // A second error counts but leaves the first one in the log
    address = chunk_at(new_tag(), set + 1, 0);
    load(2, address);
    inject(6, data_row(8'(set + 1), 0, 14), 64'h1);
    void'(read(3, address));
    wait_idle();
    csr_expect(CSR_ERR_CORRECTED, 32'd2, '1, "ERR_CORRECTED after a second corrected read");
    csr_expect(CSR_ERR_LOG, log_value(0, 0, 3, data_row(8'(set), 0, 3)), '1, "ERR_LOG keeps the first error");

    // Only enabled status bits raise irq
    csr_write(CSR_IRQ_ENABLE, 32'hE);
    csr_write(CSR_CTRL, 32'h2);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high for a status bit that is not enabled");
    csr_write(CSR_IRQ_ENABLE, 32'h1);
    csr_write(CSR_CTRL, 32'h2);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with a corrected error enabled");
    csr_write(CSR_IRQ_STATUS, 32'h1);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    csr_write(CSR_CTRL, 32'h0);
    set += 2;

    note("double error in a data word");
    clear_errors();
    address = chunk_at(new_tag(), set, 3);
    line = line_of(address);
    load(0, address);
    inject(4, data_row(8'(set), 0, 12), 64'h3);
    model.plant_uncorrectable(line, 12, 32'h3);
    void'(read(1, address));
    wait_idle();
    csr_expect(CSR_ERR_UNCORRECTED, 32'd1, '1, "ERR_UNCORRECTED after one uncorrectable read");
    csr_expect(CSR_ERR_LOG, log_value(1, 0, 4, data_row(8'(set), 0, 12)), '1, "ERR_LOG of an uncorrectable data word");
    csr_expect(CSR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after an uncorrectable error");
    void'(store(2, address, 16'hFFFF, random.wide()));
    void'(store(3, {line, 2'd2}, 16'hFFFF, random.wide()));
    void'(read(4, address));
    wait_idle();
    fill_set(set, 4, 5);
    wait_quiet();
    if (writebacks(line) != 1)
      fail("line with an uncorrectable word not written back");
    void'(read(6, address));
    wait_idle();
    set++;

    note("single error in a tag word");
    clear_errors();
    address = chunk_at(new_tag(), set, 0);
    line = line_of(address);
    load(0, address);
    inject(MACRO_TAG, set, 64'h8);
    void'(read(1, address));
    wait_idle();
    if (memory_reads(line) != 1)
      fail("corrected tag error turned a hit into a miss");
    csr_expect(CSR_ERR_CORRECTED, 32'd1, '1, "ERR_CORRECTED after a tag error");
    csr_expect(CSR_ERR_LOG, log_value(0, 1, MACRO_TAG, set), '1, "ERR_LOG of a corrected tag word");
    void'(read(2, address));
    wait_idle();
    csr_expect(CSR_ERR_CORRECTED, 32'd1, '1, "ERR_CORRECTED after the tag word was rewritten");
    set++;

    note("single error in a sharer word");
    clear_errors();
    address = chunk_at(new_tag(), set, 0);
    line = line_of(address);
    void'(read(0, address));
    void'(read(1, address));
    wait_idle();
    inject(MACRO_SHARER, set, 64'h10);
    void'(read(2, address));
    wait_idle();
    csr_expect(CSR_ERR_CORRECTED, 32'd1, '1, "ERR_CORRECTED after a sharer error");
    csr_expect(CSR_ERR_LOG, log_value(0, 2, MACRO_SHARER, set), '1, "ERR_LOG of a corrected sharer word");
    void'(store(3, address, 16'hFFFF, random.wide()));
    wait_idle();
    set++;

    note("double error in the tag word of a held line (S6)");
    clear_errors();
    address = chunk_at(new_tag(), set, 0);
    line = line_of(address);
    void'(read(2, address));
    void'(read(5, address));
    wait_idle();
    inject(MACRO_TAG, set, 64'h3);
    model.drop_line(line);
    all_before = model.invalidate_all_count;
    void'(read(1, address));
    wait_idle();
    wait_cycles(20);
    if (model.invalidate_all_count != all_before + 1)
      fail($sformatf("uncorrectable tag word sent %0d inv_all, expected 1", model.invalidate_all_count - all_before));
    if (model.holds(2, line) || model.holds(5, line))
      fail("sharer of a dropped way kept its copy");
    if (memory_reads(line) != 2)
      fail("dropped way did not miss");
    csr_expect(CSR_ERR_UNCORRECTED, 32'd1, 32'hFFFF_FFFF, "ERR_UNCORRECTED after a tag double error");
    csr_expect(CSR_ERR_LOG, log_value(1, 1, MACRO_TAG, set), '1, "ERR_LOG of an uncorrectable tag word");
    set++;

    note("double error in the tag word of a dirty line: dropped without writeback");
    address = chunk_at(new_tag(), set, 1);
    line = line_of(address);
    load(3, address);
    void'(store(4, address, 16'hFFFF, random.wide()));
    wait_idle();
    inject(MACRO_TAG, set, 64'h5);
    model.drop_line(line);
    void'(read(6, address));
    wait_quiet();
    if (writebacks(line) != 0)
      fail("dropped dirty way written back");
    set++;

    note("double errors in the tag and sharer words of one way: inv_all to every core");
    address = chunk_at(new_tag(), set, 1);
    line = line_of(address);
    load(1, address);
    inject(MACRO_TAG, set, 64'h6);
    inject(MACRO_SHARER, set, 64'h300);
    model.drop_line(line);
    all_before = model.invalidate_all_count;
    void'(read(2, address));
    wait_idle();
    wait_cycles(20);
    if (model.invalidate_all_count != all_before + 1)
      fail("no inv_all for a way whose tag and sharer words are both uncorrectable");
    for (int core = 0; core < 8; core++)
      if (model.copies(core) != 0 && core != 2)
        fail($sformatf("core %0d kept lines after the inv_all to every core", core));
    set++;

    note("R10: double error in one way's sharer word, a hit on another way, then eviction of the first");
    clear_errors();
    begin
      logic [37:0] first = chunk_at(new_tag(), set, 0);
      logic [37:0] second = chunk_at(new_tag(), set, 1);
      int count_before;
      load(0, first);
      load(1, second);
      inject(MACRO_SHARER, set, 64'h18);
      void'(read(2, second));
      wait_idle();
      csr_expect(CSR_ERR_UNCORRECTED, 32'd1, '1, "ERR_UNCORRECTED after a sharer double error");
      csr_expect(CSR_ERR_LOG, log_value(1, 2, MACRO_SHARER, set), '1, "ERR_LOG of an uncorrectable sharer word");
      count_before = invalidations(line_of(first));
      fill_set(set, 3, 3);
      wait_quiet();
      if (writebacks(line_of(first)) != 1)
        fail("way with an uncorrectable sharer word evicted without writeback");
      if (invalidations(line_of(first)) != count_before + 1)
        fail("way with an uncorrectable sharer word evicted without an invalidation");
      else if (model.last_cores_of[line_of(first)] != 8'hFF)
        fail($sformatf("eviction invalidated cores %08b, expected all eight", model.last_cores_of[line_of(first)]));
      csr_expect(CSR_ERR_UNCORRECTED, 32'd1, '1, "uncorrectable sharer word counted once");
    end
    set++;

    note("inv_all of an uncorrectable tag word queued behind store invalidations, inv_ready low");
    run_queued_inv_all('hA0);

    note("interrupt enables and clearing");
    csr_write(CSR_IRQ_ENABLE, 32'hF);
    csr_write(CSR_CTRL, 32'h2);
    wait_cycles(8);
    if (irq !== 1'b1)
      fail("irq low with error status bits set and enabled");
    csr_write(CSR_IRQ_STATUS, 32'hF);
    wait_cycles(8);
    if (irq !== 1'b0)
      fail("irq high after every status bit was cleared");
    csr_expect(CSR_IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing");
    csr_write(CSR_ERR_CLEAR, 32'h1);
    csr_expect(CSR_ERR_CORRECTED, 32'h0, '1, "ERR_CORRECTED after ERR_CLEAR");
    csr_expect(CSR_ERR_UNCORRECTED, 32'h0, '1, "ERR_UNCORRECTED after ERR_CLEAR");
    csr_expect(CSR_ERR_LOG, 32'h0, '1, "ERR_LOG after ERR_CLEAR");
    csr_write(CSR_CTRL, 32'h0);

    note("AXI4 error responses");
    clear_errors();
    begin
      logic [37:0] failing = chunk_at(new_tag(), set, 0);
      logic [37:0] rejected = chunk_at(new_tag(), set + 1, 0);
      memory.read_error_line[line_of(failing)] = 1;
      load(0, failing);
      csr_expect(CSR_AXI_ERRORS, 32'd1, '1, "AXI_ERRORS after a read error");
      csr_expect(CSR_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after an AXI4 error");
      memory.read_error_line.delete(line_of(failing));
      memory.write_error_line[line_of(rejected)] = 1;
      load(1, rejected);
      void'(store(1, rejected, 16'hFFFF, random.wide()));
      wait_idle();
      fill_set(set + 1, 4, 2);
      wait_quiet();
      csr_expect(CSR_AXI_ERRORS, 32'd2, '1, "AXI_ERRORS after a write error");
      memory.write_error_line.delete(line_of(rejected));
    end
    set += 2;
    wait_idle();

    // Two bad responses in one cycle, and ERR_CLEAR against an error event
    axi_error_pair();
    err_clear_race();

    // Walks over two uncorrectable words under load, each read counted
    csr_write(CSR_CTRL, CTRL_RESET);
    scrub_retry_parts('{"double"});
    flush_check();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scrub corrections, interval changes, R11 and the race with stores
  longint unsigned logged_at[int];
  bit watching_log = 0;
  bit watcher_running = 0;

  function automatic int log_key(int source, int macro, int row);
    return (source << 15) | (macro << 11) | row;
  endfunction

  // Note when each row first appears in ERR_LOG, clearing the log after every entry
  task automatic watch_log();
    logic [31:0] value;
    watcher_running = 1;
    while (watching_log) begin
      csr_read(CSR_ERR_LOG, value);
      if (value[31]) begin
        int key = log_key(int'(value[29:28]), int'(value[27:24]), int'(value[10:0]));
        if (!logged_at.exists(key))
          logged_at[key] = cycle;
        csr_write(CSR_ERR_CLEAR, 32'h1);
      end
    end
    watcher_running = 0;
  endtask

  task automatic start_log_watch();
    logged_at.delete();
    while (watcher_running)
      @(negedge clk);
    watching_log = 1;
    fork
      watch_log();
    join_none
  endtask

  task automatic stop_log_watch();
    watching_log = 0;
    while (watcher_running)
      @(negedge clk);
  endtask

  function automatic int logged_count(int keys[$]);
    int count = 0;
    foreach (keys[index])
      count += logged_at.exists(keys[index]);
    return count;
  endfunction

  task automatic wait_logged(int keys[$], int limit, string what);
    longint unsigned start = cycle;
    while (logged_count(keys) < keys.size()) begin
      wait_cycles(16);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d of %0d planted errors corrected after %0d cycles", what, logged_count(keys),
                       keys.size(), limit));
        foreach (keys[index])
          if (!logged_at.exists(keys[index]))
            note($sformatf("not logged: source %0d macro %0d row %0d", keys[index] >> 15, (keys[index] >> 11) & 15,
                           keys[index] & 2047));
        foreach (logged_at[key])
          note($sformatf("logged at cycle %0d: source %0d macro %0d row %0d", logged_at[key], key >> 15,
                         (key >> 11) & 15, key & 2047));
        return;
      end
    end
  endtask

  task automatic run_scrub();
    logic [37:0] data_line[2];
    logic [37:0] tag_line;
    logic [37:0] sharer_line;
    logic [37:0] pair_line;
    logic [37:0] targets[4];
    int target_rows[4] = '{640, 768, 896, 1152};
    int marker_rows[4] = '{128, 256, 384, 512};
    int marker_keys[4];
    real idle_rate = 0.0;
    real rate = 8.0;
    logic [31:0] passes;
    logic [31:0] value;

    start_run();
    clear_errors();
    for (int index = 0; index < 4; index++) begin
      marker_keys[index] = log_key(0, index, marker_rows[index]);
      targets[index] = chunk_at(new_tag(), target_rows[index] / 8, 0);
      void'(read(index, targets[index]));
    end
    data_line[0] = chunk_at(new_tag(), 'h80, 0);
    data_line[1] = chunk_at(new_tag(), 'hC0, 1);
    tag_line = chunk_at(new_tag(), 'h33, 0);
    sharer_line = chunk_at(new_tag(), 'h44, 0);
    pair_line = chunk_at(new_tag(), 'hE4, 0);
    void'(read(0, pair_line));
    void'(read(4, data_line[0]));
    void'(read(5, data_line[1]));
    void'(read(6, tag_line));
    void'(read(7, sharer_line));
    wait_idle();

    note("single errors in data, tag and sharer rows corrected by the walk at interval 0");
    csr_read(CSR_SCRUB_PASSES, passes);
    csr_write(CSR_SCRUB_INTERVAL, 32'h0);
    start_log_watch();
    inject(2, 1024, 64'h1);
    inject(5, 1536, 64'h80);
    inject(MACRO_TAG, 'h33, 64'h4);
    inject(MACRO_SHARER, 'h44, 64'h80);
    wait_logged('{log_key(0, 2, 1024), log_key(0, 5, 1536), log_key(1, MACRO_TAG, 'h33),
                  log_key(2, MACRO_SHARER, 'h44)}, 30000, "walk at interval 0");
    stop_log_watch();
    if (logged_at.exists(log_key(0, 2, 1024)) && logged_at.exists(log_key(0, 5, 1536))
        && logged_at[log_key(0, 5, 1536)] > logged_at[log_key(0, 2, 1024)]) begin
      idle_rate = real'(logged_at[log_key(0, 5, 1536)] - logged_at[log_key(0, 2, 1024)]) / 512.0;
      note($sformatf("walk at interval 0 on an idle slice takes %0.2f cycles a row, %0.0f cycles a walk", idle_rate,
                     2048.0 * idle_rate));
    end

    // The rows must now hold corrected words
    clear_errors();
    void'(read(0, data_line[0]));
    void'(read(1, data_line[1]));
    void'(read(2, tag_line));
    void'(read(3, sharer_line));
    wait_idle();
    csr_expect(CSR_ERR_LOG, 32'h0, 32'h8000_0000, "ERR_LOG after reading rows the walk corrected");

    // Plant both errors with the walk stopped, so that one walk read finds them together. Both words must be
    // corrected soon after the walk reads the row, long before its next pass.
    note("single errors in two words of one data row");
    begin
      int row = data_row(8'hE4, 0, 1);
      csr_write(CSR_CTRL, 32'h0);
      clear_errors();
      inject(1, row, 64'h2);
      inject(6, row, 64'h400);
      csr_write(CSR_CTRL, CTRL_RESET);
      poll_register(CSR_ERR_LOG, 32'h8000_0000, 32'h8000_0000, 6000, 8, "walk reaching a row with two errors");
      wait_cycles(200);
      csr_write(CSR_CTRL, 32'h0);
      csr_expect(CSR_ERR_LOG, log_value(0, 0, 1, row), '1, "ERR_LOG after the walk read a row with two errors");
      csr_at_least(CSR_ERR_CORRECTED, 32'd2, "ERR_CORRECTED after the walk read a row with two errors");
      clear_errors();
      void'(read(1, pair_line));
      wait_idle();
      csr_expect(CSR_ERR_LOG, 32'h0, '1, "ERR_LOG after reading the row the walk passed");
      csr_write(CSR_CTRL, CTRL_RESET);
    end

    note("interval change during a walk");
    start_log_watch();
    for (int index = 0; index < 4; index++)
      inject(index, marker_rows[index], 64'h1 << (3 * index));
    wait_logged('{marker_keys[0]}, 20000, "walk at interval 0 reaching row 128");
    csr_write(CSR_SCRUB_INTERVAL, 32'd16);
    csr_read(CSR_SCRUB_PASSES, value);
    if (value == passes)
      fail("SCRUB_PASSES did not advance while the walk went from row 1536 round to row 128");
    wait_logged('{marker_keys[1], marker_keys[2]}, 6000, "walk at interval 16");
    csr_write(CSR_SCRUB_INTERVAL, 32'd8);
    wait_logged('{marker_keys[3]}, 3000, "walk after the change to interval 8");
    stop_log_watch();
    if (logged_count('{marker_keys[1], marker_keys[2], marker_keys[3]}) == 3) begin
      longint unsigned first_gap = logged_at[marker_keys[2]] - logged_at[marker_keys[1]];
      longint unsigned second_gap = logged_at[marker_keys[3]] - logged_at[marker_keys[2]];
      note($sformatf("128 rows took %0d cycles at interval 16 and %0d after the change to 8", first_gap, second_gap));
      if (first_gap < 1700 || first_gap > 2500)
        fail($sformatf("walk at interval 16 took %0d cycles for 128 rows, expected about 2,048", first_gap));
      if (second_gap < 800 || second_gap > 1400)
        fail($sformatf("walk after the change to interval 8 took %0d cycles for 128 rows, expected about 1,024",
                       second_gap));
      rate = real'(second_gap) / 128.0;
    end

    note("stores to a row while its scrub correction is in flight");
    begin
      longint unsigned reference = logged_at.exists(marker_keys[3]) ? logged_at[marker_keys[3]] : cycle;
      int during = 0;
      start_log_watch();
      for (int index = 0; index < 4; index++)
        inject(1, target_rows[index], 64'h100);
      for (int index = 0; index < 4; index++) begin
        longint unsigned due = reference + longint'(rate * real'(target_rows[index] - marker_rows[3]));
        longint unsigned first_store;
        while (cycle + 40 < due)
          wait_cycles(1);
        first_store = cycle;
        for (int count = 0; count < 40; count++) begin
          void'(store(count % 8, targets[index], count % 3 != 0 ? 16'h00F0 : 16'hFFFF, random.wide()));
          cores.push_pause(int'(random.below(5)));
        end
        wait_idle();
        void'(read(5, targets[index]));
        wait_idle();
        if (logged_at.exists(log_key(0, 1, target_rows[index])) && logged_at[log_key(0, 1, target_rows[index])] > first_store)
          during++;
      end
      stop_log_watch();
      note($sformatf("%0d of 4 planted rows were found while stores to them were running", during));
    end

    note("R11: full-rate hits over three walk times at interval 4 with errors in a data row and a sharer row");
    begin
      logic [37:0] lines[16];
      longint unsigned walk = 2048 * 4;
      longint unsigned finish;
      int hits_before;
      for (int index = 0; index < 16; index++) begin
        lines[index] = chunk_at(new_tag(), 'h90 + index, 0);
        void'(read(index % 8, lines[index]));
      end
      wait_idle();
      csr_write(CSR_SCRUB_INTERVAL, 32'd4);
      request_age_limit = 20000;
      hits_before = model.read_done_count;
      finish = cycle + 3 * walk;
      for (int round = 0; round < 2; round++) begin
        longint unsigned deadline;
        longint unsigned planted_cycle = cycle;
        int row = 1200 + 300 * round;
        int sharer_set = 'hC8 + round;
        int planted[$];
        planted = '{log_key(0, round + 2, row), log_key(2, MACRO_SHARER, sharer_set)};
        start_log_watch();
        inject(round + 2, row, 64'h40);
        inject(MACRO_SHARER, sharer_set, 64'h8 << (16 * round));
        deadline = planted_cycle + walk + walk / 8;
        while (cycle < deadline && logged_count(planted) < 2) begin
          if (cores.pending.size() < 16)
            for (int index = 0; index < 16; index++)
              void'(read(index % 8, lines[(index / 2 + 3 * round) % 16]));
          wait_cycles(4);
        end
        stop_log_watch();
        foreach (planted[index])
          if (logged_at.exists(planted[index]))
            note($sformatf("R11 round %0d: %s error corrected %0d cycles after planting", round,
                           index == 0 ? "data" : "sharer", logged_at[planted[index]] - planted_cycle));
        if (logged_count(planted) < 2)
          fail($sformatf("R11: %0d of 2 planted errors corrected within one walk under full-rate hits",
                         logged_count(planted)));
      end
      while (cycle < finish) begin
        if (cores.pending.size() < 16)
          for (int index = 0; index < 16; index++)
            void'(read(index % 8, lines[(index / 2) % 16]));
        wait_cycles(4);
      end
      wait_idle(40000);
      note($sformatf("%0d hits served during three walk times", model.read_done_count - hits_before));
      request_age_limit = 6000;
    end

    csr_write(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET);
    wait_cycles(40);

    // Walks over a row with eight errors and over two neighbouring rows with errors
    csr_write(CSR_CTRL, CTRL_RESET);
    scrub_retry_parts('{"row", "pair"});
    flush_check();

    // Interval 0 scrubs in every free cycle, so an idle walk reads a row a cycle plus the tag sets
    if (idle_rate > 2.5)
      fail($sformatf("walk at interval 0 on an idle slice took %0.2f cycles a row; every free cycle should scrub",
                     idle_rate));
  endtask

  // ---------------------------------------------------------------------------------------------
  // BIST started under traffic, with a cfg_rst_n while it runs
  longint unsigned resume_cycle = 0;

  // Note when req_ready comes back after BIST or a flush
  task automatic note_resume();
    while (req_ready !== 1'b0)
      @(negedge clk);
    while (req_ready !== 1'b1)
      @(negedge clk);
    resume_cycle = cycle;
  endtask

  // Enter shift mode for 5,000 cycles while the March elements run
  // Every macro must stay idle while scan_en is high, so the writes of the window are lost and later reads find
  // the old pattern in all 13 macros. A netlist run that holds scan_en low passes its BIST instead.
  task automatic bist_through_shift();
    int all_before = model.invalidate_all_count;
    int waited = 0;
    bit chains = 0;
    logic [31:0] value;

    note("BIST with a shift-mode window in its March elements");
    csr_write(CSR_BIST_CTRL, 32'h1);
    while (model.invalidate_all_count == all_before) begin
      @(negedge clk);
      if (++waited > 20000) begin
        fail("no inv_all before the memory test");
        return;
      end
    end

    // Find out whether the design has scan chains. In the RTL scan_out follows scan_in at once; in a netlist
    // with chains it shows the last flop of each chain, and scan_in is not read while scan_en is low. Shift mode
    // scrambles a netlist's state and outputs, so such a run leaves the window out and its BIST must pass.
    for (int probe = 0; probe < 8; probe++) begin
      scan_in = 24'(random.wide());
      #0.1;
      if (scan_out !== scan_in)
        chains = 1;
    end
    scan_in = '0;

    // Enter shift mode, hold it, and leave it in reverse order
    wait_cycles(3000);
    if (chains) begin
      note("scan chains present: the shift-mode window is left out");
    end else begin
      test_mode = 1'b1;
      wait_cycles(2);
      scan_clock = 1;
      wait_cycles(2);
      scan_en = 1'b1;
      wait_cycles(5000);
      scan_en = 1'b0;
      wait_cycles(2);
      scan_clock = 0;
      wait_cycles(2);
      test_mode = 1'b0;
    end

    poll_register(CSR_BIST_RESULT, 32'h3_0000, 32'h1_0000, 40000, 500, "BIST with a shift window done");
    csr_read(CSR_BIST_RESULT, value);
    if (value[12:0] == 13'h1FFF && !chains)
      note("BIST reports all 13 macros failing after the shift window");
    else if (value[12:0] == 13'h0)
      note(chains ? "BIST passed with the window left out"
                  : "BIST passed: scan_en did not reach the macros, as in a netlist run that holds it low");
    else
      fail($sformatf("BIST after a shift window reports macros %013b, expected all or, with scan_en held low, none",
                     value[12:0]));
    wait_ready(4000);
    wait_cycles(2);
  endtask

  // Cycles of every inv_all and of the last write burst address of each line
  longint unsigned inv_all_cycles[$];
  longint unsigned written_at[line_addr_t];

  always @(posedge clk)
    if (rst_n) begin
      if (inv_valid && inv_ready && inv_all)
        inv_all_cycles.push_back(cycle);
      if (m_axi_awvalid && m_axi_awready)
        written_at[m_axi_awaddr[41:6]] = cycle;
    end

  // Four dirty lines fill one set, and a store invalidation waits at a stalled port when FLUSH_CTRL or BIST_CTRL
  // is written. The waiting invalidation holds a credit, so flush steps that find both writeback buffers busy
  // come back to the walk with slots between them that take no step, and no way of the set may be skipped.
  task automatic flush_full_set(int set, bit bist);
    logic [37:0] dirty[4];
    logic [37:0] shared = chunk_at(new_tag(), set + 100, 1);
    int writes_before[4];
    int reads_before[4];
    int all_before;
    int all_index;
    int differing;
    logic [31:0] value;
    string what = bist ? "BIST" : "flush";

    note($sformatf("set %0d: four dirty lines, an invalidation held at the port, then %s_CTRL", set,
                   what.toupper()));

    // Store a whole chunk to four absent lines of the set
    for (int way = 0; way < 4; way++) begin
      dirty[way] = chunk_at(new_tag(), set, way);
      void'(store(way, dirty[way], 16'hFFFF, random.wide()));
      wait_idle();
    end
    load(1, shared);
    foreach (dirty[way])
      writes_before[way] = writebacks(line_of(dirty[way]));
    all_before = model.invalidate_all_count;
    all_index = inv_all_cycles.size();

    // Hold the invalidation of a line that core 1 holds and core 2 stores
    cores.inv_stall_until = cycle + 100000;
    void'(store(2, shared, 16'hFFFF, random.wide()));
    wait_cycles(40);
    csr_write(bist ? CSR_BIST_CTRL : CSR_FLUSH_CTRL, 32'h1);
    wait_cycles(200);
    cores.inv_stall_until = cycle + 1;

    // Wait for the end of the flush or the test
    if (bist) begin
      poll_register(CSR_BIST_RESULT, 32'h3_0000, 32'h1_0000, 40000, 500, "BIST with a held invalidation");
      csr_read(CSR_BIST_RESULT, value);
      if (value[12:0] != 0)
        fail($sformatf("BIST failed macros %013b", value[12:0]));
      wait_ready(4000);
    end else begin
      poll_register(CSR_STATUS, 32'h5, 32'h1, 20000, 32, "flush with a held invalidation");
    end
    wait_idle();
    wait_quiet();

    // Check the writebacks against the first inv_all
    if (model.invalidate_all_count != all_before + (bist ? 2 : 1))
      fail($sformatf("set %0d: %0d inv_all sent, expected %0d", set, model.invalidate_all_count - all_before,
                     bist ? 2 : 1));
    foreach (dirty[way]) begin
      line_addr_t line = line_of(dirty[way]);
      if (writebacks(line) != writes_before[way] + 1)
        fail($sformatf("set %0d: dirty line %s written back %0d times by the %s, expected once", set,
                       hex_line(line), writebacks(line) - writes_before[way], what));
      else if (inv_all_cycles.size() > all_index && written_at[line] > inv_all_cycles[all_index])
        fail($sformatf("set %0d: line %s written back at cycle %0d, after the inv_all at cycle %0d", set,
                       hex_line(line), written_at[line], inv_all_cycles[all_index]));
    end
    differing = model.unflushed_lines();
    if (differing != 0)
      fail($sformatf("set %0d: %0d lines differ from memory after the %s", set, differing, what));

    // Read the lines back, each a miss that brings the stored data from memory
    foreach (dirty[way]) begin
      reads_before[way] = memory_reads(line_of(dirty[way]));
      void'(read(4 + way, dirty[way]));
    end
    wait_idle();
    foreach (dirty[way])
      if (memory_reads(line_of(dirty[way])) != reads_before[way] + 1)
        fail($sformatf("set %0d: read of line %s after the %s did not go to memory, so the line stayed valid", set,
                       hex_line(line_of(dirty[way])), what));
  endtask

  task automatic run_bist();
    line_addr_t lines[$];
    longint unsigned resumed;
    int all_before;
    int reads_before[line_addr_t];
    logic [31:0] value;

    start_run();
    bist_through_shift();

    note("traffic before BIST");
    spread_lines(lines, 'h30, 8, 3);
    foreach (lines[index])
      void'(read(index % 8, {lines[index], 2'd0}));
    wait_idle();
    push_random(lines, 60, 50, 10, 0);
    wait_cycles(12);
    all_before = model.invalidate_all_count;

    note("BIST start with requests in flight");
    csr_write(CSR_BIST_CTRL, 32'h1);
    fork
      note_resume();
    join_none
    wait_cycles(64);
    csr_expect(CSR_STATUS, 32'h2, 32'h3, "STATUS during BIST");
    csr_expect(CSR_BIST_RESULT, 32'h2_0000, 32'h3_0000, "BIST_RESULT while running");
    if (req_ready !== 1'b0)
      fail("req_ready high during BIST");

    note("cfg_rst_n while BIST runs");
    wait_cycles(3000);
    @(posedge cfg_clk);
    #(period_ns * 0.7);
    cfg_rst_n = 1'b0;
    wait_cycles(20);
    cfg_rst_n = 1'b1;
    wait_cycles(8);
    csr_expect(CSR_CTRL, CTRL_RESET, '1, "CTRL after cfg_rst_n");

    poll_register(CSR_BIST_RESULT, 32'h3_0000, 32'h1_0000, 40000, 500, "BIST done");
    csr_read(CSR_BIST_RESULT, value);
    note($sformatf("BIST_RESULT %08h", value));
    if (value[12:0] != 0)
      fail($sformatf("BIST failed macros %013b", value[12:0]));
    csr_expect(CSR_IRQ_STATUS, 32'h8, 32'h8, "IRQ_STATUS BIST done");
    wait_ready(4000);
    wait_cycles(2);
    resumed = resume_cycle;
    wait_idle();
    if (model.invalidate_all_count != all_before + 2)
      fail($sformatf("BIST sent %0d inv_all, expected 2", model.invalidate_all_count - all_before));

    note("traffic after BIST finds the slice empty");
    begin
      int checked = 0;
      foreach (lines[index])
        if (model.last_accept_of[lines[index]] < resumed) begin
          reads_before[lines[index]] = memory_reads(lines[index]);
          void'(read((index + 1) % 8, {lines[index], 2'd1}));
        end
      wait_idle();
      foreach (reads_before[line]) begin
        checked++;
        if (memory_reads(line) != reads_before[line] + 1)
          fail($sformatf("line %s not read from memory after BIST", hex_line(line)));
      end
      note($sformatf("%0d lines read from memory after BIST", checked));
    end
    push_random(lines, 60, 50, 10, 0);
    wait_idle();

    // Flush and BIST with a full dirty set and an invalidation held at the port
    flush_full_set(2, 0);
    flush_full_set(5, 0);
    flush_full_set(2, 1);
    note("every dirty line written back before the inv_all and read again from memory");
    flush_check();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Each reset alone in mid-traffic at random phases
  task automatic run_resets();
    line_addr_t lines[$];
    logic [31:0] value;
    logic [37:0] planted;

    start_run();
    spread_lines(lines, 'h70, 6, 5);

    for (int round = 0; round < 2; round++) begin
      real phase = 0.1 + 0.8 * real'(random.below(1000)) / 1000.0;
      int length = random.range(5, 20);
      longint unsigned release_cycle;

      note($sformatf("rst_n alone in mid-traffic, phase %0.2f, %0d cycles", phase, length));
      csr_write(CSR_CTRL, 32'h3);
      csr_write(CSR_SCRUB_INTERVAL, 32'h123);
      csr_write(CSR_IRQ_ENABLE, 32'h5);
      planted = chunk_at(new_tag(), 'hE0 + round, 0);
      load(0, planted);
      inject(0, data_row(8'('hE0 + round), 0, 0), 64'h1);
      void'(read(1, planted));
      wait_idle();
      csr_at_least(CSR_ERR_CORRECTED, 32'd1, "ERR_CORRECTED before rst_n");

      push_random(lines, 400, 45, 10, 5);
      wait_cycles(random.range(60, 300));
      assert_core_reset(phase);
      repeat (length)
        @(negedge clk);
      csr_expect(CSR_CTRL, 32'h3, '1, "CTRL while rst_n is low");
      release_core_reset(0.1 + 0.8 * real'(random.below(1000)) / 1000.0);
      release_cycle = cycle;
      wait_ready(4000);
      note($sformatf("req_ready %0d cycles after rst_n rose; first request taken at cycle %0d, req_ready at %0d",
                     cycle - release_cycle, cores.first_accept_cycle, xbar_check.ready_cycle));
      wait_cycles(2);
      if (cores.pending.size() > 0 && cores.first_accept_cycle != xbar_check.ready_cycle)
        fail("first request after rst_n not taken in the first cycle req_ready allowed");
      csr_expect(CSR_CTRL, 32'h3, '1, "CTRL kept through rst_n");
      csr_expect(CSR_SCRUB_INTERVAL, 32'h123, '1, "SCRUB_INTERVAL kept through rst_n");
      csr_expect(CSR_IRQ_ENABLE, 32'h5, '1, "IRQ_ENABLE kept through rst_n");
      csr_expect(CSR_ERR_CORRECTED, 32'h0, '1, "ERR_CORRECTED after rst_n");
      csr_expect(CSR_AXI_ERRORS, 32'h0, '1, "AXI_ERRORS after rst_n");
      wait_idle();
      csr_write(CSR_CTRL, CTRL_RESET);
    end

    for (int round = 0; round < 3; round++) begin
      real phase = 0.1 + 1.8 * real'(random.below(1000)) / 1000.0;
      int cycles_after;
      bit dropped;

      note($sformatf("cfg_rst_n alone with traffic running, round %0d", round));
      csr_write(CSR_SCRUB_INTERVAL, 32'h321);
      csr_write(CSR_IRQ_ENABLE, 32'hA);
      csr_write(CSR_CTRL, 32'h2);
      planted = chunk_at(new_tag(), 'hE8 + round, 0);
      load(0, planted);
      inject(1, data_row(8'('hE8 + round), 0, 1), 64'h1);
      void'(read(1, planted));
      wait_idle();
      csr_at_least(CSR_ERR_CORRECTED, 32'd1, "ERR_CORRECTED before cfg_rst_n");
      push_random(lines, 300, 45, 10, 5);
      wait_cycles(40);

      // A transfer in flight when cfg_rst_n falls is dropped
      fork
        begin
          if (round == 1)
            control.read(CSR_SCRUB_INTERVAL, value, dropped);
          else
            control.write(CSR_SCRUB_INTERVAL, 32'h55, 4'hF, dropped);
        end
        begin
          @(posedge cfg_clk);
          #(period_ns * phase);
          cfg_rst_n = 1'b0;
        end
      join
      repeat (random.range(6, 20))
        @(posedge cfg_clk);
      #(period_ns * (0.1 + 1.8 * real'(random.below(1000)) / 1000.0));
      cfg_rst_n = 1'b1;
      control.read_at_release(CSR_CTRL, value, cycles_after);
      note($sformatf("first register read after cfg_rst_n answered after %0d cfg_clk cycles", cycles_after));
      if (value !== CTRL_RESET)
        fail($sformatf("CTRL reads %08h after cfg_rst_n, expected %08h", value, CTRL_RESET));
      csr_expect(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, '1, "SCRUB_INTERVAL after cfg_rst_n");
      csr_expect(CSR_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after cfg_rst_n");
      csr_at_least(CSR_ERR_CORRECTED, 32'd1, "ERR_CORRECTED kept through cfg_rst_n");
      csr_expect(CSR_STATUS, 32'h1, 32'h1, "STATUS ready through cfg_rst_n");
      if (irq !== 1'b0)
        fail("irq high after cfg_rst_n cleared the enables");
      wait_idle();
    end
    command_in_reset();

    flush_check();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Sustained peak at 40 cycles of memory latency, then 60
  int workload_index = 0;
  int workload_limit = 0;
  int hit_tags[$];

  // Measurement options: +workload_latency=N sets the peak's memory latency, and
  // +workload_store_to_read_line sends each store to the line that the hit before it read
  int workload_latency = 40;
  bit store_to_read_line = 0;

  // Mix options: +workload_hit_first sends each fill's hit before its store, +workload_hit_back=N and
  // +workload_store_back=N send them to lines i - N (20 and 12 by default), and +workload_begin=N starts
  // both no earlier than the N-th miss (each starts at its own distance by default)
  bit workload_hit_first = 0;
  int workload_hit_back = 20;
  int workload_store_back = 12;
  int workload_begin = 0;

  // Start option: +workload_start_delay=N holds the stream back N more cycles after the register write
  int workload_start_delay = 0;

  // Stream requests, for their times from capture to answer
  int stream_miss_tags[$];
  int stream_store_tags[$];
  int peak_store_count = 0;

  // Spread the stream over sixteen sets, so that line i leaves when line i + 64 arrives
  function automatic logic [37:0] stream_line(int index, int chunk);
    return chunk_at('h2000 + index / 16, index % 16, chunk);
  endfunction

  task automatic feed_workload();
    while (workload_index < workload_limit) begin
      if (cores.pending.size() < 9) begin
        int index = workload_index;
        stream_miss_tags.push_back(read(index % 8, stream_line(index, 0)));
        if (store_to_read_line) begin
          if (index >= 20) begin
            hit_tags.push_back(read((index + 3) % 8, stream_line(index - 20, 1)));
            stream_store_tags.push_back(store((index - 12) % 8, stream_line(index - 20, (index / 4) % 4), 16'hFFFF,
                                              random.wide()));
          end
        end else begin
          bit hit_now = index >= workload_hit_back && index >= workload_begin;
          bit store_now = index >= workload_store_back && index >= workload_begin;
          if (workload_hit_first && hit_now)
            hit_tags.push_back(read((index + 3) % 8, stream_line(index - workload_hit_back, 1)));
          if (store_now)
            stream_store_tags.push_back(store((index - workload_store_back) % 8,
                                              stream_line(index - workload_store_back, (index / 4) % 4), 16'hFFFF,
                                              random.wide()));
          if (!workload_hit_first && hit_now)
            hit_tags.push_back(read((index + 3) % 8, stream_line(index - workload_hit_back, 1)));
        end
        if (index == 399)
          peak_store_count = stream_store_tags.size();
        workload_index++;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  // Count what the ports carried between two cycles
  task automatic count_traffic(longint unsigned start, longint unsigned finish, output int fills, output int hits,
                               output int stores, output int victims);
    int blocked = 0;
    fills = 0;
    hits = 0;
    stores = 0;
    victims = 0;
    foreach (memory.fill_cycles[index])
      if (memory.fill_cycles[index] > start && memory.fill_cycles[index] <= finish)
        fills++;
    foreach (hit_tags[index])
      if (model.done_cycle.exists(hit_tags[index]) && model.done_cycle[hit_tags[index]] > start
          && model.done_cycle[hit_tags[index]] <= finish)
        hits++;
    foreach (victim_cycles[index])
      if (victim_cycles[index] > start && victim_cycles[index] <= finish)
        victims++;
    foreach (store_cycles[index])
      if (store_cycles[index] > start && store_cycles[index] <= finish)
        stores++;
    foreach (blocked_cycles[index])
      if (blocked_cycles[index] > start && blocked_cycles[index] <= finish)
        blocked++;
    note($sformatf("%0d cycles: %0d fills, %0d victims written back, %0d hits, %0d stores, request port held off in %0d cycles",
                   finish - start, fills, victims, hits, stores, blocked));
  endtask

  // Cycles a fill between two fill counts
  task automatic fill_interval(int first_fill, int last_fill, output real interval, output longint unsigned start,
                               output longint unsigned finish);
    start = memory.fill_cycles[first_fill];
    finish = memory.fill_cycles[last_fill];
    interval = real'(finish - start) / real'(last_fill - first_fill);
  endtask

  // Longest time from capture to answer over the first requests of a stream
  function automatic longint unsigned longest_wait(int tags[$], int first, int count, output int longest_index);
    longint unsigned longest = 0;
    longest_index = -1;
    for (int index = first; index < count && index < tags.size(); index++)
      if (model.done_cycle.exists(tags[index])
          && model.done_cycle[tags[index]] - model.accept_cycle[tags[index]] > longest) begin
        longest = model.done_cycle[tags[index]] - model.accept_cycle[tags[index]];
        longest_index = index;
      end
    return longest;
  endfunction

  // Report the longest miss and store of the peak window's requests
  // Misses 0 to 399 bring fills 0 to 399, and the stores are those sent along with them.
  task automatic stream_wait_figures();
    int miss_index;
    int window_index;
    int store_index;
    longint unsigned miss_longest;
    longint unsigned window_longest;
    longint unsigned store_longest;

    miss_longest = longest_wait(stream_miss_tags, 0, 400, miss_index);
    window_longest = longest_wait(stream_miss_tags, 80, 400, window_index);
    store_longest = longest_wait(stream_store_tags, 0, peak_store_count, store_index);
    note($sformatf("longest miss of misses 0 to 399 is miss %0d, %0d cycles from capture to last beat",
                   miss_index, miss_longest));
    note($sformatf("longest miss of misses 80 to 399 is miss %0d, %0d cycles", window_index, window_longest));
    note($sformatf("longest of the %0d stores sent with them is store %0d, %0d cycles from capture to acknowledgement",
                   peak_store_count, store_index, store_longest));
    $display("FIGURE workload_miss_cycles_max %0d", miss_longest);
    $display("FIGURE workload_window_miss_cycles_max %0d", window_longest);
    $display("FIGURE workload_store_cycles_max %0d", store_longest);
  endtask

  longint unsigned victim_cycles[$];
  longint unsigned store_cycles[$];

  longint unsigned blocked_cycles[$];

  always @(posedge clk)
    if (rst_n) begin
      if (test == "workload" && req_valid && !req_ready)
        blocked_cycles.push_back(cycle);
      if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
        victim_cycles.push_back(cycle);
      if (rsp_valid && rsp_ack)
        store_cycles.push_back(cycle);
    end

  task automatic run_workload();
    real interval;
    real peak_interval;
    real port_share;
    int fills;
    int hits;
    int stores;
    int victims;
    longint unsigned start;
    longint unsigned finish;
    int first_fill;

    void'($value$plusargs("workload_latency=%d", workload_latency));
    store_to_read_line = $test$plusargs("workload_store_to_read_line");
    workload_hit_first = $test$plusargs("workload_hit_first");
    void'($value$plusargs("workload_hit_back=%d", workload_hit_back));
    void'($value$plusargs("workload_store_back=%d", workload_store_back));
    void'($value$plusargs("workload_begin=%d", workload_begin));
    void'($value$plusargs("workload_start_delay=%d", workload_start_delay));
    start_run();
    memory.latency = workload_latency;
    csr_write(CSR_SCRUB_INTERVAL, 32'h0);
    wait_cycles(workload_start_delay);

    note($sformatf("stream of misses with dirty victims, 16-byte stores and hits at %0d cycles of latency",
                   workload_latency));
    workload_limit = 420;
    fork
      feed_workload();
    join_none
    while (memory.fills_done < 400)
      wait_cycles(8);
    fill_interval(80, 399, interval, start, finish);
    count_traffic(start, finish, fills, hits, stores, victims);
    port_share = (16.0 * hits + 8.0 * stores + 16.0 * victims + 16.0 * fills) / (8.0 * real'(finish - start));
    $display("FIGURE fill_interval_cycles %0.3f", interval);
    $display("FIGURE workload_start_ns %0.1f", (real'(start) + 0.5) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", (real'(finish) + 0.5) * period_ns);
    note($sformatf("first request of the stream taken at cycle %0d, %0d cycles after the slice was ready",
                   cores.first_accept_cycle, cores.first_accept_cycle - xbar_check.ready_cycle));
    peak_interval = interval;

    // A measurement with other options stops here and is not judged
    if (workload_latency != 40 || store_to_read_line || workload_hit_first || workload_hit_back != 20
        || workload_store_back != 12 || workload_begin != 0 || workload_start_delay != 0) begin
      note($sformatf("measurement at %0d cycles of latency%s, hit to line i - %0d %s store to line i - %0d, from miss %0d, started %0d cycles late, not judged against the peak limit",
                     workload_latency, store_to_read_line ? " with stores to the lines just read" : "",
                     workload_hit_back, workload_hit_first ? "before" : "after", workload_store_back,
                     workload_begin, workload_start_delay));
      wait_idle();
      stream_wait_figures();
      return;
    end

    // Planted errors mark rows, and the cycles between their corrections give the walk's pace. The
    // corrections slow the stream, so this runs after the fill measurement and only adds the scrub share.
    note("scrub walk under the same stream, timed by planted single-bit errors in rows the stream does not use");
    workload_limit = 2000;
    fork
      feed_workload();
    join_none
    start_log_watch();
    for (int marker = 2; marker < 32; marker++)
      inject(marker % 8, 64 * marker, 64'h1 << marker);
    begin
      longint unsigned deadline = cycle + 6000;
      longint unsigned times[$];
      int markers[$];
      int next;
      real scrub_rows;
      while (cycle < deadline && logged_at.num() < 3)
        wait_cycles(16);
      workload_limit = workload_index;
      stop_log_watch();
      for (int marker = 2; marker < 32; marker++)
        if (logged_at.exists(log_key(0, marker % 8, 64 * marker))) begin
          times.push_back(logged_at[log_key(0, marker % 8, 64 * marker)]);
          markers.push_back(marker);
        end

      // Take the longest run of markers met one after the other in walk order
      start = 0;
      finish = 0;
      scrub_rows = 0.0;
      foreach (markers[first]) begin
        int last = first;
        forever begin
          next = -1;
          foreach (markers[other])
            if (times[other] > times[last] && (next < 0 || times[other] < times[next]))
              next = other;
          if (next < 0 || markers[next] <= markers[last])
            break;
          last = next;
        end
        if (times[last] - times[first] > finish - start) begin
          start = times[first];
          finish = times[last];
          scrub_rows = 64.0 * real'(markers[last] - markers[first]);
        end
      end
      if (finish == start) begin
        fail("fewer than two planted rows were met in walk order, so the scrub share cannot be inferred");
      end else begin
        real scrub_share = scrub_rows / real'(finish - start);
        note($sformatf("scrub walk read %0.0f rows in %0d cycles, so ports keep %0.1f%% and scrub reads %0.1f%% of the data macro cycles busy",
                       scrub_rows, finish - start, 100.0 * port_share, 100.0 * scrub_share));
        $display("FIGURE macro_busy_pct %0.1f", 100.0 * (port_share + scrub_share));
      end
    end
    wait_idle();

    note("second measurement at 60 cycles of latency");
    memory.latency = 60;
    first_fill = memory.fills_done;
    workload_limit = workload_index + 120;
    fork
      feed_workload();
    join_none
    while (memory.fills_done < first_fill + 110)
      wait_cycles(8);
    fill_interval(first_fill + 20, first_fill + 109, interval, start, finish);
    count_traffic(start, finish, fills, hits, stores, victims);
    $display("FIGURE fill_interval_cycles_latency_60 %0.3f", interval);
    wait_idle();
    stream_wait_figures();

    // Judge the peak last, so that every figure is printed
    if (peak_interval > 8.0)
      fail($sformatf("fill interval %0.3f cycles at 40 cycles of latency, limit 8.0", peak_interval));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Everything above, mixed at moderate rates
  task automatic run_random();
    line_addr_t lines[$];
    int sets = 10;

    start_run();
    memory.latency = random.range(10, 40);
    memory.latency_spread = random.range(0, 40);
    memory.reorder = 1;
    memory.gap_percent = 10;
    memory.beat_gap_percent = 10;
    memory.ar_ready_percent = random.range(60, 100);
    memory.aw_ready_percent = random.range(60, 100);
    memory.w_ready_percent = random.range(60, 100);
    memory.write_latency_spread = 30;
    cores.inv_ready_percent = random.range(50, 100);
    csr_write(CSR_SCRUB_INTERVAL, 32'(random.range(0, 40)));
    spread_lines(lines, random.range(0, 200), sets, 6);

    for (int round = 0; round < 8; round++) begin
      note($sformatf("random round %0d", round));
      push_random(lines, 180, random.range(30, 60), 25, random.range(0, 30));
      if (random.chance(40))
        cores.inv_stall_until = cycle + random.range(40, 180);
      case (round)
        2: begin
          wait_cycles(random.range(20, 200));
          inject(int'(random.below(8)), int'(random.below(2048)), 64'h1 << random.below(39));
        end
        4: begin
          wait_cycles(random.range(20, 200));
          inject(MACRO_TAG + int'(random.below(4)), int'(random.below(256)), 64'h1 << random.below(34));
          inject(MACRO_SHARER, int'(random.below(256)), 64'h1 << random.below(64));
        end
        3: begin
          wait_cycles(random.range(20, 300));
          note("rst_n in mid-traffic");
          assert_core_reset(0.1 + 0.8 * real'(random.below(1000)) / 1000.0);
          wait_cycles(random.range(5, 12));
          release_core_reset(0.1 + 0.8 * real'(random.below(1000)) / 1000.0);
          wait_ready(4000);
        end
        5: begin
          wait_cycles(random.range(20, 200));
          flush_with_traffic();
        end
        6: begin
          wait_cycles(random.range(20, 200));
          note("cfg_rst_n in mid-traffic");
          @(posedge cfg_clk);
          #(period_ns * (0.1 + 1.8 * real'(random.below(1000)) / 1000.0));
          cfg_rst_n = 1'b0;
          wait_cycles(random.range(8, 30));
          cfg_rst_n = 1'b1;
          wait_cycles(8);
          csr_expect(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET, '1, "SCRUB_INTERVAL after cfg_rst_n");
        end
        default: ;
      endcase
      wait_idle();
    end

    note("read back every line");
    foreach (lines[index])
      void'(read(int'(random.below(8)), {lines[index], 2'(random.below(4))}));
    wait_idle();
    flush_check();
  endtask

  // Dirty victims leave back to back while the memory holds awready low in windows and keeps wready high, so
  // write data runs ahead of its address. Every burst must land at its own line, which the model checks at the
  // write and again when the lines are read back.
  task automatic send_held_writebacks();
    line_addr_t dirty[$];

    memory.aw_hold_windows = 1;

    for (int round = 0; round < 3; round++) begin
      note($sformatf("writeback round %0d: 64 dirty lines in sets 0 to 15, then 64 misses that evict them", round));

      // Dirty four lines in each of 16 sets
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 16; set++) begin
          logic [37:0] address = chunk_at(new_tag(), set, way);
          dirty.push_back(line_of(address));
          void'(store((4 * set + way) % 8, address, 16'hFFFF, random.wide()));
        end
      wait_idle();

      // Evict them with misses to other lines of the same sets
      for (int way = 0; way < 4; way++)
        for (int set = 0; set < 16; set++)
          void'(read((set + way) % 8, chunk_at(new_tag(), set)));
      wait_idle();
      note($sformatf("%0d writebacks so far", memory.writes_done));
    end

    note("read back every line that was dirty");
    foreach (dirty[index])
      void'(read(index % 8, {dirty[index], 2'(index % 4)}));
    wait_idle();
    foreach (dirty[index])
      if (writebacks(dirty[index]) != 1)
        fail($sformatf("line %s written back %0d times, expected once", hex_line(dirty[index]),
                       writebacks(dirty[index])));
    memory.aw_hold_windows = 0;
  endtask

  task automatic run_writeback_address();
    start_run();
    send_held_writebacks();
    flush_check();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Requests whose req_addr[3:2] differ from slice_id, a store and a read of one line back to back, then traffic
  int line_invalidations = 0;

  always @(posedge clk)
    if (rst_n && inv_valid && inv_ready && !inv_all) begin
      line_invalidations++;
      if (inv_addr[1:0] != slice_id)
        fail($sformatf("invalidation of line %s carries bits 7:6 %0d, expected slice_id %0d", hex_line(inv_addr),
                       inv_addr[1:0], slice_id));
    end

  task automatic request_line_bits();
    line_addr_t lines[$];
    int invalidations_before = line_invalidations;

    model.slice = int'(slice_id);

    // Store from core 0 and read from core 6 in the next cycle, one of them with other bits 7:6
    note("store and read of one line in consecutive cycles, with req_addr[3:2] other than slice_id");
    for (int round = 0; round < 12; round++) begin
      logic [37:0] address = chunk_at(new_tag(), 'h20 + round, round % 4);
      logic [37:0] moved = {address[37:4], slice_id ^ 2'(1 + round % 3), address[1:0]};
      load(6, address);
      load(3, moved);
      cores.hold = 1;
      if (round % 2 == 0) begin
        void'(store(0, address, 16'hFFFF, random.wide()));
        void'(read(6, moved));
      end else begin
        void'(store(0, moved, 16'hFFFF, random.wide()));
        void'(read(6, address));
      end
      cores.hold = 0;
      wait_idle();
    end

    // Mix reads, stores and misses with random bits 7:6 over six lines in each of four sets
    note("random traffic with random req_addr[3:2]");
    spread_lines(lines, 'h60, 4, 6);
    for (int index = 0; index < 600; index++) begin
      line_addr_t line = lines[random.below(32'(lines.size()))];
      logic [37:0] address = {line[35:2], 2'(random.below(4)), 2'(random.below(4))};
      int core = int'(random.below(8));
      if (random.chance(40))
        void'(store(core, address, random.chance(50) ? 16'hFFFF : 16'h00F0, random.wide()));
      else
        void'(read(core, address));
    end
    wait_idle();

    note($sformatf("%0d invalidations of lines crossed", line_invalidations - invalidations_before));
    if (line_invalidations == invalidations_before)
      fail("no invalidation of a line crossed, so inv_addr was never checked");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Reads of one resident line from all eight cores, offered in every cycle
  task automatic line_stream();
    logic [37:0] address = chunk_at(new_tag(), 'h50, 0);
    int tags[$];
    longint unsigned first_beat = '1;
    longint unsigned last_beat = 0;
    int reads_before;
    real per_line;

    load(0, address);

    note("300 reads of one resident line from all eight cores");
    reads_before = memory.reads_accepted;
    cores.hold = 1;
    for (int index = 0; index < 300; index++)
      tags.push_back(read(index % 8, {address[37:2], 2'(index % 4)}));
    cores.hold = 0;
    wait_idle();

    // Time the first beats
    foreach (tags[index]) begin
      if (model.first_beat_cycle[tags[index]] < first_beat)
        first_beat = model.first_beat_cycle[tags[index]];
      if (model.first_beat_cycle[tags[index]] > last_beat)
        last_beat = model.first_beat_cycle[tags[index]];
    end
    per_line = real'(last_beat - first_beat) / real'(tags.size() - 1);
    $display("FIGURE line_stream_cycles_per_line %0.3f", per_line);
    note($sformatf("%0d reads, first beats from cycle %0d to cycle %0d", tags.size(), first_beat, last_beat));
    if (memory.reads_accepted != reads_before)
      fail("a read of the one-line stream went to memory");
    if (per_line > 2.0)
      fail($sformatf("reads of one line took %0.3f cycles per line, limit 2.0", per_line));
  endtask


  // A miss offered amid requests in every cycle, scrubber off. Sixteen resident lines, one in each of sets 0, 16,
  // ... 240, are read at random from random cores in every cycle (and, in the third form, every third request is a
  // store to the low half of a line, which books only macros 0 to 3); the miss goes to a set of its own, whose four
  // ways hold lines read before (clean victim) or stored to before (dirty victim). The miss must be answered within
  // the memory latency plus MISS_AMID_HITS_EXTRA cycles while the requests go on.
  localparam int MISS_AMID_HITS_EXTRA = 110;

  task automatic miss_amid_hits(bit dirty, bit stores);
    int set = stores ? 'hAA : dirty ? 'hA9 : 'hA8;
    string form = stores ? "stores" : dirty ? "dirty" : "clean";
    logic [37:0] resident[16];
    logic [37:0] victims[4];
    logic [37:0] target = chunk_at(new_tag(), set, 1);
    int saved_latency = memory.latency;
    int miss_tag;
    int last_tag;
    int writebacks_before;
    longint unsigned waited;

    memory.latency = 40;
    for (int index = 0; index < 16; index++) begin
      resident[index] = chunk_at(new_tag(), 16 * index, 0);
      void'(read(index % 8, resident[index]));
    end
    for (int way = 0; way < 4; way++) begin
      victims[way] = chunk_at(new_tag(), set, 0);
      void'(read(way, victims[way]));
    end
    wait_idle();
    if (dirty) begin
      for (int way = 0; way < 4; way++)
        void'(store(way, victims[way], 16'hFFFF, random.wide()));
      wait_idle();
    end
    writebacks_before = memory.writes_done;

    note($sformatf("a miss to set 0x%02x (%s victim) amid %s of 16 resident lines in every cycle", set,
                   dirty ? "dirty" : "clean", stores ? "reads and stores" : "reads"));
    cores.hold = 1;
    for (int index = 0; index < 1601; index++) begin
      logic [37:0] address = {resident[random.below(16)][37:2], 2'(random.below(4))};
      if (index == 100)
        miss_tag = read(int'(random.below(8)), target);
      else if (stores && index % 3 == 2)
        last_tag = store(int'(random.below(8)), {address[37:1], 1'b0}, 16'hFFFF, random.wide());
      else
        last_tag = read(int'(random.below(8)), address);
    end
    cores.hold = 0;
    wait_idle();

    waited = model.done_cycle[miss_tag] - model.accept_cycle[miss_tag];
    $display("FIGURE miss_amid_hits_%s_cycles %0d", form, waited);
    note($sformatf("miss taken at cycle %0d, answered at cycle %0d; last request of the stream answered at cycle %0d",
                   model.accept_cycle[miss_tag], model.done_cycle[miss_tag], model.done_cycle[last_tag]));
    if (model.done_cycle[miss_tag] > model.done_cycle[last_tag])
      fail("the miss was answered only after the requests around it stopped");
    if (waited > longint'(memory.latency + MISS_AMID_HITS_EXTRA))
      fail($sformatf("the miss took %0d cycles amid hits, limit %0d (memory latency %0d plus %0d)", waited,
                     memory.latency + MISS_AMID_HITS_EXTRA, memory.latency, MISS_AMID_HITS_EXTRA));
    if (dirty && memory.writes_done == writebacks_before)
      fail("the dirty victim was not written back");
    memory.latency = saved_latency;
  endtask

  // A miss amid reads in every cycle, sent right behind a miss to another set and six reads of that miss's line,
  // scrubber off. The six reads wait for the first fill and go again only when a tracker frees, so the second
  // miss is held by no more than the one other miss outstanding and must meet the same bound. At 100 cycles of
  // memory latency, a second miss held back until the first fill had completed would take about twice that.
  task automatic miss_behind_waiting_reads();
    logic [37:0] resident[16];
    logic [37:0] first = chunk_at(new_tag(), 'hAC, 1);
    logic [37:0] second = chunk_at(new_tag(), 'hAD, 1);
    int saved_latency = memory.latency;
    int first_tag;
    int second_tag;
    int waiting_tags[$];
    int last_tag;
    longint unsigned waited;

    // Load the resident lines and both miss sets
    memory.latency = 100;
    for (int index = 0; index < 16; index++) begin
      resident[index] = chunk_at(new_tag(), 16 * index, 0);
      void'(read(index % 8, resident[index]));
    end
    for (int way = 0; way < 4; way++) begin
      void'(read(way, chunk_at(new_tag(), 'hAC, 0)));
      void'(read(way + 4, chunk_at(new_tag(), 'hAD, 0)));
    end
    wait_idle();

    note("a miss amid reads of 16 resident lines in every cycle, behind six reads waiting for another miss's fill");
    cores.hold = 1;
    for (int index = 0; index < 1601; index++) begin
      logic [37:0] address = {resident[random.below(16)][37:2], 2'(random.below(4))};
      if (index == 100)
        first_tag = read(0, first);
      else if (index > 100 && index < 107)
        waiting_tags.push_back(read(index < 104 ? index - 100 : index - 99, {first[37:2], 2'(index % 4)}));
      else if (index == 107)
        second_tag = read(4, second);
      else
        last_tag = read(int'(random.below(8)), address);
    end
    cores.hold = 0;
    wait_idle();

    // Judge the second miss against the bound
    waited = model.done_cycle[second_tag] - model.accept_cycle[second_tag];
    note($sformatf("first miss answered after %0d cycles, its waiting reads after %0d to %0d, second miss after %0d",
                   model.done_cycle[first_tag] - model.accept_cycle[first_tag],
                   model.done_cycle[waiting_tags[0]] - model.accept_cycle[waiting_tags[0]],
                   model.done_cycle[waiting_tags[5]] - model.accept_cycle[waiting_tags[5]], waited));
    if (memory_reads(line_of(first)) != 1)
      fail($sformatf("line of the first miss read %0d times from memory", memory_reads(line_of(first))));
    if (waited > longint'(memory.latency + MISS_AMID_HITS_EXTRA))
      fail($sformatf("the second miss took %0d cycles behind reads waiting for a fill, limit %0d (memory latency %0d plus %0d)",
                     waited, memory.latency + MISS_AMID_HITS_EXTRA, memory.latency, MISS_AMID_HITS_EXTRA));
    memory.latency = saved_latency;
  endtask

  // Several misses offered together amid reads in every cycle, scrubber off
  // The reads are those of miss_amid_hits. Miss k goes to set 0xA1 + k, whose four ways hold clean lines read
  // before, and is a read or a full store. Only the times are reported.
  task automatic misses_amid_hits(int count, bit store_misses, int latency);
    logic [37:0] resident[16];
    logic [37:0] targets[$];
    int miss_tags[$];
    int last_tag;
    longint unsigned longest = 0;
    string kind = store_misses ? "store" : "read";

    memory.latency = latency;

    // Fill the resident lines and the miss sets
    for (int index = 0; index < 16; index++) begin
      resident[index] = chunk_at(new_tag(), 16 * index, 0);
      void'(read(index % 8, resident[index]));
    end
    for (int miss = 0; miss < count; miss++) begin
      for (int way = 0; way < 4; way++)
        void'(read(way, chunk_at(new_tag(), 'hA1 + miss, 0)));
      targets.push_back(chunk_at(new_tag(), 'hA1 + miss, 1));
    end
    wait_idle();

    note($sformatf("%0d %s misses together amid reads of 16 resident lines in every cycle, %0d cycles of latency",
                   count, kind, latency));
    cores.hold = 1;
    for (int index = 0; index < 1601; index++) begin
      logic [37:0] address = {resident[random.below(16)][37:2], 2'(random.below(4))};
      if (index >= 100 && index < 100 + count) begin
        if (store_misses)
          miss_tags.push_back(store(int'(random.below(8)), targets[index - 100], 16'hFFFF, random.wide()));
        else
          miss_tags.push_back(read(int'(random.below(8)), targets[index - 100]));
      end else begin
        last_tag = read(int'(random.below(8)), address);
      end
    end
    cores.hold = 0;
    wait_idle();

    // Report each miss in the order taken
    foreach (miss_tags[miss]) begin
      longint unsigned waited = model.done_cycle[miss_tags[miss]] - model.accept_cycle[miss_tags[miss]];
      string late = "";
      if (model.done_cycle[miss_tags[miss]] > model.done_cycle[last_tag])
        late = ", after the reads around it stopped";
      note($sformatf("%s miss %0d to set 0x%02x taken at cycle %0d, answered at cycle %0d, %0d cycles%s", kind,
                     miss, 'hA1 + miss, model.accept_cycle[miss_tags[miss]], model.done_cycle[miss_tags[miss]],
                     waited, late));
      $display("FIGURE amid_hits_%s_miss_%0d_cycles %0d", kind, miss, waited);
      if (waited > longest)
        longest = waited;
    end
    $display("FIGURE amid_hits_%s_misses_cycles_max %0d", kind, longest);
  endtask

  // A request of a set amid reads of another line of that set offered in every cycle, scrubber off. Line X of the
  // set is read from random cores in every cycle. The target is a read miss of another line (miss), a read hit of
  // another resident line (hit), or a read miss sent just before the stream, whose fill must enter amid it (fill).
  // In the fourth form (stores) the stream is stores to lines of other sets and the target a read hit. The target
  // must be answered within the memory latency plus MISS_AMID_HITS_EXTRA cycles while the stream goes on.
  task automatic request_amid_set_reads(string form);
    int set = form == "miss" ? 'hB1 : form == "hit" ? 'hB2 : form == "fill" ? 'hB3 : 'hB4;
    logic [37:0] line = chunk_at(new_tag(), set, 0);
    logic [37:0] target = chunk_at(new_tag(), set, 2);
    logic [37:0] others[8];
    int saved_latency = memory.latency;
    int target_tag;
    int last_tag;
    longint unsigned waited;

    memory.latency = 40;
    void'(read(0, line));
    if (form == "hit" || form == "stores")
      void'(read(1, target));
    for (int index = 0; index < 8; index++) begin
      others[index] = chunk_at(new_tag(), 'hC0 + index, 0);
      if (form == "stores")
        void'(read(index, others[index]));
    end
    wait_idle();

    if (form == "fill")
      note($sformatf("a read miss in set 0x%02x sent before reads of another line of the set in every cycle", set));
    else if (form == "stores")
      note($sformatf("a read hit in set 0x%02x amid stores to other sets in every cycle", set));
    else
      note($sformatf("a read %s in set 0x%02x amid reads of another line of the set in every cycle", form, set));
    cores.hold = 1;
    if (form == "fill")
      target_tag = read(int'(random.below(8)), target);
    for (int index = 0; index < 1601; index++) begin
      if (index == 100 && form != "fill")
        target_tag = read(int'(random.below(8)), target);
      else if (form == "stores")
        last_tag = store(int'(random.below(8)), {others[random.below(8)][37:2], 2'(2 * random.below(2))}, 16'hFFFF,
                         random.wide());
      else
        last_tag = read(int'(random.below(8)), {line[37:2], 2'(random.below(4))});
    end
    cores.hold = 0;
    wait_idle();

    waited = model.done_cycle[target_tag] - model.accept_cycle[target_tag];
    $display("FIGURE request_amid_set_reads_%s_cycles %0d", form, waited);
    note($sformatf("request taken at cycle %0d, answered at cycle %0d; last request of the stream answered at cycle %0d",
                   model.accept_cycle[target_tag], model.done_cycle[target_tag], model.done_cycle[last_tag]));
    if (model.done_cycle[target_tag] > model.done_cycle[last_tag])
      fail("the request was answered only after the requests around it stopped");
    if (waited > longint'(memory.latency + MISS_AMID_HITS_EXTRA))
      fail($sformatf("the request took %0d cycles, limit %0d (memory latency %0d plus %0d)", waited,
                     memory.latency + MISS_AMID_HITS_EXTRA, memory.latency, MISS_AMID_HITS_EXTRA));
    memory.latency = saved_latency;
  endtask

  // ---------------------------------------------------------------------------------------------
  // ERR_CLEAR written at every offset around a read's corrected error
  longint unsigned request_taken_at = 0;
  longint unsigned clear_taken_at = 0;

  always @(posedge clk)
    if (rst_n && req_valid && req_ready)
      request_taken_at = cycle;

  always @(posedge cfg_clk)
    if (cfg_rst_n && s_axil_wvalid && s_axil_wready && s_axil_awaddr == CSR_ERR_CLEAR)
      clear_taken_at = cycle;

  task automatic sweep_err_clear(int set, inout int cleared, inout int kept);
    logic [37:0] address = chunk_at(new_tag(), set, 0);
    logic [10:0] row = data_row(8'(set), 0, 5);
    logic [31:0] logged = log_value(0, 0, 5, row);

    load(0, address);
    inject(5, row, 64'h40);

    // The flipped bit stays in the row with the scrubber off, so every read counts it again
    for (int delay = 0; delay < 16; delay++) begin
      longint unsigned pushed;
      longint unsigned offset;
      logic [31:0] corrected;
      logic [31:0] log;

      // Alternate the phase of the read against cfg_clk, so that odd and even offsets both occur
      clear_errors();
      wait_cycles(4 + delay % 2);
      pushed = cycle;
      void'(read(1, address));
      while (request_taken_at < pushed)
        @(negedge clk);
      wait_cycles(delay);
      csr_write(CSR_ERR_CLEAR, 32'h1);
      wait_idle();
      wait_cycles(8);
      csr_read(CSR_ERR_CORRECTED, corrected);
      csr_read(CSR_ERR_LOG, log);
      offset = clear_taken_at - request_taken_at;
      note($sformatf("ERR_CLEAR taken %0d cycles after the read: ERR_CORRECTED %0d, ERR_LOG %08h", offset,
                     corrected, log));
      if (corrected == 0 && log == 0)
        cleared++;
      else if (corrected == 1 && log == logged)
        kept++;
      else
        fail($sformatf("ERR_CLEAR %0d cycles after the read left ERR_CORRECTED %0d with ERR_LOG %08h, expected 0 with 0 or 1 with %08h",
                       offset, corrected, log, logged));
    end
  endtask

  task automatic err_clear_race();
    int cleared = 0;
    int kept = 0;

    csr_write(CSR_CTRL, 32'h0);
    for (int pass = 0; pass < 3; pass++) begin
      // Release rst_n a cycle later each time, so the two-cycle slots meet cfg_clk at either phase
      if (pass > 0) begin
        note($sformatf("rst_n for %0d cycles before sweep %0d", 19 + pass, pass));
        assert_core_reset(0.3);
        wait_cycles(19 + pass);
        release_core_reset(0.6);
        wait_ready(4000);
        wait_cycles(2);
      end
      sweep_err_clear('h90 + pass, cleared, kept);
    end

    // Check that the sweeps reached both sides of the error
    if (cleared == 0 || kept == 0)
      fail($sformatf("sweeps cleared the error %0d times and kept it %0d times, expected some of each", cleared, kept));
    csr_write(CSR_CTRL, CTRL_RESET);
  endtask

  // ---------------------------------------------------------------------------------------------
  // A bad write response in the cycle of a bad read burst's last beat
  longint unsigned bad_response_at = 0;
  longint unsigned bad_last_beat_at = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (m_axi_bvalid && m_axi_bready && m_axi_bresp != 2'b00)
        bad_response_at = cycle;
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast && m_axi_rresp != 2'b00)
        bad_last_beat_at = cycle;
    end

  task automatic axi_error_pair();
    int set = 'hB0;
    logic [37:0] rejected = chunk_at(new_tag(), set, 0);
    logic [37:0] failing = chunk_at(new_tag(), set, 1);
    logic [31:0] count_before;

    csr_write(CSR_CTRL, 32'h0);

    // Make the oldest way of the set dirty
    load(0, rejected);
    void'(store(1, rejected, 16'hFFFF, random.wide()));
    wait_idle();
    fill_set(set, 3, 2);
    csr_read(CSR_AXI_ERRORS, count_before);

    note("miss that writes back a dirty line, SLVERR on both, response with the last beat");
    memory.write_error_line[line_of(rejected)] = 1;
    memory.read_error_line[line_of(failing)] = 1;
    memory.response_with_last = 1;
    load(3, failing);
    wait_quiet();
    memory.response_with_last = 0;
    memory.write_error_line.delete(line_of(rejected));
    memory.read_error_line.delete(line_of(failing));
    if (writebacks(line_of(rejected)) != 1)
      fail("dirty line not written back by the miss");
    note($sformatf("bad write response taken at cycle %0d, bad last read beat at cycle %0d", bad_response_at,
                   bad_last_beat_at));
    if (bad_response_at != bad_last_beat_at)
      fail("write response and last read beat not taken in one cycle");
    csr_expect(CSR_AXI_ERRORS, count_before + 2, '1, "AXI_ERRORS after two bad responses in one cycle");
    csr_expect(CSR_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after two bad responses");
    csr_write(CSR_CTRL, CTRL_RESET);
  endtask

  // ---------------------------------------------------------------------------------------------
  // BIST_CTRL written while rst_n alone holds the clk logic in reset
  longint unsigned command_taken_at = 0;

  always @(posedge cfg_clk)
    if (cfg_rst_n && s_axil_wvalid && s_axil_wready && s_axil_awaddr == CSR_BIST_CTRL)
      command_taken_at = cycle;

  task automatic command_in_reset();
    longint unsigned release_cycle;
    logic [31:0] value;

    wait_idle();

    note("rst_n alone for 40 cycles, BIST_CTRL written 15 cycles into it");
    fork
      begin
        assert_core_reset(0.3);
        wait_cycles(40);
        release_core_reset(0.6);
        release_cycle = cycle;
      end
      begin
        wait_cycles(16);
        csr_write(CSR_BIST_CTRL, 32'h1);
      end
    join

    // Check that the command runs once the logic has left reset
    poll_register(CSR_BIST_RESULT, 32'h3_0000, 32'h1_0000, 40000, 500, "BIST written during rst_n");
    note($sformatf("BIST_CTRL write taken at cycle %0d, rst_n released at cycle %0d", command_taken_at,
                   release_cycle));
    if (command_taken_at < release_cycle)
      fail("BIST_CTRL write taken while rst_n held the clk logic in reset");
    csr_read(CSR_BIST_RESULT, value);
    note($sformatf("BIST_RESULT %08h", value));
    if (value[12:0] != 0)
      fail($sformatf("BIST failed macros %013b", value[12:0]));
    wait_ready(4000);
    wait_cycles(2);
    load(0, chunk_at(new_tag(), 'hC0, 0));
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scrub walks over rows with several errors, on an idle slice and under load
  bit scrub_feeding = 0;
  int scrub_target_reads = 0;

  // Keep requests to the lines offered; reads of the target take two in nine of them when one is given
  task automatic feed_scrub_traffic(line_addr_t lines[$], bit with_target, line_addr_t target, int store_percent);
    scrub_target_reads = 0;
    while (scrub_feeding) begin
      while (cores.pending.size() < 24) begin
        int core = int'(random.below(8));
        line_addr_t line = lines[random.below(32'(lines.size()))];
        logic [37:0] address = {line, 2'(random.below(4))};
        if (with_target && random.below(9) < 2) begin
          void'(read(core, {target, 2'(random.below(4))}));
          scrub_target_reads++;
        end else if (random.chance(store_percent)) begin
          void'(store(core, address, random.wide()[15:0] | 16'h0001, random.wide()));
        end else begin
          void'(read(core, address));
        end
      end
      wait_cycles(4);
    end
  endtask

  // Wait until SCRUB_PASSES has grown by the given count
  task automatic wait_walks(int count, int limit, string what);
    logic [31:0] first;
    logic [31:0] value;
    longint unsigned start = cycle;
    csr_read(CSR_SCRUB_PASSES, first);
    do begin
      wait_cycles(16);
      csr_read(CSR_SCRUB_PASSES, value);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("%s: %0d of %0d walks done after %0d cycles", what, value - first, count, limit));
        return;
      end
    end while (value - first < 32'(count));
    note($sformatf("%s: %0d walks in %0d cycles", what, count, cycle - start));
  endtask

  // Stop the scrubber just after a walk has ended, so that every later walk reads the rows above 320 once
  task automatic stop_at_walk_start();
    csr_write(CSR_SCRUB_INTERVAL, 32'd4);
    wait_walks(1, 12000, "walk to its first row");
    csr_write(CSR_CTRL, 32'h0);
    wait_cycles(40);
    clear_errors();
  endtask

  task automatic scrub_retry(string part);
    line_addr_t lines[$];
    logic [37:0] address;
    logic [37:0] second;
    int row;
    int busy_sets[8] = '{10, 30, 60, 90, 130, 160, 220, 240};
    int reads_before;

    request_age_limit = 20000;

    case (part)
      "row": begin
        note("one walk at interval 4 over a row with an error in each of the eight data macros, idle slice");
        address = chunk_at(new_tag(), 120, 0);
        row = data_row(8'd120, 0, 0);
        load(0, address);
        stop_at_walk_start();
        for (int macro = 0; macro < 8; macro++)
          inject(macro, row, 64'h1 << (4 * macro + 1));
        csr_write(CSR_CTRL, CTRL_RESET);
        wait_walks(1, 12000, "walk over eight errors in one row");
        csr_write(CSR_CTRL, 32'h0);
        wait_cycles(40);
        csr_expect(CSR_ERR_CORRECTED, 32'd8, '1, "ERR_CORRECTED after one walk over eight errors in one row");
        csr_expect(CSR_ERR_UNCORRECTED, 32'd0, '1, "ERR_UNCORRECTED after one walk over eight errors in one row");
        load(1, address);
        csr_expect(CSR_ERR_CORRECTED, 32'd8, '1, "ERR_CORRECTED after reading back the row the walk corrected");
      end

      "pair": begin
        note("three walks at interval 4 over errors in words 0 to 2 of both rows of a line in set 100, idle slice");
        address = chunk_at(new_tag(), 100, 0);
        load(0, address);
        stop_at_walk_start();
        for (int half = 0; half < 2; half++)
          for (int macro = 0; macro < 3; macro++)
            inject(macro, data_row(8'd100, 0, 8 * half), 64'h1 << (7 * macro + half));
        csr_write(CSR_CTRL, CTRL_RESET);
        wait_walks(3, 30000, "walks over errors in two neighbouring rows");
        csr_write(CSR_CTRL, 32'h0);
        wait_cycles(40);
        csr_expect(CSR_ERR_CORRECTED, 32'd6, '1, "ERR_CORRECTED after three walks over six errors in two rows");
        load(1, address);
        csr_expect(CSR_ERR_CORRECTED, 32'd6, '1, "ERR_CORRECTED after reading back the rows the walks corrected");
      end

      "hits": begin
        note("three walks at interval 4 while reads of eight other lines are offered in every cycle");
        foreach (busy_sets[index])
          lines.push_back(line_at(new_tag(), busy_sets[index]));
        foreach (lines[index])
          void'(read(index, {lines[index], 2'd0}));
        address = chunk_at(new_tag(), 41, 0);
        second = chunk_at(new_tag(), 201, 2);
        void'(read(0, address));
        void'(read(1, second));
        wait_idle();
        stop_at_walk_start();
        row = data_row(8'd41, 0, 0);
        inject(2, row, 64'h10);
        inject(5, row, 64'h2000);
        inject(6, data_row(8'd201, 0, 8), 64'h4);
        reads_before = model.read_done_count;
        scrub_feeding = 1;
        fork
          feed_scrub_traffic(lines, 0, '0, 0);
        join_none
        csr_write(CSR_CTRL, CTRL_RESET);
        wait_walks(3, 60000, "walks under reads in every cycle");
        csr_write(CSR_CTRL, 32'h0);
        scrub_feeding = 0;
        wait_idle(40000);
        note($sformatf("%0d reads served during the walks", model.read_done_count - reads_before));
        csr_expect(CSR_ERR_CORRECTED, 32'd3, '1, "ERR_CORRECTED after three walks over three errors in two rows");
        void'(read(2, address));
        void'(read(3, second));
        wait_idle();
        csr_expect(CSR_ERR_CORRECTED, 32'd3, '1, "ERR_CORRECTED after reading back the lines the walks corrected");
      end

      "double": begin
        note("four walks at interval 4 over double errors in word 0 of both rows of a line, under 70% load");
        spread_lines(lines, 'h60, 8, 1);
        foreach (lines[index])
          void'(read(index, {lines[index], 2'd0}));
        address = chunk_at(new_tag(), 'h46, 0);
        load(0, address);
        stop_at_walk_start();
        inject(0, data_row(8'h46, 0, 0), 64'h3);
        inject(0, data_row(8'h46, 0, 8), 64'h3);
        model.plant_uncorrectable(line_of(address), 0, 32'h3);
        model.plant_uncorrectable(line_of(address), 8, 32'h3);
        cores.gap_percent = 30;
        scrub_feeding = 1;
        fork
          feed_scrub_traffic(lines, 1, line_of(address), 40);
        join_none
        csr_write(CSR_CTRL, CTRL_RESET);
        wait_walks(4, 60000, "walks under 70% load");
        csr_write(CSR_CTRL, 32'h0);
        scrub_feeding = 0;
        wait_idle(40000);
        cores.gap_percent = 0;
        note($sformatf("%0d reads of the line with two uncorrectable words", scrub_target_reads));
        csr_expect(CSR_ERR_UNCORRECTED, 32'(2 * scrub_target_reads + 8), '1,
                   "ERR_UNCORRECTED after four walks and the reads, two for each");
        csr_expect(CSR_ERR_CORRECTED, 32'd0, '1, "ERR_CORRECTED after four walks over uncorrectable words");

        // Overwrite both marked words, so that the flush writes back the fixed pattern
        void'(store(1, address, 16'hFFFF, random.wide()));
        void'(store(2, {line_of(address), 2'd2}, 16'hFFFF, random.wide()));
        wait_idle();
      end

      default:
        fail($sformatf("unknown scrub retry part %s", part));
    endcase

    request_age_limit = 6000;
    csr_write(CSR_SCRUB_INTERVAL, SCRUB_INTERVAL_RESET);
    csr_write(CSR_CTRL, CTRL_RESET);
  endtask

  // Run the scrub walk parts in a process of their own, which keeps the main
  // process's code, and the compiler's time on it, small
  string scrub_parts[$];
  int scrub_parts_requested = 0;
  int scrub_parts_finished = 0;

  initial
    forever begin
      wait (scrub_parts_requested != scrub_parts_finished);
      foreach (scrub_parts[index])
        scrub_retry(scrub_parts[index]);
      scrub_parts_finished++;
    end

  task automatic scrub_retry_parts(string parts[$]);
    scrub_parts = parts;
    scrub_parts_requested++;
    wait (scrub_parts_finished == scrub_parts_requested);
  endtask

  // ---------------------------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    model = new();
    random = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    cores.random = new(64'(seed) * 64'd7919 + 64'd11);
    memory.random = new(64'(seed) * 64'd104729 + 64'd13);
    if (test == "random")
      slice_id = 2'(seed);
    $display("yasawa_l2_tb: test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    case (test)
      "smoke": begin
        watchdog_cycles = 12000;
        run_smoke();
      end
      "hits": begin
        watchdog_cycles = 80000;
        run_hits();
      end
      "stores": begin
        watchdog_cycles = 30000;
        run_stores();
      end
      "misses": begin
        watchdog_cycles = 40000;
        run_misses();
      end
      "ordering": begin
        watchdog_cycles = 30000;
        run_ordering();
      end
      "errors": begin
        watchdog_cycles = 110000;
        run_errors();
      end
      "scrub": begin
        watchdog_cycles = 160000;
        run_scrub();
      end
      "bist": begin
        watchdog_cycles = 150000;
        run_bist();
      end
      "resets": begin
        watchdog_cycles = 90000;
        run_resets();
      end
      "workload": begin
        watchdog_cycles = 30000;
        run_workload();
      end
      "random": begin
        watchdog_cycles = 40000;
        run_random();
      end
      "writeback_address": begin
        watchdog_cycles = 30000;
        run_writeback_address();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    wait_cycles(20);
    note($sformatf("%0d reads, %0d stores (%0d silent), %0d fills, %0d writebacks, %0d inv_all", model.read_done_count,
                   model.store_done_count, model.silent_count, memory.fills_done, memory.writes_done,
                   model.invalidate_all_count));
    stopping = 1;
    finish_run();
  end

endmodule
