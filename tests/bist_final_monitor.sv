// BIST monitors for the final netlist

// Follow March C- at the pins of one macro
module bist_macro_monitor #(
  parameter int BITS = 39,
  parameter int DEPTH = 2048,
  parameter int ADDR_WIDTH = 11
) (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [ADDR_WIDTH-1:0] addr_in,
  input logic [BITS-1:0] wd_in,
  input logic [BITS-1:0] rd_out
);

  localparam int STEPS = 10 * DEPTH;

  longint unsigned cycle = 0;
  longint unsigned walk_start = 0;
  longint unsigned walk_cycles = 0;
  int step = 0;
  int walks = 0;
  int reads = 0;
  int bad_reads = 0;
  int walk_reads = 0;
  int walk_bad_reads = 0;
  bit check = 0;
  bit check_value = 0;

  // Give the operation of one step of the walk
  // The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0.
  function automatic void march_step(input int number, output bit write, output bit value, output int address);
    int offset;
    int element;
    int pair;
    if (number < DEPTH) begin
      write = 1'b1;
      value = 1'b0;
      address = number;
    end else if (number < 9 * DEPTH) begin
      offset = number - DEPTH;
      element = offset / (2 * DEPTH);
      pair = offset % (2 * DEPTH);
      address = element < 2 ? pair / 2 : DEPTH - 1 - pair / 2;
      write = pair % 2 == 1;
      value = write ? element % 2 == 0 : element % 2 == 1;
    end else begin
      write = 1'b0;
      value = 1'b0;
      address = number - 9 * DEPTH;
    end
  endfunction

  // Tell whether this access is step number of the walk
  function automatic bit is_step(input int number);
    bit write;
    bit value;
    int address;
    march_step(number, write, value, address);
    if (we_in !== write || addr_in !== ADDR_WIDTH'(address))
      return 1'b0;
    return !write || wd_in === {BITS{value}};
  endfunction

  // Step the walk at each clock, with blocking updates so that a walk is counted before the next one starts
  always @(posedge clk) begin
    bit write;
    bit value;
    int address;
    cycle++;

    // Compare the read data of the last cycle
    if (check) begin
      walk_reads++;
      if (rd_out !== {BITS{check_value}})
        walk_bad_reads++;
    end
    check = 1'b0;

    // Count a finished walk
    if (step == STEPS) begin
      walks++;
      walk_cycles = cycle - walk_start;
      reads += walk_reads;
      bad_reads += walk_bad_reads;
      step = 0;
    end

    // Advance on the next step, restart on a first step, else drop the walk
    if (ce_in === 1'b1) begin
      if (step > 0 && is_step(step)) begin
        march_step(step, write, value, address);
        check = !write;
        check_value = value;
        step++;
      end else if (is_step(0)) begin
        walk_start = cycle;
        walk_reads = 0;
        walk_bad_reads = 0;
        step = 1;
      end else begin
        step = 0;
      end
    end
  end

  final
    $display("BIST macro %m depth %0d width %0d walks %0d cycles %0d reads %0d mismatches %0d",
             DEPTH, BITS, walks, walk_cycles, reads, bad_reads);

endmodule

// Report each BIST result read from the control port
module bist_result_monitor (
  input logic cfg_clk,
  input logic [11:0] s_axil_awaddr,
  input logic s_axil_awvalid,
  input logic s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic s_axil_wvalid,
  input logic s_axil_wready,
  input logic [11:0] s_axil_araddr,
  input logic s_axil_arvalid,
  input logic s_axil_arready,
  input logic [31:0] s_axil_rdata,
  input logic s_axil_rvalid,
  input logic s_axil_rready
);

  localparam logic [11:0] BIST_CTRL = 12'h040;
  localparam logic [11:0] BIST_RESULT = 12'h044;

  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [11:0] read_address;
  bit have_address = 0;
  bit have_data = 0;
  int starts = 0;
  int reported = 0;

  always @(posedge cfg_clk) begin
    // Count BIST starts from the write channels
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr;
      have_address <= 1'b1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      have_data <= 1'b1;
    end
    if (have_address && have_data) begin
      have_address <= 1'b0;
      have_data <= 1'b0;
      if (write_address == BIST_CTRL && write_data[0]) begin
        starts <= starts + 1;
        $display("BIST start %0d at %0t ps", starts + 1, $time);
      end
    end

    // Report the first finished result after each start
    if (s_axil_arvalid && s_axil_arready)
      read_address <= s_axil_araddr;
    if (s_axil_rvalid && s_axil_rready && read_address == BIST_RESULT && s_axil_rdata[16] && !s_axil_rdata[17]
        && reported < starts) begin
      reported <= starts;
      $display("BIST result %0d failing %013b at %0t ps", starts, s_axil_rdata[12:0], $time);
    end
  end

endmodule

bind fakeram7_2048x39 bist_macro_monitor #(.BITS(BITS), .DEPTH(WORD_DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) u_bist_monitor (.*);
bind fakeram7_256x34 bist_macro_monitor #(.BITS(BITS), .DEPTH(WORD_DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) u_bist_monitor (.*);
bind fakeram_256x64 bist_macro_monitor #(.BITS(BITS), .DEPTH(WORD_DEPTH), .ADDR_WIDTH(ADDR_WIDTH)) u_bist_monitor (.*);
bind yasawa_l2 bist_result_monitor u_bist_result_monitor (.*);
