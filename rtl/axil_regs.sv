// AXI4-Lite registers

module axil_regs (
  input  logic               axi_clk,
  input  logic               axi_rst_n,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               core_active,
  input  logic               scan_mode,

  input  logic [11:0]        s_axil_awaddr,
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [11:0]        s_axil_araddr,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,

  output logic [4:0]         cfg_window,
  output logic [2:0]         cfg_bin_shift,
  output logic [63:0]        cfg_col_enable,
  output logic [18:0]        clear,
  output logic               write_pending,
  input  logic [18:0][31:0]  count,
  input  logic               time_valid,
  input  logic [21:0]        time_now,
  input  logic [9:0]         fifo_level
);

  localparam logic [31:0] ID_VALUE = 32'h7A2E_0100;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  localparam logic [9:0]  REG_ID = 10'd0;
  localparam logic [9:0]  REG_CTRL = 10'd1;
  localparam logic [9:0]  REG_COL_LO = 10'd2;
  localparam logic [9:0]  REG_COL_HI = 10'd3;
  localparam logic [9:0]  REG_STATUS = 10'd4;
  localparam logic [9:0]  REG_TIME_NOW = 10'd5;
  localparam logic [9:0]  REG_FIFO_LEVEL = 10'd6;
  localparam logic [9:0]  REG_COUNT_FIRST = 10'd16;
  localparam logic [9:0]  REG_COUNT_LAST = 10'd34;

  logic        write_ready;
  logic        write_accept;
  logic        write_clk;
  logic        write_toggle;
  logic        write_seen;
  logic        write_apply;
  logic        config_open;
  logic        config_clk;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        read_ready;
  logic        read_accept;
  logic        read_clk;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_known;
  logic        address_unused;

  function automatic logic is_register(input logic [9:0] index);
    return (index <= REG_FIFO_LEVEL) || (index >= REG_COUNT_FIRST && index <= REG_COUNT_LAST);
  endfunction

  // Write channel
  assign write_accept = s_axil_awready && s_axil_awvalid && s_axil_wvalid;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      write_toggle <= 1'b0;
    end else begin
      if (write_accept) begin
        write_ready <= 1'b0;
        s_axil_bvalid <= 1'b1;
        s_axil_bresp <= is_register(s_axil_awaddr[11:2]) ? OKAY : SLVERR;
        write_toggle <= write_toggle ^ is_register(s_axil_awaddr[11:2]);
      end else begin
        write_ready <= s_axil_awvalid && s_axil_wvalid && !s_axil_bvalid && !write_ready;
        if (s_axil_bready) begin
          s_axil_bvalid <= 1'b0;
        end
      end
    end
  end

  // Hold the write address and data
  // Synthesis infers no gate for this enable or for the read sample below, so
  // both gates are placed in the RTL.
  clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_accept),
    .test_enable (scan_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_index <= s_axil_awaddr[11:2];
    write_data <= s_axil_wdata;
    write_strb <= s_axil_wstrb;
  end

  // Tell the counters that the next AXI edge can accept a write
  assign write_pending = write_ready;

  // Refuse transfers while the registers behind the port are in reset
  assign s_axil_awready = write_ready && core_active;
  assign s_axil_wready = write_ready && core_active;

  // Apply each write once on the core clock
  always_ff @(posedge core_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_toggle;
    end
  end

  assign write_apply = write_toggle != write_seen;

  // Configuration
  // The gate is placed in the RTL, because synthesis infers none for an enable that
  // starts on the AXI clock. It stays open in reset, so that a simulator that starts
  // with the reset already low still loads the reset values, which are not all zero.
  assign config_open = write_apply || !core_rst_n;

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_open),
    .test_enable (scan_mode),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_window <= 5'd4;
      cfg_bin_shift <= 3'd1;
      cfg_col_enable <= '1;
    end else if (write_apply) begin
      case (write_index)
        REG_CTRL: begin
          if (write_strb[0]) begin
            cfg_window <= write_data[4:0];
          end
          if (write_strb[1]) begin
            cfg_bin_shift <= write_data[10:8];
          end
        end
        REG_COL_LO: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strb[b]) begin
              cfg_col_enable[8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        REG_COL_HI: begin
          for (int b = 0; b < 4; b++) begin
            if (write_strb[b]) begin
              cfg_col_enable[32 + 8*b +: 8] <= write_data[8*b +: 8];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Counter clears, any value
  always_comb begin
    for (int i = 0; i < 19; i++) begin
      clear[i] = write_apply && (write_index == REG_COUNT_FIRST + 10'(i));
    end
  end

  // Read channel
  assign read_index = s_axil_araddr[11:2];
  assign read_accept = s_axil_arready && s_axil_arvalid;
  assign read_known = is_register(read_index);

  always_comb begin
    read_value = '0;
    case (read_index)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_CTRL: begin
        read_value = {21'd0, cfg_bin_shift, 3'd0, cfg_window};
      end
      REG_COL_LO: begin
        read_value = cfg_col_enable[31:0];
      end
      REG_COL_HI: begin
        read_value = cfg_col_enable[63:32];
      end
      REG_STATUS: begin
        read_value = {29'd0, fifo_level == 10'd512, fifo_level == 10'd0, time_valid};
      end
      REG_TIME_NOW: begin
        read_value = {10'd0, time_now};
      end
      REG_FIFO_LEVEL: begin
        read_value = {22'd0, fifo_level};
      end
      default: begin
        for (int i = 0; i < 19; i++) begin
          if (read_index == REG_COUNT_FIRST + 10'(i)) begin
            read_value = count[i];
          end
        end
      end
    endcase
  end

  // Sample the registers at the accepting edge
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
    end else begin
      if (read_accept) begin
        read_ready <= 1'b0;
        s_axil_rvalid <= 1'b1;
        s_axil_rresp <= read_known ? OKAY : SLVERR;
      end else begin
        read_ready <= s_axil_arvalid && !s_axil_rvalid && !read_ready;
        if (s_axil_rready) begin
          s_axil_rvalid <= 1'b0;
        end
      end
    end
  end

  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_accept),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value;
    end
  end

  assign s_axil_arready = read_ready && core_active;

  // Byte lanes of the address are ignored
  assign address_unused = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

endmodule
