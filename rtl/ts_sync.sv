// Time base synchronizer

module ts_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] ts_gray,
  input  logic        ts_rst_n,
  output logic [21:0] time_now,
  output logic        time_valid
);

  logic [13:0] gray_sync;
  logic        count_run_sync;
  logic        count_run_last;
  logic [13:0] count;
  logic [13:0] binary;
  logic        hold;
  logic        same;
  logic        next;
  logic        load;
  logic [21:0] time_next;

  // Synchronize count and count reset
  sync_2ff #(
    .WIDTH (14)
  ) u_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ts_gray),
    .q     (gray_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ts_rst_n),
    .q     (count_run_sync)
  );

  // Decode Gray to binary
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      binary[i] = ^(gray_sync >> i);
    end
  end

  // Register the count one stage behind the reset flag
  // The count is held if either reset sample around it is asserted, because the
  // asynchronous reset of the counter can clear a few bits before the flag is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      count_run_last <= 1'b0;
    end else if ({count, count_run_last} != {binary, count_run_sync}) begin
      count <= binary;
      count_run_last <= count_run_sync;
    end
  end

  // Pick the next time
  assign hold = !count_run_sync || !count_run_last;
  assign same = count == time_now[13:0];
  assign next = count == time_now[13:0] + 14'd1;

  always_comb begin
    load = 1'b0;
    time_next = time_now;
    if (!hold) begin
      if (!time_valid) begin
        load = 1'b1;
        time_next = {8'd1, count};
      end else if (next) begin
        load = 1'b1;
        time_next = time_now + 22'd1;
      end else if (!same) begin
        load = 1'b1;
        time_next = {time_now[21:14] + 8'd1, count};
      end
    end
  end

  // Update the time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
      time_valid <= 1'b0;
    end else if (load) begin
      time_now <= time_next;
      time_valid <= 1'b1;
    end
  end

endmodule
