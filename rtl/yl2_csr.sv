// Control and status registers

module yl2_csr (
  input logic clk,
  input logic rst,
  input logic rst_early,
  input logic rst_core,
  input logic rst_core_early,

  // AXI4-Lite slave
  input logic s_axil_awvalid,
  output logic s_axil_awready,
  input logic [11:0] s_axil_awaddr,
  input logic s_axil_wvalid,
  output logic s_axil_wready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input logic s_axil_arvalid,
  output logic s_axil_arready,
  input logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  // Configuration
  output logic cfg_scrub_enable,
  output logic [31:0] cfg_scrub_interval,
  output logic cfg_irq_enable_global,
  output logic [3:0] cfg_irq_enable,
  output logic [3:0] cfg_inject_macro,
  output logic [10:0] cfg_inject_row,
  output logic [63:0] cfg_inject_mask,

  // Commands
  output logic cmd_inject_toggle,
  output logic cmd_bist_toggle,
  output logic cmd_flush_toggle,
  output logic cmd_err_clear_toggle,
  output logic cmd_irq_clear_toggle,
  output logic [3:0] cmd_irq_clear_bits,

  // Status
  input logic st_ready,
  input logic st_bist_busy,
  input logic st_flush_busy,
  input logic st_init_busy,
  input logic [31:0] st_scrub_passes,
  input logic [31:0] st_err_corrected,
  input logic [31:0] st_err_uncorrected,
  input logic [31:0] st_err_log,
  input logic [3:0] st_irq_status,
  input logic st_inject_pending,
  input logic [12:0] st_bist_fail,
  input logic st_bist_done,
  input logic [31:0] st_axi_errors,

  output logic irq
);

  // Register offsets
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SCRUB_INTERVAL = 12'h008;
  localparam logic [11:0] SCRUB_PASSES = 12'h00C;
  localparam logic [11:0] ERR_CORRECTED = 12'h010;
  localparam logic [11:0] ERR_UNCORRECTED = 12'h014;
  localparam logic [11:0] ERR_LOG = 12'h018;
  localparam logic [11:0] IRQ_STATUS = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ERR_CLEAR = 12'h024;
  localparam logic [11:0] INJECT = 12'h030;
  localparam logic [11:0] INJECT_MASK_LO = 12'h034;
  localparam logic [11:0] INJECT_MASK_HI = 12'h038;
  localparam logic [11:0] BIST_CTRL = 12'h040;
  localparam logic [11:0] BIST_RESULT = 12'h044;
  localparam logic [11:0] FLUSH_CTRL = 12'h048;
  localparam logic [11:0] AXI_ERRORS = 12'h04C;

  logic write_ready;
  logic write_valid;
  logic write_take;
  logic read_ready;
  logic read_valid;
  logic read_take;
  logic [31:0] read_data;
  logic [31:0] read_value;

  // Hide the handshake in the cycle that reset starts
  // The ready and valid flops clear one edge after rst_early rises, so the port is
  // gated with rst_early as well to keep that first cycle free of transfers.
  assign s_axil_awready = write_ready && !rst_early;
  assign s_axil_wready = write_ready && !rst_early;
  assign s_axil_bvalid = write_valid && !rst_early;
  assign s_axil_arready = read_ready && !rst_early;
  assign s_axil_rvalid = read_valid && !rst_early;
  assign s_axil_rdata = read_data;
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Take a write when address and data are both offered
  assign write_take = s_axil_awready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      write_ready <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      // Writes wait while the clk logic is in reset or about to be, because a command
      // toggle flipped then would be cleared before the logic could see it. The ports
      // stay on cfg_clk flops, since a clk register there would leave no output budget.
      write_ready <= !write_ready && s_axil_awvalid && s_axil_wvalid && (!write_valid || s_axil_bready) && !rst_core
                     && !rst_core_early;
      if (write_take) begin
        write_valid <= 1'b1;
      end else if (s_axil_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  // Take a read and register its data
  assign read_take = s_axil_arready && s_axil_arvalid;

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= !read_ready && s_axil_arvalid && (!read_valid || s_axil_rready);
      if (read_take) begin
        read_valid <= 1'b1;
      end else if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_data <= read_value;
    end
  end

  // Select the register that is read
  always_comb begin
    read_value = '0;
    case (s_axil_araddr)
      CTRL: read_value = {30'd0, cfg_irq_enable_global, cfg_scrub_enable};
      STATUS: read_value = {28'd0, st_init_busy, st_flush_busy, st_bist_busy, st_ready};
      SCRUB_INTERVAL: read_value = cfg_scrub_interval;
      SCRUB_PASSES: read_value = st_scrub_passes;
      ERR_CORRECTED: read_value = st_err_corrected;
      ERR_UNCORRECTED: read_value = st_err_uncorrected;
      ERR_LOG: read_value = st_err_log;
      IRQ_STATUS: read_value = {28'd0, st_irq_status};
      IRQ_ENABLE: read_value = {28'd0, cfg_irq_enable};
      INJECT: read_value = {st_inject_pending, 16'd0, cfg_inject_row, cfg_inject_macro};
      INJECT_MASK_LO: read_value = cfg_inject_mask[31:0];
      INJECT_MASK_HI: read_value = cfg_inject_mask[63:32];
      BIST_RESULT: read_value = {14'd0, st_bist_busy, st_bist_done, 3'd0, st_bist_fail};
      AXI_ERRORS: read_value = st_axi_errors;
      default: read_value = '0;
    endcase
  end

  // Write the configuration registers, byte by byte
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_scrub_enable <= 1'b1;
      cfg_irq_enable_global <= 1'b0;
      cfg_scrub_interval <= 32'h400;
      cfg_irq_enable <= '0;
      cfg_inject_macro <= '0;
      cfg_inject_row <= '0;
      cfg_inject_mask <= '0;
    end else if (write_take) begin
      if (s_axil_awaddr == CTRL && s_axil_wstrb[0]) begin
        cfg_scrub_enable <= s_axil_wdata[0];
        cfg_irq_enable_global <= s_axil_wdata[1];
      end
      if (s_axil_awaddr == IRQ_ENABLE && s_axil_wstrb[0]) begin
        cfg_irq_enable <= s_axil_wdata[3:0];
      end
      if (s_axil_awaddr == INJECT && s_axil_wstrb[0]) begin
        cfg_inject_macro <= s_axil_wdata[3:0];
        cfg_inject_row[3:0] <= s_axil_wdata[7:4];
      end
      if (s_axil_awaddr == INJECT && s_axil_wstrb[1]) begin
        cfg_inject_row[10:4] <= s_axil_wdata[14:8];
      end
      for (int b = 0; b < 4; b++) begin
        if (s_axil_awaddr == SCRUB_INTERVAL && s_axil_wstrb[b]) begin
          cfg_scrub_interval[8*b+:8] <= s_axil_wdata[8*b+:8];
        end
        if (s_axil_awaddr == INJECT_MASK_LO && s_axil_wstrb[b]) begin
          cfg_inject_mask[8*b+:8] <= s_axil_wdata[8*b+:8];
        end
        if (s_axil_awaddr == INJECT_MASK_HI && s_axil_wstrb[b]) begin
          cfg_inject_mask[32+8*b+:8] <= s_axil_wdata[8*b+:8];
        end
      end
    end
  end

  // Flip a command toggle for every write of 1 to its bit
  // The toggles are reset with the clk domain that detects them, not with this one,
  // so a reset of cfg_rst_n alone starts no command.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cmd_inject_toggle <= 1'b0;
      cmd_bist_toggle <= 1'b0;
      cmd_flush_toggle <= 1'b0;
      cmd_err_clear_toggle <= 1'b0;
      cmd_irq_clear_toggle <= 1'b0;
    end else if (write_take) begin
      if (s_axil_awaddr == INJECT && s_axil_wstrb[3] && s_axil_wdata[31]) begin
        cmd_inject_toggle <= !cmd_inject_toggle;
      end
      if (s_axil_awaddr == BIST_CTRL && s_axil_wstrb[0] && s_axil_wdata[0]) begin
        cmd_bist_toggle <= !cmd_bist_toggle;
      end
      if (s_axil_awaddr == FLUSH_CTRL && s_axil_wstrb[0] && s_axil_wdata[0]) begin
        cmd_flush_toggle <= !cmd_flush_toggle;
      end
      if (s_axil_awaddr == ERR_CLEAR && s_axil_wstrb[0] && s_axil_wdata[0]) begin
        cmd_err_clear_toggle <= !cmd_err_clear_toggle;
      end
      if (s_axil_awaddr == IRQ_STATUS && s_axil_wstrb[0] && |s_axil_wdata[3:0]) begin
        cmd_irq_clear_toggle <= !cmd_irq_clear_toggle;
      end
    end
  end

  // Hold the bits that go with the clear toggle
  always_ff @(posedge clk) begin
    if (write_take && s_axil_awaddr == IRQ_STATUS && s_axil_wstrb[0] && |s_axil_wdata[3:0]) begin
      cmd_irq_clear_bits <= s_axil_wdata[3:0];
    end
  end

  // Raise the interrupt from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= cfg_irq_enable_global && |(st_irq_status & cfg_irq_enable);
    end
  end

endmodule
