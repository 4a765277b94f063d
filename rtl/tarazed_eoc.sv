// Tarazed-EOC top level

module tarazed_eoc (
  input  logic          core_clk,
  input  logic          ts_clk,
  input  logic          core_rst_n,
  input  logic          ts_rst_n,
  input  logic          s_axil_aresetn,

  input  logic [2047:0] col_data,
  input  logic [63:0]   col_valid,
  output logic [63:0]   col_token,
  output logic [895:0]  ts_drop,

  output logic [63:0]   frame_data,
  output logic          frame_valid,
  input  logic          frame_ready,

  input  logic          s_axil_aclken,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [51:0]   scan_in,
  output logic [51:0]   scan_out
);

  localparam int STAGES = 2;
  localparam int DEPTH = 16;

  logic              core_reset_n;
  logic              core_active;
  logic              ts_reset_n;
  logic              axi_reset_n;
  logic              axi_clk;
  logic              path_clk;
  logic              path_open;

  logic [13:0]       ts_gray;
  logic [21:0]       time_now;
  logic              time_valid;

  logic [4:0]        cfg_window;
  logic [2:0]        cfg_bin_shift;
  logic [63:0]       cfg_col_enable;

  logic [3:0]        sort_valid;
  logic [3:0][31:0]  sort_word;
  logic [3:0][21:0]  sort_done;
  logic [3:0]        sort_credit;
  logic [3:0]        evt_accept;
  logic [3:0]        evt_late;
  logic [3:0]        evt_early;
  logic [3:0]        evt_full;

  logic [3:0]        head_valid;
  logic [3:0][31:0]  head_word;
  logic [3:0][11:0]  head_high;
  logic [3:0][21:0]  done_latest;
  logic [3:0]        pop;
  logic [3:0]        rx_busy;

  logic              packet_valid;
  logic [47:0]       packet;
  logic              packet_event;
  logic              marker_event;
  logic              marker_due;
  logic              packed_valid;
  logic [63:0]       packed_data;
  logic              flush_valid;
  logic [1:0]        flush_units;
  logic              packer_busy;
  logic [9:0]        fifo_level;
  logic              fifo_busy;
  logic              frame_taken;

  logic [18:0]       clear;
  logic              write_pending;
  logic [18:0][31:0] count;
  logic              scan_unused;

  // Reset synchronizers
  // The core and AXI4-Lite resets take effect at a core_clk edge, because
  // each domain's registers feed the other's: an asynchronous clear there
  // could load a part-cleared address, write strobe or counter. The core
  // reset's last stage has a second copy, which drives only the three AXI
  // ready gates, so that they close in the cycle the core registers enter
  // reset without waiting for the core reset's buffer tree. The copy needs a
  // third stage, because a synchronizer's first stage may feed only one flop.
  reset_sync #(
    .SYNC_ASSERT (1'b1),
    .STAGES      (3),
    .COPIES      (2)
  ) u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out ({core_active, core_reset_n})
  );

  reset_sync u_ts_reset (
    .clk       (ts_clk),
    .rst_n_in  (ts_rst_n),
    .rst_n_out (ts_reset_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_axi_reset (
    .clk       (core_clk),
    .rst_n_in  (s_axil_aresetn),
    .rst_n_out (axi_reset_n)
  );

  // AXI clock, beside its enable pin
  clock_gate u_axi_gate (
    .clk         (core_clk),
    .enable      (s_axil_aclken),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

  // Time base
  ts_counter u_ts_counter (
    .clk     (ts_clk),
    .rst_n   (ts_reset_n),
    .ts_gray (ts_gray)
  );

  ts_sync u_ts_sync (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .ts_gray    (ts_gray),
    .ts_rst_n   (ts_rst_n),
    .time_now   (time_now),
    .time_valid (time_valid)
  );

  // Partitions

  eoc_partition u_part0 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .time_now       (time_now),
    .ts_gray        (ts_gray),
    .ts_drop        (ts_drop[223:0]),
    .col_data       (col_data[511:0]),
    .col_valid      (col_valid[15:0]),
    .col_token      (col_token[15:0]),
    .cfg_col_enable (cfg_col_enable[15:0]),
    .cfg_window     (cfg_window),
    .cfg_bin_shift  (cfg_bin_shift),
    .sort_valid     (sort_valid[0]),
    .sort_word      (sort_word[0]),
    .sort_done      (sort_done[0]),
    .sort_credit    (sort_credit[0]),
    .evt_accept     (evt_accept[0]),
    .evt_late       (evt_late[0]),
    .evt_early      (evt_early[0]),
    .evt_full       (evt_full[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[21:12]),
    .scan_out       (scan_out[21:12])
  );

  eoc_partition u_part1 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .time_now       (time_now),
    .ts_gray        (ts_gray),
    .ts_drop        (ts_drop[447:224]),
    .col_data       (col_data[1023:512]),
    .col_valid      (col_valid[31:16]),
    .col_token      (col_token[31:16]),
    .cfg_col_enable (cfg_col_enable[31:16]),
    .cfg_window     (cfg_window),
    .cfg_bin_shift  (cfg_bin_shift),
    .sort_valid     (sort_valid[1]),
    .sort_word      (sort_word[1]),
    .sort_done      (sort_done[1]),
    .sort_credit    (sort_credit[1]),
    .evt_accept     (evt_accept[1]),
    .evt_late       (evt_late[1]),
    .evt_early      (evt_early[1]),
    .evt_full       (evt_full[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:22]),
    .scan_out       (scan_out[31:22])
  );

  eoc_partition u_part2 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .time_now       (time_now),
    .ts_gray        (ts_gray),
    .ts_drop        (ts_drop[671:448]),
    .col_data       (col_data[1535:1024]),
    .col_valid      (col_valid[47:32]),
    .col_token      (col_token[47:32]),
    .cfg_col_enable (cfg_col_enable[47:32]),
    .cfg_window     (cfg_window),
    .cfg_bin_shift  (cfg_bin_shift),
    .sort_valid     (sort_valid[2]),
    .sort_word      (sort_word[2]),
    .sort_done      (sort_done[2]),
    .sort_credit    (sort_credit[2]),
    .evt_accept     (evt_accept[2]),
    .evt_late       (evt_late[2]),
    .evt_early      (evt_early[2]),
    .evt_full       (evt_full[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[41:32]),
    .scan_out       (scan_out[41:32])
  );

  eoc_partition u_part3 (
    .core_clk       (core_clk),
    .rst_n          (core_reset_n),
    .time_now       (time_now),
    .ts_gray        (ts_gray),
    .ts_drop        (ts_drop[895:672]),
    .col_data       (col_data[2047:1536]),
    .col_valid      (col_valid[63:48]),
    .col_token      (col_token[63:48]),
    .cfg_col_enable (cfg_col_enable[63:48]),
    .cfg_window     (cfg_window),
    .cfg_bin_shift  (cfg_bin_shift),
    .sort_valid     (sort_valid[3]),
    .sort_word      (sort_word[3]),
    .sort_done      (sort_done[3]),
    .sort_credit    (sort_credit[3]),
    .evt_accept     (evt_accept[3]),
    .evt_late       (evt_late[3]),
    .evt_early      (evt_early[3]),
    .evt_full       (evt_full[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[51:42]),
    .scan_out       (scan_out[51:42])
  );

  // Stream receivers

  stream_rx #(
    .STAGES (STAGES),
    .DEPTH  (DEPTH)
  ) u_rx0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sort_valid  (sort_valid[0]),
    .sort_word   (sort_word[0]),
    .sort_done   (sort_done[0]),
    .sort_credit (sort_credit[0]),
    .head_valid  (head_valid[0]),
    .head_word   (head_word[0]),
    .head_high   (head_high[0]),
    .done_latest (done_latest[0]),
    .pop         (pop[0]),
    .busy        (rx_busy[0]),
    .scan_mode   (scan_mode)
  );

  stream_rx #(
    .STAGES (STAGES),
    .DEPTH  (DEPTH)
  ) u_rx1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sort_valid  (sort_valid[1]),
    .sort_word   (sort_word[1]),
    .sort_done   (sort_done[1]),
    .sort_credit (sort_credit[1]),
    .head_valid  (head_valid[1]),
    .head_word   (head_word[1]),
    .head_high   (head_high[1]),
    .done_latest (done_latest[1]),
    .pop         (pop[1]),
    .busy        (rx_busy[1]),
    .scan_mode   (scan_mode)
  );

  stream_rx #(
    .STAGES (STAGES),
    .DEPTH  (DEPTH)
  ) u_rx2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sort_valid  (sort_valid[2]),
    .sort_word   (sort_word[2]),
    .sort_done   (sort_done[2]),
    .sort_credit (sort_credit[2]),
    .head_valid  (head_valid[2]),
    .head_word   (head_word[2]),
    .head_high   (head_high[2]),
    .done_latest (done_latest[2]),
    .pop         (pop[2]),
    .busy        (rx_busy[2]),
    .scan_mode   (scan_mode)
  );

  stream_rx #(
    .STAGES (STAGES),
    .DEPTH  (DEPTH)
  ) u_rx3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sort_valid  (sort_valid[3]),
    .sort_word   (sort_word[3]),
    .sort_done   (sort_done[3]),
    .sort_credit (sort_credit[3]),
    .head_valid  (head_valid[3]),
    .head_word   (head_word[3]),
    .head_high   (head_high[3]),
    .done_latest (done_latest[3]),
    .pop         (pop[3]),
    .busy        (rx_busy[3]),
    .scan_mode   (scan_mode)
  );

  // Open the data path clock one cycle ahead of its work
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      path_open <= 1'b0;
    end else begin
      path_open <= (|rx_busy) || marker_due || packet_valid || packer_busy || fifo_busy;
    end
  end

  clock_gate u_path_gate (
    .clk         (core_clk),
    .enable      (path_open),
    .test_enable (scan_mode),
    .gated_clk   (path_clk)
  );

  // Merge, packer and frame FIFO
  hit_merge u_merge (
    .clk          (core_clk),
    .gated_clk    (path_clk),
    .rst_n        (core_reset_n),
    .bin_shift    (cfg_bin_shift),
    .path_open    (path_open),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_high    (head_high),
    .done_latest  (done_latest),
    .pop          (pop),
    .flush_valid  (flush_valid),
    .flush_units  (flush_units),
    .frame_taken  (frame_taken),
    .packet_valid (packet_valid),
    .packet       (packet),
    .packet_event (packet_event),
    .marker_event (marker_event),
    .marker_due   (marker_due)
  );

  frame_packer u_packer (
    .clk          (path_clk),
    .rst_n        (core_reset_n),
    .path_open    (path_open),
    .packet_valid (packet_valid),
    .packet       (packet),
    .frame_valid  (packed_valid),
    .frame_data   (packed_data),
    .flush_valid  (flush_valid),
    .flush_units  (flush_units),
    .busy         (packer_busy)
  );

  frame_fifo u_frame_fifo (
    .clk         (path_clk),
    .rst_n       (core_reset_n),
    .write_valid (packed_valid),
    .write_data  (packed_data),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .frame_ready (frame_ready),
    .level       (fifo_level),
    .busy        (fifo_busy)
  );

  // Register each frame transfer
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= frame_valid && frame_ready;
    end
  end

  // Rate counters and registers
  rate_counters #(
    .STAGES (STAGES)
  ) u_counters (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .evt_accept    (evt_accept),
    .evt_late      (evt_late),
    .evt_early     (evt_early),
    .evt_full      (evt_full),
    .packet_event  (packet_event),
    .marker_event  (marker_event),
    .frame_event   (frame_valid && frame_ready),
    .clear         (clear),
    .write_pending (write_pending),
    .count         (count)
  );

  axil_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_active    (core_active),
    .scan_mode      (scan_mode),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .cfg_window     (cfg_window),
    .cfg_bin_shift  (cfg_bin_shift),
    .cfg_col_enable (cfg_col_enable),
    .clear          (clear),
    .write_pending  (write_pending),
    .count          (count),
    .time_valid     (time_valid),
    .time_now       (time_now),
    .fifo_level     (fifo_level)
  );

  // Own scan chains are stitched after placement
  assign scan_out[11:0] = '0;
  assign scan_unused = ^scan_in[11:0];

endmodule
