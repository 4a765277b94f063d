// End-of-column unit

module eoc_unit #(
  parameter int EOC_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        col_valid,
  input  logic [31:0] col_data,
  input  logic        col_enable,
  output logic        col_token,
  input  logic [21:0] time_now,
  output logic        hit_valid,
  output logic [39:0] hit_data,
  input  logic        hit_pop,
  output logic        busy
);

  logic        in_valid;
  logic [31:0] in_data;
  logic        holdoff;
  logic        accept;
  logic [1:0]  fill;
  logic        room;

  logic [13:0] arrival_decoded;
  logic [9:0]  end_decoded;
  logic        s1_valid;
  logic [7:0]  s1_pixel;
  logic [13:0] s1_arrival;
  logic [9:0]  s1_end;

  logic [14:0] offset;
  logic        ahead;
  logic [7:0]  arrival_high;
  logic [10:0] tot_same_block;
  logic [10:0] tot_next_block;
  logic [9:0]  tot;
  logic [39:0] decoded_hit;

  logic [39:0] entry [EOC_DEPTH];
  logic [1:0]  write_slot;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= col_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
    end else if (col_valid) begin
      in_data <= col_data;
    end
  end

  // Accept and token
  assign room = ({1'b0, fill} + {2'b00, s1_valid}) < 3'(EOC_DEPTH);
  assign accept = in_valid && col_enable && !col_token && !holdoff && room;

  // The input register still shows the accepted word for two cycles after the accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_token <= 1'b0;
      holdoff <= 1'b0;
    end else begin
      col_token <= accept;
      holdoff <= col_token;
    end
  end

  // Decode Gray codes
  // Both codes are decoded in the token cycle, ahead of the time extension
  // and the TOT difference. The arrival's XORs run as a parallel prefix in
  // four levels, each level doubling the span that a bit covers, and the
  // kept levels stop synthesis from turning them back into a chain of one
  // XOR a bit.
  (* keep *) logic [13:0] arrival_span [5];

  assign arrival_span[0] = in_data[23:10];

  for (genvar level = 0; level < 4; level++) begin : g_arrival_level
    for (genvar i = 0; i < 14; i++) begin : g_arrival_bit
      if (i + (1 << level) < 14) begin : g_join
        assign arrival_span[level+1][i] = arrival_span[level][i] ^ arrival_span[level][i+(1<<level)];
      end else begin : g_pass
        assign arrival_span[level+1][i] = arrival_span[level][i];
      end
    end
  end

  assign arrival_decoded = arrival_span[4];

  // The discharge end is decoded in two halves of five bits, and the low
  // half takes the high half's parity at the end. The kept halves stop
  // synthesis from joining them into one chain of nine XORs.
  (* keep *) logic [9:5] end_high;
  (* keep *) logic [4:0] end_low;

  for (genvar i = 5; i < 10; i++) begin : g_end_high_bit
    assign end_high[i] = ^in_data[9:i];
  end

  for (genvar i = 0; i < 5; i++) begin : g_end_low_bit
    assign end_low[i] = ^in_data[4:i];
  end

  assign end_decoded = {end_high, end_low ^ {5{end_high[5]}}};

  // Stage 1, valid exactly when the token is out
  // The column holds an accepted word at the pins until it has seen its
  // token, so in the token cycle the input register still holds the
  // accepted word, and stage 1 decodes it from there.
  assign s1_valid = col_token;
  assign s1_pixel = in_data[31:24];
  assign s1_arrival = arrival_decoded;
  assign s1_end = arrival_decoded[10] ? ~end_decoded : end_decoded;

  // Extend arrival against time_now
  assign offset = {1'b0, s1_arrival} - {1'b0, time_now[13:0]};
  assign ahead = offset[13:6] == 8'd0;

  always_comb begin
    if (ahead && offset[14]) begin
      arrival_high = time_now[21:14] + 8'd1;
    end else if (!ahead && !offset[14]) begin
      arrival_high = time_now[21:14] - 8'd1;
    end else begin
      arrival_high = time_now[21:14];
    end
  end

  // Compute TOT from the two end candidates
  assign tot_same_block = {1'b0, s1_end} - {1'b0, s1_arrival[9:0]};
  assign tot_next_block = {1'b0, ~s1_end} + {1'b0, ~s1_arrival[9:0]} + 11'd1;

  always_comb begin
    if (!tot_same_block[10]) begin
      tot = tot_same_block[9:0];
    end else if (tot_next_block[10]) begin
      tot = 10'd1023;
    end else begin
      tot = tot_next_block[9:0];
    end
  end

  assign decoded_hit = {s1_pixel, arrival_high, s1_arrival, tot};

  // Hit buffer, head at entry 0
  assign write_slot = fill - {1'b0, hit_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      fill <= fill + {1'b0, s1_valid} - {1'b0, hit_pop};
    end
  end

  for (genvar i = 0; i < EOC_DEPTH; i++) begin : g_entry
    logic        shift_in;
    logic        push_here;
    logic [39:0] shift_source;

    if (i + 1 < EOC_DEPTH) begin : g_next
      assign shift_source = entry[i+1];
    end else begin : g_last
      assign shift_source = '0;
    end

    assign shift_in = hit_pop && (i + 1 < int'(fill));
    assign push_here = s1_valid && (write_slot == 2'(i));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (shift_in || push_here) begin
        entry[i] <= shift_in ? shift_source : decoded_hit;
      end
    end
  end

  assign hit_valid = fill != 2'd0;
  assign hit_data = entry[0];

  assign busy = in_valid || s1_valid || hit_valid;

endmodule
