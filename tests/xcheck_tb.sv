// Unknown outputs after reset

`timescale 1ns / 1ps

module xcheck_tb;
  import yl2_pkg::*;

  // Clocks and resets
  localparam real CLK_HALF_NS = 0.536;
  localparam int RESET_CYCLES = 16;
  localparam int MAX_CYCLES = 5000;
  localparam int CYCLES_AFTER_READY = 500;

  // The pin passes two synchronizer stages and the rst flop, and the logic's own
  // flops take the reset on the next edge, so outputs must be known from the
  // fourth rising edge of their clock after the pin falls. The pins are held low
  // far longer than that, so no unknown is allowed in any cycle after release.
  localparam int EDGES_TO_RESET = 4;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs held idle
  logic [SLICE_BITS-1:0] slice_id = 2'd1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic req_valid = 1'b0;
  logic req_write = 1'b0;
  logic [CORE_BITS-1:0] req_core = '0;
  logic [ID_BITS-1:0] req_id = '0;
  logic [ADDR_BITS-1:0] req_addr = '0;
  logic [BE_BITS-1:0] req_be = '0;
  logic [CHUNK_BITS-1:0] req_data = '0;
  logic inv_ready = 1'b1;
  logic m_axi_awready = 1'b1;
  logic m_axi_wready = 1'b1;
  logic [AXI_ID_BITS-1:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_arready = 1'b1;
  logic [AXI_ID_BITS-1:0] m_axi_rid = '0;
  logic [BEAT_BITS-1:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b1;

  // Outputs
  logic [23:0] scan_out;
  logic irq;
  logic req_ready;
  logic rsp_valid;
  logic rsp_ack;
  logic [CORE_BITS-1:0] rsp_core;
  logic [ID_BITS-1:0] rsp_id;
  logic rsp_beat;
  logic rsp_error;
  logic [BEAT_BITS-1:0] rsp_data;
  logic inv_valid;
  logic inv_all;
  logic [LINE_BITS-1:0] inv_addr;
  logic [CORES-1:0] inv_cores;
  logic [AXI_ID_BITS-1:0] m_axi_awid;
  logic [AXI_ADDR_BITS-1:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic [BEAT_BITS-1:0] m_axi_wdata;
  logic [BEAT_BITS/8-1:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_bready;
  logic [AXI_ID_BITS-1:0] m_axi_arid;
  logic [AXI_ADDR_BITS-1:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;

  yasawa_l2 dut (.*);

  // Drive clk, and cfg_clk at half its rate with rising edges aligned.
  // Both toggle in one blocking step, so neither domain sees the other's update.
  always #(CLK_HALF_NS) begin
    clk = ~clk;
    if (clk) cfg_clk = ~cfg_clk;
  end

  // Count edges since the reset pins fell
  int clk_edges = 0;
  int cfg_edges = 0;
  int cycle_after_release = -1;

  always @(posedge clk) clk_edges <= clk_edges + 1;

  always @(posedge cfg_clk) cfg_edges <= cfg_edges + 1;

  // Count faults by output, and show the first of each
  int faults = 0;
  int checks = 0;
  string fault_names[$];
  int fault_counts[$];

  task automatic report(input string name, input string domain);
    int index;
    faults++;
    for (index = 0; index < fault_names.size(); index++) begin
      if (fault_names[index] == name) break;
    end
    if (index == fault_names.size()) begin
      fault_names.push_back(name);
      fault_counts.push_back(0);
      if (cycle_after_release < 0) begin
        $display("FAULT %s unknown at %0.3f ns (%s edge %0d, in reset)", name, $realtime, domain,
                 domain == "clk" ? clk_edges : cfg_edges);
      end else begin
        $display("FAULT %s unknown at %0.3f ns (%s edge %0d, cycle %0d after release)", name, $realtime, domain,
                 domain == "clk" ? clk_edges : cfg_edges, cycle_after_release);
      end
    end
    fault_counts[index]++;
  endtask

  `define CONTROL(signal, domain) \
    if ((^(signal)) === 1'bx) report(`"signal`", domain);

  `define DATA(signal, valid, domain) \
    if ((valid) === 1'b1 && (^(signal)) === 1'bx) report(`"signal while valid`", domain);

  // Sample in the middle of each clk cycle, away from both edges
  always @(negedge clk) begin
    if (clk_edges >= EDGES_TO_RESET) begin
      checks++;
      `CONTROL(req_ready, "clk")
      `CONTROL(rsp_valid, "clk")
      `CONTROL(rsp_ack, "clk")
      `CONTROL(rsp_beat, "clk")
      `CONTROL(rsp_error, "clk")
      `CONTROL(inv_valid, "clk")
      `CONTROL(inv_all, "clk")
      `CONTROL(m_axi_awvalid, "clk")
      `CONTROL(m_axi_wvalid, "clk")
      `CONTROL(m_axi_wlast, "clk")
      `CONTROL(m_axi_bready, "clk")
      `CONTROL(m_axi_arvalid, "clk")
      `CONTROL(m_axi_rready, "clk")
      `DATA(rsp_core, rsp_valid, "clk")
      `DATA(rsp_id, rsp_valid, "clk")
      `DATA(rsp_data, rsp_valid & ~rsp_ack, "clk")
      `DATA(inv_addr, inv_valid, "clk")
      `DATA(inv_cores, inv_valid, "clk")
      `DATA(m_axi_awid, m_axi_awvalid, "clk")
      `DATA(m_axi_awaddr, m_axi_awvalid, "clk")
      `DATA(m_axi_awlen, m_axi_awvalid, "clk")
      `DATA(m_axi_awsize, m_axi_awvalid, "clk")
      `DATA(m_axi_awburst, m_axi_awvalid, "clk")
      `DATA(m_axi_wdata, m_axi_wvalid, "clk")
      `DATA(m_axi_wstrb, m_axi_wvalid, "clk")
      `DATA(m_axi_arid, m_axi_arvalid, "clk")
      `DATA(m_axi_araddr, m_axi_arvalid, "clk")
      `DATA(m_axi_arlen, m_axi_arvalid, "clk")
      `DATA(m_axi_arsize, m_axi_arvalid, "clk")
      `DATA(m_axi_arburst, m_axi_arvalid, "clk")
    end
    if (cfg_edges >= EDGES_TO_RESET) begin
      `CONTROL(irq, "cfg_clk")
      `CONTROL(s_axil_awready, "cfg_clk")
      `CONTROL(s_axil_wready, "cfg_clk")
      `CONTROL(s_axil_bvalid, "cfg_clk")
      `CONTROL(s_axil_arready, "cfg_clk")
      `CONTROL(s_axil_rvalid, "cfg_clk")
      `DATA(s_axil_bresp, s_axil_bvalid, "cfg_clk")
      `DATA(s_axil_rdata, s_axil_rvalid, "cfg_clk")
      `DATA(s_axil_rresp, s_axil_rvalid, "cfg_clk")
    end
  end

  // Reset, release, then run through the init walk
  int ready_cycle = -1;

  initial begin
    $display("xcheck: resets held low for %0d clk cycles, outputs checked from edge %0d of each clock", RESET_CYCLES,
             EDGES_TO_RESET);
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    cycle_after_release = 0;
    $display("xcheck: resets released at %0.3f ns", $realtime);

    while (cycle_after_release < MAX_CYCLES) begin
      @(posedge clk);
      cycle_after_release++;
      if (cycle_after_release % 500 == 0) begin
        $display("xcheck: cycle %0d after release, %0d faults", cycle_after_release, faults);
      end
      if (ready_cycle < 0 && req_ready === 1'b1) begin
        ready_cycle = cycle_after_release;
        $display("xcheck: req_ready rose %0d cycles after release", ready_cycle);
      end
      if (ready_cycle >= 0 && cycle_after_release >= ready_cycle + CYCLES_AFTER_READY) break;
    end

    @(negedge clk);
    #0.1;
    $display("xcheck: %0d clk cycles checked, %0d faults", checks, faults);
    for (int index = 0; index < fault_names.size(); index++) begin
      $display("xcheck: %s unknown in %0d cycles", fault_names[index], fault_counts[index]);
    end
    if (ready_cycle < 0) begin
      $display("xcheck: req_ready never rose within %0d cycles", MAX_CYCLES);
      $display("XCHECK FAIL");
    end else if (faults > 0) begin
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
