// Four-way merge by bin

module hit_merge (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic [2:0]            bin_shift,
  input  logic                  path_open,
  input  logic [3:0]            head_valid,
  input  logic [3:0][31:0]      head_word,
  input  logic [3:0][11:0]      head_high,
  input  logic [3:0][21:0]      done_latest,
  output logic [3:0]            pop,
  input  logic                  flush_valid,
  input  logic [1:0]            flush_units,
  input  logic                  frame_taken,
  output logic                  packet_valid,
  output logic [47:0]           packet,
  output logic                  packet_event,
  output logic                  marker_event,
  output logic                  marker_due
);

  // FIFO space is counted in 16-bit units: a packet is 3, a frame is 4
  localparam logic [11:0] CAPACITY = 12'd2048;

  logic [6:0]       mask_next;
  logic [6:0]       bin_mask;
  logic [3:0][21:0] arrival;
  logic [3:0][21:0] head_bin;
  logic [3:0][21:0] limit;
  logic [3:0][3:0]  not_after;
  logic [3:0]       block_ok;
  logic [3:0]       block_passed;
  logic [3:0]       eligible;
  logic [3:0]       rotated;
  logic [1:0]       offset;
  logic [1:0]       grant;
  logic             grant_valid;
  logic [1:0]       last_grant;
  logic             marker_now;
  logic             go;

  logic [11:0]      block_01;
  logic [11:0]      block_23;
  logic [11:0]      block_min;
  logic [11:0]      block_seen;
  logic             block_seen_valid;
  logic [3:0]       done_seen;
  logic [3:0]       done_seen_next;
  logic             armed;
  logic [11:0]      last_block;

  logic [11:0]      reserved;
  logic [11:0]      reserved_base;
  logic             room;
  logic [47:0]      hit_packet;

  // Keep a copy of the bin mask beside the merge
  // The configuration register stands by the AXI4-Lite pins, over a
  // millimetre away, and its shift would lie on the pop path. A new k takes
  // effect here one cycle after the write.
  assign mask_next = 7'h7F << bin_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_mask <= 7'h7E;
    end else if (bin_mask != mask_next) begin
      bin_mask <= mask_next;
    end
  end

  // Head times and limits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arrival[p] = {head_high[p], head_word[p][19:10]};
      head_bin[p] = {arrival[p][21:7], arrival[p][6:0] & bin_mask};
      limit[p] = head_valid[p] ? head_bin[p] : done_latest[p];
    end
  end

  // Modular time order
  function automatic logic time_before(input logic [21:0] a, input logic [21:0] b);
    return $signed(a - b) < 22'sd0;
  endfunction

  function automatic logic block_before(input logic [11:0] a, input logic [11:0] b);
    return $signed(a - b) < 12'sd0;
  endfunction

  function automatic logic [11:0] earlier_block(input logic [11:0] a, input logic [11:0] b);
    return block_before(a, b) ? a : b;
  endfunction

  // Compare each head with the other limits
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        not_after[p][q] = (p == q) || !time_before(limit[q], head_bin[p]);
      end
      block_ok[p] = !block_before(last_block, head_bin[p][21:10]);
    end
  end

  // Find the oldest block
  assign block_01 = earlier_block(limit[0][21:10], limit[1][21:10]);
  assign block_23 = earlier_block(limit[2][21:10], limit[3][21:10]);
  assign block_min = earlier_block(block_01, block_23);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      done_seen_next[q] = done_seen[q] || (done_latest[q] != '0);
    end
  end

  // Keep the oldest block until the merge is armed, which alone reads it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= '0;
      block_seen <= '0;
      block_seen_valid <= 1'b0;
    end else begin
      if (done_seen != done_seen_next) begin
        done_seen <= done_seen_next;
      end
      if (!armed) begin
        block_seen <= block_min;
      end
      if (block_seen_valid != &done_seen) begin
        block_seen_valid <= &done_seen;
      end
    end
  end

  // Send a marker for each block passed
  // No limit lies before last_block once the merge is armed, so a marker is
  // due as soon as every limit lies after it. Compared with the limits
  // themselves and not with a registered oldest block, the marker leaves in
  // the cycle after the last word of its block, which the delivered rate needs
  // at each 1,024-tick boundary.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      block_passed[q] = block_before(last_block, limit[q][21:10]);
    end
  end

  assign marker_due = armed && (&block_passed);

  assign marker_now = marker_due && path_open && room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      last_block <= '0;
    end else if (!armed) begin
      if (block_seen_valid) begin
        armed <= 1'b1;
        last_block <= block_seen;
      end
    end else if (marker_now) begin
      last_block <= last_block + 12'd1;
    end
  end

  // Pick one eligible head, round robin
  assign go = armed && path_open && room && !marker_due;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      eligible[p] = go && head_valid[p] && block_ok[p] && (&not_after[p]);
    end
  end

  always_comb begin
    offset = last_grant + 2'd1;
    for (int i = 0; i < 4; i++) begin
      rotated[i] = eligible[2'(offset + 2'(i))];
    end
    grant_valid = |eligible;
    grant = offset;
    if (rotated[0]) begin
      grant = offset;
    end else if (rotated[1]) begin
      grant = offset + 2'd1;
    end else if (rotated[2]) begin
      grant = offset + 2'd2;
    end else if (rotated[3]) begin
      grant = offset + 2'd3;
    end
  end

  always_comb begin
    pop = '0;
    pop[grant] = grant_valid;
  end

  // Build the packet
  always_comb begin
    hit_packet = '0;
    for (int p = 0; p < 4; p++) begin
      if (pop[p]) begin
        hit_packet = {2'b01, 2'(p), head_word[p][31:20], arrival[p], head_word[p][9:0]};
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      last_grant <= 2'd3;
    end else begin
      packet_valid <= grant_valid || marker_now;
      if (grant_valid) begin
        last_grant <= grant;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (marker_now) begin
      packet <= {2'b10, 14'd0, last_block + 12'd1, 20'd0};
    end else if (grant_valid) begin
      packet <= hit_packet;
    end
  end

  // Count the events on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_event <= 1'b0;
      marker_event <= 1'b0;
    end else begin
      packet_event <= grant_valid;
      marker_event <= marker_now;
    end
  end

  // Reserve frame FIFO space for every packet
  // The merge alone adds to the count, so a pop never overfills the FIFO even
  // though frame reads are applied a cycle late.
  always_comb begin
    reserved_base = reserved;
    if (flush_valid) begin
      reserved_base = reserved_base + 12'd4 - {10'd0, flush_units};
    end
    if (frame_taken) begin
      reserved_base = reserved_base - 12'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      room <= 1'b1;
    end else if (grant_valid || marker_now || flush_valid || frame_taken) begin
      if (grant_valid || marker_now) begin
        reserved <= reserved_base + 12'd3;
        room <= reserved_base <= CAPACITY - 12'd6;
      end else begin
        reserved <= reserved_base;
        room <= reserved_base <= CAPACITY - 12'd3;
      end
    end
  end

endmodule
