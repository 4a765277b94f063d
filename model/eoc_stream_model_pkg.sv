// Top-level stream and register model

package eoc_stream_model_pkg;

  import eoc_model_pkg::*;

  // Time base as the core sees it
  // Applies the time_now rules once per core cycle to a binary count.
  // The testbench feeds it the count at the ts_drop pins, so the result
  // leads the design's own time_now by the synchronizer delay.
  class time_base_model;
    logic [21:0] now;
    bit valid;

    function new();
      now = '0;
      valid = 0;
    endfunction

    function void step(bit core_reset, bit ts_reset, logic [13:0] count);
      if (core_reset) begin
        now = '0;
        valid = 0;
        return;
      end
      if (ts_reset)
        return;
      now = next_time_now(now, valid, count);
      valid = 1;
    endfunction
  endclass

  // Time base inside the core, edge by edge
  // Follows the synchronizers of ts_sync, its count register and time_now,
  // then the partition's own time_now register and the closing pointer's
  // source, from the count and ts_rst_n as the pins show them at each
  // core_clk edge. The values held between two steps are the registers'
  // values in the cycle that ends at the next edge.
  class core_time_model;
    logic [13:0] gray_first;
    logic [13:0] gray_sync;
    bit          run_first;
    bit          run_sync;
    logic [13:0] count;
    bit          run_last;
    logic [21:0] time_now;
    bit          time_valid;
    logic [21:0] partition_now;
    logic [21:0] close_source;
    bit          partition_valid;

    function new();
      clear();
    endfunction

    function void clear();
      gray_first = '0;
      gray_sync = '0;
      run_first = 0;
      run_sync = 0;
      count = '0;
      run_last = 0;
      time_now = '0;
      time_valid = 0;
      partition_now = '0;
      close_source = '0;
      partition_valid = 0;
    endfunction

    // Apply one core_clk edge
    function void step(bit in_reset, logic [13:0] gray_pins, bit ts_run);
      bit hold;
      if (in_reset) begin
        clear();
        return;
      end

      close_source = partition_now;
      partition_valid = partition_valid || (partition_now != '0);
      partition_now = time_now;

      hold = !run_sync || !run_last;
      if (!hold) begin
        time_now = next_time_now(time_now, time_valid, count);
        time_valid = 1;
      end

      count = gray_decode(gray_sync);
      run_last = run_sync;
      gray_sync = gray_first;
      run_sync = run_first;
      gray_first = gray_pins;
      run_first = ts_run;
    endfunction

    // Closing pointer that the sorter's checks use in this cycle
    function logic [21:0] closing(logic [4:0] window, logic [2:0] shift);
      return closing_pointer(close_source, window, shift);
    endfunction
  endclass

  // One partition's path from the column token to the sorter's checks
  // Mirrors the EOC buffers and both levels of the arbiter. Hits are known
  // by a number. Every register on the path runs whenever a hit is on it,
  // because the partition's clock gate opens one stage ahead of each hit.
  class partition_feed_model;
    int         queue[16][$];
    logic [3:0] slot_valid;
    int         slot_hit[4];
    logic [1:0] group_last[4];
    logic [1:0] slot_last;
    bit         out_valid;
    int         out_hit;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (queue[i])
        queue[i].delete();
      slot_valid = '0;
      foreach (slot_hit[g]) begin
        slot_hit[g] = -1;
        group_last[g] = 2'd3;
      end
      slot_last = 2'd3;
      out_valid = 0;
      out_hit = -1;
    endfunction

    // Round robin from the port after the last winner
    static function int round_robin(logic [3:0] request, logic [1:0] last);
      int winner = -1;
      for (int offset = 4; offset >= 1; offset--)
        if (request[(int'(last) + offset) % 4])
          winner = (int'(last) + offset) % 4;
      return winner;
    endfunction

    function bit busy();
      bit result = slot_valid != '0 || out_valid;
      foreach (queue[i])
        if (queue[i].size() != 0)
          result = 1;
      return result;
    endfunction

    // Apply one edge with the tokens of this cycle (-1 for none)
    // Returns the hit at the sorter's checks in this cycle, or -1.
    function int step(int token_hit[16]);
      int checked;
      int taken;
      bit pop[16];
      logic [3:0] slot_next;
      int hit_next[4];
      checked = out_valid ? out_hit : -1;

      // Second level, from the slots as they stand
      taken = round_robin(slot_valid, slot_last);
      out_valid = taken >= 0;
      if (taken >= 0) begin
        out_hit = slot_hit[taken];
        slot_last = 2'(taken);
      end

      // First level, one slot per group of four
      foreach (pop[i])
        pop[i] = 0;
      for (int g = 0; g < 4; g++) begin
        logic [3:0] request;
        bit open;
        int grant;
        for (int i = 0; i < 4; i++)
          request[i] = queue[4 * g + i].size() != 0;
        open = !slot_valid[g] || taken == g;
        grant = round_robin(request, group_last[g]);
        slot_next[g] = open ? grant >= 0 : slot_valid[g];
        hit_next[g] = slot_hit[g];
        if (open && grant >= 0) begin
          pop[4 * g + grant] = 1;
          hit_next[g] = queue[4 * g + grant][0];
          group_last[g] = 2'(grant);
        end
      end
      slot_valid = slot_next;
      slot_hit = hit_next;

      // Buffers
      for (int i = 0; i < 16; i++) begin
        if (pop[i])
          void'(queue[i].pop_front());
        if (token_hit[i] >= 0)
          queue[i].push_back(token_hit[i]);
      end
      return checked;
    endfunction
  endclass

  // Packet fields
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  column;
    logic [7:0]  pixel;
    logic [21:0] arrival;
    logic [9:0]  tot;
  } packet_t;

  function automatic string packet_text(packet_t packet);
    case (packet.kind)
      KIND_HIT:    return $sformatf("hit col %0d pix %0d arr %0d tot %0d",
                                    packet.column, packet.pixel, packet.arrival, packet.tot);
      KIND_MARKER: return $sformatf("marker %0d", packet.arrival);
      KIND_FILLER: return "filler";
      default:     return $sformatf("kind 11, raw %012h", packet);
    endcase
  endfunction

  // Frame unpacking
  // Packets run back to back from bit 63. A packet that starts with kind 00
  // is filler, and the rest of that frame must be zero.
  class frame_unpacker;
    logic [111:0] pending;
    int pending_bits;
    packet_t packets[$];
    string errors[$];
    longint fillers;

    function new();
      clear();
      fillers = 0;
    endfunction

    function void clear();
      pending = '0;
      pending_bits = 0;
      packets.delete();
    endfunction

    function void push(logic [63:0] frame);
      logic [111:0] joined;
      bit first_in_frame;

      // Join the tail of the previous frame
      joined = '0;
      for (int i = 0; i < pending_bits; i++)
        joined[111 - i] = pending[111 - i];
      for (int i = 0; i < 64; i++)
        joined[111 - pending_bits - i] = frame[63 - i];
      pending = joined;
      pending_bits += 64;
      first_in_frame = (pending_bits == 64);

      // Take whole packets
      while (pending_bits >= 48) begin
        packet_t packet;
        packet = packet_t'(pending[111:64]);
        if (packet.kind == KIND_FILLER)
          break;
        packets.push_back(packet);
        pending = pending << 48;
        pending_bits -= 48;
        first_in_frame = 0;
      end

      // Skip filler to the frame end
      if (pending_bits > 0 && pending[111:110] == KIND_FILLER) begin
        if (pending_bits > 64)
          errors.push_back("filler starts in a previous frame");
        if ((pending >> (112 - pending_bits)) != 0)
          errors.push_back($sformatf("non-zero bits in the filler of frame %016h", frame));
        if (first_in_frame)
          errors.push_back($sformatf("frame %016h holds no packet", frame));
        fillers++;
        pending = '0;
        pending_bits = 0;
      end
    endfunction
  endclass

  // Register map
  typedef enum int {
    REG_HOLE,
    REG_RO,
    REG_RW,
    REG_WC
  } register_type_t;

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_COL_ENABLE_LO = 12'h008;
  localparam logic [11:0] ADDR_COL_ENABLE_HI = 12'h00C;
  localparam logic [11:0] ADDR_STATUS        = 12'h010;
  localparam logic [11:0] ADDR_TIME_NOW      = 12'h014;
  localparam logic [11:0] ADDR_FIFO_LEVEL    = 12'h018;
  localparam logic [11:0] ADDR_ACCEPT        = 12'h040;
  localparam logic [11:0] ADDR_LATE          = 12'h050;
  localparam logic [11:0] ADDR_EARLY         = 12'h060;
  localparam logic [11:0] ADDR_FULL          = 12'h070;
  localparam logic [11:0] ADDR_PACKETS       = 12'h080;
  localparam logic [11:0] ADDR_MARKERS       = 12'h084;
  localparam logic [11:0] ADDR_FRAMES        = 12'h088;

  localparam logic [31:0] ID_VALUE   = 32'h7A2E_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0104;
  localparam logic [31:0] CTRL_MASK  = 32'h0000_071F;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0002;

  // Counter numbering
  // 0-3 ACCEPT, 4-7 LATE, 8-11 EARLY, 12-15 FULL, 16 PACKETS, 17 MARKERS, 18 FRAMES
  localparam int COUNTERS = 19;
  localparam int COUNTER_PACKETS = 16;
  localparam int COUNTER_MARKERS = 17;
  localparam int COUNTER_FRAMES  = 18;

  function automatic register_type_t register_type(logic [11:0] address);
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    case (word)
      ADDR_ID, ADDR_STATUS, ADDR_TIME_NOW, ADDR_FIFO_LEVEL:
        return REG_RO;
      ADDR_CTRL, ADDR_COL_ENABLE_LO, ADDR_COL_ENABLE_HI:
        return REG_RW;
      default: begin
        if (word >= 12'h040 && word <= 12'h088)
          return REG_WC;
        return REG_HOLE;
      end
    endcase
  endfunction

  function automatic int counter_index(logic [11:0] address);
    return int'((address - 12'h040) >> 2);
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return 12'h040 + 12'(index * 4);
  endfunction

  function automatic string register_name(logic [11:0] address);
    logic [11:0] word;
    string kinds[4];
    word = {address[11:2], 2'b00};
    kinds = '{"ACCEPT", "LATE", "EARLY", "FULL"};
    case (word)
      ADDR_ID:            return "ID";
      ADDR_CTRL:          return "CTRL";
      ADDR_COL_ENABLE_LO: return "COL_ENABLE_LO";
      ADDR_COL_ENABLE_HI: return "COL_ENABLE_HI";
      ADDR_STATUS:        return "STATUS";
      ADDR_TIME_NOW:      return "TIME_NOW";
      ADDR_FIFO_LEVEL:    return "FIFO_LEVEL";
      ADDR_PACKETS:       return "PACKETS";
      ADDR_MARKERS:       return "MARKERS";
      ADDR_FRAMES:        return "FRAMES";
      default: begin
        if (register_type(word) == REG_WC)
          return $sformatf("%s%0d", kinds[counter_index(word) / 4], counter_index(word) % 4);
        return $sformatf("hole %03h", word);
      end
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old_value, logic [31:0] data,
                                               logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8*b +: 8] = data[8*b +: 8];
    return result & mask;
  endfunction

  // Configuration registers
  class config_model;
    logic [31:0] ctrl;
    logic [63:0] col_enable;

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = CTRL_RESET;
      col_enable = '1;
    endfunction

    function logic [31:0] read(logic [11:0] address);
      case ({address[11:2], 2'b00})
        ADDR_CTRL:          return ctrl;
        ADDR_COL_ENABLE_LO: return col_enable[31:0];
        ADDR_COL_ENABLE_HI: return col_enable[63:32];
        default:            return '0;
      endcase
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      case ({address[11:2], 2'b00})
        ADDR_CTRL:          ctrl = strobe_merge(ctrl, data, strobe, CTRL_MASK);
        ADDR_COL_ENABLE_LO: col_enable[31:0] = strobe_merge(col_enable[31:0], data, strobe, '1);
        ADDR_COL_ENABLE_HI: col_enable[63:32] = strobe_merge(col_enable[63:32], data, strobe, '1);
        default: ;
      endcase
    endfunction
  endclass

  // Merge order and time markers
  // Hits must come in bin order at the checked bin width, every hit after a
  // marker must lie in that marker's 1024-tick block, and every boundary
  // gets its own marker, also where the merge passes several at once.
  class merge_order_checker;
    bit have_hit;
    logic [21:0] last_bin;
    bit have_marker;
    logic [21:0] last_marker;
    logic [21:0] latest_arrival;
    longint markers;
    longint hits;
    string errors[$];

    function new();
      reset();
    endfunction

    function void reset();
      have_hit = 0;
      have_marker = 0;
      last_bin = '0;
      last_marker = '0;
      latest_arrival = '0;
      markers = 0;
      hits = 0;
    endfunction

    function void hit(logic [21:0] arrival, int check_shift);
      logic [21:0] bin;
      bin = bin_time(arrival, 3'(check_shift));
      // Compare at the width in force now, which may be wider than the last hit's
      if (have_hit && time_before(bin, bin_time(last_bin, 3'(check_shift))))
        errors.push_back($sformatf("hit at %0d (bin %0d) after bin %0d", arrival, bin, last_bin));
      if (have_marker) begin
        if (time_before(arrival, last_marker))
          errors.push_back($sformatf("hit at %0d after marker %0d", arrival, last_marker));
        else if (time_diff(arrival, last_marker) >= MARKER_SPAN)
          errors.push_back($sformatf("hit at %0d before marker %0d", arrival, last_marker + 22'd1024));
      end
      if (!have_hit || time_before(last_bin, bin))
        last_bin = bin;
      if (hits == 0 || time_before(latest_arrival, arrival))
        latest_arrival = arrival;
      have_hit = 1;
      hits++;
    endfunction

    function void marker(logic [21:0] time_value);
      if (time_value[9:0] != 0)
        errors.push_back($sformatf("marker %0d not on a 1024-tick boundary", time_value));
      if (have_marker && time_value != last_marker + 22'd1024)
        errors.push_back($sformatf("marker %0d follows marker %0d", time_value, last_marker));
      if (!have_marker && hits > 0 && !time_before(latest_arrival, time_value))
        errors.push_back($sformatf("first marker %0d after hit at %0d", time_value, latest_arrival));
      have_marker = 1;
      last_marker = time_value;
      markers++;
    endfunction
  endclass

endpackage
