// Data background scheduler

module yl2_data_scheduler
  import yl2_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,

  // Victim reads
  input  logic                                          victim_start,
  input  logic                                          victim_buffer,
  input  logic [SET_BITS-1:0]                           victim_set,
  input  logic [WAY_BITS-1:0]                           victim_way,
  output logic [WB_BUFFERS-1:0]                         victim_done,
  output logic [DATA_MACROS-1:0]                        victim_capture,
  output logic [DATA_MACROS-1:0]                        victim_capture_buffer,
  output logic [DATA_MACROS-1:0]                        victim_capture_half,

  // Fill writes
  input  logic                                          fill_load,
  input  logic                                          fill_load_buffer,
  input  logic                                          fill_load_half,
  input  logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0]    fill_load_words,
  input  logic [SET_BITS-1:0]                           fill_load_set,
  input  logic [WAY_BITS-1:0]                           fill_load_way,
  input  logic [FILL_BUFFERS-1:0][SET_BITS-1:0]         fill_set,
  input  logic [FILL_BUFFERS-1:0][WAY_BITS-1:0]         fill_way,
  input  logic [2*FILL_BUFFERS-1:0][BEAT_BITS-1:0]      fill_words,
  output logic [FILL_BUFFERS-1:0]                       fill_writing,

  // Scrub walk
  input  logic                                          scrub_due,
  input  logic [DATA_ROW_BITS-1:0]                      scrub_row,
  output logic                                          scrub_row_done,
  output logic                                          scrub_fix_valid,
  output logic [2:0]                                    scrub_fix_macro,
  output logic [DATA_ROW_BITS-1:0]                      scrub_fix_row,
  input  logic                                          scrub_fix_taken,
  input  logic                                          scrub_read,
  input  logic [DATA_ROW_BITS-1:0]                      scrub_read_row,
  output logic [DATA_MACROS-1:0]                        scrub_report,
  output logic                                          scrub_retry_pending,

  // Lanes
  output logic [DATA_MACROS-1:0]                        background_valid,
  output logic [DATA_MACROS-1:0]                        background_write,
  output logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0]     background_row,
  output logic [DATA_MACROS-1:0][DATA_WORD_BITS-1:0]    background_data,
  input  logic [DATA_MACROS-1:0]                        background_grant,
  output logic [DATA_MACROS-1:0]                        background_stalled,
  input  logic [DATA_MACROS-1:0]                        word_single,
  input  logic [DATA_MACROS-1:0]                        word_double,
  input  logic [DATA_MACROS-1:0][DATA_ROW_BITS-1:0]     word_row,

  output logic                                          busy
);

  // Victim jobs
  logic                                               victim_start_q;
  logic                                               victim_start_buffer_q;
  logic [WB_BUFFERS-1:0]                              victim_active;
  logic [WB_BUFFERS-1:0][SET_BITS-1:0]                victim_set_q;
  logic [WB_BUFFERS-1:0][WAY_BITS-1:0]                victim_way_q;
  logic [2*WB_BUFFERS*DATA_MACROS-1:0]                victim_pending;

  // Fill jobs
  logic [2*FILL_BUFFERS*DATA_MACROS-1:0]              fill_pending;

  // Scrub walk and rows to read again
  localparam int RETRY_ROWS = 2;

  logic [DATA_ROW_BITS-1:0]                           walk_row;
  logic [DATA_MACROS-1:0]                             walk_read;
  logic                                               walk_on_row;
  logic [DATA_MACROS-1:0]                             walk_current;
  logic [DATA_ROW_BITS-1:0]                           passed_row;
  logic [DATA_MACROS-1:0]                             passed_lanes;
  logic [RETRY_ROWS-1:0][DATA_MACROS-1:0]             retry_lanes;
  logic [RETRY_ROWS-1:0][DATA_ROW_BITS-1:0]           retry_row;
  logic                                               retry_any;
  logic                                               retry_pick;
  logic [DATA_MACROS-1:0]                             retry_want;
  logic [DATA_MACROS-1:0]                             walk_want;

  // Reads in flight, one and two cycles after the access
  logic [DATA_MACROS-1:0]                             flight_victim;
  logic [DATA_MACROS-1:0]                             flight_scrub;
  logic [DATA_MACROS-1:0]                             flight_buffer;
  logic [DATA_MACROS-1:0]                             flight_half;
  logic [DATA_MACROS-1:0]                             return_victim;
  logic [DATA_MACROS-1:0]                             return_scrub;
  logic [DATA_MACROS-1:0]                             return_buffer;
  logic [DATA_MACROS-1:0]                             return_half;
  logic                                               flight_retry;
  logic                                               return_retry;

  // Choice of each lane
  logic [DATA_MACROS-1:0]                             choose_victim;
  logic [DATA_MACROS-1:0]                             choose_fill;
  logic [DATA_MACROS-1:0]                             choose_scrub;
  logic [DATA_MACROS-1:0]                             choose_buffer;
  logic [DATA_MACROS-1:0]                             choose_half;

  // Walk reads stop while a correction, a kept row or a second read of one is pending
  // Every lane reads the same kept row in a cycle, so the errors that come back in
  // one cycle always belong to one row.
  assign walk_on_row = walk_row == scrub_row;
  assign walk_current = walk_on_row ? walk_read : '0;
  assign retry_any = |retry_lanes;
  assign retry_pick = ~|retry_lanes[0];
  assign scrub_retry_pending = retry_any | flight_retry | return_retry;

  always_comb begin
    for (int lane = 0; lane < DATA_MACROS; lane++) begin
      retry_want[lane] = scrub_due & ~scrub_fix_valid & (retry_pick ? retry_lanes[1][lane] : retry_lanes[0][lane]);
      walk_want[lane] = scrub_due & ~scrub_fix_valid & ~scrub_retry_pending & ~walk_current[lane];
    end
  end

  // Serve victim and fill jobs in the order they arrived, for each macro
  // Jobs 0 and 1 are the victim reads of writeback buffers 0 and 1, jobs 2 and 3 the
  // fill writes of fill buffers 0 and 1. A victim job always arrives before the fill
  // into its way, so this order also reads a way before it is written.
  localparam int JOBS = WB_BUFFERS + FILL_BUFFERS;

  // Pending work is kept flat: bit (2 * buffer + half) * DATA_MACROS + lane
  // A beat being loaded into a fill buffer can be written in the same cycle.
  logic [2*FILL_BUFFERS*DATA_MACROS-1:0] fill_now;

  // Write each part under a fixed base. Yosys models a write through a variable base
  // with a part-select at a negative offset, which Verilator reads as zeros.
  logic [2*FILL_BUFFERS-1:0] fill_load_part;

  always_comb begin
    for (int part = 0; part < 2 * FILL_BUFFERS; part++) begin
      fill_load_part[part] = fill_load && {fill_load_buffer, fill_load_half} == part[1:0];
    end
  end

  always_comb begin
    fill_now = fill_pending;
    for (int part = 0; part < 2 * FILL_BUFFERS; part++) begin
      if (fill_load_part[part]) begin
        fill_now[DATA_MACROS*part +: DATA_MACROS] = '1;
      end
    end
  end

  // Age of the jobs: bit JOBS * other + job is set when other is older than job
  logic [JOBS*JOBS-1:0]        job_older;
  logic [JOBS-1:0]             job_start;
  logic [JOBS-1:0]             job_live;
  logic [JOBS*DATA_MACROS-1:0] job_lanes;

  always_comb begin
    for (int job = 0; job < JOBS; job++) begin
      job_start[job] = 1'b0;
    end
    if (victim_start_q) begin
      job_start[{1'b0, victim_start_buffer_q}] = 1'b1;
    end
    if (fill_load && !fill_load_half) begin
      job_start[WB_BUFFERS + fill_load_buffer] = 1'b1;
    end
    for (int buffer = 0; buffer < WB_BUFFERS; buffer++) begin
      job_live[buffer] = victim_active[buffer];
      job_lanes[DATA_MACROS*buffer +: DATA_MACROS] = victim_pending[2*DATA_MACROS*buffer +: DATA_MACROS]
                                                    | victim_pending[2*DATA_MACROS*buffer + DATA_MACROS +: DATA_MACROS];
    end
    for (int fill = 0; fill < FILL_BUFFERS; fill++) begin
      job_live[WB_BUFFERS + fill] = |fill_pending[2*DATA_MACROS*fill +: 2*DATA_MACROS];
      job_lanes[DATA_MACROS*(WB_BUFFERS + fill) +: DATA_MACROS] = fill_now[2*DATA_MACROS*fill +: DATA_MACROS]
                                                                 | fill_now[2*DATA_MACROS*fill + DATA_MACROS +: DATA_MACROS];
    end
  end

  // Mark every live job older than one that starts
  always_ff @(posedge clk) begin
    if (rst) begin
      job_older <= '0;
    end else begin
      for (int job = 0; job < JOBS; job++) begin
        if (job_start[job]) begin
          for (int other = 0; other < JOBS; other++) begin
            job_older[JOBS*other + job] <= job_live[other];
            job_older[JOBS*job + other] <= 1'b0;
          end
        end
      end
    end
  end

  // Pick the oldest job with work on the lane, then scrub reads
  // A fill job that starts in this cycle is the youngest.
  always_comb begin
    for (int lane = 0; lane < DATA_MACROS; lane++) begin
      choose_victim[lane] = 1'b0;
      choose_fill[lane] = 1'b0;
      choose_scrub[lane] = 1'b0;
      choose_buffer[lane] = 1'b0;
      choose_half[lane] = 1'b0;
      for (int job = JOBS - 1; job >= 0; job--) begin
        logic waits;
        waits = 1'b0;
        for (int other = 0; other < JOBS; other++) begin
          if ((job_start[job] ? job_live[other] : job_older[JOBS*other + job]) && job_lanes[DATA_MACROS*other + lane]) begin
            waits = 1'b1;
          end
        end
        if (job_lanes[DATA_MACROS*job + lane] && !waits) begin
          choose_victim[lane] = job < WB_BUFFERS;
          choose_fill[lane] = job >= WB_BUFFERS;
          choose_buffer[lane] = job[0];
          if (job < WB_BUFFERS) begin
            choose_half[lane] = ~victim_pending[2*DATA_MACROS*(job % 2) + lane];
          end else begin
            choose_half[lane] = ~fill_now[2*DATA_MACROS*(job % 2) + lane];
          end
        end
      end
      if (!choose_victim[lane] && !choose_fill[lane] && (retry_want[lane] || walk_want[lane])) begin
        choose_scrub[lane] = 1'b1;
      end
    end
  end

  // Present the choice to the lanes
  always_comb begin
    for (int lane = 0; lane < DATA_MACROS; lane++) begin
      logic [BEAT_BITS-1:0] fill_half;
      fill_half = fill_words[{choose_buffer[lane], choose_half[lane]}];
      background_valid[lane] = choose_victim[lane] | choose_fill[lane] | choose_scrub[lane];
      background_write[lane] = choose_fill[lane];
      if (fill_load && fill_load_buffer == choose_buffer[lane] && fill_load_half == choose_half[lane]) begin
        background_data[lane] = fill_load_words[lane];
      end else begin
        background_data[lane] = fill_half[DATA_WORD_BITS*lane +: DATA_WORD_BITS];
      end
      if (choose_victim[lane]) begin
        background_row[lane] = {victim_set_q[choose_buffer[lane]], victim_way_q[choose_buffer[lane]], choose_half[lane]};
      end else if (choose_fill[lane] && fill_load && fill_load_buffer == choose_buffer[lane]) begin
        background_row[lane] = {fill_load_set, fill_load_way, choose_half[lane]};
      end else if (choose_fill[lane]) begin
        background_row[lane] = {fill_set[choose_buffer[lane]], fill_way[choose_buffer[lane]], choose_half[lane]};
      end else if (retry_want[lane]) begin
        background_row[lane] = retry_row[retry_pick];
      end else begin
        background_row[lane] = scrub_row;
      end
    end
  end

  // Tell the arbiter which macros hold back a victim read or fill write in this cycle
  // The arbiter leaves a slot free of data operations when one has waited too long.
  assign background_stalled = (choose_victim | choose_fill) & ~background_grant;

  // Start victim reads two cycles after the allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_start_q <= 1'b0;
    end else begin
      victim_start_q <= victim_start;
    end
  end

  always_ff @(posedge clk) begin
    if (victim_start) begin
      victim_start_buffer_q <= victim_buffer;
      victim_set_q[victim_buffer] <= victim_set;
      victim_way_q[victim_buffer] <= victim_way;
    end
  end

  // Track reads in flight
  logic                   fold_scrub_read;
  logic [DATA_MACROS-1:0] fold_lanes;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_victim <= '0;
      flight_scrub <= '0;
      flight_retry <= 1'b0;
      return_victim <= '0;
      return_scrub <= '0;
      return_retry <= 1'b0;
    end else begin
      flight_victim <= background_grant & choose_victim;
      flight_scrub <= (background_grant & choose_scrub) | (fold_scrub_read ? fold_lanes : '0);
      flight_retry <= |(background_grant & choose_scrub & retry_want);
      return_victim <= flight_victim;
      return_scrub <= flight_scrub;
      return_retry <= flight_retry;
    end
  end

  always_ff @(posedge clk) begin
    flight_buffer <= choose_buffer;
    flight_half <= choose_half;
    return_buffer <= flight_buffer;
    return_half <= flight_half;
  end

  // Hand victim words to the writeback buffers
  assign victim_capture = return_victim;
  assign victim_capture_buffer = return_buffer;
  assign victim_capture_half = return_half;

  // A victim is done in the cycle its last word is captured
  logic [WB_BUFFERS-1:0] victim_in_flight;

  always_comb begin
    for (int buffer = 0; buffer < WB_BUFFERS; buffer++) begin
      victim_in_flight[buffer] = 1'b0;
      for (int lane = 0; lane < DATA_MACROS; lane++) begin
        if (flight_victim[lane] && flight_buffer[lane] == buffer[0]) begin
          victim_in_flight[buffer] = 1'b1;
        end
      end
      victim_done[buffer] = victim_active[buffer] & ~(|victim_pending[2*DATA_MACROS*buffer +: 2*DATA_MACROS]) & ~victim_in_flight[buffer];
    end
  end

  // Update victim and fill work
  logic [DATA_MACROS-1:0] fill_load_granted;

  always_comb begin
    for (int lane = 0; lane < DATA_MACROS; lane++) begin
      fill_load_granted[lane] = background_grant[lane] & choose_fill[lane] & (choose_buffer[lane] == fill_load_buffer) & (choose_half[lane] == fill_load_half);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_active <= '0;
      victim_pending <= '0;
      fill_pending <= '0;
    end else begin
      for (int lane = 0; lane < DATA_MACROS; lane++) begin
        if (background_grant[lane] && choose_victim[lane]) begin
          victim_pending[DATA_MACROS*{choose_buffer[lane], choose_half[lane]} + lane] <= 1'b0;
        end
        if (background_grant[lane] && choose_fill[lane]) begin
          fill_pending[DATA_MACROS*{choose_buffer[lane], choose_half[lane]} + lane] <= 1'b0;
        end
      end
      for (int buffer = 0; buffer < WB_BUFFERS; buffer++) begin
        if (victim_done[buffer]) begin
          victim_active[buffer] <= 1'b0;
        end
      end
      if (victim_start_q) begin
        victim_active[victim_start_buffer_q] <= 1'b1;
        for (int buffer = 0; buffer < WB_BUFFERS; buffer++) begin
          if (victim_start_buffer_q == buffer[0]) begin
            victim_pending[2*DATA_MACROS*buffer +: 2*DATA_MACROS] <= '1;
          end
        end
      end
      for (int part = 0; part < 2 * FILL_BUFFERS; part++) begin
        if (fill_load_part[part]) begin
          fill_pending[DATA_MACROS*part +: DATA_MACROS] <= ~fill_load_granted;
        end
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      fill_writing[buffer] = |fill_pending[2*DATA_MACROS*buffer +: 2*DATA_MACROS];
    end
  end

  // Mark the lanes that have read the walk's row, and report the row once all have
  // A forced read taken in the cycle the row finishes moves the walk on, so a finished
  // row is reported only while it is still the current one.
  logic [DATA_MACROS-1:0] walk_read_next;
  logic                   row_done_q;

  assign walk_read_next = walk_current | (background_grant & choose_scrub & ~retry_want);
  assign scrub_row_done = row_done_q & walk_on_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_row <= '0;
      walk_read <= '0;
      row_done_q <= 1'b0;
    end else begin
      walk_row <= scrub_row;
      walk_read <= walk_read_next;
      row_done_q <= (&walk_read_next) & ~(&walk_current);
    end
  end

  // Keep the lanes that the walk read of the row it just left
  always_ff @(posedge clk) begin
    if (rst) begin
      passed_row <= '0;
      passed_lanes <= '0;
    end else if (!walk_on_row) begin
      passed_row <= walk_row;
      passed_lanes <= walk_read;
    end
  end

  // Check a forced read only if it moved the walk on, and only on the lanes the walk
  // had not read. A forced read taken while kept rows wait leaves the walk on its row.
  assign fold_scrub_read = scrub_read & scrub_read_row != scrub_row;
  assign fold_lanes = scrub_read_row == passed_row ? ~passed_lanes : '1;

  // Check scrub read results; one error takes the correction slot
  logic [DATA_MACROS-1:0] scrub_error;
  logic [DATA_MACROS-1:0] scrub_missed;

  assign scrub_error = return_scrub & (word_single | word_double);

  always_comb begin
    scrub_report = '0;
    if (!scrub_fix_valid) begin
      for (int lane = DATA_MACROS - 1; lane >= 0; lane--) begin
        if (scrub_error[lane]) begin
          scrub_report = '0;
          scrub_report[lane] = 1'b1;
        end
      end
    end
  end

  assign scrub_missed = scrub_error & ~scrub_report;

  // Hold one detected error until the correction is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_fix_valid <= 1'b0;
    end else if (|scrub_report) begin
      scrub_fix_valid <= 1'b1;
    end else if (scrub_fix_taken) begin
      scrub_fix_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < DATA_MACROS; lane++) begin
      if (scrub_report[lane]) begin
        scrub_fix_macro <= 3'(lane);
        scrub_fix_row <= word_row[lane];
      end
    end
  end

  // Keep the other errors for a second read
  // Walk reads stop and forced reads leave the walk in place once an error waits, so
  // only the rows already in flight can add to the two kept rows.
  logic [RETRY_ROWS*DATA_MACROS-1:0]      retry_match;
  logic [RETRY_ROWS*DATA_MACROS-1:0]      retry_granted;
  logic [DATA_MACROS-1:0]                 retry_new;
  logic [DATA_ROW_BITS-1:0]               retry_new_row;
  logic                                   retry_new_entry;

  always_comb begin
    retry_match = '0;
    retry_new = '0;
    retry_new_row = '0;
    for (int lane = DATA_MACROS - 1; lane >= 0; lane--) begin
      for (int entry = 0; entry < RETRY_ROWS; entry++) begin
        retry_match[DATA_MACROS*entry + lane] = scrub_missed[lane] & (|retry_lanes[entry]) & (retry_row[entry] == word_row[lane]);
        retry_granted[DATA_MACROS*entry + lane] = background_grant[lane] & choose_scrub[lane] & retry_want[lane] & (retry_pick == entry[0]);
      end
      retry_new[lane] = scrub_missed[lane] & ~retry_match[lane] & ~retry_match[DATA_MACROS + lane];
      if (retry_new[lane]) begin
        retry_new_row = word_row[lane];
      end
    end
  end

  assign retry_new_entry = |retry_lanes[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_lanes <= '0;
    end else begin
      for (int entry = 0; entry < RETRY_ROWS; entry++) begin
        if (retry_new_entry == entry[0]) begin
          retry_lanes[entry] <= (retry_lanes[entry] & ~retry_granted[DATA_MACROS*entry +: DATA_MACROS])
                                | retry_match[DATA_MACROS*entry +: DATA_MACROS] | retry_new;
        end else begin
          retry_lanes[entry] <= (retry_lanes[entry] & ~retry_granted[DATA_MACROS*entry +: DATA_MACROS])
                                | retry_match[DATA_MACROS*entry +: DATA_MACROS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|retry_new) begin
      retry_row[retry_new_entry] <= retry_new_row;
    end
  end

  // Rows kept for a second read wait while the walk is stopped, so they do not keep the side busy
  assign busy = victim_start_q | (|victim_active) | (|fill_pending) | (|flight_victim) | (|flight_scrub) | (|return_victim) | (|return_scrub);

  // Errors to read again fit the kept rows and come from one row at a time
  always_ff @(posedge clk) begin
    if (!rst && (|retry_new)) begin
      assert (!(&{|retry_lanes[0], |retry_lanes[1]}));
      for (int lane = 0; lane < DATA_MACROS; lane++) begin
        assert (!retry_new[lane] || word_row[lane] == retry_new_row);
      end
    end
  end

endmodule
