// AXI4-Lite control port checker

module yl2_axil_checker
  import yl2_tb_pkg::*;
(
  input logic        cfg_clk,
  input logic        cfg_rst_n,
  input logic        active,

  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [1:0]  s_axil_bresp,
  input logic        s_axil_bvalid,
  input logic        s_axil_bready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic [1:0]  s_axil_rresp,
  input logic        s_axil_rvalid,
  input logic        s_axil_rready,
  input logic        irq
);

  int edges_in_reset = 0;
  int edges_after_release = 1000;

  // Transfers taken and not answered
  int addresses_taken = 0;
  int data_taken = 0;
  int writes_answered = 0;
  int reads_taken = 0;
  int reads_answered = 0;

  // Previous cycle
  bit held_aw = 0;
  logic [11:0] last_aw = '0;
  bit held_w = 0;
  logic [35:0] last_w = '0;
  bit held_ar = 0;
  logic [11:0] last_ar = '0;
  bit held_b = 0;
  logic [1:0] last_b = '0;
  bit held_r = 0;
  logic [33:0] last_r = '0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      edges_in_reset++;
      edges_after_release = 0;
      addresses_taken = 0;
      data_taken = 0;
      writes_answered = 0;
      reads_taken = 0;
      reads_answered = 0;
    end else if (edges_after_release < 1000) begin
      edges_after_release++;
    end

    if (active) begin
      if ((!cfg_rst_n && edges_in_reset >= RESET_QUIET_EDGE) || (cfg_rst_n && edges_after_release <= 3))
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
          fail($sformatf("AXI4-Lite port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));

      if (cfg_rst_n) begin
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq}))
          fail("unknown value on an AXI4-Lite ready or valid, or on irq");

        // Stable until taken
        if (held_aw && (!s_axil_awvalid || s_axil_awaddr != last_aw))
          fail("AXI4-Lite AW withdrawn or changed before awready");
        if (held_w && (!s_axil_wvalid || {s_axil_wdata, s_axil_wstrb} != last_w))
          fail("AXI4-Lite W withdrawn or changed before wready");
        if (held_ar && (!s_axil_arvalid || s_axil_araddr != last_ar))
          fail("AXI4-Lite AR withdrawn or changed before arready");
        if (held_b && (!s_axil_bvalid || s_axil_bresp != last_b))
          fail("AXI4-Lite B withdrawn or changed before bready");
        if (held_r && (!s_axil_rvalid || {s_axil_rdata, s_axil_rresp} != last_r))
          fail("AXI4-Lite R withdrawn or changed before rready");

        // One response for each transfer, always OKAY
        if (s_axil_awvalid && s_axil_awready)
          addresses_taken++;
        if (s_axil_wvalid && s_axil_wready)
          data_taken++;
        if (s_axil_arvalid && s_axil_arready)
          reads_taken++;
        if (s_axil_bvalid && s_axil_bready) begin
          writes_answered++;
          if (writes_answered > addresses_taken || writes_answered > data_taken)
            fail("AXI4-Lite write response without a write taken");
          if (s_axil_bresp != 2'b00)
            fail($sformatf("AXI4-Lite write response %0d, expected OKAY", s_axil_bresp));
        end
        if (s_axil_rvalid && s_axil_rready) begin
          reads_answered++;
          if (reads_answered > reads_taken)
            fail("AXI4-Lite read data without a read taken");
          if (s_axil_rresp != 2'b00)
            fail($sformatf("AXI4-Lite read response %0d, expected OKAY", s_axil_rresp));
        end
      end
    end

    held_aw = cfg_rst_n && s_axil_awvalid && !s_axil_awready;
    last_aw = s_axil_awaddr;
    held_w = cfg_rst_n && s_axil_wvalid && !s_axil_wready;
    last_w = {s_axil_wdata, s_axil_wstrb};
    held_ar = cfg_rst_n && s_axil_arvalid && !s_axil_arready;
    last_ar = s_axil_araddr;
    held_b = cfg_rst_n && active && s_axil_bvalid && !s_axil_bready;
    last_b = s_axil_bresp;
    held_r = cfg_rst_n && active && s_axil_rvalid && !s_axil_rready;
    last_r = {s_axil_rdata, s_axil_rresp};
    if (cfg_rst_n)
      edges_in_reset = 0;
  end

endmodule
