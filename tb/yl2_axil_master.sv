// AXI4-Lite master for the control registers

module yl2_axil_master
  import yl2_tb_pkg::*;
(
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  output logic [11:0] s_axil_awaddr,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  output logic [11:0] s_axil_araddr,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready
);

  // Handshakes seen at cfg_clk edges since the last drive point
  bit aw_done = 0;
  bit w_done = 0;
  bit ar_done = 0;
  bit b_done = 0;
  bit r_done = 0;
  logic [1:0] b_response = '0;
  logic [1:0] r_response = '0;
  logic [31:0] r_value = '0;
  int timeout_cycles = 400;

  initial begin
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n) begin
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1'b1;
      if (s_axil_arvalid && s_axil_arready)
        ar_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        b_done = 1'b1;
        b_response = s_axil_bresp;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        r_done = 1'b1;
        r_response = s_axil_rresp;
        r_value = s_axil_rdata;
      end
    end
  end

  // Drive in the clk low phase just after a cfg_clk rising edge
  task automatic drive_point();
    do
      @(negedge clk);
    while (cfg_clk !== 1'b1);
  endtask

  task automatic release_all();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // Write one register, noting a transfer that cfg_rst_n cut short
  task automatic write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobes,
                       output bit dropped);
    int waited = 0;
    dropped = 0;
    drive_point();
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = strobes;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    forever begin
      drive_point();
      if (!cfg_rst_n) begin
        dropped = 1;
        release_all();
        return;
      end
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (b_done)
        break;
      if (++waited > timeout_cycles) begin
        fail($sformatf("AXI4-Lite write to %03h got no response", address));
        release_all();
        return;
      end
    end
    release_all();
    if (b_response != 2'b00)
      fail($sformatf("AXI4-Lite write to %03h answered %0d, expected OKAY", address, b_response));
  endtask

  // Read one register
  task automatic read(input logic [11:0] address, output logic [31:0] value, output bit dropped);
    int waited = 0;
    dropped = 0;
    value = '0;
    drive_point();
    ar_done = 0;
    r_done = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      drive_point();
      if (!cfg_rst_n) begin
        dropped = 1;
        release_all();
        return;
      end
      if (ar_done)
        s_axil_arvalid = 1'b0;
      if (r_done)
        break;
      if (++waited > timeout_cycles) begin
        fail($sformatf("AXI4-Lite read of %03h got no response", address));
        release_all();
        return;
      end
    end
    release_all();
    value = r_value;
    if (r_response != 2'b00)
      fail($sformatf("AXI4-Lite read of %03h answered %0d, expected OKAY", address, r_response));
  endtask

  // Offer a read while cfg_rst_n is still low, so that it is taken in the first cycle the port allows
  task automatic read_at_release(input logic [11:0] address, output logic [31:0] value,
                                 output int cycles_after_release);
    int waited = 0;
    value = '0;
    cycles_after_release = 0;
    while (!cfg_rst_n)
      drive_point();
    ar_done = 0;
    r_done = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    forever begin
      drive_point();
      cycles_after_release++;
      if (ar_done)
        s_axil_arvalid = 1'b0;
      if (r_done)
        break;
      if (++waited > timeout_cycles) begin
        fail($sformatf("AXI4-Lite read of %03h after cfg_rst_n got no response", address));
        break;
      end
    end
    release_all();
    value = r_value;
  endtask

endmodule
