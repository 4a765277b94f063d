// Counter clear and read timing

`timescale 1ns/1ps

module counter_clear_tb;

  // Register map
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_FIFO_LEVEL = 12'h018;
  localparam logic [11:0] ADDR_COUNTERS   = 12'h040;
  localparam logic [11:0] ADDR_FRAMES     = 12'h088;

  localparam int COUNTERS = 19;
  localparam int PACKETS  = 16;
  localparam int MARKERS  = 17;
  localparam int FRAMES   = 18;

  // Request kinds of an edge case
  localparam int KIND_CLEAR = 0;
  localparam int KIND_PAIR  = 1;
  localparam int KIND_READ  = 2;

  // Run options
  string test_name;
  int unsigned seed;
  real period_ns;
  real ts_period_ns = 25.0;

  // Ports
  logic          core_clk = 1'b0;
  logic          ts_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          ts_rst_n = 1'b1;
  logic          s_axil_aresetn = 1'b1;
  logic [2047:0] col_data = '0;
  logic [63:0]   col_valid = '0;
  logic [63:0]   col_token;
  logic [895:0]  ts_drop;
  logic [63:0]   frame_data;
  logic          frame_valid;
  logic          frame_ready = 1'b0;
  logic          s_axil_aclken = 1'b0;
  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [51:0]   scan_in = '0;
  logic [51:0]   scan_out;

  tarazed_eoc dut (
    .core_clk       (core_clk),
    .ts_clk         (ts_clk),
    .core_rst_n     (core_rst_n),
    .ts_rst_n       (ts_rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_token      (col_token),
    .ts_drop        (ts_drop),
    .frame_data     (frame_data),
    .frame_valid    (frame_valid),
    .frame_ready    (frame_ready),
    .s_axil_aclken  (s_axil_aclken),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // The time stamp clock starts 1.003 ns late, so that its edges never meet
  // a core_clk rising edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.696;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.003;
    forever #(ts_period_ns / 2.0) ts_clk = ~ts_clk;
  end

  // Errors
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Counter names and addresses
  function automatic string counter_name(int index);
    string kinds[4] = '{"ACCEPT", "LATE", "EARLY", "FULL"};
    case (index)
      PACKETS: return "PACKETS";
      MARKERS: return "MARKERS";
      FRAMES:  return "FRAMES";
      default: return $sformatf("%s%0d", kinds[index / 4], index % 4);
    endcase
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDR_COUNTERS + 12'(4 * index);
  endfunction

  // Gray code
  function automatic logic [13:0] gray_encode(logic [13:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [13:0] gray_decode(logic [13:0] value);
    logic [13:0] result;
    result[13] = value[13];
    for (int i = 12; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  function automatic logic [13:0] count_now();
    return gray_decode(ts_drop[13:0]);
  endfunction

  // Column words waiting at each double column
  logic [31:0] column_queue[64][$];
  bit          column_busy[64];
  longint      tokens[4];

  function automatic void offer_hit(int column, int ahead, int tot);
    logic [13:0] arrival;
    logic [13:0] finish;
    arrival = count_now() + 14'(ahead);
    finish = gray_encode(arrival + 14'(tot));
    column_queue[column].push_back({8'($urandom), gray_encode(arrival), finish[9:0]});
  endfunction

  function automatic bit columns_idle();
    for (int n = 0; n < 64; n++)
      if (column_busy[n] || column_queue[n].size() != 0)
        return 0;
    return 1;
  endfunction

  // Packets in the transferred frames
  logic [111:0] unpack_bits = '0;
  int           unpack_count = 0;
  longint       packets_seen = 0;
  longint       markers_seen = 0;
  longint       hits_seen[4];

  function automatic void take_frame(logic [63:0] frame);
    for (int i = 0; i < 64; i++)
      unpack_bits[111 - unpack_count - i] = frame[63 - i];
    unpack_count += 64;
    while (unpack_count >= 48 && unpack_bits[111:110] != 2'b00) begin
      if (unpack_bits[111:110] == 2'b01) begin
        packets_seen++;
        hits_seen[unpack_bits[109:104] / 16]++;
      end else if (unpack_bits[111:110] == 2'b10)
        markers_seen++;
      else
        fail($sformatf("packet of kind 11 in frame %016h", frame));
      unpack_bits = unpack_bits << 48;
      unpack_count -= 48;
    end

    // Skip filler to the frame end
    if (unpack_count > 0 && unpack_bits[111:110] == 2'b00) begin
      unpack_bits = '0;
      unpack_count = 0;
    end
  endfunction

  // Drive schedule
  bit     monitoring = 0;
  bit     aclken_random = 0;
  int     aclken_percent = 100;
  int     aclken_pattern = 0;
  bit     ready_random = 0;
  int     ready_percent = 50;
  longint ready_stall_end = 0;
  bit     ready_level = 0;
  bit     ready_edges[longint];
  bit     traffic_on = 0;
  int     traffic_percent = 0;
  longint next_burst = 0;

  // AXI clock phase of an edge for the scheduled patterns
  function automatic bit aclken_at(longint number);
    case (aclken_pattern)
      0:       return 1'b1;
      1:       return number % 2 == 0;
      2:       return number % 3 == 1;
      default: return ((number * 40503) / 97) % 5 >= 2;
    endcase
  endfunction

  // Arrival ahead of the count, spread over the late, stored and early cases
  function automatic int pick_ahead();
    int roll = $urandom_range(99);
    if (roll < 25)
      return -int'($urandom_range(24, 6));
    else if (roll < 85)
      return $urandom_range(40);
    return $urandom_range(63, 58);
  endfunction

  // Watch the ports at every core_clk edge
  longint writes_accepted = 0;
  longint reads_accepted = 0;
  longint writes_done = 0;
  longint reads_done = 0;
  longint write_edge = -1;
  longint read_edge = -1;
  logic [11:0] write_word;
  logic [11:0] read_word;
  logic [31:0] read_data;
  longint transfers = 0;
  longint last_transfer_edge = -1;
  bit     transfer_before = 0;

  // Expected FRAMES count, and the frames around the last clear
  longint   frames_count = 0;
  longint   frames_expected;
  longint   clear_edge = -1;
  bit [2:0] clear_frames = '0;
  longint   read_clear_edge = -1;
  bit [2:0] read_clear_frames;
  int       clears_with_frame = 0;

  function automatic string clear_text(longint number, bit [2:0] frames);
    if (number < 0)
      return "no clear since the reset";
    return $sformatf("cleared at edge %0d, frame transfers at edges %0d/%0d/%0d: %0d/%0d/%0d", number,
                     number - 1, number, number + 1, frames[2], frames[1], frames[0]);
  endfunction

  // Tallies at the edge that accepts a read
  longint tokens_at_read[4];
  longint hits_at_read[4];
  longint packets_at_read;
  longint markers_at_read;

  always @(posedge core_clk) begin
    bit axi_edge;
    bit transfer;
    bit write_now;
    bit read_now;
    cycle++;
    axi_edge = s_axil_aclken;
    transfer = monitoring && frame_valid && frame_ready;
    if (cycle == clear_edge + 1)
      clear_frames[0] = transfer;

    // Count the column tokens
    if (monitoring)
      for (int n = 0; n < 64; n++)
        if (col_token[n]) begin
          if (!column_busy[n])
            fail($sformatf("col_token[%0d] with no word shown", n));
          column_busy[n] = 0;
          tokens[n / 16]++;
        end

    // Take the responses
    if (axi_edge && s_axil_rvalid && s_axil_rready) begin
      read_data = s_axil_rdata;
      reads_done++;
      if (s_axil_rresp != 2'b00)
        fail($sformatf("read of %03h: response %b", read_word, s_axil_rresp));
      if (read_word == ADDR_FRAMES && longint'(s_axil_rdata) != frames_expected)
        fail($sformatf("FRAMES read at edge %0d: %0d, expected %0d (%s)", read_edge, s_axil_rdata,
                       frames_expected, clear_text(read_clear_edge, read_clear_frames)));
    end
    if (axi_edge && s_axil_bvalid && s_axil_bready) begin
      writes_done++;
      if (s_axil_bresp != 2'b00)
        fail($sformatf("write to %03h: response %b", write_word, s_axil_bresp));
    end

    // Record the address handshakes, the read before the write
    write_now = axi_edge && s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    read_now = axi_edge && s_axil_arvalid && s_axil_arready;
    if (read_now) begin
      read_word = {s_axil_araddr[11:2], 2'b00};
      read_edge = cycle;
      reads_accepted++;
      frames_expected = frames_count;
      read_clear_edge = clear_edge;
      read_clear_frames = clear_frames;
      tokens_at_read = tokens;
      hits_at_read = hits_seen;
      packets_at_read = packets_seen;
      markers_at_read = markers_seen;
    end
    if (write_now) begin
      write_word = {s_axil_awaddr[11:2], 2'b00};
      write_edge = cycle;
      writes_accepted++;
    end

    // Count frames, and restart from the event of the clearing edge
    if (write_now && write_word == ADDR_FRAMES) begin
      frames_count = transfer ? 1 : 0;
      clear_edge = cycle;
      clear_frames = {transfer_before, transfer, 1'b0};
      if (transfer)
        clears_with_frame++;
    end else if (transfer) begin
      frames_count++;
    end

    if (transfer) begin
      transfers++;
      last_transfer_edge = cycle;
      take_frame(frame_data);
    end
    transfer_before = transfer;
  end

  // Drive the inputs between edges
  always @(negedge core_clk) begin
    int column;
    int part;
    int ahead;

    // Offer background hits
    if (traffic_on) begin
      if ($urandom_range(99) < traffic_percent) begin
        column = $urandom_range(63);
        if (column_queue[column].size() < 2)
          offer_hit(column, pick_ahead(), $urandom_range(200));
      end

      // Fill one bin of a partition past its 16 words
      if (cycle >= next_burst) begin
        part = $urandom_range(3);
        ahead = $urandom_range(36, 16);
        for (int n = 16 * part; n < 16 * part + 16; n++)
          repeat (2) offer_hit(n, ahead, $urandom_range(50));
        next_burst = cycle + $urandom_range(500, 250);
      end
    end

    // Show the next column words
    for (int n = 0; n < 64; n++)
      if (!column_busy[n]) begin
        if (column_queue[n].size() > 0) begin
          col_data[32 * n +: 32] = column_queue[n].pop_front();
          col_valid[n] = 1'b1;
          column_busy[n] = 1;
        end else if (col_valid[n]) begin
          col_valid[n] = 1'b0;
          col_data[32 * n +: 32] = $urandom;
        end
      end

    // Drive frame_ready and the AXI clock phase for the next edge
    // Under traffic frame_ready also stays low for a while now and then, so
    // that a backlog of frames builds up and transfers follow back to back.
    if (ready_random) begin
      if ($urandom_range(299) == 0)
        ready_stall_end = cycle + $urandom_range(150, 40);
      frame_ready = cycle >= ready_stall_end && $urandom_range(99) < ready_percent;
    end else
      frame_ready = ready_level || ready_edges.exists(cycle + 1);
    if (aclken_random)
      s_axil_aclken = ($urandom_range(99) < aclken_percent);
    else
      s_axil_aclken = aclken_at(cycle + 1);
  end

  // Wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // AXI4-Lite master
  // Requests are held until their handshake, which the monitor records. The
  // write address may lead the write data, and a read given with a write is
  // raised with the write data, so that both are taken at the same edge.
  task automatic axi_access(input bit do_write, input bit do_read, input logic [11:0] address,
                            input logic [31:0] data = '0, input logic [3:0] strobe = 4'hF,
                            input int lead = 0, input int bready_delay = 0,
                            input int rready_delay = 0);
    longint start = cycle;
    longint writes_before = writes_done;
    longint reads_before = reads_done;
    longint write_count = writes_accepted;
    longint read_count = reads_accepted;
    longint write_taken = -1;
    longint read_taken = -1;

    if (do_write) begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      wait_cycles(lead);
      s_axil_wdata = data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = 1'b1;
    end
    if (do_read) begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
    end
    s_axil_bready = do_write && bready_delay == 0;
    s_axil_rready = do_read && rready_delay == 0;

    while ((do_write && writes_done == writes_before) || (do_read && reads_done == reads_before)) begin
      @(negedge core_clk);
      if (cycle - start > 300) begin
        fail($sformatf("AXI4-Lite access to %03h not completed in 300 cycles", address));
        break;
      end
      if (s_axil_awvalid && writes_accepted != write_count) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
        write_taken = cycle;
      end
      if (s_axil_arvalid && reads_accepted != read_count) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'($urandom);
        read_taken = cycle;
      end
      if (write_taken >= 0 && cycle - write_taken >= bready_delay)
        s_axil_bready = 1'b1;
      if (read_taken >= 0 && cycle - read_taken >= rready_delay)
        s_axil_rready = 1'b1;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    axi_access(1, 0, address, data);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    axi_access(0, 1, address);
    data = read_data;
  endtask

  // Reset every domain and wait for a valid time base
  // Every reset is first released for four edges, because the core and AXI4-Lite
  // synchronizers follow their pins only at clock edges.
  task automatic reset_all();
    logic [31:0] status;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(12);
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(8);
    monitoring = 1;
    for (int tries = 0; tries < 40; tries++) begin
      read_register(ADDR_STATUS, status);
      if (status[0])
        break;
      wait_cycles(8);
    end
    if (!status[0])
      fail("STATUS shows no valid time base after the reset");
  endtask

  // Keep at least this many frames waiting in the frame FIFO
  task automatic stock_frames(int least);
    logic [31:0] level;
    read_register(ADDR_FIFO_LEVEL, level);
    if (level >= least)
      return;
    for (int n = 0; n < 64; n += 4)
      offer_hit(n, 0, $urandom_range(20));
    for (int tries = 0; tries < 40 && level < least; tries++) begin
      wait_cycles(16);
      read_register(ADDR_FIFO_LEVEL, level);
    end
    if (level < least)
      fail($sformatf("frame FIFO holds %0d frames, at least %0d needed", level, least));
  endtask

  // One request on FRAMES with a single frame next to its accepting edge X
  // The frame is scheduled before the request is raised, so X is predicted as
  // the second AXI clock edge after it, the slave raising its ready at the
  // first. The offset actually reached is measured and counted.
  int case_reached[4][3][3];

  function automatic string edge_name(int offset);
    return (offset == 0) ? "X" : $sformatf("X%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  task automatic edge_case(int kind, int offset, output longint read_value,
                           output longint after_value);
    longint present;
    longint first;
    longint accept;
    longint taken;
    logic [31:0] value;

    stock_frames(3);
    write_register(ADDR_FRAMES, $urandom);

    // Transfer one frame, so that the counter holds a count
    ready_edges[cycle + 2] = 1;
    wait_cycles(4);

    // Schedule the frame next to the predicted accepting edge
    present = cycle + 2;
    first = present + 1;
    while (!aclken_at(first))
      first++;
    accept = first + 1;
    while (!aclken_at(accept))
      accept++;
    ready_edges[accept + offset] = 1;
    while (cycle < present)
      @(negedge core_clk);

    // Raise the request
    case (kind)
      KIND_CLEAR: axi_access(1, 0, ADDR_FRAMES, $urandom, 4'($urandom));
      KIND_PAIR:  axi_access(1, 1, ADDR_FRAMES, $urandom, 4'($urandom));
      default:    axi_access(0, 1, ADDR_FRAMES);
    endcase
    read_value = longint'(read_data);
    taken = (kind == KIND_CLEAR) ? write_edge : read_edge;
    if (kind == KIND_PAIR && write_edge != read_edge)
      fail($sformatf("read and clear of FRAMES taken at edges %0d and %0d", read_edge, write_edge));
    wait_cycles(3);

    // Read the count left behind
    read_register(ADDR_FRAMES, value);
    after_value = longint'(value);
    if (last_transfer_edge - taken == offset)
      case_reached[aclken_pattern][kind][offset + 1]++;
  endtask

  // Try the edge cases on FRAMES at several AXI clock phases
  task automatic run_edge();
    string pattern_names[4] = '{"every edge", "1 edge in 2", "1 edge in 3", "irregular"};
    string kind_names[3] = '{"clear", "read and clear", "read"};
    reset_all();
    ready_level = 0;
    aclken_random = 0;

    for (int pattern = 0; pattern < 4; pattern++) begin
      aclken_pattern = pattern;
      for (int kind = 0; kind < 3; kind++) begin
        string line;
        line = $sformatf("edge: aclken %s, %s", pattern_names[pattern], kind_names[kind]);
        for (int offset = -1; offset <= 1; offset++) begin
          longint read_value;
          longint after_value;
          edge_case(kind, offset, read_value, after_value);
          if (kind == KIND_CLEAR)
            line = {line, $sformatf(", frame at %s: %0d", edge_name(offset), after_value)};
          else
            line = {line, $sformatf(", frame at %s: %0d then %0d", edge_name(offset), read_value,
                                    after_value)};
        end
        $display("%s", line);
      end
    end

    // Check that every case met its intended edge
    for (int pattern = 0; pattern < 4; pattern++)
      for (int kind = 0; kind < 3; kind++)
        for (int offset = -1; offset <= 1; offset++)
          if (case_reached[pattern][kind][offset + 1] == 0)
            fail($sformatf("case not reached: aclken %s, %s with the frame at %s",
                           pattern_names[pattern], kind_names[kind], edge_name(offset)));
    $display("edge: %0d clears met a frame at their accepting edge", clears_with_frame);
  endtask

  // Read-and-clear pairs under traffic
  longint collected[COUNTERS];
  int     pairs[COUNTERS];
  int     pairs_with_frame = 0;
  longint shortfall_shown[COUNTERS];

  task automatic read_and_clear(int index);
    longint partition_sum;
    longint shortfall;
    int clears_before = clears_with_frame;

    axi_access(1, 1, counter_address(index), $urandom, 4'($urandom), $urandom_range(2),
               $urandom_range(3), $urandom_range(3));
    if (write_edge != read_edge) begin
      fail($sformatf("read and clear of %s taken at edges %0d and %0d", counter_name(index),
                     read_edge, write_edge));
      return;
    end
    collected[index] += longint'(read_data);
    pairs[index]++;
    pairs_with_frame += clears_with_frame - clears_before;

    // Check the bounds from the ports at the accepting edge
    // A hit packet or marker in a transferred frame was counted before it,
    // and no partition counts more events than the hits it took.
    if (index < 16) begin
      partition_sum = 0;
      for (int kind = 0; kind < 4; kind++)
        partition_sum += collected[4 * kind + index % 4];
      if (partition_sum > tokens_at_read[index % 4])
        fail($sformatf("partition %0d counters read %0d in all, above the %0d hits taken", index % 4,
                       partition_sum, tokens_at_read[index % 4]));
    end
    if (index < 4)
      shortfall = hits_at_read[index] - collected[index];
    else if (index == PACKETS)
      shortfall = packets_at_read - collected[index];
    else if (index == MARKERS)
      shortfall = markers_at_read - collected[index];
    else
      shortfall = 0;
    if (shortfall > shortfall_shown[index]) begin
      fail($sformatf("%s read %0d in all, below the %0d already transferred", counter_name(index),
                     collected[index], collected[index] + shortfall));
      shortfall_shown[index] = shortfall;
    end
  endtask

  // Pulse the time stamp reset
  // The time base then moves on to the next wrap, and the merge sends a
  // marker for each 1024-tick boundary passed, one a cycle.
  task automatic pulse_ts_reset();
    ts_rst_n = 1'b0;
    wait_cycles($urandom_range(12, 3));
    ts_rst_n = 1'b1;
    wait_cycles($urandom_range(30, 10));
    repeat (3)
      read_and_clear(MARKERS);
  endtask

  task automatic run_traffic();
    int aclken_choices[4] = '{100, 50, 67, 34};
    int rounds = 240;
    longint start;
    logic [31:0] value;
    longint total;

    reset_all();

    // Take one-tick bins, so that hits far ahead are dropped as early
    write_register(ADDR_CTRL, 32'h0000_0004);
    wait_cycles(16);

    aclken_random = 1;
    aclken_percent = aclken_choices[seed % 4];
    ready_random = 1;
    ready_percent = $urandom_range(90, 40);
    traffic_percent = $urandom_range(70, 40);
    next_burst = cycle + $urandom_range(200, 50);
    traffic_on = 1;
    $display("traffic: aclken %0d%%, frame_ready %0d%%, hit rate %0d%% a cycle", aclken_percent,
             ready_percent, traffic_percent);

    for (int round = 0; round < rounds; round++) begin
      if (round % 60 == 30)
        pulse_ts_reset();
      wait_cycles($urandom_range(24));
      read_and_clear(($urandom_range(9) < 3) ? FRAMES : $urandom_range(FRAMES - 1));
      if (round % 60 == 59)
        $display("traffic: %0d pairs, %0d of them FRAMES with a frame at the clearing edge",
                 round + 1, pairs_with_frame);
    end

    // Drain the hits and frames
    traffic_on = 0;
    ready_random = 0;
    ready_level = 1;
    start = cycle;
    while (!columns_idle() && cycle - start < 2000)
      wait_cycles(1);
    if (!columns_idle())
      fail("column words still wait for their tokens");
    wait_cycles(100);
    while (cycle - last_transfer_edge < 100 && cycle - start < 3000)
      wait_cycles(1);

    // Wait until no time marker can be on its way
    // A marker leaves some ticks after the count passes a 1024-tick boundary,
    // so the final reads start in the middle of the 1024-tick period.
    start = cycle;
    while ((count_now() % 1024 < 150 || count_now() % 1024 > 600) && cycle - start < 4000)
      wait_cycles(1);

    // Read every counter once more and add up
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(counter_address(index), value);
      collected[index] += longint'(value);
    end
    wait_cycles(40);

    for (int part = 0; part < 4; part++) begin
      total = 0;
      for (int kind = 0; kind < 4; kind++)
        total += collected[4 * kind + part];
      $display("traffic: partition %0d: %0d hits taken, %0d sent, ACCEPT %0d LATE %0d EARLY %0d FULL %0d",
               part, tokens[part], hits_seen[part], collected[part], collected[4 + part],
               collected[8 + part], collected[12 + part]);
      if (total != tokens[part])
        fail($sformatf("partition %0d counters add up to %0d over %0d pairs, %0d hits taken",
                       part, total, pairs[part] + pairs[4 + part] + pairs[8 + part] + pairs[12 + part],
                       tokens[part]));
      if (collected[part] != hits_seen[part])
        fail($sformatf("ACCEPT%0d adds up to %0d over %0d pairs, %0d hit packets of the partition sent",
                       part, collected[part], pairs[part], hits_seen[part]));
    end
    $display("traffic: PACKETS %0d of %0d, MARKERS %0d of %0d, FRAMES %0d of %0d",
             collected[PACKETS], packets_seen, collected[MARKERS], markers_seen,
             collected[FRAMES], transfers);
    if (collected[PACKETS] != packets_seen)
      fail($sformatf("PACKETS add up to %0d over %0d pairs, %0d hit packets sent",
                     collected[PACKETS], pairs[PACKETS], packets_seen));
    if (collected[MARKERS] != markers_seen)
      fail($sformatf("MARKERS add up to %0d over %0d pairs, %0d markers sent", collected[MARKERS],
                     pairs[MARKERS], markers_seen));
    if (collected[FRAMES] != transfers)
      fail($sformatf("FRAMES add up to %0d over %0d pairs, %0d frames transferred",
                     collected[FRAMES], pairs[FRAMES], transfers));

    // Check that every counter had its pairs
    for (int index = 0; index < COUNTERS; index++)
      if (pairs[index] == 0)
        fail($sformatf("no read-and-clear pair on %s", counter_name(index)));
    if (pairs_with_frame == 0)
      fail("no FRAMES clear met a frame at its accepting edge");
  endtask

  // Watchdog
  initial begin
    #1;
    #(period_ns * 200000.0);
    $display("BENCH ERROR watchdog: run still going after 200000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "edge";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #1;
    $display("BENCH START test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);

    case (test_name)
      "edge":    run_edge();
      "traffic": run_traffic();
      default:   fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
