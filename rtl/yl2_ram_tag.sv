// Tag macro wrapper

module yl2_ram_tag (
  input logic clk,
  input logic scan_en,
  input logic test_select,
  input logic test_ce,
  input logic test_we,
  input logic [7:0] test_addr,
  input logic [33:0] test_wdata,
  input logic func_ce,
  input logic func_we,
  input logic [7:0] func_addr,
  input logic [33:0] func_wdata,
  output logic [33:0] rdata
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [33:0] macro_wdata;

  // Select the test or functional port
  assign macro_we = test_select ? test_we : func_we;
  assign macro_addr = test_select ? test_addr : func_addr;
  assign macro_wdata = test_select ? test_wdata : func_wdata;

  // Keep the macro idle while scan shifts
  assign macro_ce = !scan_en && (test_select ? test_ce : func_ce);

  fakeram7_256x34 u_macro (
    .rd_out(rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(clk),
    .ce_in(macro_ce)
  );

  // Flag a functional access during a test walk
  always @(posedge clk) begin
    assert (scan_en || !(func_ce && test_select));
  end

endmodule
