// AXI4 master port registers

module yl2_axi_master
  import yl2_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_early,

  // Read address
  input  logic                     ar_offer,
  input  logic [AXI_ID_BITS-1:0]   ar_offer_id,
  input  logic [AXI_ADDR_BITS-1:0] ar_offer_addr,
  output logic                     ar_take,

  // Read data
  output logic                     r_valid,
  output logic [AXI_ID_BITS-1:0]   r_id,
  output logic [BEAT_BITS-1:0]     r_data,
  output logic [1:0]               r_resp,
  output logic                     r_last,
  input  logic                     r_ready_next,

  // Write address and data
  input  logic                     aw_offer,
  input  logic [AXI_ID_BITS-1:0]   aw_offer_id,
  input  logic [AXI_ADDR_BITS-1:0] aw_offer_addr,
  output logic                     aw_take,
  input  logic                     w_offer,
  input  logic [BEAT_BITS-1:0]     w_offer_data,
  input  logic                     w_offer_last,
  output logic                     w_take,

  // Write response
  output logic                     b_valid,
  output logic [AXI_ID_BITS-1:0]   b_id,
  output logic [1:0]               b_resp,

  // Port
  output logic [AXI_ID_BITS-1:0]   m_axi_arid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_araddr,
  output logic [7:0]               m_axi_arlen,
  output logic [2:0]               m_axi_arsize,
  output logic [1:0]               m_axi_arburst,
  output logic                     m_axi_arvalid,
  input  logic                     m_axi_arready,
  input  logic [AXI_ID_BITS-1:0]   m_axi_rid,
  input  logic [BEAT_BITS-1:0]     m_axi_rdata,
  input  logic [1:0]               m_axi_rresp,
  input  logic                     m_axi_rlast,
  input  logic                     m_axi_rvalid,
  output logic                     m_axi_rready,
  output logic [AXI_ID_BITS-1:0]   m_axi_awid,
  output logic [AXI_ADDR_BITS-1:0] m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [BEAT_BITS-1:0]     m_axi_wdata,
  output logic [BEAT_BITS/8-1:0]   m_axi_wstrb,
  output logic                     m_axi_wlast,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  input  logic [AXI_ID_BITS-1:0]   m_axi_bid,
  input  logic [1:0]               m_axi_bresp,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready
);

  // Two beats of 32 bytes, incrementing
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wstrb = '1;

  // Ready and valid flops drop a cycle before the logic resets
  logic port_reset;

  assign port_reset = rst | rst_early;

  // Read address register
  assign ar_take = ~m_axi_arvalid | m_axi_arready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_take) begin
      m_axi_arvalid <= ar_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_take && ar_offer) begin
      m_axi_arid <= ar_offer_id;
      m_axi_araddr <= ar_offer_addr;
    end
  end

  // Capture read data straight from the port
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= r_ready_next;
    end
  end

  // Write address register
  assign aw_take = ~m_axi_awvalid | m_axi_awready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_take) begin
      m_axi_awvalid <= aw_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take && aw_offer) begin
      m_axi_awid <= aw_offer_id;
      m_axi_awaddr <= aw_offer_addr;
    end
  end

  // Write data register
  assign w_take = ~m_axi_wvalid | m_axi_wready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_take) begin
      m_axi_wvalid <= w_offer;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take && w_offer) begin
      m_axi_wdata <= w_offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_wlast <= 1'b0;
    end else if (w_take && w_offer) begin
      m_axi_wlast <= w_offer_last;
    end
  end

  // Capture write responses straight from the port
  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_id <= m_axi_bid;
    b_resp <= m_axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_bready <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
    end
  end

endmodule
