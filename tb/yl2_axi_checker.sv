// AXI4 memory port checker

module yl2_axi_checker
  import yl2_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         active,
  input logic [1:0]   slice_id,

  input logic [2:0]   m_axi_awid,
  input logic [41:0]  m_axi_awaddr,
  input logic [7:0]   m_axi_awlen,
  input logic [2:0]   m_axi_awsize,
  input logic [1:0]   m_axi_awburst,
  input logic         m_axi_awvalid,
  input logic         m_axi_awready,
  input logic [255:0] m_axi_wdata,
  input logic [31:0]  m_axi_wstrb,
  input logic         m_axi_wlast,
  input logic         m_axi_wvalid,
  input logic         m_axi_wready,
  input logic [2:0]   m_axi_bid,
  input logic [1:0]   m_axi_bresp,
  input logic         m_axi_bvalid,
  input logic         m_axi_bready,
  input logic [2:0]   m_axi_arid,
  input logic [41:0]  m_axi_araddr,
  input logic [7:0]   m_axi_arlen,
  input logic [2:0]   m_axi_arsize,
  input logic [1:0]   m_axi_arburst,
  input logic         m_axi_arvalid,
  input logic         m_axi_arready,
  input logic [2:0]   m_axi_rid,
  input logic [255:0] m_axi_rdata,
  input logic [1:0]   m_axi_rresp,
  input logic         m_axi_rlast,
  input logic         m_axi_rvalid,
  input logic         m_axi_rready
);

  int edges_in_reset = 0;
  int edges_after_release = 1000;

  // Outstanding bursts by ID
  bit read_open[8];
  bit write_open[8];
  bit write_data_done[8];
  logic [35:0] write_line[8];
  int write_order[$];
  int write_beats_seen = 0;
  int data_bursts_ahead = 0;
  int read_burst_id = -1;

  // Previous cycle
  bit held_ar = 0;
  logic [57:0] last_ar = '0;
  bit held_aw = 0;
  logic [57:0] last_aw = '0;
  bit held_w = 0;
  logic [288:0] last_w = '0;
  bit held_r = 0;
  logic [261:0] last_r = '0;
  bit held_b = 0;
  logic [4:0] last_b = '0;

  task automatic clear_state();
    for (int id = 0; id < 8; id++) begin
      read_open[id] = 0;
      write_open[id] = 0;
      write_data_done[id] = 0;
    end
    write_order.delete();
    write_beats_seen = 0;
    data_bursts_ahead = 0;
    read_burst_id = -1;
  endtask

  initial
    clear_state();

  function automatic void check_address(string channel, logic [41:0] address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    if (length != 8'd1 || size != 3'd5 || burst != 2'd1)
      fail($sformatf("%s burst len %0d size %0d burst %0d, expected 1, 5, INCR", channel, length, size, burst));
    if (address[5:0] != '0)
      fail($sformatf("%s address %011h not line aligned", channel, address));
    if (address[7:6] != slice_id)
      fail($sformatf("%s address %011h does not carry slice_id %0d", channel, address, slice_id));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_reset++;
      edges_after_release = 0;
      clear_state();
    end else if (edges_after_release < 1000) begin
      edges_after_release++;
    end

    if (active) begin
      // Valid and ready flops clear before the logic resets
      if ((!rst_n && edges_in_reset >= RESET_QUIET_EDGE) || (rst_n && edges_after_release <= 3))
        if ({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready} !== 5'b0)
          fail($sformatf("AXI4 port active in reset: arvalid %b awvalid %b wvalid %b rready %b bready %b",
                         m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready));

      if (rst_n) begin
        if ($isunknown({m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready, m_axi_bready}))
          fail("unknown value on an AXI4 valid or ready");
        if (edges_after_release > 4 && m_axi_bready !== 1'b1)
          fail("m_axi_bready low outside reset");

        // Stable until taken
        if (held_ar && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst} != last_ar))
          fail("AR withdrawn or changed before arready");
        if (held_aw && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst} != last_aw))
          fail("AW withdrawn or changed before awready");
        if (held_w && (!m_axi_wvalid || {m_axi_wdata, m_axi_wstrb, m_axi_wlast} != last_w))
          fail("W withdrawn or changed before wready");
        if (held_r && (!m_axi_rvalid || {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast} != last_r))
          fail("memory controller withdrew or changed R before rready");
        if (held_b && (!m_axi_bvalid || {m_axi_bid, m_axi_bresp} != last_b))
          fail("memory controller withdrew or changed B before bready");

        // Read address
        if (m_axi_arvalid && m_axi_arready) begin
          check_address("AR", m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
          if (read_open[m_axi_arid])
            fail($sformatf("read ID %0d reused before its data returned", m_axi_arid));
          for (int id = 0; id < 8; id++)
            if (write_open[id] && write_line[id] == m_axi_araddr[41:6])
              fail($sformatf("read of line %09h before the write response of its writeback", m_axi_araddr[41:6]));
          read_open[m_axi_arid] = 1;
        end

        // Read data, never interleaved between IDs
        if (m_axi_rvalid && m_axi_rready) begin
          if (!read_open[m_axi_rid])
            fail($sformatf("read data for ID %0d with no read outstanding", m_axi_rid));
          if (read_burst_id >= 0 && int'(m_axi_rid) != read_burst_id)
            fail($sformatf("memory controller interleaved read data: ID %0d inside the burst of ID %0d",
                           m_axi_rid, read_burst_id));
          if (read_burst_id < 0) begin
            if (m_axi_rlast)
              fail($sformatf("rlast on the first beat of ID %0d", m_axi_rid));
            read_burst_id = int'(m_axi_rid);
          end else begin
            if (!m_axi_rlast)
              fail($sformatf("rlast missing on the second beat of ID %0d", m_axi_rid));
            read_open[m_axi_rid] = 0;
            read_burst_id = -1;
          end
        end

        // Write address and data, in address order
        if (m_axi_awvalid && m_axi_awready) begin
          check_address("AW", m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst);
          if (write_open[m_axi_awid])
            fail($sformatf("write ID %0d reused before its response", m_axi_awid));
          for (int id = 0; id < 8; id++)
            if (write_open[id] && write_line[id] == m_axi_awaddr[41:6])
              fail($sformatf("second writeback of line %09h before the first one's response", m_axi_awaddr[41:6]));
          write_open[m_axi_awid] = 1;
          write_data_done[m_axi_awid] = 0;
          write_line[m_axi_awid] = m_axi_awaddr[41:6];
          if (data_bursts_ahead > 0) begin
            data_bursts_ahead--;
            write_data_done[m_axi_awid] = 1;
          end else begin
            write_order.push_back(int'(m_axi_awid));
          end
        end
        if (m_axi_wvalid && m_axi_wready) begin
          if (m_axi_wstrb != '1)
            fail($sformatf("write strobes %08h, expected all set", m_axi_wstrb));
          write_beats_seen++;
          if (m_axi_wlast != (write_beats_seen == 2))
            fail($sformatf("wlast %b on write beat %0d", m_axi_wlast, write_beats_seen));
          if (write_beats_seen == 2) begin
            write_beats_seen = 0;
            if (write_order.size() > 0)
              write_data_done[write_order.pop_front()] = 1;
            else
              data_bursts_ahead++;
          end
        end

        // Write response
        if (m_axi_bvalid && m_axi_bready) begin
          if (!write_open[m_axi_bid] || !write_data_done[m_axi_bid])
            fail($sformatf("write response for ID %0d with no complete write outstanding", m_axi_bid));
          write_open[m_axi_bid] = 0;
        end
      end
    end

    held_ar = rst_n && active && m_axi_arvalid && !m_axi_arready;
    last_ar = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    held_aw = rst_n && active && m_axi_awvalid && !m_axi_awready;
    last_aw = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    held_w = rst_n && active && m_axi_wvalid && !m_axi_wready;
    last_w = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
    held_r = rst_n && active && m_axi_rvalid && !m_axi_rready;
    last_r = {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast};
    held_b = rst_n && active && m_axi_bvalid && !m_axi_bready;
    last_b = {m_axi_bid, m_axi_bresp};
    if (rst_n)
      edges_in_reset = 0;
  end

endmodule
