// Testbench common definitions

package yl2_tb_pkg;

  typedef logic [35:0] line_addr_t;
  typedef logic [511:0] line_data_t;

  // Register offsets
  localparam logic [11:0] CSR_CTRL = 12'h000;
  localparam logic [11:0] CSR_STATUS = 12'h004;
  localparam logic [11:0] CSR_SCRUB_INTERVAL = 12'h008;
  localparam logic [11:0] CSR_SCRUB_PASSES = 12'h00C;
  localparam logic [11:0] CSR_ERR_CORRECTED = 12'h010;
  localparam logic [11:0] CSR_ERR_UNCORRECTED = 12'h014;
  localparam logic [11:0] CSR_ERR_LOG = 12'h018;
  localparam logic [11:0] CSR_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] CSR_IRQ_ENABLE = 12'h020;
  localparam logic [11:0] CSR_ERR_CLEAR = 12'h024;
  localparam logic [11:0] CSR_INJECT = 12'h030;
  localparam logic [11:0] CSR_INJECT_MASK_LO = 12'h034;
  localparam logic [11:0] CSR_INJECT_MASK_HI = 12'h038;
  localparam logic [11:0] CSR_BIST_CTRL = 12'h040;
  localparam logic [11:0] CSR_BIST_RESULT = 12'h044;
  localparam logic [11:0] CSR_FLUSH_CTRL = 12'h048;
  localparam logic [11:0] CSR_AXI_ERRORS = 12'h04C;

  // Macro numbers of the injection and error registers
  localparam int MACRO_TAG = 8;
  localparam int MACRO_SHARER = 12;

  // Reset values of the configuration registers
  localparam logic [31:0] CTRL_RESET = 32'h1;
  localparam logic [31:0] SCRUB_INTERVAL_RESET = 32'h400;

  // Edges after an asserting reset pin from which the port flops must be clear
  localparam int RESET_QUIET_EDGE = 4;

  // Run state shared by every checker
  int unsigned error_count = 0;
  longint unsigned cycle = 0;
  int unsigned max_errors_shown = 20;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors_shown)
      $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Address functions
  function automatic logic [37:0] chunk_address(logic [25:0] tag, logic [7:0] set, logic [1:0] slice,
                                                logic [1:0] chunk);
    return {tag, set, slice, chunk};
  endfunction

  function automatic line_addr_t line_of(logic [37:0] address);
    return address[37:2];
  endfunction

  function automatic logic [7:0] set_of(line_addr_t line);
    return line[9:2];
  endfunction

  // Data row of word w of a line held in a way
  function automatic logic [10:0] data_row(logic [7:0] set, int way, int word);
    return {set, 2'(way), 1'(word / 8)};
  endfunction

  function automatic logic [31:0] line_word(line_data_t data, int word);
    return data[32 * word +: 32];
  endfunction

  // Deterministic memory contents, so that untouched lines have known data
  function automatic logic [31:0] pattern_word(line_addr_t line, int word);
    logic [63:0] mix;
    mix = {28'h0, line} * 64'h9E3779B97F4A7C15 + 64'(word) * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'h94D049BB133111EB;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  function automatic line_data_t pattern_line(line_addr_t line);
    line_data_t data;
    for (int word = 0; word < 16; word++)
      data[32 * word +: 32] = pattern_word(line, word);
    return data;
  endfunction

  // Merge a 16-byte chunk into a line
  function automatic line_data_t merge_chunk(line_data_t data, int chunk, logic [15:0] enables,
                                              logic [127:0] bytes);
    for (int b = 0; b < 16; b++)
      if (enables[b])
        data[128 * chunk + 8 * b +: 8] = bytes[8 * b +: 8];
    return data;
  endfunction

  function automatic string hex_line(line_addr_t line);
    return $sformatf("%09h", line);
  endfunction

  // Reproducible random numbers (xorshift64*), independent of the simulator's seed
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return 32'(value[63:32] % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + int'(below(32'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < 32'(percent);
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

endpackage
