// Memory test and init walk

module yl2_mem_test (
  input logic clk,
  input logic rst,
  input logic init_start,
  input logic bist_start,

  // Read data of the macros
  input logic [7:0][38:0] data_rdata,
  input logic [3:0][33:0] tag_rdata,
  input logic [63:0] sharer_rdata,

  // Test ports of the wrappers
  output logic test_select,
  output logic data_test_ce,
  output logic data_test_we,
  output logic [10:0] data_test_addr,
  output logic [38:0] data_test_wdata,
  output logic tag_test_ce,
  output logic tag_test_we,
  output logic [7:0] tag_test_addr,
  output logic [33:0] tag_test_wdata,
  output logic sharer_test_ce,
  output logic sharer_test_we,
  output logic [7:0] sharer_test_addr,
  output logic [63:0] sharer_test_wdata,

  // Results
  output logic init_done,
  output logic bist_done,
  output logic [12:0] bist_fail,
  output logic busy
);

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  localparam logic [10:0] LAST_ROW = 11'd2047;

  logic running;
  logic bist_mode;
  logic [2:0] element;
  logic second_op;
  logic [10:0] address;
  logic access;
  logic access_small;
  logic write;
  logic pattern;
  logic finishing;
  logic check;
  logic check_small;
  logic expected;

  logic two_ops;
  logic down;
  logic last_address;
  logic last_step;
  logic [2:0] next_element;
  logic [10:0] next_address;
  logic next_write;
  logic next_pattern;
  logic [7:0] data_mismatch;
  logic [3:0] tag_mismatch;
  logic sharer_mismatch;

  // Drive the test ports from the step registers
  assign test_select = running;
  assign busy = running;
  assign data_test_ce = access;
  assign data_test_we = write;
  assign data_test_addr = address;
  assign data_test_wdata = {39{pattern}};
  assign tag_test_ce = access_small;
  assign tag_test_we = write;
  assign tag_test_addr = address[7:0];
  assign tag_test_wdata = {34{pattern}};
  assign sharer_test_ce = access_small;
  assign sharer_test_we = write;
  assign sharer_test_addr = address[7:0];
  assign sharer_test_wdata = {64{pattern}};

  // Find where the walk goes after this step
  assign two_ops = bist_mode && element != UP_W0 && element != UP_R0;
  assign down = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign last_address = down ? address == '0 : address == LAST_ROW;
  assign last_step = last_address && (!two_ops || second_op) && (!bist_mode || element == UP_R0);

  always_comb begin
    next_element = element;
    next_address = address;
    if (!two_ops || second_op) begin
      if (!last_address) begin
        next_address = down ? address - 11'd1 : address + 11'd1;
      end else begin
        next_element = element + 3'd1;
        next_address = '0;
        if (next_element == DOWN_R0_W1 || next_element == DOWN_R1_W0) begin
          next_address = LAST_ROW;
        end
      end
    end
  end

  // Choose the next operation and its value
  always_comb begin
    if (two_ops && !second_op) begin
      next_write = 1'b1;
      next_pattern = element == UP_R0_W1 || element == DOWN_R0_W1;
    end else begin
      next_write = next_element == UP_W0;
      next_pattern = next_element == UP_R1_W0 || next_element == DOWN_R1_W0;
    end
  end

  // Step through the init walk or the March elements
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      access <= 1'b0;
      access_small <= 1'b0;
      finishing <= 1'b0;
    end else if (!running) begin
      if (bist_start || init_start) begin
        running <= 1'b1;
        access <= 1'b1;
        access_small <= 1'b1;
      end
    end else if (access) begin
      access <= !last_step;
      access_small <= !last_step && next_address[10:8] == '0;
      finishing <= last_step;
    end else begin
      running <= 1'b0;
      finishing <= 1'b0;
    end
  end

  // Load the first step at start, then follow the walk
  always_ff @(posedge clk) begin
    if (!running) begin
      bist_mode <= bist_start;
      element <= UP_W0;
      second_op <= 1'b0;
      address <= '0;
      write <= 1'b1;
      pattern <= 1'b0;
    end else if (access) begin
      element <= next_element;
      second_op <= two_ops && !second_op;
      address <= next_address;
      write <= next_write;
      pattern <= next_pattern;
    end
  end

  // Compare read data in the cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
      check_small <= 1'b0;
    end else begin
      check <= access && !write;
      check_small <= access_small && !write;
    end
  end

  always_ff @(posedge clk) begin
    expected <= pattern;
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      data_mismatch[m] = data_rdata[m] != {39{expected}};
    end
    for (int m = 0; m < 4; m++) begin
      tag_mismatch[m] = tag_rdata[m] != {34{expected}};
    end
    sharer_mismatch = sharer_rdata != {64{expected}};
  end

  // Keep a fail bit per macro until the next start
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= '0;
    end else if (!running && bist_start) begin
      bist_fail <= '0;
    end else begin
      bist_fail[7:0] <= bist_fail[7:0] | ({8{check}} & data_mismatch);
      bist_fail[11:8] <= bist_fail[11:8] | ({4{check_small}} & tag_mismatch);
      bist_fail[12] <= bist_fail[12] | (check_small && sharer_mismatch);
    end
  end

  // Pulse done after the last compare
  always_ff @(posedge clk) begin
    if (rst) begin
      init_done <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      init_done <= finishing && !bist_mode;
      bist_done <= finishing && bist_mode;
    end
  end

endmodule
