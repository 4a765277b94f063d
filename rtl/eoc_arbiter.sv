// Two-level column arbiter

module eoc_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [15:0]       hit_valid,
  input  logic [15:0][39:0] hit_data,
  output logic [15:0]       hit_pop,
  output logic              out_valid,
  output logic [43:0]       out_word,
  output logic              busy
);

  logic [3:0]       slot_valid;
  logic [3:0][41:0] slot_word;
  logic [3:0]       slot_taken;
  logic [1:0]       group_index;

  // First level, one slot per group of four
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] request;
    logic [3:0] grant;
    logic [1:0] grant_index;
    logic       slot_open;

    assign request = hit_valid[4*g+3:4*g];
    assign slot_open = !slot_valid[g] || slot_taken[g];

    round_robin_4 u_round_robin (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (request),
      .advance     (slot_open),
      .grant       (grant),
      .grant_index (grant_index)
    );

    assign hit_pop[4*g+3:4*g] = slot_open ? grant : 4'b0000;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[g] <= 1'b0;
      end else if (slot_open) begin
        slot_valid[g] <= |request;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_word[g] <= '0;
      end else if (slot_open && |request) begin
        slot_word[g] <= {grant_index, hit_data[4*g+grant_index]};
      end
    end
  end

  // Second level into the output register
  round_robin_4 u_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slot_valid),
    .advance     (1'b1),
    .grant       (slot_taken),
    .grant_index (group_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |slot_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_word <= '0;
    end else if (|slot_valid) begin
      out_word <= {group_index, slot_word[group_index]};
    end
  end

  assign busy = |slot_valid || out_valid;

endmodule
