// Bin sorter

module bin_sorter (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        test_enable,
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

  // Free-running region
  logic        credit_in;
  logic [4:0]  credit_count;
  logic [4:0]  window_active;
  logic [2:0]  shift_active;
  logic        time_valid;
  logic [21:0] close_bin;
  logic [21:0] close_delay1;
  logic [21:0] close_delay2;
  logic [21:0] close_read;
  logic [21:0] drain_bin;
  logic [3:0]  change_delay;
  logic [21:0] look_base;
  logic [63:0] look_held;
  logic [5:0]  look_ring;
  logic [5:0]  look_closed;
  logic        look_steps;
  logic        look_valid;
  logic [21:0] reach_base;
  logic [5:0]  reach_ring;
  logic [5:0]  reach_from;
  logic        reach_turn;
  logic [1:0]  reach_steps;
  logic        reach_ready;
  logic [21:0] reach_bin;
  logic [6:0]  reach_left;
  logic        reach_valid;
  logic        look_enable;
  logic        look_clk;

  // Gated region
  logic [63:0][4:0] bin_count;
  logic [10:0]      held_count;
  logic [3:0]       slot;
  logic             w1_valid;
  logic             w1_late;
  logic             w1_early;
  logic [5:0]       w1_ring;
  logic [31:0]      w1_word;
  logic [21:0]      read_bin;
  logic             r1_valid;
  logic             r1_bank;
  logic [21:0]      r1_bin;
  logic             r2_valid;
  logic             r2_bank;
  logic [21:0]      r2_bin;
  logic [31:0]      bank0_data;
  logic [31:0]      bank1_data;

  logic        config_load;
  logic [4:0]  window_next;
  logic        config_change;
  logic        shift_change;
  logic [21:0] bin_mask;
  logic [11:0] window_ticks;
  logic [21:0] mask_next;
  logic [14:0] early_mask;
  logic [21:0] close_next;
  logic        time_start;

  logic [21:0] hit_arrival;
  logic [21:0] hit_bin;
  logic [21:0] hit_from_close;
  logic [21:0] hit_from_drain;
  logic        hit_late;
  logic        hit_early;

  logic [4:0]  write_count;
  logic        accept;

  logic [5:0]  drain_ring;
  logic [21:0] drain_from_close;
  logic [4:0]  drain_count;
  logic        drain_closed;
  logic [21:0] drain_filled;
  logic [21:0] drain_step;
  logic        store_empty;
  logic        credit_ready;
  logic        credit_load;
  logic        jump;
  logic        skip;
  logic        issue;
  logic        last_slot;
  logic [21:0] drain_moved;
  logic [21:0] drain_base;
  logic [21:0] drain_rest;
  logic [21:0] drain_next;
  logic        drain_load;
  logic [21:0] done_next;
  logic        done_load;

  logic [63:0]  ring_held;
  logic [21:0]  close_gap;
  logic         close_far;
  logic [5:0]   closed_bins;
  logic [5:0]   look_end;
  logic         look_wrap;
  logic [63:0]  stop_ring;
  logic [63:0]  stop_after;
  logic         stop_turn;
  logic [21:0]  field_mask;
  logic [21:0]  turn_mask;
  logic [21:0]  reach_same;
  logic [21:0]  reach_filled;
  logic [21:0]  reach_next;
  logic [6:0]   reach_gap;
  logic         drain_stepped;
  logic         drain_leaped;
  logic         reach_ahead;
  logic [21:0]  drain_advance;

  // Configuration copies
  assign config_load = !upstream_busy && !busy;
  assign window_next = (cfg_window == 5'd0) ? 5'd1 : cfg_window;
  assign shift_change = config_load && (cfg_bin_shift != shift_active);
  assign config_change = shift_change || (config_load && (window_next != window_active));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 5'd4;
      shift_active <= 3'd1;
    end else if (config_change) begin
      window_active <= window_next;
      shift_active <= cfg_bin_shift;
    end
  end

  // Closing pointer
  assign bin_mask = 22'h3FFFFF << shift_active;
  assign window_ticks = {7'd0, window_active} << shift_active;
  assign close_next = (time_now & bin_mask) - {10'd0, window_ticks};
  assign time_start = !time_valid && (time_now != 22'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
    end else if (time_start) begin
      time_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_bin <= '0;
    end else if (close_bin != close_next) begin
      close_bin <= close_next;
    end
  end

  // Fill the read side's delay line at the start, because its older
  // stages still hold C of time 0, which can lie after the new C
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay1 <= '0;
      close_delay2 <= '0;
      close_read <= '0;
    end else if (time_start) begin
      close_delay1 <= close_next;
      close_delay2 <= close_next;
      close_read <= close_next;
    end else begin
      if (close_delay1 != close_bin) begin
        close_delay1 <= close_bin;
      end
      if (close_delay2 != close_delay1) begin
        close_delay2 <= close_delay1;
      end
      if (close_read != close_delay2) begin
        close_read <= close_delay2;
      end
    end
  end

  // W1 checks
  assign hit_arrival = hit_word[31:10];
  assign hit_bin = hit_arrival & bin_mask;
  assign hit_from_close = hit_bin - close_bin;
  assign hit_from_drain = hit_bin - drain_bin;
  // Hits before the first valid time_now are dropped as late, because C and D are not set yet
  assign hit_late = !time_valid || hit_from_close[21] || hit_from_drain[21];
  assign early_mask = 15'h7FFF << shift_active;
  assign hit_early = |(hit_from_drain[20:6] & early_mask);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_valid <= 1'b0;
    end else begin
      w1_valid <= hit_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_late <= 1'b0;
      w1_early <= 1'b0;
      w1_ring <= '0;
      w1_word <= '0;
    end else if (hit_valid) begin
      w1_late <= hit_late;
      w1_early <= !hit_late && hit_early;
      w1_ring <= 6'(hit_arrival >> shift_active);
      w1_word <= {hit_word[43:32], hit_word[19:0]};
    end
  end

  // W2 count check
  assign write_count = bin_count[w1_ring];
  assign accept = w1_valid && !w1_late && !w1_early && !write_count[4];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_accept <= 1'b0;
      evt_late <= 1'b0;
      evt_early <= 1'b0;
      evt_full <= 1'b0;
      write_enable <= '0;
    end else begin
      evt_accept <= accept;
      evt_late <= w1_valid && w1_late;
      evt_early <= w1_valid && w1_early;
      evt_full <= w1_valid && !w1_late && !w1_early && write_count[4];
      write_enable[0] <= accept && !w1_ring[0];
      write_enable[1] <= accept && w1_ring[0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_data <= '0;
    end else if (accept) begin
      write_address <= {w1_ring[5:1], write_count[3:0]};
      write_data <= w1_word;
    end
  end

  // Read engine decision
  assign drain_ring = 6'(drain_bin >> shift_active);
  assign drain_count = bin_count[drain_ring];
  assign drain_from_close = drain_bin - close_read;
  assign drain_closed = time_valid && drain_from_close[21];

  // D is always a whole bin, so the next bin is an increment over its low
  // bits set. Each carry is a wide AND, because synthesis builds a ripple
  // chain from the sum.
  assign drain_filled = drain_bin | ~bin_mask;

  for (genvar i = 0; i < 22; i++) begin : g_step
    if (i == 0) begin : g_first
      assign drain_step[i] = !drain_filled[i];
    end else begin : g_carry
      assign drain_step[i] = drain_filled[i] ^ (&drain_filled[i-1:0]);
    end
  end

  assign store_empty = (held_count == 11'd0) && !w1_valid && (write_enable == 2'b00);
  assign credit_ready = (credit_count != 5'd0) || credit_in;

  assign jump = drain_closed && store_empty;
  assign skip = drain_closed && !store_empty && (drain_count == 5'd0);
  assign issue = drain_closed && !store_empty && ({1'b0, slot} < drain_count) && credit_ready;
  assign last_slot = issue && ({1'b0, slot} + 5'd1 == drain_count);

  // Ring entries that hold words
  for (genvar i = 0; i < 64; i++) begin : g_held
    assign ring_held[i] = bin_count[i] != 5'd0;
  end

  // Count whole bins from D to close_read, at most 63
  assign close_gap = close_read - drain_bin;
  assign close_far = |(close_gap[20:6] & early_mask);
  assign closed_bins = close_gap[21] ? 6'd0 : close_far ? 6'd63 : 6'(close_gap >> shift_active);

  // Hold the look-ahead off until four cycles after a settings change,
  // because close_read follows the old settings until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_delay <= '0;
    end else begin
      change_delay <= {change_delay[2:0], config_change};
    end
  end

  // Track D from each snapshot. A single step is counted, any other move of
  // D drops the targets in flight.
  assign drain_stepped = (skip || last_slot) && !reach_ahead;
  assign drain_leaped = time_start || jump || ((skip || last_slot) && reach_ahead);

  // Look-ahead clock
  // Every look-ahead register holds its value unless the store holds words
  // or a step is in flight: look_valid, reach_ready and reach_valid load 0
  // from an empty store and a cleared stage before them, and the others
  // load only behind those terms. Its clock therefore stops otherwise, and
  // with it the clocks of the register groups' own gates.
  assign look_enable = !store_empty || look_valid || reach_ready || reach_valid;

  clock_gate u_look_gate (
    .clk         (clk),
    .enable      (look_enable),
    .test_enable (test_enable),
    .gated_clk   (look_clk)
  );

  // Look-ahead stage 1
  // Run the look-ahead only while the store holds words, because only then
  // can D skip or finish a bin, and its registers on the free clock would
  // otherwise load every cycle of an idle readout.
  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= !store_empty && time_valid && !config_change && (change_delay == 4'd0) && !drain_leaped;
    end
  end

  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      look_base <= '0;
      look_held <= '0;
      look_ring <= '0;
      look_closed <= '0;
      look_steps <= 1'b0;
    end else if (!store_empty) begin
      look_base <= drain_bin;
      look_held <= ring_held;
      look_ring <= drain_ring;
      look_closed <= closed_bins;
      look_steps <= drain_stepped;
    end
  end

  // Find the first bin after D that holds words or is not closed, in ring
  // order. The closed bins run from D's entry to look_end, across entry 63
  // when look_wrap is set.
  function automatic logic [2:0] first_of_eight(logic [7:0] bits);
    first_of_eight = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first_of_eight = 3'(i);
      end
    end
  endfunction

  function automatic logic [5:0] first_of_ring(logic [63:0] bits);
    logic [7:0] groups;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      groups[g] = |bits[8*g +: 8];
    end
    group = first_of_eight(groups);
    first_of_ring = {group, first_of_eight(bits[8*group +: 8])};
  endfunction

  assign {look_wrap, look_end} = {1'b0, look_ring} + {1'b0, look_closed};

  for (genvar i = 0; i < 64; i++) begin : g_stop
    logic from_drain;
    logic to_end;

    assign from_drain = 6'(i) >= look_ring;
    assign to_end = 6'(i) < look_end;
    assign stop_ring[i] = (6'(i) != look_ring) && (look_held[i] || !(look_wrap ? from_drain || to_end : from_drain && to_end));
    assign stop_after[i] = stop_ring[i] && (6'(i) > look_ring);
  end

  assign stop_turn = stop_after == 64'd0;

  // Look-ahead stage 2
  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_ready <= 1'b0;
    end else begin
      reach_ready <= look_valid && !config_change && !drain_leaped;
    end
  end

  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_base <= '0;
      reach_ring <= '0;
      reach_from <= '0;
      reach_turn <= 1'b0;
      reach_steps <= '0;
    end else if (look_valid) begin
      reach_base <= look_base;
      reach_ring <= stop_turn ? first_of_ring(stop_ring) : first_of_ring(stop_after);
      reach_from <= look_ring;
      reach_turn <= stop_turn;
      reach_steps <= {1'b0, look_steps} + {1'b0, drain_stepped};
    end
  end

  // Look-ahead stage 3. The target takes D's time with the ring entry
  // replaced, one turn of the ring later when the entry lies at or before D's.
  assign reach_gap = {1'b0, reach_ring - reach_from} - {5'd0, reach_steps};
  assign field_mask = 22'h3F << shift_active;
  assign turn_mask = 22'h3FFFC0 << shift_active;
  assign reach_same = (reach_base & ~field_mask) | (22'(reach_ring) << shift_active);
  assign reach_filled = reach_same | ~turn_mask;

  for (genvar i = 0; i < 22; i++) begin : g_turn
    if (i == 0) begin : g_first
      assign reach_next[i] = reach_turn && turn_mask[i] ? !reach_filled[i] : reach_same[i];
    end else begin : g_carry
      assign reach_next[i] = reach_turn && turn_mask[i] ? reach_filled[i] ^ (&reach_filled[i-1:0]) : reach_same[i];
    end
  end

  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_valid <= 1'b0;
    end else begin
      reach_valid <= reach_ready && !config_change && !drain_leaped;
    end
  end

  always_ff @(posedge look_clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_bin <= '0;
      reach_left <= '0;
    end else if (reach_ready) begin
      reach_bin <= reach_next;
      reach_left <= drain_stepped ? reach_gap - 7'd1 : reach_gap;
    end
  end

  // Pass every bin up to the target at once when it lies past the next bin.
  // The target comes from the state three cycles back, which is safe
  // because a bin before close_read gets no more words (a hit in W1 or W2
  // lies at or after close_read) and D only moves forward, so the bins that
  // D passes are still closed and empty.
  assign reach_ahead = reach_valid && !reach_left[6] && (reach_left[5:1] != 5'd0);
  assign drain_advance = reach_ahead ? reach_bin : drain_step;

  // Clear the low bits of a jump target, because close_read lags a change of k by four cycles
  always_comb begin
    if (jump) begin
      drain_moved = close_read & bin_mask;
    end else if (skip || last_slot) begin
      drain_moved = drain_advance;
    end else begin
      drain_moved = drain_bin;
    end
  end

  // Start at C once time is valid, and round up to a whole bin when k grows
  assign drain_base = !time_valid ? (time_start ? close_next : 22'd0) : drain_moved;
  assign mask_next = 22'h3FFFFF << cfg_bin_shift;

  // Round up the start, the jump target or D alone, because k changes only
  // while the store is empty, when no bin is skipped or read. This keeps the
  // rounding adder off the path of the drain decision.
  assign drain_rest = !time_valid ? (time_start ? close_next : 22'd0) : jump ? close_read & bin_mask : drain_bin;
  assign drain_next = shift_change ? (drain_rest + ~mask_next) & mask_next : drain_base;

  // Load D only on the terms that move it, because D stays 0 until the start
  assign drain_load = time_start || jump || skip || last_slot || shift_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bin <= '0;
    end else if (drain_load) begin
      drain_bin <= drain_next;
    end
  end

  // Credits
  assign credit_load = sort_credit || credit_in || issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= 5'd16;
    end else if (credit_load) begin
      credit_in <= sort_credit;
      credit_count <= credit_count + {4'd0, credit_in} - {4'd0, issue};
    end
  end

  // Slot and held words
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (issue) begin
      slot <= last_slot ? 4'd0 : slot + 4'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (accept != issue) begin
      held_count <= accept ? held_count + 11'd1 : held_count - 11'd1;
    end
  end

  // Count table
  for (genvar i = 0; i < 64; i++) begin : g_count
    logic clear;
    logic bump;

    assign clear = last_slot && (drain_ring == 6'(i));
    assign bump = accept && (w1_ring == 6'(i));

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_count[i] <= '0;
      end else if (clear || bump) begin
        bin_count[i] <= clear ? 5'd0 : write_count + 5'd1;
      end
    end
  end

  // Read address register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
    end else begin
      read_enable[0] <= issue && !drain_ring[0];
      read_enable[1] <= issue && drain_ring[0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      read_bin <= '0;
    end else if (issue) begin
      read_address <= {drain_ring[5:1], slot};
      read_bin <= drain_bin;
    end
  end

  // Follow the macro access
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      sort_valid <= 1'b0;
    end else begin
      r1_valid <= |read_enable;
      r2_valid <= r1_valid;
      sort_valid <= r2_valid;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_bank <= 1'b0;
      r1_bin <= '0;
    end else if (|read_enable) begin
      r1_bank <= read_enable[1];
      r1_bin <= read_bin;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_bank <= 1'b0;
      r2_bin <= '0;
    end else if (r1_valid) begin
      r2_bank <= r1_bank;
      r2_bin <= r1_bin;
    end
  end

  // Register read data at the macros
  always_ff @(posedge gated_clk) begin
    if (r1_valid && !r1_bank) begin
      bank0_data <= bank0_read_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (r1_valid && r1_bank) begin
      bank1_data <= bank1_read_data;
    end
  end

  // Output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_word <= '0;
    end else if (r2_valid) begin
      sort_word <= r2_bank ? bank1_data : bank0_data;
    end
  end

  // Oldest bin still to leave the output register
  always_comb begin
    if (r2_valid) begin
      done_next = r2_bin;
    end else if (r1_valid) begin
      done_next = r1_bin;
    end else if (read_enable != 2'b00) begin
      done_next = read_bin;
    end else if (issue) begin
      done_next = drain_bin;
    end else begin
      done_next = drain_next;
    end
  end

  // Load sort_done only when a read is in flight, D moves or the two differ
  // Without these, done_next is D and equals sort_done.
  assign done_load = r2_valid || r1_valid || (read_enable != 2'b00) || drain_load || (sort_done != drain_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_done <= '0;
    end else if (done_load) begin
      sort_done <= done_next;
    end
  end

  assign busy = w1_valid || (write_enable != 2'b00) || (held_count != 11'd0) || (read_enable != 2'b00) || r1_valid || r2_valid || sort_valid;

  // Keep the two ports of a bank apart
  // The checks start at the first reset. A gate-level run starts from any
  // state, and the top's reset takes effect only at its third clock edge, so
  // the partition runs a few cycles from that state first.
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  bank0_ports_apart : assert property (@(posedge gated_clk) disable iff (!rst_n || !reset_seen) !(write_enable[0] && read_enable[0] && write_address == read_address));
  bank1_ports_apart : assert property (@(posedge gated_clk) disable iff (!rst_n || !reset_seen) !(write_enable[1] && read_enable[1] && write_address == read_address));

endmodule
