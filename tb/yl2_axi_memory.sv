// Memory controller model on the AXI4 port

module yl2_axi_memory
  import yl2_tb_pkg::*;
  import yl2_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,

  input  logic [2:0]   m_axi_awid,
  input  logic [41:0]  m_axi_awaddr,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [2:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [2:0]   m_axi_arid,
  input  logic [41:0]  m_axi_araddr,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [2:0]   m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);

  typedef struct {
    int id;
    line_addr_t line;
    line_data_t data;
    longint unsigned due;
    bit error;
  } burst_t;

  // Behaviour set by the tests
  int latency = 20;
  int latency_spread = 0;
  int gap_percent = 0;
  int beat_gap_percent = 0;
  bit reorder = 0;
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  bit aw_hold_windows = 0;
  int write_latency = 10;
  int write_latency_spread = 0;
  int write_hold[line_addr_t];
  bit read_error_line[line_addr_t];
  bit write_error_line[line_addr_t];
  bit response_with_last = 0;
  random_source random = new(64'h2);

  // Counts for the figures
  int reads_accepted = 0;
  int fills_done = 0;
  int writes_done = 0;
  longint unsigned fill_cycles[$];

  burst_t reads[$];
  burst_t read_burst;
  bit reading = 0;
  int read_beat = 0;
  burst_t addresses[$];
  logic [255:0] write_beats[$];
  burst_t responses[$];
  burst_t response;
  bit responding = 0;

  // Write address windows
  bit aw_held = 0;
  int aw_window_left = 0;

  // Handshakes seen at the last edge
  bit r_taken = 0;
  bit b_taken = 0;

  initial begin
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_bvalid = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
  end

  function automatic bit idle();
    return reads.size() == 0 && !reading && addresses.size() == 0 && write_beats.size() == 0
           && responses.size() == 0 && !responding;
  endfunction

  function automatic int spread(int base, int width);
    return width > 0 ? base + random.range(0, width) : base;
  endfunction

  // Hold awready low for 5 to 45 cycles at a time, opening it for 1 to 3 cycles between
  function automatic bit aw_ready_window();
    if (aw_window_left == 0) begin
      aw_held = !aw_held;
      aw_window_left = aw_held ? random.range(5, 45) : random.range(1, 3);
    end
    aw_window_left--;
    return !aw_held;
  endfunction

  // Take the transfers at the clock edge
  always @(posedge clk) begin
    r_taken = 1'b0;
    b_taken = 1'b0;
    if (rst_n && active) begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_t burst;
        burst.id = int'(m_axi_arid);
        burst.line = m_axi_araddr[41:6];
        burst.data = model.memory_read(burst.line);
        burst.due = cycle + longint'(spread(latency, latency_spread));
        burst.error = read_error_line.exists(burst.line);
        reads.push_back(burst);
        reads_accepted++;
      end
      if (m_axi_rvalid && m_axi_rready) begin
        r_taken = 1'b1;
        if (m_axi_rlast) begin
          fills_done++;
          fill_cycles.push_back(cycle);
        end
      end
      if (m_axi_awvalid && m_axi_awready) begin
        burst_t burst;
        burst.id = int'(m_axi_awid);
        burst.line = m_axi_awaddr[41:6];
        burst.error = write_error_line.exists(burst.line);
        addresses.push_back(burst);
      end
      if (m_axi_wvalid && m_axi_wready)
        write_beats.push_back(m_axi_wdata);
      if (m_axi_bvalid && m_axi_bready)
        b_taken = 1'b1;

      // A write completes with its address and both beats
      while (addresses.size() > 0 && write_beats.size() >= 2) begin
        automatic burst_t burst = addresses.pop_front();
        burst.data[255:0] = write_beats.pop_front();
        burst.data[511:256] = write_beats.pop_front();
        model.memory_write(burst.line, burst.data);
        burst.due = cycle + longint'(spread(write_latency, write_latency_spread));
        if (write_hold.exists(burst.line))
          burst.due += longint'(write_hold[burst.line]);
        responses.push_back(burst);
        writes_done++;
      end
    end
  end

  // Drive between edges
  always @(negedge clk) begin
    if (!rst_n || !active) begin
      reads.delete();
      addresses.delete();
      write_beats.delete();
      responses.delete();
      reading = 0;
      responding = 0;
      m_axi_arready = 1'b0;
      m_axi_awready = 1'b0;
      m_axi_wready = 1'b0;
      m_axi_rvalid = 1'b0;
      m_axi_rlast = 1'b0;
      m_axi_bvalid = 1'b0;
    end else begin
      m_axi_arready = random.chance(ar_ready_percent);
      if (aw_hold_windows) begin
        m_axi_awready = aw_ready_window();
      end else begin
        m_axi_awready = random.chance(aw_ready_percent);
      end
      m_axi_wready = random.chance(w_ready_percent);

      // Send whole bursts in any order between IDs, never interleaved
      if (reading && r_taken) begin
        if (read_beat == 0)
          read_beat = 1;
        else
          reading = 0;
      end
      if (!reading && !(gap_percent > 0 && random.chance(gap_percent))) begin
        automatic int choice = -1;
        automatic int eligible = 0;
        foreach (reads[index])
          if (reads[index].due <= cycle) begin
            eligible++;
            if (choice < 0 || (reorder && random.below(32'(eligible)) == 0))
              choice = index;
          end
        if (choice >= 0) begin
          read_burst = reads[choice];
          reads.delete(choice);
          reading = 1;
          read_beat = 0;
        end
      end
      if (reading && m_axi_rvalid && !r_taken) begin
        m_axi_rvalid = 1'b1;
      end else if (reading && !(read_beat == 1 && beat_gap_percent > 0 && random.chance(beat_gap_percent))) begin
        m_axi_rvalid = 1'b1;
        m_axi_rid = 3'(read_burst.id);
        m_axi_rdata = read_burst.data[256 * read_beat +: 256];
        m_axi_rlast = read_beat == 1;
        m_axi_rresp = read_burst.error ? 2'b10 : 2'b00;
      end else begin
        m_axi_rvalid = 1'b0;
        m_axi_rlast = 1'b0;
      end

      // Write responses in any order between IDs
      if (responding && b_taken)
        responding = 0;
      // Hold a due response for the last beat of a read burst when asked to
      if (!responding && (!response_with_last || (m_axi_rvalid && m_axi_rlast))) begin
        automatic int choice = -1;
        automatic int eligible = 0;
        foreach (responses[index])
          if (responses[index].due <= cycle) begin
            eligible++;
            if (choice < 0 || (reorder && random.below(32'(eligible)) == 0))
              choice = index;
          end
        if (choice >= 0) begin
          response = responses[choice];
          responses.delete(choice);
          responding = 1;
        end
      end
      m_axi_bvalid = responding;
      m_axi_bid = 3'(response.id);
      m_axi_bresp = response.error ? 2'b10 : 2'b00;
    end
  end

endmodule
