// SEC-DED codes of the macro words

package yl2_ecc_pkg;

  // Code sizes
  localparam int DATA_BITS = 32;
  localparam int DATA_CHECK_BITS = 7;
  localparam int DATA_CODE_BITS = 39;
  localparam int TAG_BITS = 27;
  localparam int TAG_CHECK_BITS = 7;
  localparam int TAG_CODE_BITS = 34;
  localparam int SHARER_BITS = 11;
  localparam int SHARER_CHECK_BITS = 5;
  localparam int SHARER_CODE_BITS = 16;

  // Decoded words
  typedef struct packed {
    logic [DATA_BITS-1:0] data;
    logic single_error;
    logic double_error;
  } data_decoded_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] data;
    logic single_error;
    logic double_error;
  } tag_decoded_t;

  typedef struct packed {
    logic [SHARER_BITS-1:0] data;
    logic single_error;
    logic double_error;
  } sharer_decoded_t;

  // Choose the check-matrix columns of the data bits
  // Every column has an odd weight of three or more, lighter weights first, and each
  // is the one whose rows are least loaded so far, so the parity trees stay even.
  // The check bits have the unit columns.
  function automatic logic [223:0] hsiao_columns(input int checks, input int count);
    logic [223:0] columns;
    logic [127:0] used;
    int row_weight [7];
    int best_value;
    int best_max;
    int best_sum;
    int ones;
    int column_max;
    int column_sum;

    columns = '0;
    used = '0;
    for (int row = 0; row < 7; row++) begin
      row_weight[row] = 0;
    end

    for (int index = 0; index < count; index++) begin
      best_value = 0;
      best_max = 1000;
      best_sum = 1000;

      // Search the lightest weight that still has a free value
      for (int weight = 3; weight <= checks; weight += 2) begin
        if (best_value == 0) begin
          for (int value = 1; value < (1 << checks); value++) begin
            ones = 0;
            column_max = 0;
            column_sum = 0;
            for (int row = 0; row < checks; row++) begin
              if (value[row]) begin
                ones += 1;
                column_sum += row_weight[row];
                if (row_weight[row] > column_max) begin
                  column_max = row_weight[row];
                end
              end
            end
            if (ones == weight && !used[value]) begin
              if (column_max < best_max || (column_max == best_max && column_sum < best_sum)) begin
                best_value = value;
                best_max = column_max;
                best_sum = column_sum;
              end
            end
          end
        end
      end

      // Take the column and load its rows
      used[best_value] = 1'b1;
      columns[7*index+:7] = 7'(best_value);
      for (int row = 0; row < checks; row++) begin
        if (best_value[row]) begin
          row_weight[row] += 1;
        end
      end
    end
    return columns;
  endfunction

  // Turn columns into row masks over the data bits
  function automatic logic [223:0] hsiao_rows(input logic [223:0] columns);
    logic [223:0] rows;
    for (int row = 0; row < 7; row++) begin
      for (int index = 0; index < 32; index++) begin
        rows[32*row+index] = columns[7*index+row];
      end
    end
    return rows;
  endfunction

  // Check matrices
  // Column i sits in bits 7i+6:7i and row r in bits 32r+31:32r of flat vectors,
  // because Icarus takes no packed-array parameters.
  localparam logic [223:0] DATA_COLUMNS = hsiao_columns(DATA_CHECK_BITS, DATA_BITS);
  localparam logic [223:0] TAG_COLUMNS = hsiao_columns(TAG_CHECK_BITS, TAG_BITS);
  localparam logic [223:0] SHARER_COLUMNS = hsiao_columns(SHARER_CHECK_BITS, SHARER_BITS);
  localparam logic [223:0] DATA_ROWS = hsiao_rows(DATA_COLUMNS);
  localparam logic [223:0] TAG_ROWS = hsiao_rows(TAG_COLUMNS);
  localparam logic [223:0] SHARER_ROWS = hsiao_rows(SHARER_COLUMNS);

  // Data word, (39,32)
  function automatic logic [DATA_CHECK_BITS-1:0] data_check(input logic [DATA_BITS-1:0] data);
    logic [DATA_CHECK_BITS-1:0] check;
    for (int row = 0; row < DATA_CHECK_BITS; row++) begin
      check[row] = ^(data & DATA_ROWS[32*row+:DATA_BITS]);
    end
    return check;
  endfunction

  function automatic logic [DATA_CODE_BITS-1:0] data_encode(input logic [DATA_BITS-1:0] data);
    return {data_check(data), data};
  endfunction

  function automatic data_decoded_t data_decode(input logic [DATA_CODE_BITS-1:0] code);
    data_decoded_t result;
    logic [DATA_CHECK_BITS-1:0] syndrome;
    logic [DATA_CODE_BITS-1:0] flip;

    // Match the syndrome against every column
    syndrome = data_check(code[DATA_BITS-1:0]) ^ code[DATA_CODE_BITS-1:DATA_BITS];
    for (int index = 0; index < DATA_BITS; index++) begin
      flip[index] = syndrome == DATA_COLUMNS[7*index+:DATA_CHECK_BITS];
    end
    for (int row = 0; row < DATA_CHECK_BITS; row++) begin
      flip[DATA_BITS+row] = syndrome == DATA_CHECK_BITS'(1 << row);
    end

    // Correct one bit, flag every other nonzero syndrome
    result.data = code[DATA_BITS-1:0] ^ flip[DATA_BITS-1:0];
    result.single_error = |flip;
    result.double_error = |syndrome & ~|flip;
    return result;
  endfunction

  // Uncorrectable marker: data 0 with check bits 0 and 1 inverted
  function automatic logic [DATA_CODE_BITS-1:0] data_error_pattern();
    return {data_check('0) ^ DATA_CHECK_BITS'(3), DATA_BITS'(0)};
  endfunction

  // Tag word, (34,27)
  function automatic logic [TAG_CHECK_BITS-1:0] tag_check(input logic [TAG_BITS-1:0] data);
    logic [TAG_CHECK_BITS-1:0] check;
    for (int row = 0; row < TAG_CHECK_BITS; row++) begin
      check[row] = ^(data & TAG_ROWS[32*row+:TAG_BITS]);
    end
    return check;
  endfunction

  function automatic logic [TAG_CODE_BITS-1:0] tag_encode(input logic [TAG_BITS-1:0] data);
    return {tag_check(data), data};
  endfunction

  function automatic tag_decoded_t tag_decode(input logic [TAG_CODE_BITS-1:0] code);
    tag_decoded_t result;
    logic [TAG_CHECK_BITS-1:0] syndrome;
    logic [TAG_CODE_BITS-1:0] flip;

    // Match the syndrome against every column
    syndrome = tag_check(code[TAG_BITS-1:0]) ^ code[TAG_CODE_BITS-1:TAG_BITS];
    for (int index = 0; index < TAG_BITS; index++) begin
      flip[index] = syndrome == TAG_COLUMNS[7*index+:TAG_CHECK_BITS];
    end
    for (int row = 0; row < TAG_CHECK_BITS; row++) begin
      flip[TAG_BITS+row] = syndrome == TAG_CHECK_BITS'(1 << row);
    end

    // Correct one bit, flag every other nonzero syndrome
    result.data = code[TAG_BITS-1:0] ^ flip[TAG_BITS-1:0];
    result.single_error = |flip;
    result.double_error = |syndrome & ~|flip;
    return result;
  endfunction

  // Sharer word, (16,11)
  function automatic logic [SHARER_CHECK_BITS-1:0] sharer_check(input logic [SHARER_BITS-1:0] data);
    logic [SHARER_CHECK_BITS-1:0] check;
    for (int row = 0; row < SHARER_CHECK_BITS; row++) begin
      check[row] = ^(data & SHARER_ROWS[32*row+:SHARER_BITS]);
    end
    return check;
  endfunction

  function automatic logic [SHARER_CODE_BITS-1:0] sharer_encode(input logic [SHARER_BITS-1:0] data);
    return {sharer_check(data), data};
  endfunction

  function automatic sharer_decoded_t sharer_decode(input logic [SHARER_CODE_BITS-1:0] code);
    sharer_decoded_t result;
    logic [SHARER_CHECK_BITS-1:0] syndrome;
    logic [SHARER_CODE_BITS-1:0] flip;

    // Match the syndrome against every column
    syndrome = sharer_check(code[SHARER_BITS-1:0]) ^ code[SHARER_CODE_BITS-1:SHARER_BITS];
    for (int index = 0; index < SHARER_BITS; index++) begin
      flip[index] = syndrome == SHARER_COLUMNS[7*index+:SHARER_CHECK_BITS];
    end
    for (int row = 0; row < SHARER_CHECK_BITS; row++) begin
      flip[SHARER_BITS+row] = syndrome == SHARER_CHECK_BITS'(1 << row);
    end

    // Correct one bit, flag every other nonzero syndrome
    result.data = code[SHARER_BITS-1:0] ^ flip[SHARER_BITS-1:0];
    result.single_error = |flip;
    result.double_error = |syndrome & ~|flip;
    return result;
  endfunction

endpackage
