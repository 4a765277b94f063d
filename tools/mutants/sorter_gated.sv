// Bin sorter behind its clock gate

module sorter_gated (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_enable,
  input  logic [21:0] time_now,
  input  logic [4:0]  cfg_window,
  input  logic [2:0]  cfg_bin_shift,
  input  logic        upstream_busy,
  input  logic        hit_valid,
  input  logic [43:0] hit_word,
  input  logic        sort_credit,
  output logic [1:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [31:0] write_data,
  output logic [1:0]  read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] bank0_read_data,
  input  logic [31:0] bank1_read_data,
  output logic        sort_valid,
  output logic [31:0] sort_word,
  output logic [21:0] sort_done,
  output logic        evt_accept,
  output logic        evt_late,
  output logic        evt_early,
  output logic        evt_full,
  output logic        busy
);

  logic gated_clk;
  logic test_enable;

  // Scan stays off, as in the functional mode
  assign test_enable = 1'b0;

  // Gate the sorter's second clock as the partition does, with any enable
  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  bin_sorter u_sorter (
    .clk       (clk),
    .gated_clk (gated_clk),
    .*
  );

endmodule
