// Behavioural model of fakeram_256x64

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  localparam BITS = 64;
  localparam WORD_DEPTH = 256;
  localparam ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Access one row a cycle
  // A write replaces the whole row and returns the old row on rd_out, as the kit's
  // model does. Nothing is preloaded, so a four-state simulator starts with X in every
  // row until the init walk has run.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
