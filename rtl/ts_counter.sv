// Time stamp counter

module ts_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [13:0] ts_gray
);

  logic [13:0] count;

  // Count ticks and register the Gray copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      ts_gray <= '0;
    end else begin
      count <= count + 14'd1;
      ts_gray <= count ^ (count >> 1);
    end
  end

endmodule
