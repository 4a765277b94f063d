// Bin sorter on the partition's time base and clock gate

module sorter_timed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_request,
  input  logic [14:0] time_step,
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

  logic [21:0] time_now;
  logic        gate_enable;

  // Move the time by any step below 2^15
  // This stands for the partition's copy of the time base, which the core
  // reset clears together with the sorter. In each cycle the time base
  // holds, counts one tick, or takes the next 2^14 wrap with the new low bits
  // of the count, also after a count reset. Each move is then below 2^15
  // modulo 2^22, so every sequence of the top is one of this register's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + {7'd0, time_step};
    end
  end

  // Open the gate after any request or a busy sorter
  // The partition's gate register loads the OR of its column inputs, the
  // column units' and arbiter's busy flags and the sorter's busy flag. The
  // free request stands for all but the last, so the gate may open in any
  // cycle, but it never closes while the sorter holds or reads a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= gate_request || busy;
    end
  end

  sorter_gated u_sorter (
    .*
  );

endmodule
