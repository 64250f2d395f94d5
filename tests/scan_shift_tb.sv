// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD_NS = 5.0;

  // Shift mode, one scan clock on both clock pins
  logic scan_clk = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  yasawa_l2 dut (
    .clk(scan_clk),
    .cfg_clk(scan_clk),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .slice_id(2'd0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_write(1'b0),
    .req_core(3'd0),
    .req_id(4'd0),
    .req_addr(38'd0),
    .req_be(16'd0),
    .req_data(128'd0),
    .inv_ready(1'b0),
    .m_axi_awready(1'b0),
    .m_axi_wready(1'b0),
    .m_axi_bid(3'd0),
    .m_axi_bresp(2'd0),
    .m_axi_bvalid(1'b0),
    .m_axi_arready(1'b0),
    .m_axi_rid(3'd0),
    .m_axi_rdata(256'd0),
    .m_axi_rresp(2'd0),
    .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_rready(1'b0)
  );

  always #(HALF_PERIOD_NS) scan_clk = ~scan_clk;

  // Chain lengths in flops from the flow's record
  logic [31:0] lengths[CHAINS];
  logic [CHAINS-1:0] sent[MAX_CYCLES];
  logic [CHAINS-1:0] seen[MAX_CYCLES];
  logic [31:0] state[CHAINS];
  int longest = 0;
  int cycles;
  int failed = 0;

  function automatic string polarity(input int invert);
    if (invert) return "inverting";
    return "not inverting";
  endfunction

  // Find the delay and inversion under which a chain's output follows its input
  // over at least 64 bits. Icarus takes no output argument in a function, so this
  // returns twice the delay plus one when the chain inverts.
  function automatic int measured_shift(input int chain);
    int found;
    int matched;
    found = -1;
    for (int delay = 1; delay <= cycles - 64 && found < 0; delay++) begin
      for (int invert = 0; invert < 2 && found < 0; invert++) begin
        matched = 1;
        for (int cycle = delay; cycle <= cycles && matched; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle-delay][chain] ^ invert[0])) matched = 0;
        end
        if (matched) found = 2 * delay + invert;
      end
    end
    return found;
  endfunction

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan: no +chains=FILE given");
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) lengths[chain] = 'x;
    $readmemh(table_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((^lengths[chain]) === 1'bx || lengths[chain] == 0) begin
        $display("scan: no length for chain %0d in %s", chain, table_file);
        $display("SCAN FAIL");
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
    end
    cycles = 2 * longest + 16;
    if (cycles >= MAX_CYCLES) begin
      $display("scan: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $display("SCAN FAIL");
      $finish;
    end
    $display("scan: %0d chains of up to %0d flops, shifting %0d cycles at 10 ns", CHAINS, longest, cycles);

    // Seed a different xorshift generator for each chain
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e3779b9 * (chain + 1);

    // Shift, sampling scan_out and driving scan_in after each falling edge
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);
      #1;
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
      if (cycle % 200 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Compare each chain after exactly its length, with its inversion
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inverted;
      int wrong;
      int first_wrong;
      length = lengths[chain];
      inverted = length % 2;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length; cycle <= cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle-length][chain] ^ inverted)) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle;
        end
      end
      if (wrong == 0) begin
        $display("scan: chain %2d PASS, %0d flops, %s, %0d bits checked", chain, length,
                 polarity(inverted), cycles - length + 1);
      end else begin
        int measured;
        measured = measured_shift(chain);
        failed++;
        $display("scan: chain %2d FAIL, %0d of %0d bits wrong from cycle %0d (expected %0d flops, %s)", chain, wrong,
                 cycles - length + 1, first_wrong, length, polarity(inverted));
        if (measured < 0) begin
          $display("scan: chain %2d output follows its input under no delay", chain);
        end else begin
          $display("scan: chain %2d output follows its input after %0d cycles, %s", chain, measured / 2,
                   polarity(measured % 2));
        end
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
