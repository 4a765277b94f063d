// Sorter partition of 16 double columns

module eoc_partition #(
  parameter int EOC_DEPTH = 3
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [21:0]  time_now,
  input  logic [13:0]  ts_gray,
  output logic [223:0] ts_drop,
  input  logic [511:0] col_data,
  input  logic [15:0]  col_valid,
  output logic [15:0]  col_token,
  input  logic [15:0]  cfg_col_enable,
  input  logic [4:0]   cfg_window,
  input  logic [2:0]   cfg_bin_shift,
  output logic         sort_valid,
  output logic [31:0]  sort_word,
  output logic [21:0]  sort_done,
  input  logic         sort_credit,
  output logic         evt_accept,
  output logic         evt_late,
  output logic         evt_early,
  output logic         evt_full,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic              gated_clk;
  logic              gate_enable;
  logic              gate_next;
  logic [21:0]       time_now_q;
  logic              busy;

  logic [15:0]       eoc_busy;
  logic [15:0]       hit_valid;
  logic [15:0][39:0] hit_data;
  logic [15:0]       hit_pop;
  logic              arbiter_busy;
  logic              arbiter_valid;
  logic [43:0]       arbiter_word;
  logic              sorter_busy;

  logic [1:0]        write_enable;
  logic [8:0]        write_address;
  logic [31:0]       write_data;
  logic [1:0]        read_enable;
  logic [8:0]        read_address;
  logic [31:0]       bank0_read_data;
  logic [31:0]       bank1_read_data;

  logic              scan_unused;

  // Time stamp drops
  assign ts_drop = {16{ts_gray}};

  // Scan is stitched after placement
  assign scan_out = '0;
  assign scan_unused = scan_en ^ (^scan_in);

  // Register the time base
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now_q <= '0;
    end else if (time_now_q != time_now) begin
      time_now_q <= time_now;
    end
  end

  // Root clock gate
  assign busy = |eoc_busy || arbiter_busy || sorter_busy;
  assign gate_next = |col_valid || busy;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else if (gate_enable != gate_next) begin
      gate_enable <= gate_next;
    end
  end

  clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Column units
  for (genvar i = 0; i < 16; i++) begin : g_eoc
    eoc_unit #(
      .EOC_DEPTH (EOC_DEPTH)
    ) u_eoc (
      .clk        (gated_clk),
      .rst_n      (rst_n),
      .col_valid  (col_valid[i]),
      .col_data   (col_data[32*i+31:32*i]),
      .col_enable (cfg_col_enable[i]),
      .col_token  (col_token[i]),
      .time_now   (time_now_q),
      .hit_valid  (hit_valid[i]),
      .hit_data   (hit_data[i]),
      .hit_pop    (hit_pop[i]),
      .busy       (eoc_busy[i])
    );
  end

  eoc_arbiter u_arbiter (
    .clk       (gated_clk),
    .rst_n     (rst_n),
    .hit_valid (hit_valid),
    .hit_data  (hit_data),
    .hit_pop   (hit_pop),
    .out_valid (arbiter_valid),
    .out_word  (arbiter_word),
    .busy      (arbiter_busy)
  );

  bin_sorter u_sorter (
    .clk             (core_clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .test_enable     (scan_mode),
    .time_now        (time_now_q),
    .cfg_window      (cfg_window),
    .cfg_bin_shift   (cfg_bin_shift),
    .upstream_busy   (|eoc_busy || arbiter_busy),
    .hit_valid       (arbiter_valid),
    .hit_word        (arbiter_word),
    .sort_credit     (sort_credit),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .bank0_read_data (bank0_read_data),
    .bank1_read_data (bank1_read_data),
    .sort_valid      (sort_valid),
    .sort_word       (sort_word),
    .sort_done       (sort_done),
    .evt_accept      (evt_accept),
    .evt_late        (evt_late),
    .evt_early       (evt_early),
    .evt_full        (evt_full),
    .busy            (sorter_busy)
  );

  // Even bins in bank 0, odd bins in bank 1
  sram_2p_512x32 u_bank0 (
    .clk           (gated_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (bank0_read_data)
  );

  sram_2p_512x32 u_bank1 (
    .clk           (gated_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (bank1_read_data)
  );

endmodule
