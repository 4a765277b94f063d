// In-flight mutant trace at the sorter

module in_flight_trace_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [21:0] time_now = '0;
  logic        hit_valid = 1'b0;
  logic [43:0] hit_word = '0;
  logic [21:0] done_original;
  logic [21:0] done_mutant;
  int          cycle = 0;
  int          differences = 0;

  // Run both sorters on one clock with the same inputs
  bin_sorter u_original (
    .clk (clk), .gated_clk (clk), .rst_n (rst_n), .test_enable (1'b0), .time_now (time_now),
    .cfg_window (5'd4), .cfg_bin_shift (3'd1), .upstream_busy (1'b0),
    .hit_valid (hit_valid), .hit_word (hit_word), .sort_credit (1'b0),
    .write_enable (), .write_address (), .write_data (), .read_enable (), .read_address (),
    .bank0_read_data ('0), .bank1_read_data ('0), .sort_valid (), .sort_word (),
    .sort_done (done_original), .evt_accept (), .evt_late (), .evt_early (), .evt_full (), .busy ()
  );

  bin_sorter_mutant u_mutant (
    .clk (clk), .gated_clk (clk), .rst_n (rst_n), .test_enable (1'b0), .time_now (time_now),
    .cfg_window (5'd4), .cfg_bin_shift (3'd1), .upstream_busy (1'b0),
    .hit_valid (hit_valid), .hit_word (hit_word), .sort_credit (1'b0),
    .write_enable (), .write_address (), .write_data (), .read_enable (), .read_address (),
    .bank0_read_data ('0), .bank1_read_data ('0), .sort_valid (), .sort_word (),
    .sort_done (done_mutant), .evt_accept (), .evt_late (), .evt_early (), .evt_full (), .busy ()
  );

  always #5 clk = ~clk;

  // Compare sort_done in every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (done_original != done_mutant) begin
      differences++;
      $display("trace: cycle %0d sort_done %0d in the original, %0d in the mutant", cycle, done_original, done_mutant);
    end
  end

  initial begin
    // Start the time at 1000, so that C and D are bin 992
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    time_now = 22'd1000;
    repeat (6) @(negedge clk);

    // Store one hit in bin 994 and one in bin 996
    hit_valid = 1'b1;
    hit_word = {12'd0, 22'd994, 10'd0};
    @(negedge clk);
    hit_word = {12'd0, 22'd996, 10'd0};
    @(negedge clk);
    hit_valid = 1'b0;
    repeat (3) @(negedge clk);

    // Close both bins, then move C ahead by 2^21 - 4 and by 2^21 again
    // C follows time_now four cycles late, so the two moves reach D while the
    // read of bin 996 is in flight and the store is empty.
    $display("trace: bins 994 and 996 stored, closing them");
    time_now = 22'd1006;
    repeat (3) @(negedge clk);
    time_now = 22'd2098154;
    @(negedge clk);
    time_now = 22'd1002;
    repeat (12) @(negedge clk);

    if (differences == 0) begin
      $error("trace: sort_done never differed");
    end
    $display("trace: %0d cycles differ", differences);
    $finish;
  end

endmodule
