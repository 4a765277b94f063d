// End-of-column unit against release 1.0.1

module eoc_stage_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  input  logic [31:0] col_data,
  input  logic        col_enable,
  input  logic [21:0] time_now,
  input  logic        hit_pop
);

  localparam int EOC_DEPTH = 3;

  logic        released_token;
  logic        released_hit_valid;
  logic [39:0] released_hit_data;
  logic        released_busy;

  logic        changed_token;
  logic        changed_hit_valid;
  logic [39:0] changed_hit_data;
  logic        changed_busy;

  logic        started = 1'b0;
  logic        last_valid;
  logic        last_token;
  logic [31:0] last_data;

  // Both units on the same inputs
  eoc_unit_release_1_0_1 #(
    .EOC_DEPTH (EOC_DEPTH)
  ) u_released (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (col_valid),
    .col_data   (col_data),
    .col_enable (col_enable),
    .col_token  (released_token),
    .time_now   (time_now),
    .hit_valid  (released_hit_valid),
    .hit_data   (released_hit_data),
    .hit_pop    (hit_pop),
    .busy       (released_busy)
  );

  eoc_unit #(
    .EOC_DEPTH (EOC_DEPTH)
  ) u_changed (
    .clk        (clk),
    .rst_n      (rst_n),
    .col_valid  (col_valid),
    .col_data   (col_data),
    .col_enable (col_enable),
    .col_token  (changed_token),
    .time_now   (time_now),
    .hit_valid  (changed_hit_valid),
    .hit_data   (changed_hit_data),
    .hit_pop    (hit_pop),
    .busy       (changed_busy)
  );

  // Keep the column's last cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
    last_valid <= col_valid;
    last_token <= changed_token;
    last_data <= col_data;
  end

  // Start both units in reset
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Hold a word until its token
  // The control leaves the column free, so a word may change while it waits.
`ifndef EOC_STAGE_CONTROL
  always_comb begin
    if (started && last_valid && !last_token) begin
      assume (col_valid && col_data == last_data);
    end
  end
`endif

  // Compare the outputs
  always_comb begin
    same_token: assert (changed_token == released_token);
    same_hit_valid: assert (changed_hit_valid == released_hit_valid);
    same_hit_data: assert (changed_hit_data == released_hit_data);
    same_busy: assert (changed_busy == released_busy);
  end

  // Keep the units in step
  // These invariants make the outputs provable by induction over a few cycles.
  // The released unit registers its stage 1 at the accept, the changed unit
  // decodes it in the token cycle, so the two only have to agree then.
  always_comb begin
    step_in_valid: assert (u_changed.in_valid == u_released.in_valid);
    step_in_data: assert (u_changed.in_data == u_released.in_data);
    step_holdoff: assert (u_changed.holdoff == u_released.holdoff);
    step_fill: assert (u_changed.fill == u_released.fill);
    step_entry_0: assert (u_changed.entry[0] == u_released.entry[0]);
    step_entry_1: assert (u_changed.entry[1] == u_released.entry[1]);
    step_entry_2: assert (u_changed.entry[2] == u_released.entry[2]);
    if (changed_token) begin
      token_pixel: assert (u_changed.s1_pixel == u_released.s1_pixel);
      token_arrival: assert (u_changed.s1_arrival == u_released.s1_arrival);
      token_end: assert (u_changed.s1_end == u_released.s1_end);
    end
  end

endmodule
