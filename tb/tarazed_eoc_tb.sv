// Tarazed-EOC top-level testbench

`timescale 1ns/1ps

module tarazed_eoc_tb;

  import eoc_model_pkg::*;
  import eoc_stream_model_pkg::*;

  // Outcome masks of a hit
  localparam int DELIVER = 1;
  localparam int LATE    = 2;
  localparam int EARLY   = 4;
  localparam int FULL    = 8;
  localparam int ANY     = 15;

  localparam int ENABLE_GRACE = 6;

  // Edges from a reset pin to its synchronizer's output
  localparam int CORE_SYNC_EDGES = 3;
  localparam int AXI_SYNC_EDGES = 2;
  localparam int FIFO_FRAMES = 512;

  // Lowest delivered rate while hits wait, one packet a cycle less the markers
  localparam real MIN_MHITS = 114.9;

  // Run options
  typedef string string_queue_t[$];
  string test_name;
  int unsigned seed;
  real period_ns;
  real ts_period_ns = 25.0;
  real cycles_per_tick;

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
  // The time stamp clock starts 1.003 ns late, so its edges never meet a
  // core_clk rising edge at the 1 ps resolution.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.696;
    cycles_per_tick = ts_period_ns / period_ns;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.003;
    forever #(ts_period_ns / 2.0) ts_clk = ~ts_clk;
  end

  // Release every reset for four core_clk edges, then assert them at an edge
  // A netlist starts from any state. The core and AXI4-Lite synchronizers
  // only follow their pins at clock edges, and a flop behind a closed clock
  // gate clears only on a falling reset, so the synchronizers must first
  // reach 1. The bench counts cycles and judges the ports from the assertion.
  bit started = 0;

  initial begin
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    started = 1;
  end

  // Errors
  int error_count = 0;
  longint cycle = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 60)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Hits
  class hit_record;
    int column;
    logic [7:0] pixel;
    logic [13:0] count;
    logic [21:0] arrival;
    logic [9:0] tot;
    int true_tot;
    logic [31:0] word;
    bit stamped;
    bit idle_partition;
    bit offered;
    bit delivered;
    longint shown_cycle;
    longint token_cycle;
    longint deadline;
    longint stalls_before;
    int allowed;
    int kept;
    int judged;
    bit late;
    int forced;
    int group;
    longint packet_number;
    longint packet_cycle;
    longint packet_frame;
    int packet_lag;
  endclass

  hit_record column_queue[64][$];
  hit_record shown[64];
  hit_record hit_by_key[logic [35:0]];
  hit_record offered_hits[$];
  int deadline_head = 0;

  // Hits on their way from the token to the sorter's checks
  localparam int JUDGE_PENDING = 0;
  localparam int JUDGE_EXACT   = 1;
  localparam int JUDGE_LOOSE   = 2;
  partition_feed_model feed[4];
  hit_record feed_hits[int];
  hit_record token_hits[64];
  int feed_number = 0;

  function automatic logic [35:0] hit_key(int column, logic [7:0] pixel, logic [21:0] arrival);
    return {6'(column), pixel, arrival};
  endfunction

  // Run knobs
  real traffic_rate = 0.0;
  logic [63:0] traffic_columns = '1;
  int traffic_ahead_min = 0;
  int traffic_ahead_max = 0;
  int latency_ticks = 4;
  bit drop_any = 0;
  bit early_any = 0;
  bit deadline_checks = 1;
  bit marker_timely = 0;
  int frame_ready_mode = 0;
  int frame_ready_percent = 100;
  int aclken_mode = 0;
  logic [63:0] late_columns = '0;
  int late_age = 1000;

  // Time base and reset state
  time_base_model matrix_time = new();
  core_time_model core_time = new();
  logic [21:0] now;
  longint core_release_cycle = 0;
  longint core_free_cycle = CORE_SYNC_EDGES;
  longint core_assert_cycle = 0;
  longint time_valid_cycle = -1;
  logic [21:0] time_valid_value;
  bit core_in_reset = 1;
  longint ts_assert_cycle = -1000000;
  longint ts_release_cycle = -1000000;
  bit ts_in_reset = 1;
  logic [21:0] ts_held_time = '0;
  bit ts_jump = 0;
  longint axi_release_cycle = 0;
  bit axi_in_reset = 1;

  // Reset pins as the synchronizers see them, bit i sampled i edges ago
  // Both resets take effect some edges after the pin falls, and until then the
  // logic runs on and its ports accept transfers.
  logic [7:0] core_pin_history = '0;
  logic [7:0] axi_pin_history = '0;
  longint core_effect_cycle = -1;
  longint axi_effect_cycle = -1;
  int core_resets = 0;
  int writes_cut = 0;

  // Configuration as written and as taken by each partition
  config_model config_regs = new();
  logic [31:0] settled_ctrl[4];
  logic [63:0] enable_now = '1;
  longint enable_change[64];

  // Tallies since the last counter base
  longint offered_count[4];
  longint delivered_count[4];
  longint hit_packets_seen = 0;
  longint markers_seen = 0;
  longint base_offered[4];
  longint base_delivered[4];
  longint base_packets = 0;
  longint base_markers = 0;
  int bin_load[logic [26:0]];
  int group_delivered[int];
  int group_expected[int];

  // Activity
  longint last_token_cycle = 0;
  longint last_token_part[4];
  longint last_packet_part[4];
  longint last_hit_packet_cycle = 0;
  longint frame_ready_low_cycle = 0;
  longint last_token_column[64];
  longint valid_part_cycle[4];

  // Frame output
  frame_unpacker unpacker = new();
  merge_order_checker order = new();
  longint frames_counter = 0;
  longint transfers = 0;
  bit frame_hold = 0;
  logic [63:0] frame_held;
  longint window_start_cycle = -1;
  longint window_end_cycle = -1;
  real window_start_ns;
  real window_end_ns;
  real window_rate;
  longint window_hits = 0;
  longint window_empty_cycles = 0;
  longint window_empty_bins = 0;
  logic [21:0] window_last_bin;
  longint stall_cycles = 0;
  logic [21:0] next_marker_due;
  bit marker_due_valid = 0;
  bit first_marker_pending = 0;
  logic [21:0] first_marker_low;
  logic [21:0] first_marker_high;

  // Coverage of corner cases
  int same_edge_read_write = 0;
  int clear_with_event = 0;
  int count_reads_while_counting = 0;

  // Configuration bounds of one partition
  function automatic int ctrl_ticks(logic [31:0] ctrl);
    return window_bins(ctrl[4:0]) << ctrl[10:8];
  endfunction

  // A partition that holds hits keeps its old CTRL through several writes,
  // and may take any value written since it last settled.
  int window_min[4];
  int window_max[4];
  int shift_min[4];
  int shift_max[4];

  // CTRL known to be in force in each partition, for the late prediction
  logic [31:0] taken_ctrl[4];
  bit taken_known[4];

  function automatic void settle_config(int p, logic [31:0] ctrl);
    settled_ctrl[p] = ctrl;
    taken_ctrl[p] = ctrl;
    taken_known[p] = 1;
    window_min[p] = ctrl_ticks(ctrl);
    window_max[p] = ctrl_ticks(ctrl);
    shift_min[p] = int'(ctrl[10:8]);
    shift_max[p] = int'(ctrl[10:8]);
  endfunction

  function automatic void widen_config(logic [31:0] ctrl);
    for (int p = 0; p < 4; p++) begin
      if (ctrl_ticks(ctrl) < window_min[p])
        window_min[p] = ctrl_ticks(ctrl);
      if (ctrl_ticks(ctrl) > window_max[p])
        window_max[p] = ctrl_ticks(ctrl);
      if (int'(ctrl[10:8]) < shift_min[p])
        shift_min[p] = int'(ctrl[10:8]);
      if (int'(ctrl[10:8]) > shift_max[p])
        shift_max[p] = int'(ctrl[10:8]);
    end
  endfunction

  function automatic int window_low(int p);
    return window_min[p];
  endfunction

  function automatic int window_high(int p);
    return window_max[p];
  endfunction

  function automatic int shift_low(int p);
    return shift_min[p];
  endfunction

  function automatic int shift_high(int p);
    return shift_max[p];
  endfunction

  function automatic int window_low_all();
    int result = 1000;
    for (int p = 0; p < 4; p++)
      if (window_low(p) < result)
        result = window_low(p);
    return result;
  endfunction

  function automatic int window_high_all();
    int result = 0;
    for (int p = 0; p < 4; p++)
      if (window_high(p) > result)
        result = window_high(p);
    return result;
  endfunction

  function automatic int shift_high_all();
    int result = 0;
    for (int p = 0; p < 4; p++)
      if (shift_high(p) > result)
        result = shift_high(p);
    return result;
  endfunction

  // Latest time the design's time_now can show
  // During a ts_rst_n the design may already have taken count 0 as the next wrap.
  function automatic logic [21:0] now_upper();
    if (ts_in_reset || cycle < ts_release_cycle + 4)
      return {ts_held_time[21:14] + 8'd1, 14'd0};
    return now;
  endfunction

  // Create a hit
  // The count written into the word is the expected arrival's low 14 bits,
  // with the arrival taken relative to the testbench's own time base.
  function automatic hit_record new_hit(int column, int ahead, int true_tot, int forced = 0,
                                        int group = 0);
    hit_record h = new();
    logic [13:0] end_count;
    h.column = column;
    h.arrival = now + 22'(ahead);
    h.count = matrix_time.valid ? h.arrival[13:0] : gray_decode(ts_drop[13:0]) + 14'(ahead);
    h.true_tot = true_tot;
    end_count = h.count + 14'(true_tot);
    h.forced = forced;
    h.group = group;
    h.stamped = matrix_time.valid;
    for (int tries = 0; tries < 64; tries++) begin
      h.pixel = 8'($urandom);
      if (!hit_by_key.exists(hit_key(column, h.pixel, h.arrival)))
        break;
    end
    h.word = column_word(h.pixel, h.count, end_count);
    h.tot = tot_of_counts(h.count, end_count);
    if (h.stamped)
      hit_by_key[hit_key(column, h.pixel, h.arrival)] = h;
    column_queue[column].push_back(h);
    return h;
  endfunction

  // Give a word stamped while time_now was not valid its arrival time
  function automatic void stamp_hit(hit_record h);
    h.arrival = extend_arrival(h.count, now);
    h.stamped = 1;
    if (hit_by_key.exists(hit_key(h.column, h.pixel, h.arrival)))
      fail($sformatf("testbench: two waiting words of column %0d share pixel and arrival", h.column));
    hit_by_key[hit_key(h.column, h.pixel, h.arrival)] = h;
  endfunction

  function automatic void random_hit();
    int column;
    int roll;
    int tot_value;
    int ahead;
    do
      column = $urandom_range(63);
    while (!traffic_columns[column]);
    if (column_queue[column].size() > 3)
      return;
    roll = $urandom_range(99);
    if (roll < 60)
      tot_value = $urandom_range(200);
    else if (roll < 90)
      tot_value = $urandom_range(1023);
    else
      tot_value = $urandom_range(1500, 1024);
    ahead = (traffic_ahead_max > traffic_ahead_min) ?
            $urandom_range(traffic_ahead_max, traffic_ahead_min) : traffic_ahead_min;
    void'(new_hit(column, ahead, tot_value));
  endfunction

  // Sort a hit into the outcomes that the rules leave open
  // Lateness is settled exactly once the hit reaches the sorter's checks
  // (judge_late), and h.kept holds the outcomes of a hit that is not late.
  // Early and full depend on the drain pointer and keep their bounds. The
  // mask returned is the fallback for the phases that judge_late leaves
  // open, and it allows for the synchronizer lag of time_now, the pipeline
  // from token to the sorter's checks (latency_ticks) and both
  // configurations while a partition has not yet taken a new one.
  function automatic int classify(hit_record h, int p);
    int age;
    int low;
    int high;
    int shift_l;
    int shift_h;
    int mask;
    int load;
    bit late_sure;
    bit late_possible;
    bit early_sure;
    bit early_possible;
    bit full_possible;
    logic [26:0] load_key;

    age = time_diff(now, h.arrival);
    low = window_low(p);
    high = window_high(p);
    shift_l = shift_low(p);
    shift_h = shift_high(p);

    // Count the load at every bin width, because a partition can still hold another k
    load = 0;
    for (int k = 0; k < 8; k++) begin
      int count;
      load_key = {3'(k), p[1:0], bin_time(h.arrival, 3'(k))};
      count = bin_load.exists(load_key) ? bin_load[load_key] + 1 : 1;
      bin_load[load_key] = count;
      if (k == shift_h)
        load = count;
    end

    late_sure = age >= high + (1 << shift_h) + 4;
    late_possible = age >= low - (1 << shift_h) + 2 - latency_ticks;
    early_sure = (-age) - (1 << shift_h) + 1 - latency_ticks + low >= (64 << shift_h);
    early_possible = early_any || ((-age) + high + (1 << shift_h) + 10 >= (64 << shift_l));
    full_possible = load > 16;

    h.kept = 0;
    if (!early_sure)
      h.kept |= DELIVER;
    if (early_sure || early_possible || drop_any)
      h.kept |= EARLY;
    if (!early_sure && (full_possible || drop_any))
      h.kept |= FULL;

    mask = 0;
    if (!late_sure && !early_sure)
      mask |= DELIVER;
    if (late_sure || late_possible || drop_any)
      mask |= LATE;
    if (!late_sure && (early_sure || early_possible || drop_any))
      mask |= EARLY;
    if (!late_sure && !early_sure && (full_possible || drop_any))
      mask |= FULL;

    // Words taken around a reset are checked against a time base in motion
    // After the jump of a ts_rst_n the drain pointer needs a while to catch
    // up, and the drop rules make new hits early until it has.
    if (cycle <= time_valid_cycle + 12)
      mask = ANY;
    if ((ts_in_reset || cycle <= ts_release_cycle + 300) && !late_sure)
      mask |= DELIVER | LATE | EARLY;
    if (ts_in_reset || cycle <= ts_release_cycle + 300)
      h.kept |= DELIVER | EARLY;
    if (h.forced != 0) begin
      mask = h.forced;
      h.kept = h.forced & ~LATE;
    end
    return mask;
  endfunction

  // Settle lateness where the sorter checks the hit
  // The closing pointer then comes from the exact time base. The drain
  // pointer never lies past it with settled settings, so the late rule
  // reduces to the bin before C. The prediction is left open while the
  // partition may still hold another CTRL, because it takes a new one only
  // when it holds no hit, and just after time_now became valid, where C and D
  // start from the reset state.
  function automatic void judge_late(hit_record h, int p);
    logic [2:0] shift = taken_ctrl[p][10:8];
    logic [21:0] closing = core_time.closing(taken_ctrl[p][4:0], shift);
    h.late = !core_time.partition_valid || time_before(bin_time(h.arrival, shift), closing);
    if (!taken_known[p] || h.token_cycle <= time_valid_cycle + 12) begin
      h.judged = JUDGE_LOOSE;
      if (h.allowed != DELIVER)
        h.deadline = 0;
      return;
    end
    h.judged = JUDGE_EXACT;
    if (h.forced != 0 && (h.late ? (h.forced & LATE) == 0 : h.forced == LATE))
      fail($sformatf("testbench: hit of column %0d at %0d set to outcomes %b, predicted %s (C = %0d)",
                     h.column, h.arrival, h.forced, h.late ? "late" : "not late", closing));
    h.allowed = h.late ? LATE : h.kept;
    if (h.allowed != DELIVER)
      h.deadline = 0;
  endfunction

  // Follow every hit from its token to the sorter's checks
  // Called once a cycle after the tokens, and before the time base steps,
  // so that the checks see the closing pointer of this cycle.
  function automatic void track_feed();
    bit in_reset = !core_pin_history[2] || !core_pin_history[3];
    for (int p = 0; p < 4; p++) begin
      int tokens[16];
      int checked;
      for (int i = 0; i < 16; i++) begin
        tokens[i] = -1;
        if (token_hits[16 * p + i] != null) begin
          tokens[i] = feed_number;
          feed_hits[feed_number++] = token_hits[16 * p + i];
          token_hits[16 * p + i] = null;
        end
      end
      if (in_reset) begin
        feed[p].clear();
        continue;
      end
      checked = feed[p].step(tokens);
      if (checked >= 0) begin
        judge_late(feed_hits[checked], p);
        feed_hits.delete(checked);
      end
    end
    if (in_reset)
      feed_hits.delete();
    core_time.step(in_reset, ts_drop[13:0], ts_rst_n);
  endfunction

  // Hits taken and not yet out, an upper bound on the packets ahead of a new one
  function automatic longint backlog();
    longint result = 0;
    for (int p = 0; p < 4; p++)
      result += offered_count[p] - delivered_count[p];
    return result;
  endfunction

  // Column word taken
  function automatic void take_offer(hit_record h, int p);
    h.offered = 1;
    h.token_cycle = cycle;
    if (!h.stamped)
      fail($sformatf("testbench: column %0d word taken before time_now was valid", h.column));
    h.allowed = classify(h, p);
    h.judged = JUDGE_PENDING;
    token_hits[h.column] = h;
    h.deadline = 0;
    h.stalls_before = stall_cycles;
    if (h.kept == DELIVER && deadline_checks)
      h.deadline = cycle + longint'((window_high(p) + (4 << shift_high(p)) + latency_ticks + 8)
                                    * cycles_per_tick) + 200 + backlog();
    offered_count[p]++;
    offered_hits.push_back(h);
    last_token_cycle = cycle;
    last_token_part[p] = cycle;
  endfunction

  // Check one column's token
  function automatic void check_token(int n);
    hit_record h = shown[n];
    if (core_in_reset || cycle < core_free_cycle) begin
      fail($sformatf("col_token[%0d] high in or right after the core reset", n));
      return;
    end
    if (h == null) begin
      fail($sformatf("col_token[%0d] high with no word shown", n));
      return;
    end
    if (cycle - h.shown_cycle < 2)
      fail($sformatf("col_token[%0d] %0d cycles after its word reached the pins", n,
                     cycle - h.shown_cycle));

    // Exact delays where the clock gate is known to be closed
    if (h.shown_cycle < core_release_cycle && last_token_column[n] < core_release_cycle) begin
      if (cycle != core_free_cycle + 3)
        fail($sformatf("col_token[%0d] for a word held over the core reset at cycle %0d, expected %0d",
                       n, cycle, core_free_cycle + 3));
    end else if (h.idle_partition && enable_change[n] < h.shown_cycle && cycle - h.shown_cycle != 3) begin
      fail($sformatf("col_token[%0d] %0d cycles after the first word reached idle partition %0d, expected 3",
                     n, cycle - h.shown_cycle, n / 16));
    end
    if (cycle - last_token_column[n] < 3)
      fail($sformatf("col_token[%0d] %0d cycles after the previous token", n,
                     cycle - last_token_column[n]));
    if (!enable_now[n] && cycle > enable_change[n] + ENABLE_GRACE)
      fail($sformatf("col_token[%0d] while its enable is clear", n));
    last_token_column[n] = cycle;
    shown[n] = null;
    take_offer(h, n / 16);
  endfunction

  // Deliver a hit packet
  function automatic void deliver(packet_t packet);
    logic [35:0] key;
    hit_record h;
    int p;
    key = hit_key(packet.column, packet.pixel, packet.arrival);
    p = packet.column / 16;
    hit_packets_seen++;
    last_hit_packet_cycle = cycle;
    last_packet_part[p] = cycle;
    if (window_start_cycle >= 0 && window_end_cycle < 0) begin
      logic [21:0] bin = bin_time(packet.arrival, 3'd1);
      if (window_hits > 0 && time_diff(bin, window_last_bin) > 2)
        window_empty_bins += (time_diff(bin, window_last_bin) - 2) / 2;
      window_last_bin = bin;
      window_hits++;
    end
    order.hit(packet.arrival, shift_high_all());
    if (!hit_by_key.exists(key)) begin
      fail($sformatf("unexpected packet: %s", packet_text(packet)));
      return;
    end
    h = hit_by_key[key];
    if (!h.offered) begin
      fail($sformatf("packet before its column word was taken: %s", packet_text(packet)));
      return;
    end
    if (packet.tot != h.tot)
      fail($sformatf("TOT %0d, expected %0d (true %0d): %s", packet.tot, h.tot, h.true_tot,
                     packet_text(packet)));
    if ((h.allowed & DELIVER) == 0)
      fail($sformatf("packet of a hit that must be dropped (outcomes %b, taken at cycle %0d): %s",
                     h.allowed, h.token_cycle, packet_text(packet)));
    h.delivered = 1;
    h.packet_number = hit_packets_seen;
    h.packet_cycle = cycle;
    h.packet_frame = transfers;
    h.packet_lag = time_diff(now, h.arrival);
    delivered_count[p]++;
    if (h.group != 0)
      group_delivered[h.group] = group_delivered.exists(h.group) ? group_delivered[h.group] + 1 : 1;
    hit_by_key.delete(key);
  endfunction

  // Check a time marker
  function automatic void take_marker(packet_t packet);
    logic [21:0] marker_time = packet.arrival;
    markers_seen++;
    if (packet.column != 0 || packet.pixel != 0 || packet.tot != 0)
      fail($sformatf("marker with non-zero fields: %012h", packet));
    if (time_diff(now_upper(), marker_time) < window_low_all())
      fail($sformatf("marker %0d at time %0d, before its bins closed", marker_time, now));
    if (first_marker_pending) begin
      if (time_before(marker_time, first_marker_low) || time_before(first_marker_high, marker_time))
        fail($sformatf("first marker %0d, expected the first boundary after %0d (range %0d to %0d)",
                       marker_time, time_valid_value, first_marker_low, first_marker_high));
      first_marker_pending = 0;
    end
    order.marker(marker_time);
    next_marker_due = marker_time + 22'd1024;
    marker_due_valid = 1;
  endfunction

  // Take a transferred frame
  function automatic void take_frame(logic [63:0] frame);
    unpacker.push(frame);
    while (unpacker.errors.size() > 0)
      fail(unpacker.errors.pop_front());
    while (unpacker.packets.size() > 0) begin
      packet_t packet = unpacker.packets.pop_front();
      case (packet.kind)
        KIND_HIT:    deliver(packet);
        KIND_MARKER: take_marker(packet);
        default:     fail($sformatf("packet of kind 11: %012h", packet));
      endcase
    end
    while (order.errors.size() > 0)
      fail(order.errors.pop_front());
  endfunction

  // Reset actions on the testbench side
  function automatic void on_core_reset();
    core_resets++;
    foreach (offered_hits[i])
      if (!offered_hits[i].delivered)
        hit_by_key.delete(hit_key(offered_hits[i].column, offered_hits[i].pixel,
                                  offered_hits[i].arrival));
    offered_hits.delete();
    deadline_head = 0;
    for (int n = 0; n < 64; n++) begin
      while (column_queue[n].size() > 0) begin
        hit_record h = column_queue[n].pop_front();
        if (h.stamped)
          hit_by_key.delete(hit_key(h.column, h.pixel, h.arrival));
      end
      if (shown[n] != null)
        if (shown[n].stamped) begin
          hit_by_key.delete(hit_key(n, shown[n].pixel, shown[n].arrival));
          shown[n].stamped = 0;
        end
    end
    for (int p = 0; p < 4; p++) begin
      offered_count[p] = 0;
      delivered_count[p] = 0;
      base_offered[p] = 0;
      base_delivered[p] = 0;
      settle_config(p, CTRL_RESET);
    end
    hit_packets_seen = 0;
    markers_seen = 0;
    base_packets = 0;
    base_markers = 0;
    bin_load.delete();
    group_delivered.delete();
    group_expected.delete();
    config_regs.reset();
    enable_now = '1;
    unpacker.clear();
    order.reset();
    frames_counter = 0;
    frame_hold = 0;
    marker_due_valid = 0;
    first_marker_pending = 0;
    time_read_valid = 0;
    for (int i = 0; i < COUNTERS; i++) begin
      counter_last[i] = 0;
      counter_loose[i] = 0;
    end
  endfunction

  function automatic void on_time_valid();
    int low = window_low_all();
    int high = window_high_all() + (1 << shift_high_all()) + 3;
    time_valid_cycle = cycle;
    time_valid_value = now;
    for (int n = 0; n < 64; n++) begin
      if (shown[n] != null)
        if (!shown[n].stamped)
          stamp_hit(shown[n]);
      foreach (column_queue[n][i])
        if (!column_queue[n][i].stamped)
          stamp_hit(column_queue[n][i]);
    end
    first_marker_pending = 1;
    first_marker_low = {(now - 22'(high) + 22'd1023) >> 10, 10'd0};
    first_marker_high = {(now - 22'(low) + 22'd1) >> 10, 10'd0} + 22'd1024;
    next_marker_due = first_marker_high;
    marker_due_valid = 1;
  endfunction

  function automatic void on_ts_reset();
    ts_jump = 1;
    ts_assert_cycle = cycle;
    ts_held_time = now;
    foreach (offered_hits[i])
      if (offered_hits[i].token_cycle >= cycle - 40) begin
        hit_record h = offered_hits[i];
        h.kept |= DELIVER;
        if (h.judged != JUDGE_EXACT)
          h.allowed |= DELIVER | LATE;
        else if (!h.late)
          h.allowed |= DELIVER;
        h.deadline = 0;
      end
  endfunction

  // AXI monitor state
  bit axi_edge;
  bit axi_edge_before = 0;
  bit scan_mode_before = 0;
  logic [40:0] axi_outputs_before;
  bit write_pending = 0;
  logic [1:0] write_expected;
  bit read_pending = 0;
  logic [1:0] read_expected_response;
  logic [31:0] read_expected_data;
  logic [11:0] read_address;
  int read_kind;
  longint read_low;
  longint read_high;
  logic [21:0] read_time_low;
  logic [21:0] read_time_high;
  longint read_cycle;
  bit b_hold = 0;
  bit r_hold = 0;
  logic [1:0] b_held;
  logic [33:0] r_held;
  longint write_accept_cycle = -1;
  longint read_accept_cycle = -1;
  longint write_done_cycle = -1;
  longint read_done_cycle = -1;
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;
  logic [21:0] last_time_read;
  bit time_read_valid = 0;
  bit frames_read_after_transfer = 0;
  bit transfer_before = 0;
  longint counter_last[COUNTERS];
  bit counter_loose[COUNTERS];
  int read_epoch;

  localparam int READ_EXACT   = 0;
  localparam int READ_STATUS  = 1;
  localparam int READ_TIME    = 2;
  localparam int READ_LEVEL   = 3;
  localparam int READ_COUNTER = 4;

  function automatic bit quiet_now();
    int gap = int'((window_high_all() + 12) * cycles_per_tick) + 200;
    return cycle - last_token_cycle >= gap && cycle - last_hit_packet_cycle >= 150
        && cycle - frame_ready_low_cycle >= 300;
  endfunction

  // Expected value of a read accepted at this edge
  function automatic void expect_read(logic [11:0] address);
    register_type_t kind = register_type(address);
    logic [11:0] word = {address[11:2], 2'b00};
    bit in_reset = core_in_reset || cycle < core_free_cycle;
    read_address = word;
    read_cycle = cycle;
    read_epoch = core_resets;
    read_expected_response = (kind == REG_HOLE) ? 2'b10 : 2'b00;
    read_expected_data = '0;
    read_kind = READ_EXACT;
    case (kind)
      REG_HOLE: read_expected_data = '0;
      REG_RW:   read_expected_data = config_regs.read(word);
      REG_RO: begin
        case (word)
          ADDR_ID:       read_expected_data = ID_VALUE;
          ADDR_STATUS: begin
            read_kind = in_reset ? READ_EXACT : READ_STATUS;
            read_expected_data = STATUS_RESET;
          end
          ADDR_TIME_NOW: begin
            read_kind = in_reset ? READ_EXACT : READ_TIME;
            read_time_low = now - 22'd4;
            read_time_high = now_upper();
          end
          default:       read_kind = in_reset ? READ_EXACT : READ_LEVEL;
        endcase
      end
      REG_WC: begin
        int index = counter_index(word);
        if (in_reset) begin
          read_expected_data = '0;
        end else if (index == COUNTER_FRAMES) begin
          read_expected_data = 32'(frames_counter);
          frames_read_after_transfer = transfer_before;
          if (frame_valid && frame_ready)
            count_reads_while_counting++;
        end else begin
          read_kind = READ_COUNTER;
          read_low = counter_last[index];
          read_high = 64'h7FFF_FFFF;
          if (!counter_loose[index]) begin
            if (index < 4) begin
              if (read_low < delivered_count[index] - base_delivered[index])
                read_low = delivered_count[index] - base_delivered[index];
              read_high = offered_count[index] - base_offered[index];
            end else if (index < 16) begin
              int p = index % 4;
              read_high = (offered_count[p] - base_offered[p])
                        - (delivered_count[p] - base_delivered[p]);
            end else if (index == COUNTER_PACKETS) begin
              if (read_low < hit_packets_seen - base_packets)
                read_low = hit_packets_seen - base_packets;
              read_high = 0;
              for (int p = 0; p < 4; p++)
                read_high += offered_count[p] - base_offered[p];
            end else begin
              if (read_low < markers_seen - base_markers)
                read_low = markers_seen - base_markers;
              read_high = markers_seen - base_markers + 700;
            end
          end
        end
      end
      default: ;
    endcase
  endfunction

  // Compare a read response
  function automatic void check_read(logic [1:0] response, logic [31:0] data);
    string name = register_name(read_address);
    if (response != read_expected_response)
      fail($sformatf("read of %s: response %b, expected %b", name, response, read_expected_response));
    case (read_kind)
      READ_EXACT:
        if (data != read_expected_data)
          fail($sformatf("read of %s accepted at cycle %0d: %08h, expected %08h%s", name, read_cycle,
                         data, read_expected_data,
                         (read_address == ADDR_FRAMES && frames_read_after_transfer) ?
                         ", with a frame transferred at the cycle before" : ""));
      READ_STATUS: begin
        if (data[31:3] != 0)
          fail($sformatf("STATUS %08h has reserved bits set", data));
        if (data[1] && data[2])
          fail("STATUS shows the frame FIFO both empty and full");
        if (time_valid_cycle >= 0 && read_cycle > time_valid_cycle + 8 && !data[0])
          fail("STATUS shows time_now not valid");
      end
      READ_TIME: begin
        if (data[31:22] != 0)
          fail($sformatf("TIME_NOW %08h has bits above 21 set", data));
        if (time_valid_cycle >= 0 && read_cycle > time_valid_cycle + 8) begin
          if (time_before(data[21:0], read_time_low) || time_before(read_time_high, data[21:0]))
            fail($sformatf("TIME_NOW %0d outside %0d to %0d", data[21:0], read_time_low,
                           read_time_high));
          if (time_read_valid && time_before(data[21:0], last_time_read))
            fail($sformatf("TIME_NOW %0d after %0d: time ran backward", data[21:0], last_time_read));
          if (read_epoch == core_resets) begin
            last_time_read = data[21:0];
            time_read_valid = 1;
          end
        end
      end
      READ_LEVEL: begin
        if (data > FIFO_FRAMES)
          fail($sformatf("FIFO_LEVEL %0d above the FIFO size", data));
      end
      READ_COUNTER: begin
        int index = counter_index(read_address);
        if (longint'(data) < read_low || longint'(data) > read_high)
          fail($sformatf("%s %0d outside %0d to %0d", name, data, read_low, read_high));
        if (read_epoch == core_resets)
          counter_last[index] = longint'(data);
      end
      default: ;
    endcase
  endfunction

  // Apply an accepted write
  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                      bit transfer_now);
    register_type_t kind = register_type(address);
    logic [11:0] word = {address[11:2], 2'b00};
    logic [63:0] enable_before;
    write_expected = (kind == REG_HOLE) ? 2'b10 : 2'b00;
    if (core_in_reset)
      return;
    case (kind)
      REG_RW: begin
        enable_before = config_regs.col_enable;
        config_regs.write(word, data, strobe);
        widen_config(config_regs.ctrl);
        if (word == ADDR_CTRL)
          note_ctrl_write();
        for (int n = 0; n < 64; n++)
          if (config_regs.col_enable[n] != enable_before[n])
            enable_change[n] = cycle;
        enable_now = config_regs.col_enable;
      end
      REG_WC: begin
        int index = counter_index(word);
        if (index == COUNTER_FRAMES) begin
          frames_counter = 0;
          if (transfer_now)
            clear_with_event++;
        end else begin
          counter_last[index] = 0;
          if (!quiet_now())
            counter_loose[index] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // Monitor the AXI4-Lite slave
  function automatic void monitor_axi(bit transfer_now);
    logic [40:0] outputs;
    logic [40:0] moved;
    outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
               s_axil_rvalid, s_axil_rresp, s_axil_rdata};

    if (!axi_pin_history[AXI_SYNC_EDGES]) begin
      if (cycle > CORE_SYNC_EDGES && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid
                                      || s_axil_rvalid))
        fail("AXI4-Lite ready or response high during s_axil_aresetn");
      write_pending = 0;
      read_pending = 0;
      b_hold = 0;
      r_hold = 0;
      axi_in_reset = 1;
      axi_edge_before = 0;
      axi_outputs_before = outputs;
      return;
    end
    if (axi_in_reset) begin
      axi_in_reset = 0;
      axi_release_cycle = cycle;
    end

    // Ready held low while the registers are in reset
    if ((s_axil_awready || s_axil_wready || s_axil_arready) && cycle > CORE_SYNC_EDGES
        && (core_in_reset || cycle < core_free_cycle))
      fail("AXI4-Lite ready high during the core reset");

    // Outputs move only at AXI clock edges
    // The readies also close and open at the core_clk edges at which the core reset
    // takes effect and is released.
    moved = outputs ^ axi_outputs_before;
    if (cycle == core_assert_cycle || cycle == core_free_cycle) begin
      moved[40:39] = '0;
      moved[35] = 1'b0;
    end
    // With scan_mode high every clock gate is open, and the port is not defined
    if (!axi_edge_before && cycle > axi_release_cycle + 1 && moved != '0 && !scan_mode
        && !scan_mode_before)
      fail($sformatf("AXI4-Lite outputs changed at a core_clk edge with s_axil_aclken low (%011h to %011h, core reset released at cycle %0d)",
                     axi_outputs_before, outputs, core_free_cycle - 1));
    axi_edge_before = axi_edge;
    axi_outputs_before = outputs;
    scan_mode_before = scan_mode;
    if (!axi_edge)
      return;

    // Responses held until taken
    if (b_hold && (!s_axil_bvalid || s_axil_bresp != b_held))
      fail("write response changed before s_axil_bready");
    if (r_hold && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != r_held))
      fail("read response changed before s_axil_rready");
    b_hold = s_axil_bvalid && !s_axil_bready;
    b_held = s_axil_bresp;
    r_hold = s_axil_rvalid && !s_axil_rready;
    r_held = {s_axil_rresp, s_axil_rdata};

    if (s_axil_bvalid && !write_pending)
      fail("s_axil_bvalid with no write accepted");
    if (s_axil_rvalid && !read_pending)
      fail("s_axil_rvalid with no read accepted");

    // Read data and write responses
    if (s_axil_rvalid && s_axil_rready && read_pending) begin
      check_read(s_axil_rresp, s_axil_rdata);
      read_pending = 0;
      read_done_cycle = cycle;
      read_response = s_axil_rresp;
      read_data = s_axil_rdata;
    end
    if (s_axil_bvalid && s_axil_bready && write_pending) begin
      if (s_axil_bresp != write_expected)
        fail($sformatf("write response %b, expected %b", s_axil_bresp, write_expected));
      write_pending = 0;
      write_done_cycle = cycle;
      write_response = s_axil_bresp;
    end

    // Address handshakes, the read first so that it sees the old value
    if (s_axil_arready && !s_axil_arvalid)
      fail("s_axil_arready high with no read address");
    if (s_axil_arready && s_axil_arvalid) begin
      if (read_pending)
        fail("read address taken while a read response is pending");
      expect_read(s_axil_araddr);
      read_pending = 1;
      read_accept_cycle = cycle;
    end
    if (s_axil_awready != s_axil_wready)
      fail("s_axil_awready and s_axil_wready not raised together");
    if ((s_axil_awready || s_axil_wready) && !(s_axil_awvalid && s_axil_wvalid))
      fail("write ready high without both write valids");
    if (s_axil_awready && s_axil_wready && s_axil_awvalid && s_axil_wvalid) begin
      if (write_pending)
        fail("write taken while a write response is pending");
      if (read_accept_cycle == cycle && {s_axil_awaddr[11:2], 2'b00} == read_address)
        same_edge_read_write++;
      // A write taken at the edge at which s_axil_aresetn takes effect changes nothing
      if (!axi_pin_history[AXI_SYNC_EDGES - 1])
        writes_cut++;
      else
        apply_write(s_axil_awaddr, s_axil_wdata, s_axil_wstrb, transfer_now);
      write_pending = 1;
      write_accept_cycle = cycle;
    end
  endfunction

  // Check the time stamp drops
  // The drops show 0 up to the third ts_clk edge after the pin is released
  // and 1 at the fourth.
  logic [13:0] ts_count_before = '0;
  int ts_edges_released = 0;
  int ts_releases = 0;
  int ts_restarts_checked = 0;

  always @(posedge ts_rst_n)
    ts_releases++;

  always @(posedge ts_clk)
    ts_edges_released = ts_rst_n ? ts_edges_released + 1 : 0;

  always @(negedge ts_clk) if (started) begin
    logic [13:0] count;
    logic [13:0] expected;
    count = gray_decode(ts_drop[13:0]);
    if (ts_drop != {64{ts_drop[13:0]}})
      fail("ts_drop copies differ between columns");
    if (!ts_rst_n || ts_edges_released <= 3)
      expected = 14'd0;
    else
      expected = ts_count_before + 14'd1;
    if (count != expected)
      fail($sformatf("ts_drop count %0d, expected %0d (%0d ts_clk edges after the reset)", count,
                     expected, ts_edges_released));
    if (ts_rst_n && ts_edges_released == 4)
      ts_restarts_checked++;
    ts_count_before = count;
  end

  // Monitor at every core_clk edge
  always @(posedge core_clk) if (started) begin
    bit transfer_now;
    cycle++;

    // Reset edges
    // The effect cycle is the edge at which a reset clears its logic, and the
    // bench takes the core reset from the cycle after it.
    core_pin_history = {core_pin_history[6:0], core_rst_n};
    axi_pin_history = {axi_pin_history[6:0], s_axil_aresetn};
    if (core_pin_history[CORE_SYNC_EDGES -: 2] == 2'b10)
      core_effect_cycle = cycle;
    if (axi_pin_history[AXI_SYNC_EDGES -: 2] == 2'b10)
      axi_effect_cycle = cycle;
    if (core_in_reset) begin
      time_valid_cycle = -1;
      if (core_rst_n) begin
        core_in_reset = 0;
        core_release_cycle = cycle;
        core_free_cycle = cycle + CORE_SYNC_EDGES;
      end
    end else if (core_pin_history[CORE_SYNC_EDGES + 1 -: 2] == 2'b10) begin
      core_assert_cycle = cycle;
      on_core_reset();
      core_in_reset = 1;
      time_valid_cycle = -1;
    end
    if (!ts_rst_n) begin
      if (!ts_in_reset)
        on_ts_reset();
      ts_in_reset = 1;
    end else if (ts_in_reset) begin
      ts_in_reset = 0;
      if (ts_jump)
        ts_release_cycle = cycle;
    end

    // Time base
    matrix_time.step(core_in_reset, !ts_rst_n, gray_decode(ts_drop[13:0]));
    now = matrix_time.now;
    if (matrix_time.valid && time_valid_cycle < 0)
      on_time_valid();

    // Column tokens
    for (int p = 0; p < 4; p++)
      if (col_valid[16*p +: 16] != 0)
        valid_part_cycle[p] = cycle;
    // Judge no token before the power-up reset has acted
    // A netlist starts from any state, and the core reset clears it only at
    // the edge at which it takes effect, so the ports are judged from the
    // cycle after that edge.
    if (col_token != 0 && !(core_in_reset && core_assert_cycle == 0 && cycle <= CORE_SYNC_EDGES))
      for (int n = 0; n < 64; n++)
        if (col_token[n])
          check_token(n);
    track_feed();

    // Frame output
    axi_edge = s_axil_aclken;
    transfer_now = !core_in_reset && frame_valid && frame_ready;
    if (!frame_ready) begin
      frame_ready_low_cycle = cycle;
      stall_cycles++;
    end
    if (window_start_cycle >= 0 && window_end_cycle < 0) begin
      if (!frame_valid)
        window_empty_cycles++;
    end
    if (core_in_reset) begin
      if (frame_valid && cycle > CORE_SYNC_EDGES)
        fail("frame_valid high during the core reset");
      frame_hold = 0;
    end else begin
      if (frame_hold && !frame_valid)
        fail("frame_valid fell before its frame was taken");
      else if (frame_hold && frame_data != frame_held)
        fail($sformatf("frame_data changed from %016h to %016h under back-pressure", frame_held,
                       frame_data));
      frame_hold = frame_valid && !frame_ready;
      frame_held = frame_data;
    end

    monitor_axi(transfer_now);

    if (transfer_now) begin
      transfers++;
      frames_counter++;
      take_frame(frame_data);
    end
    transfer_before = transfer_now;

    check_progress();
  end

  // Partitions that hold no hit at a CTRL write
  // Such a partition takes the new value within a few cycles, unless a word
  // reaches its columns meanwhile, so the late prediction takes it 8 cycles
  // after the write when none did. Hits of it that are not delivered and not
  // predicted late may still lie in its bins. The marker checks keep the
  // wider bounds until the partition settles, because markers sent under the
  // old window may still be on their way.
  longint ctrl_write_cycle = -1;
  bit ctrl_write_idle[4];

  function automatic bit partition_empty(int p);
    if (feed[p].busy() || cycle - valid_part_cycle[p] <= 8)
      return 0;
    foreach (offered_hits[i])
      if (offered_hits[i].column / 16 == p && !offered_hits[i].delivered
          && !(offered_hits[i].judged == JUDGE_EXACT && offered_hits[i].late))
        return 0;
    return 1;
  endfunction

  function automatic void note_ctrl_write();
    ctrl_write_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      ctrl_write_idle[p] = partition_empty(p);
      if (config_regs.ctrl != taken_ctrl[p])
        taken_known[p] = 0;
    end
  endfunction

  function automatic void settle_idle_partitions();
    if (ctrl_write_cycle < 0 || cycle != ctrl_write_cycle + 8)
      return;
    for (int p = 0; p < 4; p++)
      if (ctrl_write_idle[p] && cycle - valid_part_cycle[p] > 16 && !feed[p].busy()) begin
        taken_ctrl[p] = config_regs.ctrl;
        taken_known[p] = 1;
      end
  endfunction

  // Deadlines, starved columns, markers and configuration take-over
  function automatic void check_progress();
    settle_idle_partitions();
    while (deadline_head < offered_hits.size()
           && (offered_hits[deadline_head].delivered || offered_hits[deadline_head].deadline == 0))
      deadline_head++;
    if (deadline_head < offered_hits.size() && deadline_checks
        && cycle - (stall_cycles - offered_hits[deadline_head].stalls_before)
           > offered_hits[deadline_head].deadline) begin
      hit_record h = offered_hits[deadline_head];
      fail($sformatf("hit of column %0d at %0d, taken at cycle %0d, not delivered in time",
                     h.column, h.arrival, h.token_cycle));
      h.deadline = 0;
    end

    if (cycle % 16 == 0 && core_rst_n && cycle > core_release_cycle + 20)
      for (int n = 0; n < 64; n++)
        if (shown[n] != null && enable_now[n] && cycle > enable_change[n] + ENABLE_GRACE) begin
          longint waited = cycle - shown[n].shown_cycle;
          if (waited > 400 && waited <= 416)
            fail($sformatf("column %0d word waits %0d cycles for its token", n, waited));
        end

    if (marker_timely && marker_due_valid && core_rst_n && cycle - frame_ready_low_cycle > 300
        && !ts_in_reset && cycle > ts_release_cycle + 600
        && time_diff(now, next_marker_due) > window_high_all() + (2 << shift_high_all()) + 40) begin
      fail($sformatf("no marker %0d by time %0d", next_marker_due, now));
      next_marker_due += 22'd1024;
    end

    for (int p = 0; p < 4; p++)
      if ((settled_ctrl[p] != config_regs.ctrl || window_min[p] != window_max[p]
           || shift_min[p] != shift_max[p])
          && cycle - last_token_part[p] >= int'((window_high(p) + 12) * cycles_per_tick) + 200
          && cycle - last_packet_part[p] >= 150 && cycle - frame_ready_low_cycle >= 300)
        settle_config(p, config_regs.ctrl);
  endfunction

  // Drive the inputs between edges
  always @(negedge core_clk) begin
    real remaining;

    // Background traffic
    if (traffic_rate > 0.0 && core_rst_n && ts_rst_n && matrix_time.valid
        && cycle > ts_release_cycle + 4 && cycle > time_valid_cycle + 12) begin
      remaining = traffic_rate;
      while (remaining >= 1.0) begin
        random_hit();
        remaining -= 1.0;
      end
      if ($urandom_range(9999) < int'(remaining * 10000.0))
        random_hit();
    end

    // Keep a late word waiting on each late column
    if (late_columns != 0 && core_rst_n && matrix_time.valid)
      for (int n = 0; n < 64; n++)
        if (late_columns[n] && shown[n] == null && column_queue[n].size() == 0)
          void'(new_hit(n, -late_age, $urandom_range(300), LATE));

    // Column words
    for (int n = 0; n < 64; n++)
      if (shown[n] == null) begin
        if (column_queue[n].size() > 0) begin
          shown[n] = column_queue[n].pop_front();
          shown[n].shown_cycle = cycle + 1;
          shown[n].idle_partition = partition_idle(n / 16);
          col_data[32*n +: 32] = shown[n].word;
          col_valid[n] = 1'b1;
        end else if (col_valid[n]) begin
          col_valid[n] = 1'b0;
          col_data[32*n +: 32] = $urandom;
        end
      end

    // Frame ready
    case (frame_ready_mode)
      0: frame_ready = 1'b1;
      1: frame_ready = ($urandom_range(99) < frame_ready_percent);
      default: frame_ready = 1'b0;
    endcase

    // AXI clock phase
    if (aclken_mode == 0)
      s_axil_aclken = !s_axil_aclken;
    else
      s_axil_aclken = ($urandom_range(2) != 0);
  end

  // Wait helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_count(logic [13:0] count);
    while (now[13:0] != count || !matrix_time.valid)
      @(negedge core_clk);
  endtask

  // AXI4-Lite master
  // Requests change only at falling edges that follow an AXI clock edge,
  // as a master on axi_clk would drive them, and are held until the
  // handshake, which the monitor records at a rising edge.
  task automatic wait_axi_slot();
    do
      @(negedge core_clk);
    while (!axi_edge);
  endtask

  task automatic axi_drop_write();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit done, input int bready_delay = 0,
                           input bit at_once = 0);
    longint start;
    done = 0;
    response = 2'bxx;
    if (!at_once)
      wait_axi_slot();
    if (!s_axil_aresetn)
      return;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = (bready_delay == 0);
    start = cycle;
    do begin
      wait_axi_slot();
      if (!s_axil_aresetn) begin
        axi_drop_write();
        return;
      end
      if (cycle - start > 96) begin
        fail($sformatf("write to %03h not taken in 96 cycles", address));
        axi_drop_write();
        return;
      end
    end while (write_accept_cycle <= start);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'($urandom);
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'($urandom);
    while (write_done_cycle <= write_accept_cycle) begin
      if (s_axil_bvalid && cycle - write_accept_cycle >= bready_delay)
        s_axil_bready = 1'b1;
      wait_axi_slot();
      if (!s_axil_aresetn) begin
        axi_drop_write();
        return;
      end
      if (cycle - start > 160) begin
        fail($sformatf("no write response for %03h", address));
        axi_drop_write();
        return;
      end
    end
    s_axil_bready = 1'b0;
    response = write_response;
    done = 1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done,
                          input int rready_delay = 0);
    longint start;
    done = 0;
    data = 'x;
    response = 2'bxx;
    wait_axi_slot();
    if (!s_axil_aresetn)
      return;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = (rready_delay == 0);
    start = cycle;
    do begin
      wait_axi_slot();
      if (!s_axil_aresetn) begin
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        return;
      end
      if (cycle - start > 96) begin
        fail($sformatf("read of %03h not taken in 96 cycles", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end while (read_accept_cycle <= start);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);
    while (read_done_cycle <= read_accept_cycle) begin
      if (s_axil_rvalid && cycle - read_accept_cycle >= rready_delay)
        s_axil_rready = 1'b1;
      wait_axi_slot();
      if (!s_axil_aresetn) begin
        s_axil_rready = 1'b0;
        return;
      end
      if (cycle - start > 160) begin
        fail($sformatf("no read response for %03h", address));
        s_axil_rready = 1'b0;
        return;
      end
    end
    s_axil_rready = 1'b0;
    data = read_data;
    response = read_response;
    done = 1;
  endtask

  // Register access with checks
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit done;
    axi_write(address, data, strobe, response, done);
    if (!done)
      fail($sformatf("write to %s not completed", register_name(address)));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit done;
    axi_read(address, data, response, done);
    if (!done)
      fail($sformatf("read of %s not completed", register_name(address)));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s reads %08h, expected %08h", register_name(address), data, expected));
  endtask

  // Reset sequences
  task automatic reset_all(int cycles = 12);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ts_rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    wait_cycles(cycles);
    core_rst_n = 1'b1;
    ts_rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(16);
  endtask

  // Wait for every hit to come out
  task automatic drain(int limit = 60000);
    longint start = cycle;
    traffic_rate = 0.0;
    frame_ready_mode = 0;
    while (cycle - start < limit) begin
      bit waiting = 0;
      for (int n = 0; n < 64; n++)
        if (shown[n] != null || column_queue[n].size() > 0)
          waiting = 1;
      if (!waiting && quiet_now())
        break;
      @(negedge core_clk);
    end
    if (cycle - start >= limit)
      fail("the design did not drain");
  endtask

  // Wait until no time marker is on its way
  // A full set of counter reads takes about 60 ticks, so the next boundary
  // must stay that far away.
  task automatic wait_marker_gap();
    int spread = window_high_all() + 40 - window_low_all();
    logic [9:0] phase;
    if (spread > 900) begin
      fail($sformatf("testbench: windows %0d to %0d leave no gap between markers", window_low_all(),
                     window_high_all()));
      return;
    end
    do begin
      @(negedge core_clk);
      phase = now[9:0] - 10'(window_low_all());
    end while (int'(phase) < spread || int'(phase) > 1024 - 70);
  endtask

  // Read every counter and hold it to the tallies
  task automatic check_accounting(string label);
    logic [31:0] value[COUNTERS];
    logic [31:0] data;
    int total_offered = 0;
    int total_delivered = 0;
    wait_marker_gap();
    for (int i = 0; i < COUNTERS; i++)
      read_register(counter_address(i), value[i]);
    read_register(ADDR_STATUS, data);
    if (data != 32'h3)
      fail($sformatf("%s: STATUS %08h when idle, expected 00000003", label, data));
    read_register(ADDR_FIFO_LEVEL, data);
    if (data != 0)
      fail($sformatf("%s: FIFO_LEVEL %0d when idle", label, data));

    for (int p = 0; p < 4; p++) begin
      longint offered = offered_count[p] - base_offered[p];
      longint delivered = delivered_count[p] - base_delivered[p];
      int only[4];
      int may[4];
      int predicted_late = 0;
      int loose = 0;
      longint counts[4];
      for (int r = 0; r < 4; r++) begin
        only[r] = 0;
        may[r] = 0;
        counts[r] = longint'(value[4 * r + p]);
      end
      foreach (offered_hits[i]) begin
        hit_record h = offered_hits[i];
        if (h.column / 16 != p)
          continue;
        if (h.judged == JUDGE_PENDING)
          fail($sformatf("%s: testbench: hit of column %0d at %0d, taken at cycle %0d, never reached the sorter's checks in the model",
                         label, h.column, h.arrival, h.token_cycle));
        else if (h.judged == JUDGE_LOOSE)
          loose++;
        else if (h.late)
          predicted_late++;
        if (h.delivered)
          continue;
        if (h.allowed == DELIVER)
          fail($sformatf("%s: hit of column %0d pixel %0d at %0d (TOT %0d) never delivered", label,
                         h.column, h.pixel, h.arrival, h.tot));
        for (int r = 1; r < 4; r++) begin
          if (h.allowed & (1 << r))
            may[r]++;
          if ((h.allowed & ~DELIVER) == (1 << r))
            only[r]++;
        end
      end
      if (counts[0] != delivered)
        fail($sformatf("%s: ACCEPT%0d %0d, %0d hits delivered", label, p, counts[0], delivered));
      if (loose == 0 && counts[1] != predicted_late)
        fail($sformatf("%s: LATE%0d %0d, %0d hits predicted late", label, p, counts[1], predicted_late));
      if (counts[0] + counts[1] + counts[2] + counts[3] != offered)
        fail($sformatf("%s: partition %0d counters %0d+%0d+%0d+%0d, %0d hits offered", label, p,
                       counts[0], counts[1], counts[2], counts[3], offered));
      for (int r = 1; r < 4; r++)
        if (counts[r] < only[r] || counts[r] > may[r]) begin
          fail($sformatf("%s: %s%0d %0d outside %0d to %0d", label,
                         (r == 1) ? "LATE" : (r == 2) ? "EARLY" : "FULL", p, counts[r], only[r], may[r]));
          foreach (offered_hits[i])
            if (offered_hits[i].column / 16 == p && !offered_hits[i].delivered)
              $display("    not delivered: column %0d pixel %0d arrival %0d, taken at cycle %0d, outcomes %b",
                       offered_hits[i].column, offered_hits[i].pixel, offered_hits[i].arrival,
                       offered_hits[i].token_cycle, offered_hits[i].allowed);
        end
      $display("  %s partition %0d: offered %0d accepted %0d late %0d (%0d predicted, %0d open) early %0d full %0d",
               label, p, offered, counts[0], counts[1], predicted_late, loose, counts[2], counts[3]);
      total_offered += int'(offered);
      total_delivered += int'(delivered);
    end
    if (longint'(value[COUNTER_PACKETS]) != hit_packets_seen - base_packets)
      fail($sformatf("%s: PACKETS %0d, %0d hit packets seen", label, value[COUNTER_PACKETS],
                     hit_packets_seen - base_packets));
    if (longint'(value[COUNTER_MARKERS]) != markers_seen - base_markers)
      fail($sformatf("%s: MARKERS %0d, %0d markers seen", label, value[COUNTER_MARKERS],
                     markers_seen - base_markers));
    foreach (group_expected[g]) begin
      int got = group_delivered.exists(g) ? group_delivered[g] : 0;
      if (got != group_expected[g])
        fail($sformatf("%s: group %0d delivered %0d hits, expected %0d", label, g, got,
                       group_expected[g]));
    end
    $display("  %s: %0d hits offered, %0d delivered, %0d markers, %0d frames, %0d with filler",
             label, total_offered, total_delivered, markers_seen, transfers, unpacker.fillers);
  endtask

  // Clear every counter while idle and restart the tallies
  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++)
      write_register(counter_address(i), $urandom);
    for (int p = 0; p < 4; p++) begin
      base_offered[p] = offered_count[p];
      base_delivered[p] = delivered_count[p];
    end
    base_packets = hit_packets_seen;
    base_markers = markers_seen;
    offered_hits.delete();
    deadline_head = 0;
    group_expected.delete();
    group_delivered.delete();
    for (int i = 0; i < COUNTERS; i++)
      counter_loose[i] = 0;
  endtask

  // Steady traffic, one hit every steady_period cycles in turn over steady_columns
  logic [63:0] steady_columns = '0;
  int steady_period = 0;
  int steady_next = 0;

  always @(negedge core_clk)
    if (steady_period > 0 && core_rst_n && cycle % steady_period == 0) begin
      for (int i = 0; i < 64; i++) begin
        steady_next = (steady_next + 1) % 64;
        if (steady_columns[steady_next])
          break;
      end
      if (steady_columns[steady_next])
        void'(new_hit(steady_next, 0, $urandom_range(300)));
    end

  // Partition with its clock gate closed
  function automatic bit partition_idle(int p);
    int gap = int'((window_high(p) + 12) * cycles_per_tick) + 200;
    return core_rst_n && cycle > core_release_cycle + 8 && cycle - valid_part_cycle[p] >= 2
        && cycle - last_token_part[p] >= gap && cycle - last_packet_part[p] >= 150
        && cycle - frame_ready_low_cycle >= 300;
  endfunction

  // Show a queued word at once, from a falling edge
  function automatic void show_now(hit_record h);
    int n = h.column;
    if (shown[n] != null || column_queue[n].size() == 0 || column_queue[n][$] != h) begin
      fail($sformatf("testbench: column %0d busy, cannot show a word at once", n));
      return;
    end
    void'(column_queue[n].pop_back());
    shown[n] = h;
    h.shown_cycle = cycle + 1;
    h.idle_partition = partition_idle(n / 16);
    col_data[32*n +: 32] = h.word;
    col_valid[n] = 1'b1;
  endfunction

  function automatic int pick_tot(logic [9:0] low);
    int choices[14];
    int short_random = int'($urandom_range(1023));
    int long_random = int'($urandom_range(1400, 1024));
    choices = '{0, 1, 2, 1023 - int'(low), 1024 - int'(low), 1025 - int'(low), 1022 - int'(low),
                1023, 1024, 1025, 1030, 1500, short_random, long_random};
    for (int tries = 0; tries < 4; tries++) begin
      int value = choices[$urandom_range(13)];
      if (value >= 0)
        return value;
    end
    return int'($urandom_range(1023));
  endfunction

  // Measure the delivered rate over a window of sustained load
  task automatic measure_load(input string label, input real offered_rate, input int warm_up,
                              output real mhits);
    logic [31:0] data;
    reset_all();
    drop_any = 1;
    latency_ticks = 40;
    deadline_checks = 0;
    traffic_ahead_max = 2;
    traffic_rate = offered_rate;
    $display("%s: %0.2f hits a cycle offered on 64 columns, frame_ready high", label, offered_rate);
    wait_cycles(warm_up);

    window_start_cycle = cycle;
    window_end_cycle = -1;
    window_hits = 0;
    window_empty_cycles = 0;
    window_empty_bins = 0;
    window_start_ns = $realtime;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(900);
      read_register(ADDR_FRAMES, data);
      read_register(ADDR_PACKETS, data);
      read_register(counter_address(i % 4), data);
      $display("%s: cycle %0d, %0d hit packets in the window", label, cycle, window_hits);
    end
    window_end_cycle = cycle;
    window_end_ns = $realtime;
    window_rate = real'(window_hits) / real'(window_end_cycle - window_start_cycle);
    mhits = window_rate * 1000.0 / period_ns;
    $display("%s: frame_valid low in %0d of %0d cycles, %0d empty two-tick bins passed", label,
             window_empty_cycles, window_end_cycle - window_start_cycle, window_empty_bins);
  endtask

  // Sustained load at one packet a cycle
  task automatic run_workload();
    real offered_rate = 1.05;
    int warm_up = 1500;
    real mhits;
    void'($value$plusargs("workload_rate=%f", offered_rate));
    void'($value$plusargs("warm_up=%d", warm_up));
    measure_load("workload", offered_rate, warm_up, mhits);
    $display("FIGURE mhits_per_s %0.2f", mhits);
    $display("FIGURE workload_packets_per_cycle %0.4f", window_rate);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);

    drain();
    check_accounting("workload");
  endtask

  // Sustained overload, one round for each seed
  // At 1.2 hits a cycle the sorters drop the excess as early, and the rate
  // delivered meanwhile is held to the same floor as at full load. Each round
  // starts from a reset with its own seed.
  task automatic run_overload();
    real offered_rate = 1.2;
    int rounds = 3;
    real mhits;
    real lowest = 0.0;
    void'($value$plusargs("overload_rate=%f", offered_rate));
    void'($value$plusargs("overload_rounds=%d", rounds));
    for (int r = 0; r < rounds; r++) begin
      int unsigned round_seed = seed + r;
      string label = $sformatf("overload seed %0d", round_seed);
      void'($urandom(round_seed));
      measure_load(label, offered_rate, 1500, mhits);
      $display("FIGURE overload_seed%0d_mhits_per_s %0.2f", round_seed, mhits);
      if (mhits < MIN_MHITS)
        fail($sformatf("%s: %0.2f Mhit/s delivered at %0.2f hits a cycle offered, below %0.1f", label,
                       mhits, offered_rate, MIN_MHITS));
      if (r == 0 || mhits < lowest)
        lowest = mhits;
      drain();
      check_accounting(label);
    end
    $display("FIGURE overload_mhits_per_s %0.2f", lowest);
  endtask

  // Clocks running, no hits
  task automatic run_idle();
    real start_ns;
    real end_ns;
    logic [31:0] data;
    reset_all();
    marker_timely = 1;
    frame_ready_mode = 1;
    frame_ready_percent = 90;
    $display("idle: no hits for 12000 cycles, only markers and filler may leave");
    start_ns = $realtime;
    wait_cycles(12000);
    end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", end_ns);
    $display("FIGURE idle_markers %0d", markers_seen);
    if (markers_seen < 3)
      fail($sformatf("idle: %0d markers in 12000 cycles, expected 3 or more", markers_seen));
    if (hit_packets_seen != 0)
      fail("idle: hit packets left the design");
    read_register(ADDR_TIME_NOW, data);
    drain();
    check_accounting("idle");
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] data;
    logic [1:0] response;
    bit done;
    hit_record h;
    hit_record first_after_ts;
    longint start;
    longint first_read_cycle;
    reset_all();
    latency_ticks = 6;
    frame_ready_mode = 1;
    frame_ready_percent = 85;
    write_register(ADDR_CTRL, 32'h0000_010A);
    write_register(ADDR_COL_ENABLE_HI, 32'h7FFF_FFFF);
    traffic_columns = 64'h7FFF_FFFF_FFFF_FFFF;
    traffic_rate = 0.25;
    wait_cycles(1500);

    // Core reset alone, with reads waiting through it
    $display("resets: core_rst_n alone at cycle %0d", cycle);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(8);
    fork
      begin
        expect_register(ADDR_CTRL, CTRL_RESET);
        first_read_cycle = read_accept_cycle;
        expect_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF);
        read_register(ADDR_FRAMES, data);
        read_register(ADDR_ACCEPT, data);
      end
      begin
        wait_cycles(20);
        core_rst_n = 1'b1;
        frame_ready_mode = 0;
        frame_ready = 1'b1;
        wait_cycles(CORE_SYNC_EDGES);
        for (int n = 0; n < 64; n++)
          if (shown[n] == null && column_queue[n].size() == 0) begin
            h = new_hit(n, 0, 17);
            show_now(h);
            break;
          end
      end
    join
    $display("FIGURE core_reset_first_read_cycles %0d", first_read_cycle - core_free_cycle + 1);
    if (first_read_cycle < core_free_cycle || first_read_cycle > core_free_cycle + 3)
      fail($sformatf("resets: read waiting through the core reset taken at cycle %0d, released at %0d",
                     first_read_cycle, core_free_cycle - 1));
    wait_cycles(20);
    if (!h.offered || h.token_cycle - h.shown_cycle > 4)
      fail("resets: word shown in the first cycle after the core reset got no token within 4 cycles");
    read_register(ADDR_STATUS, data);
    if (data != 32'h3)
      fail($sformatf("resets: STATUS %08h after the core reset, expected 00000003", data));
    frame_ready_mode = 1;
    traffic_columns = '1;
    wait_cycles(1500);

    // Time stamp reset alone, with words held back on columns 60 to 62
    $display("resets: ts_rst_n alone at cycle %0d", cycle);
    write_register(ADDR_COL_ENABLE_HI, 32'h8FFF_FFFF);
    traffic_columns = 64'h0FFF_FFFF_FFFF_FFFF;
    wait_cycles(20);
    for (int n = 60; n < 63; n++)
      void'(new_hit(n, 0, 40, LATE));
    wait_cycles(40);
    read_register(ADDR_TIME_NOW, data);
    @(negedge core_clk);
    ts_rst_n = 1'b0;
    wait_cycles(4);
    read_register(ADDR_TIME_NOW, data);
    wait_cycles(60);
    read_register(ADDR_TIME_NOW, data);
    @(negedge core_clk);
    ts_rst_n = 1'b1;
    repeat (2) @(posedge ts_clk);
    @(negedge core_clk);
    first_after_ts = null;
    for (int n = 0; n < 60; n++)
      if (shown[n] == null && column_queue[n].size() == 0) begin
        first_after_ts = new_hit(n, 0, 5, DELIVER | LATE | EARLY);
        show_now(first_after_ts);
        break;
      end
    wait_cycles(20);
    for (int n = 0; n < 60; n++)
      if (shown[n] == null && column_queue[n].size() == 0) begin
        void'(new_hit(n, 0, 6, DELIVER));
        break;
      end
    wait_cycles(10);
    read_register(ADDR_TIME_NOW, data);
    $display("resets: time_now %0d after the ts reset", data);
    wait_cycles(300);
    write_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF);
    traffic_columns = '1;
    wait_cycles(1500);

    // AXI4-Lite reset alone, cutting a write short
    $display("resets: s_axil_aresetn alone at cycle %0d", cycle);
    fork
      axi_write(ADDR_CTRL, 32'h0000_010C, 4'hF, response, done, 6);
      begin
        wait_cycles(2);
        s_axil_aresetn = 1'b0;
      end
    join
    if (done)
      fail("resets: write completed across s_axil_aresetn");
    wait_cycles(30);
    @(negedge core_clk);
    s_axil_aresetn = 1'b1;
    repeat (2) wait_axi_slot();
    start = cycle;
    axi_write(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF, 4'hF, response, done, 0, 1);
    if (!done)
      fail("resets: first write after s_axil_aresetn not completed");
    else begin
      $display("FIGURE axi_reset_first_write_cycles %0d", write_accept_cycle - start);
      if (write_accept_cycle - start > 4)
        fail($sformatf("resets: first write after s_axil_aresetn taken %0d cycles after its release",
                       write_accept_cycle - start));
    end
    read_register(ADDR_CTRL, data);
    read_register(ADDR_FRAMES, data);
    wait_cycles(800);

    drain();
    check_accounting("resets");
    if (first_after_ts != null)
      $display("resets: word stamped in the first cycle after the ts reset was %s",
               first_after_ts.delivered ? "delivered" : "dropped");
  endtask

  // Window and bin width written during traffic
  task automatic run_config();
    logic [31:0] data;
    reset_all();
    latency_ticks = 6;

    // Window raised while partition 0 holds hits all the time
    steady_columns = 64'h0000_0000_0000_FFFF;
    steady_period = 4;
    wait_cycles(400);
    $display("config: window 31 written while partition 0 is busy");
    write_register(ADDR_CTRL, 32'h0000_011F);
    wait_cycles(100);
    group_expected[1] = 8;
    group_expected[2] = 0;
    for (int i = 0; i < 8; i++) begin
      void'(new_hit(16 + i, -30, 100 + i, DELIVER, 1));
      void'(new_hit(i, -30, 100 + i, LATE, 2));
    end
    wait_cycles(600);
    steady_period = 0;
    wait_cycles(700);
    $display("config: partition 0 idle, window 31 now in force");
    group_expected[3] = 8;
    for (int i = 0; i < 8; i++)
      void'(new_hit(i, -30, 200 + i, DELIVER, 3));
    wait_cycles(500);

    // Bin width of one tick written during traffic
    $display("config: bin width of one tick written during traffic");
    traffic_rate = 0.3;
    wait_cycles(300);
    write_register(ADDR_CTRL, 32'h0000_0004);
    wait_cycles(1200);
    traffic_rate = 0.0;
    wait_cycles(600);
    traffic_rate = 0.3;
    wait_cycles(1000);
    traffic_rate = 0.0;

    // Wider bins drawn at random under traffic
    // The window is kept within 2048 ticks to bound the run time. At 128-tick
    // bins the traffic exceeds the sustained rate, so some hits are dropped as full.
    for (int round = 0; round < 2; round++) begin
      int shift = $urandom_range(7, 2);
      int window = $urandom_range((2048 >> shift) < 31 ? (2048 >> shift) : 31, 1);
      $display("config: bins of %0d ticks and a window of %0d bins during traffic", 1 << shift,
               window);
      write_register(ADDR_CTRL, {21'd0, 3'(shift), 3'd0, 5'(window)});
      traffic_rate = 0.3;
      wait_cycles(1500);
      traffic_rate = 0.0;
      wait_cycles(300);
    end
    write_register(ADDR_CTRL, CTRL_RESET);
    drain();

    // Early drops at one-tick bins and a window of 31
    $display("config: hits 45 ticks ahead at one-tick bins");
    write_register(ADDR_CTRL, 32'h0000_001F);
    wait_cycles(600);
    group_expected[4] = 0;
    group_expected[5] = 8;
    for (int i = 0; i < 8; i++) begin
      void'(new_hit(32 + i, 45, 10, EARLY, 4));
      void'(new_hit(40 + i, 20, 10, DELIVER, 5));
    end
    wait_cycles(600);

    // A window of 0 is taken as 1
    $display("config: window 0");
    write_register(ADDR_CTRL, 32'h0000_0100);
    wait_cycles(600);
    traffic_ahead_min = 8;
    traffic_ahead_max = 12;
    traffic_rate = 0.2;
    wait_cycles(800);
    traffic_rate = 0.0;
    traffic_ahead_min = 0;
    traffic_ahead_max = 0;
    for (int i = 0; i < 8; i++)
      void'(new_hit(8 * i, -12, 10, LATE));
    drain();

    // AXI4-Lite reset alone leaves the configuration
    $display("config: s_axil_aresetn alone during traffic");
    write_register(ADDR_CTRL, 32'h0000_010C);
    write_register(ADDR_COL_ENABLE_LO, 32'hFFFF_00FF);
    traffic_rate = 0.3;
    wait_cycles(500);
    @(negedge core_clk);
    s_axil_aresetn = 1'b0;
    wait_cycles(30);
    @(negedge core_clk);
    s_axil_aresetn = 1'b1;
    expect_register(ADDR_CTRL, 32'h0000_010C);
    expect_register(ADDR_COL_ENABLE_LO, 32'hFFFF_00FF);
    read_register(ADDR_FRAMES, data);
    wait_cycles(500);
    write_register(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF);
    wait_cycles(300);

    drain();
    check_accounting("config");
  endtask

  // Long back-pressure with hits arriving throughout
  task automatic run_backpressure();
    logic [31:0] data;
    longint dropped;
    reset_all();
    latency_ticks = 8;
    early_any = 1;
    deadline_checks = 0;
    traffic_rate = 0.6;
    wait_cycles(600);

    $display("backpressure: frame_ready low for 4000 cycles at cycle %0d", cycle);
    frame_ready_mode = 2;
    wait_cycles(2500);
    expect_register(ADDR_FIFO_LEVEL, FIFO_FRAMES);
    expect_register(ADDR_STATUS, 32'h5);
    $display("backpressure: late hits while the drain pointer waits");
    for (int i = 0; i < 16; i++)
      void'(new_hit(4 * i + i % 4, -20 - i % 3, 50 + i, LATE));
    wait_cycles(1500);

    $display("backpressure: frame_ready random at cycle %0d", cycle);
    frame_ready_mode = 1;
    frame_ready_percent = 50;
    traffic_rate = 0.3;
    wait_cycles(1500);
    drain();
    check_accounting("backpressure");

    dropped = 0;
    for (int i = 8; i < 16; i++) begin
      read_register(counter_address(i), data);
      dropped += data;
    end
    $display("FIGURE backpressure_dropped_hits %0d", dropped);
    if (dropped == 0)
      fail("backpressure: no hit dropped as early or full");
  endtask

  // TOT across every 1024-tick boundary and hits ahead of time_now
  task automatic run_tot();
    int table_arrivals[7] = '{0, 100, 1000, 1020, 1020, 1020, 1030};
    int table_ends[7] = '{1023, 1124, 1000, 1030, 1500, 2050, 1040};
    longint markers_before;
    int pulses;
    hit_record h;
    logic [31:0] data;
    reset_all();
    latency_ticks = 6;
    marker_timely = 1;
    frame_ready_mode = 1;
    frame_ready_percent = 90;

    // Move time_now to its last wrap, one ts_rst_n a wrap, so that the sweep ends at 2^22
    $display("tot: ts_rst_n pulses take time_now from %0d to its last wrap", now);
    markers_before = markers_seen;
    pulses = 0;
    while (now[21:14] != 8'hFF) begin
      @(negedge core_clk);
      ts_rst_n = 1'b0;
      wait_cycles(4);
      ts_rst_n = 1'b1;
      wait_cycles(14);
      pulses++;
    end
    wait_cycles(40);
    read_register(ADDR_TIME_NOW, data);
    $display("tot: time_now %0d after %0d pulses and %0d markers", data, pulses,
             markers_seen - markers_before);


    // Worked values before the first boundary
    foreach (table_arrivals[i])
      if (table_arrivals[i] == 100 || table_arrivals[i] == 1000) begin
        wait_count(14'(table_arrivals[i]));
        h = new_hit($urandom_range(63), 0, table_ends[i] - table_arrivals[i]);
        $display("tot: arrival %0d end %0d gives TOT %0d", table_arrivals[i], table_ends[i], h.tot);
      end

    // Every boundary of the 14-bit count, with the other worked values on the way
    for (int block = 1; block <= 16; block++) begin
      logic [13:0] boundary = 14'(block * 1024);
      wait_count(boundary - 14'd14);
      $display("tot: boundary %0d at time %0d", boundary, now);
      for (int tick = 0; tick < 28; tick++) begin
        for (int i = 0; i < 3; i++) begin
          int ahead = (i == 2 && tick % 4 == 0) ? int'($urandom_range(40, 3)) : -int'($urandom_range(1));
          logic [21:0] arrival = now + 22'(ahead);
          void'(new_hit($urandom_range(63), ahead, pick_tot(arrival[9:0])));
        end
        for (int i = 0; i < 7; i++)
          if (14'(table_arrivals[i]) == now[13:0] && (table_arrivals[i] >= 1010 || block == 16)) begin
            h = new_hit($urandom_range(63), 0, table_ends[i] - table_arrivals[i]);
            $display("tot: arrival %0d end %0d gives TOT %0d", table_arrivals[i], table_ends[i], h.tot);
          end
        wait_count(now[13:0] + 14'd1);
      end
    end
    wait_cycles(300);

    drain();
    check_accounting("tot");
  endtask

  // Bursts with idle gaps, sparse hits and a full bin
  task automatic run_bursts();
    reset_all();
    latency_ticks = 6;
    marker_timely = 1;

    $display("bursts: 60 bursts with idle gaps");
    for (int burst = 0; burst < 60; burst++) begin
      int p = burst % 4;
      int size = 8 + $urandom_range(6);
      int first = $urandom_range(15);
      for (int i = 0; i < size; i++)
        void'(new_hit(16 * p + (first + i) % 16, 0, $urandom_range(1023)));
      if (burst % 10 == 9)
        for (int i = 0; i < 6; i++)
          void'(new_hit(16 * ((p + 1) % 4) + i, 0, $urandom_range(1023)));
      wait_cycles(80 + $urandom_range(170));
    end

    $display("bursts: four words on every column of one partition");
    for (int round = 0; round < 8; round++) begin
      int p = round % 4;
      for (int word = 0; word < 4; word++)
        for (int i = 0; i < 16; i++)
          void'(new_hit(16 * p + i, 6 * word, $urandom_range(1023)));
      wait_cycles(300 + $urandom_range(100));
    end

    $display("bursts: partition 1 alone at 0.8 hits a cycle, frame_ready half the time");
    early_any = 1;
    deadline_checks = 0;
    traffic_columns = 64'h0000_0000_FFFF_0000;
    traffic_rate = 0.8;
    frame_ready_mode = 1;
    frame_ready_percent = 50;
    wait_cycles(2500);
    traffic_rate = 0.0;
    frame_ready_mode = 0;
    drain();
    early_any = 0;
    deadline_checks = 1;

    $display("bursts: sparse single hits in partition 2");
    for (int i = 0; i < 40; i++) begin
      void'(new_hit(32 + $urandom_range(15), 0, $urandom_range(300)));
      wait_cycles(1 + $urandom_range(2));
      void'(new_hit($urandom_range(15), 2, $urandom_range(300)));
      wait_cycles(40 + $urandom_range(110));
    end

    $display("bursts: full bin in partition 3");
    group_expected[10] = 16;
    for (int i = 0; i < 32; i++)
      void'(new_hit(48 + i % 16, 20, i, DELIVER | FULL, 10));
    wait_cycles(500);
    group_expected[11] = 16;
    for (int i = 0; i < 16; i++)
      void'(new_hit(48 + i, 20, 100 + i, DELIVER, 11));
    wait_cycles(500);

    drain();
    check_accounting("bursts");
  endtask

  // Register map
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit done;
    logic [11:0] holes[10] = '{12'h01C, 12'h020, 12'h03C, 12'h08C, 12'h090, 12'h0FC, 12'h100,
                               12'h200, 12'h7FC, 12'hFFC};

    // Raise scan_mode only while every reset holds the logic
    // The interface defines nothing with scan_mode high in operation: the clock
    // gates that synthesis infers then load their registers in every cycle.
    $display("regs: scan_mode held high in the reset");
    fork
      reset_all(24);
      begin
        wait_cycles(6);
        scan_mode = 1'b1;
        wait_cycles(12);
        scan_mode = 1'b0;
      end
    join
    wait_cycles(20);

    $display("regs: reset values");
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF);
    expect_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, 32'h3);
    expect_register(ADDR_FIFO_LEVEL, 32'h0);
    read_register(ADDR_TIME_NOW, data);
    for (int i = 0; i < COUNTERS; i++)
      if (i == COUNTER_MARKERS || i == COUNTER_FRAMES)
        read_register(counter_address(i), data);
      else
        expect_register(counter_address(i), 32'h0);

    $display("regs: read-write registers and byte strobes");
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, CTRL_MASK);
    write_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_CTRL, 32'h0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF, 4'b0010);
    expect_register(ADDR_CTRL, 32'h0000_0700);
    write_register(ADDR_CTRL, 32'hFFFF_FF15, 4'b1101);
    expect_register(ADDR_CTRL, 32'h0000_0715);
    for (int r = 0; r < 2; r++) begin
      logic [11:0] address = r ? ADDR_COL_ENABLE_HI : ADDR_COL_ENABLE_LO;
      write_register(address, 32'hA5C3_0F96);
      expect_register(address, 32'hA5C3_0F96);
      for (int b = 0; b < 4; b++) begin
        value = $urandom;
        write_register(address, value, 4'(1 << b));
      end
      write_register(address, 32'h0);
      expect_register(address, 32'h0);
    end
    write_register(ADDR_CTRL + 12'd1, 32'h0000_0104);
    expect_register(ADDR_CTRL + 12'd3, 32'h0000_0104);
    write_register(ADDR_COL_ENABLE_LO + 12'd2, 32'hFFFF_FFFF);
    write_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF, 4'b0011);
    write_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF);

    $display("regs: writes to holes and read-only registers leave the counters");
    traffic_rate = 0.5;
    wait_cycles(800);
    drain();
    for (int word = 7; word < 64; word++)
      if (word < 16 || word > 34) begin
        logic [11:0] address = 12'(word * 4);
        axi_write(address + 12'($urandom_range(3)), $urandom, 4'($urandom), response, done);
        axi_read(address, data, response, done);
      end
    foreach (holes[i]) begin
      axi_write(holes[i] + 12'(i % 4), $urandom, 4'hF, response, done);
      axi_read(holes[i], data, response, done);
    end
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_TIME_NOW, 32'h0);
    write_register(ADDR_FIFO_LEVEL, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_STATUS, 32'h3);
    expect_register(ADDR_FIFO_LEVEL, 32'h0);
    read_register(ADDR_TIME_NOW, data);
    expect_register(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF);
    expect_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF);
    check_accounting("regs after hole writes");

    $display("regs: read and write of one register in one cycle");
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address = (i % 2) ? ADDR_COL_ENABLE_LO : ADDR_CTRL;
      value = (i % 2) ? $urandom : {21'd0, 3'($urandom_range(7)), 3'd0, 5'($urandom_range(31))};
      fork
        axi_write(address, value, 4'hF, response, done, i % 3);
        axi_read(address, data, response, done, i % 4);
      join
    end
    if (same_edge_read_write == 0)
      fail("regs: read and write of one register never met in one cycle");
    write_register(ADDR_CTRL, CTRL_RESET);
    write_register(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF);

    $display("regs: counters read while counting");
    traffic_rate = 0.6;
    frame_ready_mode = 1;
    frame_ready_percent = 70;
    for (int i = 0; i < 12; i++) begin
      read_register(ADDR_FRAMES, data);
      read_register(counter_address(i % COUNTER_FRAMES), data);
    end

    $display("regs: FRAMES cleared in the cycle of a transfer");
    frame_ready_mode = 2;
    wait_cycles(600);
    traffic_rate = 0.0;
    frame_ready_mode = 0;
    for (int i = 0; i < 4; i++) begin
      write_register(ADDR_FRAMES, $urandom);
      read_register(ADDR_FRAMES, data);
    end
    if (clear_with_event == 0)
      fail("regs: FRAMES never cleared in the cycle of a transfer");
    if (count_reads_while_counting == 0)
      fail("regs: FRAMES never read in the cycle of a transfer");

    $display("regs: irregular AXI clock phase");
    aclken_mode = 1;
    traffic_rate = 0.2;
    for (int i = 0; i < 8; i++) begin
      write_register(ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF, 4'(1 << (i % 4)));
      read_register((i % 2) ? ADDR_TIME_NOW : ADDR_CTRL, data);
      axi_read(holes[i], data, response, done, 2);
    end
    aclken_mode = 0;

    traffic_rate = 0.0;

    $display("regs: reads waiting through the core reset");
    write_register(ADDR_CTRL, 32'h0000_0108);
    write_register(ADDR_COL_ENABLE_LO, 32'h0000_FFFF);
    wait_cycles(100);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(CORE_SYNC_EDGES);
    fork
      begin
        expect_register(ADDR_CTRL, CTRL_RESET);
        expect_register(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF);
        expect_register(ADDR_PACKETS, 32'h0);
      end
      begin
        wait_cycles(30);
        core_rst_n = 1'b1;
      end
    join
    wait_cycles(40);
    expect_register(ADDR_STATUS, 32'h3);
    expect_register(ADDR_FIFO_LEVEL, 32'h0);
    traffic_rate = 0.3;
    wait_cycles(1000);

    drain();
    check_accounting("regs");
    clear_counters();
    wait_marker_gap();
    for (int i = 0; i < COUNTERS; i++)
      if (i != COUNTER_FRAMES)
        expect_register(counter_address(i), 32'h0);

    $display("regs: counters cleared by a write with no byte strobe");
    traffic_rate = 0.3;
    wait_cycles(600);
    drain();
    check_accounting("regs after clear");
    for (int i = 0; i < COUNTERS; i++)
      write_register(counter_address(i), 32'h0, 4'h0);
    for (int p = 0; p < 4; p++) begin
      base_offered[p] = offered_count[p];
      base_delivered[p] = delivered_count[p];
    end
    base_packets = hit_packets_seen;
    base_markers = markers_seen;
    offered_hits.delete();
    deadline_head = 0;
    wait_marker_gap();
    for (int i = 0; i < COUNTERS; i++)
      if (i != COUNTER_FRAMES)
        expect_register(counter_address(i), 32'h0);
  endtask

  // Bench cases from the protocol models
  string case_name = "";
  int case_errors = 0;

  task automatic case_begin(string name, string text);
    case_name = name;
    case_errors = error_count;
    $display("case %s: %s", name, text);
  endtask

  task automatic case_end(string summary);
    if (error_count == case_errors)
      $display("case %s: pass, %s", case_name, summary);
    else
      $display("case %s: FAIL with %0d errors", case_name, error_count - case_errors);
  endtask

  function automatic void case_fail(string text);
    fail($sformatf("case %s: %s", case_name, text));
  endfunction

  // Write CTRL and wait until every partition has taken it
  task automatic case_settings(logic [31:0] ctrl);
    longint start;
    int limit;
    write_register(ADDR_CTRL, ctrl);
    start = cycle;
    limit = 3000 + int'((window_high_all() + 12) * cycles_per_tick);
    while (cycle - start < limit) begin
      bit settled = 1;
      for (int p = 0; p < 4; p++)
        if (settled_ctrl[p] != ctrl)
          settled = 0;
      if (settled)
        return;
      @(negedge core_clk);
    end
    case_fail($sformatf("CTRL %08h not in force after %0d cycles", ctrl, limit));
  endtask

  task automatic wait_delivered(hit_record group[$], int limit);
    longint start = cycle;
    int missing;
    while (cycle - start < limit) begin
      missing = 0;
      foreach (group[i])
        if (!group[i].delivered)
          missing++;
      if (missing == 0)
        return;
      @(negedge core_clk);
    end
    case_fail($sformatf("%0d of %0d hits not delivered in %0d cycles", missing, group.size(), limit));
  endtask

  // Bin of a hit arrival, given as ticks ahead of now
  function automatic int ahead_of(logic [21:0] arrival);
    return time_diff(arrival, now);
  endfunction

  // Credits returned while partition 0 is gated
  task automatic case_credit_while_gated();
    localparam int ROUNDS = 20;
    hit_record round_hit[$];
    hit_record bin_hits[$];
    int slow_tokens = 0;
    longint first_cycle;
    longint last_cycle;
    case_begin("murphi_credit_while_gated",
               $sformatf("%0d single hits on column 0, each after partition 0 has gated", ROUNDS));
    case_settings(32'h0000_0008);
    for (int round = 0; round < ROUNDS; round++) begin
      hit_record h = new_hit(0, 0, 20 + round, DELIVER);
      round_hit.delete();
      round_hit.push_back(h);
      wait_delivered(round_hit, 400);
      if (!h.delivered)
        break;
      if (h.token_cycle - h.shown_cycle >= 3)
        slow_tokens++;
      wait_cycles(30);
    end
    if (slow_tokens < ROUNDS)
      case_fail($sformatf("only %0d of %0d hits found partition 0 gated", slow_tokens, ROUNDS));

    // Full bin on every credit
    for (int i = 0; i < 16; i++)
      bin_hits.push_back(new_hit(i, 1, 40 + i, DELIVER));
    wait_delivered(bin_hits, 600);
    first_cycle = bin_hits[0].packet_cycle;
    last_cycle = first_cycle;
    foreach (bin_hits[i]) begin
      if (bin_hits[i].packet_cycle < first_cycle)
        first_cycle = bin_hits[i].packet_cycle;
      if (bin_hits[i].packet_cycle > last_cycle)
        last_cycle = bin_hits[i].packet_cycle;
    end
    if (last_cycle - first_cycle > 16)
      case_fail($sformatf("the 16 packets of one bin spread over %0d cycles", last_cycle - first_cycle + 1));
    case_end($sformatf("%0d rounds gated, the full bin left within %0d cycles", slow_tokens,
                       last_cycle - first_cycle + 1));
  endtask

  // Packet of bin b before the packet of bin b+1
  task automatic case_done_after_last_word();
    hit_record pair[$];
    case_begin("murphi_done_after_last_word",
               "one hit in bin b on partition 0 and one in bin b+1 on partition 1");
    case_settings(32'h0000_0001);
    pair.push_back(new_hit(0, 1, 15, DELIVER));
    pair.push_back(new_hit(16, 2, 16, DELIVER));
    wait_delivered(pair, 600);
    if (pair[0].delivered && pair[1].delivered && pair[0].packet_number > pair[1].packet_number)
      case_fail($sformatf("packet of bin %0d sent after the packet of bin %0d", pair[0].arrival,
                          pair[1].arrival));
    case_end($sformatf("bin %0d at cycle %0d, bin %0d at cycle %0d", pair[0].arrival,
                       pair[0].packet_cycle, pair[1].arrival, pair[1].packet_cycle));
  endtask

  // Partition 0 traffic past idle partitions
  task automatic case_idle_partition_done();
    localparam int HITS = 200;
    hit_record steady[$];
    int worst = 0;
    int bound;
    case_begin("murphi_idle_partition_done",
               $sformatf("%0d hits on partition 0, one every 10 cycles, partitions 1 to 3 idle", HITS));
    wait_cycles(200);
    for (int i = 0; i < HITS; i++) begin
      steady.push_back(new_hit(i % 16, 0, $urandom_range(300), DELIVER));
      wait_cycles(10);
    end
    wait_delivered(steady, 600);

    // Allow the window, the idle lag of sort_done and 10 ticks for the path to the pins
    // The path covers the receiver, merge, packer padding and the testbench's lead on time_now.
    bound = window_bins(config_regs.ctrl[4:0]) + 4 + 10;
    foreach (steady[i]) begin
      if (!steady[i].delivered)
        continue;
      if (steady[i].packet_lag > worst)
        worst = steady[i].packet_lag;
      if (i > 0 && steady[i].packet_number < steady[i - 1].packet_number)
        case_fail($sformatf("hit at %0d sent before the hit at %0d", steady[i].arrival,
                            steady[i - 1].arrival));
    end
    if (worst > bound)
      case_fail($sformatf("a packet left %0d ticks after its arrival, bound %0d", worst, bound));
    case_end($sformatf("%0d packets in bin order, at most %0d ticks after arrival (bound %0d)", HITS,
                       worst, bound));
  endtask

  // Bin b of partition 1 ahead of bin b+1 of partition 0
  task automatic case_merge_waits_for_sort_done();
    hit_record bin_hits[$];
    hit_record later[$];
    logic [21:0] bin;
    longint last_cycle = 0;
    int earlier = 0;
    case_begin("murphi_merge_waits_for_sort_done",
               "16 hits in bin b on partition 1, one in bin b+1 on partition 0");
    case_settings(32'h0000_0008);
    bin = now + 22'd2;
    for (int i = 0; i < 16; i++) begin
      bin_hits.push_back(new_hit(16 + i, ahead_of(bin), 60 + i, DELIVER));
      if (i == 0)
        later.push_back(new_hit(0, ahead_of(bin + 22'd1), 77, DELIVER));
      wait_cycles(1);
    end
    wait_delivered(bin_hits, 600);
    wait_delivered(later, 600);
    foreach (bin_hits[i]) begin
      if (bin_hits[i].packet_number < later[0].packet_number)
        earlier++;
      if (bin_hits[i].packet_cycle > last_cycle)
        last_cycle = bin_hits[i].packet_cycle;
    end
    if (earlier != 16)
      case_fail($sformatf("%0d of 16 packets of bin %0d sent before the packet of bin %0d", earlier, bin,
                          bin + 22'd1));
    case_end($sformatf("16 packets of bin %0d by cycle %0d, bin %0d at cycle %0d", bin, last_cycle,
                       bin + 22'd1, later[0].packet_cycle));
  endtask

  // Sixteen words of partition 0 held in its receive FIFO
  task automatic fifo_bin(string label);
    hit_record bin_hits[$];
    logic [21:0] bin = now + 22'd2;
    longint first;
    longint last;
    for (int i = 0; i < 16; i++) begin
      bin_hits.push_back(new_hit(i, ahead_of(bin), 90 + i, DELIVER));
      wait_cycles(1);
    end
    wait_cycles(int'(12.0 * cycles_per_tick) + 80);
    frame_ready_mode = 0;
    wait_delivered(bin_hits, 3000);
    first = bin_hits[0].packet_number;
    last = first;
    foreach (bin_hits[i]) begin
      if (bin_hits[i].packet_number < first)
        first = bin_hits[i].packet_number;
      if (bin_hits[i].packet_number > last)
        last = bin_hits[i].packet_number;
    end
    if (last - first != 15)
      case_fail($sformatf("%s: the 16 packets of bin %0d spread over %0d hit packets", label, bin,
                          last - first + 1));
    $display("case %s: %s, 16 packets of bin %0d sent back to back", case_name, label, bin);
  endtask

  task automatic case_receive_fifo_depth();
    logic [31:0] status;
    longint start;
    case_begin("murphi_receive_fifo_depth",
               "16 words of one bin on partition 0, with frame_ready high, then behind a full frame FIFO");
    fifo_bin("frame_ready high");

    // Fill the frame FIFO from partitions 2 and 3
    early_any = 1;
    deadline_checks = 0;
    frame_ready_mode = 2;
    traffic_columns = 64'hFFFF_FFFF_0000_0000;
    traffic_rate = 1.0;
    start = cycle;
    do begin
      wait_cycles(50);
      read_register(ADDR_STATUS, status);
    end while (!status[2] && cycle - start < 4000);
    traffic_rate = 0.0;
    if (!status[2])
      case_fail("the frame FIFO never filled");
    fifo_bin("frame FIFO full until the bin was read");
    traffic_columns = '1;
    drain();
    early_any = 0;
    deadline_checks = 1;
    case_end("no receive FIFO overflow, every word sent");
  endtask

  // Counters past 16 bits
  // LATE0, PACKETS and FRAMES are taken past 65,536 before the exact reads,
  // because the high half of a counter moves only on a carry from the low half.
  task automatic run_counters();
    localparam longint TARGET = 65_536 + 500;
    logic [31:0] data;
    longint late_hits;
    longint start;
    reset_all();
    drop_any = 1;
    latency_ticks = 40;
    deadline_checks = 0;

    $display("counters: late words on columns 0 to 15, traffic on partitions 1 to 3");
    start = cycle;
    late_columns = 64'h0000_0000_0000_FFFF;
    traffic_columns = 64'hFFFF_FFFF_FFFF_0000;
    traffic_ahead_max = 2;
    traffic_rate = 1.0;
    while (late_columns != 0 || frames_counter < TARGET) begin
      wait_cycles(1000);
      if (late_columns != 0 && offered_count[0] >= TARGET) begin
        late_columns = '0;
        $display("FIGURE counters_late_per_cycle %0.3f", real'(offered_count[0]) / real'(cycle - start));
      end
      if ((cycle - start) % 10000 < 1000)
        $display("counters: cycle %0d, %0d late words taken on partition 0, %0d frames", cycle,
                 offered_count[0], frames_counter);
    end
    traffic_rate = 0.0;
    $display("FIGURE counters_frames_per_cycle %0.3f", real'(frames_counter) / real'(cycle - start));

    // Read the counters at a quiet point
    drain();
    wait_marker_gap();
    late_hits = offered_count[0] - base_offered[0];
    read_register(ADDR_LATE, data);
    $display("counters: LATE0 reads %0d, %0d late words taken", data, late_hits);
    if (longint'(data) != late_hits)
      fail($sformatf("counters: LATE0 %0d, expected %0d", data, late_hits));
    read_register(ADDR_FRAMES, data);
    $display("counters: FRAMES reads %0d, %0d frames transferred", data, frames_counter);
    if (longint'(data) != frames_counter)
      fail($sformatf("counters: FRAMES %0d, expected %0d", data, frames_counter));
    if (late_hits <= 65_536 || hit_packets_seen <= 65_536 || frames_counter <= 65_536)
      fail("counters: LATE0, PACKETS or FRAMES did not pass 65,536");
    check_accounting("counters");
  endtask

  // Hits that reach the sorter's checks as their bin closes
  // At one-tick bins and a window of 4 the words are 3 to 5 ticks old when
  // shown, so the cycle of each check decides between late and stored.
  task automatic case_closing_edge();
    localparam int HITS = 96;
    hit_record edge_hits[$];
    int late_count = 0;
    case_begin("closing_edge", $sformatf("%0d hits 3 to 5 ticks old at k = 0 and W = 4, one every 1 to 3 cycles",
                                         HITS));
    case_settings(32'h0000_0004);
    for (int i = 0; i < HITS; i++) begin
      edge_hits.push_back(new_hit(i % 64, -(3 + i % 3), 20 + i % 50));
      wait_cycles(1 + i % 3);
    end
    while (edge_hits[HITS - 1].judged == JUDGE_PENDING)
      @(negedge core_clk);
    wait_cycles(20);
    foreach (edge_hits[i]) begin
      if (edge_hits[i].judged != JUDGE_EXACT)
        case_fail($sformatf("hit of column %0d at %0d not judged exactly", edge_hits[i].column,
                            edge_hits[i].arrival));
      if (edge_hits[i].late)
        late_count++;
    end
    if (late_count == 0 || late_count == HITS)
      case_fail($sformatf("%0d of %0d hits predicted late, expected both outcomes", late_count, HITS));
    wait_cycles(400);
    foreach (edge_hits[i])
      if (!edge_hits[i].late && !edge_hits[i].delivered)
        case_fail($sformatf("hit of column %0d at %0d, predicted stored, not delivered", edge_hits[i].column,
                            edge_hits[i].arrival));
    case_end($sformatf("%0d hits predicted late and %0d stored, each as predicted", late_count,
                       HITS - late_count));
  endtask

  // Frame output idle cycles, recorded while a case watches
  bit idle_watch = 0;
  longint idle_cycles[$];

  always @(negedge core_clk)
    if (idle_watch && !frame_valid)
      idle_cycles.push_back(cycle + 1);

  // Longest run of idle cycles and their number from first to last
  function automatic void idle_between(longint first, longint last, output int longest, output int total);
    int run = 0;
    longint previous = -10;
    longest = 0;
    total = 0;
    foreach (idle_cycles[i]) begin
      if (idle_cycles[i] <= first || idle_cycles[i] >= last)
        continue;
      run = (idle_cycles[i] == previous + 1) ? run + 1 : 1;
      previous = idle_cycles[i];
      total++;
      if (run > longest)
        longest = run;
    end
  endfunction

  // One partition's drain parked before 40 empty bins
  // The words go in with k = 1 and W = 31, and a ts_rst_n alone then holds
  // time_now and moves it to the next wrap, which closes every stored bin at
  // once. Partition p reads its word of bin b, passes the 40 empty closed
  // bins after it and reads its word of bin b+41, while the other partitions
  // hold words of bins b+41 to b+44 that the merge may send only once p's
  // sort_done has passed the stretch. Bin b holds a single word, so that the
  // pipeline behind the read hides no stop of the drain pointer, and one word
  // of bin b-1 on the next partition goes ahead of it, so that the word of
  // bin b does not wait in the packer for the packet after the stretch. Bin b
  // is placed at ring entry entry.
  task automatic parked_drain_round(int p, int entry, int group, output int longest, output int total);
    hit_record words[$];
    logic [21:0] b;
    longint first;
    longint last;

    // Wait until bin b, 16 bins below the bin of now, lies at the entry
    do begin
      @(negedge core_clk);
      b = bin_time(now, 3'd1) - 22'd32;
    end while (int'(bin_index(b, 3'd1)) != entry);
    group_expected[group] = 2;
    group_expected[group + 1] = 25;
    words.push_back(new_hit(16 * p, ahead_of(b + 22'd1), 30, DELIVER, group));
    words.push_back(new_hit(16 * p + 8, ahead_of(b + 22'd82), 40, DELIVER, group));
    words.push_back(new_hit(16 * ((p + 1) % 4) + 15, ahead_of(b - 22'd2), 60, DELIVER, group + 1));
    for (int q = 0; q < 4; q++)
      if (q != p)
        for (int i = 0; i < 8; i++)
          words.push_back(new_hit(16 * q + i, ahead_of(b + 22'(82 + 2 * (i % 4))), 50 + i, DELIVER,
                                  group + 1));
    while (words[words.size() - 1].judged == JUDGE_PENDING || !words[0].offered)
      @(negedge core_clk);
    foreach (words[i])
      if (!words[i].offered)
        case_fail($sformatf("testbench: word of column %0d not taken before the ts_rst_n", words[i].column));

    // Park with ts_rst_n, then close every bin at once
    @(negedge core_clk);
    ts_rst_n = 1'b0;
    wait_cycles(20);
    ts_rst_n = 1'b1;
    idle_cycles.delete();
    idle_watch = 1;
    wait_delivered(words, 2000);
    idle_watch = 0;

    // Idle cycles from the first packet of bin b to the last word
    first = words[0].packet_cycle;
    last = first;
    foreach (words[i]) begin
      if (words[i].packet_cycle < first)
        first = words[i].packet_cycle;
      if (words[i].packet_cycle > last)
        last = words[i].packet_cycle;
    end
    idle_between(first, last, longest, total);
    if (longest > 1 || total > (last - first + 3) / 4 + 1)
      case_fail($sformatf("partition %0d, bin b at entry %0d: frame_valid low %0d cycles, %0d in a row, between packets at cycles %0d and %0d",
                          p, entry, total, longest, first, last));
    $display("case %s: partition %0d, bin b at entry %0d: %0d packets from cycle %0d to %0d, frame_valid low %0d cycles, at most %0d in a row",
             case_name, p, entry, words.size(), first, last, total, longest);
  endtask

  task automatic case_parked_drain();
    int longest;
    int total;
    int worst = 0;
    case_begin("parked_drain", "each partition's drain parked before 40 empty bins, the others holding later words");
    case_settings(32'h0000_011F);
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 2; r++) begin
        parked_drain_round(p, r == 0 ? 63 : 23, 20 + 4 * p + 2 * r, longest, total);
        if (longest > worst)
          worst = longest;
        wait_cycles(300);
      end
    case_settings(CTRL_RESET);
    case_end($sformatf("frame_valid low at most %0d cycles in a row while words waited", worst));
  endtask

  task automatic run_cases();
    reset_all();
    latency_ticks = 6;
    case_credit_while_gated();
    case_done_after_last_word();
    case_idle_partition_done();
    case_merge_waits_for_sort_done();
    case_receive_fifo_depth();
    case_closing_edge();
    case_parked_drain();
    drain();
    check_accounting("cases");
  endtask

  // Review cases

  // Count of AXI clock edges so far, for handshake latencies
  longint axi_edges = 0;
  longint read_accept_edges = 0;
  longint write_accept_edges = 0;

  always @(posedge core_clk) begin
    if (s_axil_aclken)
      axi_edges++;
    if (s_axil_aclken && s_axil_arready && s_axil_arvalid)
      read_accept_edges = axi_edges;
    if (s_axil_aclken && s_axil_awready && s_axil_wready && s_axil_awvalid && s_axil_wvalid)
      write_accept_edges = axi_edges;
  end

  function automatic void check_tot(hit_record h, int expected);
    if (int'(h.tot) != expected)
      case_fail($sformatf("testbench: arrival %0d with TOT %0d decodes to %0d", h.arrival, expected,
                          h.tot));
  endfunction

  // Long TOT at 64-tick bins
  task automatic review_long_tot();
    int tots[4] = '{100, 500, 1023, 500};
    int starts[4] = '{0, 0, 0, 800};
    hit_record long_hits[$];
    hit_record late_hit;
    logic [21:0] block;
    logic [31:0] late_before;
    logic [31:0] late_after;
    logic [31:0] accept_before;
    logic [31:0] accept_after;
    case_begin("long_tot", "k = 6 and W = 31, words shown only after their discharge end");
    case_settings(32'h0000_061F);
    block = {now[21:10] + 12'd1, 10'd0};

    // Show each word two ticks after its discharge end, in order of the end
    for (int j = 0; j < 4; j++) begin
      logic [21:0] shown_at = block + 22'(starts[j] + tots[j] + 2);
      hit_record h;
      wait_count(shown_at[13:0]);
      h = new_hit(16 * j + 3, -(tots[j] + 2), tots[j], DELIVER);
      check_tot(h, tots[j]);
      $display("case long_tot: arrival %0d with TOT %0d shown at %0d on column %0d", h.arrival, h.tot,
               now, h.column);
      long_hits.push_back(h);
    end
    wait_delivered(long_hits, 8000);
    foreach (long_hits[i])
      if (long_hits[i].delivered)
        $display("case long_tot: arrival %0d TOT %0d delivered %0d ticks after arrival",
                 long_hits[i].arrival, long_hits[i].tot, long_hits[i].packet_lag);

    // A 62-tick window drops a TOT of 100 as late
    case_settings(32'h0000_011F);
    read_register(ADDR_LATE + 12'd4, late_before);
    read_register(ADDR_ACCEPT + 12'd4, accept_before);
    late_hit = new_hit(21, -102, 100, LATE);
    check_tot(late_hit, 100);
    wait_cycles(400);
    read_register(ADDR_LATE + 12'd4, late_after);
    read_register(ADDR_ACCEPT + 12'd4, accept_after);
    $display("case long_tot: k = 1, W = 31, TOT 100 shown at its end + 2: LATE1 %0d -> %0d", late_before,
             late_after);
    if (!late_hit.offered)
      case_fail("the late word got no token");
    if (late_after != late_before + 32'd1)
      case_fail($sformatf("LATE1 went from %0d to %0d, expected one more", late_before, late_after));
    if (accept_after != accept_before)
      case_fail($sformatf("ACCEPT1 went from %0d to %0d for a late hit", accept_before, accept_after));
    case_end($sformatf("%0d long hits delivered, the TOT-100 hit at a 62-tick window counted late",
                       long_hits.size()));
  endtask

  // A hit 1024 ticks after the bin at which a full frame FIFO stopped the merge
  task automatic review_held_block();
    localparam int TWINS = 20;
    hit_record stalled[$];
    hit_record twins[$];
    logic [21:0] round_bin[$];
    logic [31:0] status;
    logic [31:0] level;
    bit full_seen = 0;
    bit stop_feed = 0;
    int first_twin;
    int rounds;
    longint return_frame;
    longint stalled_last = 0;
    bit held_any = 0;
    logic [21:0] held_bin;
    int held_round = -1;
    case_begin("held_block", "k = 0, frame FIFO full, partition 1 idle, then a hit one block later");
    case_settings(32'h0000_0004);
    early_any = 1;
    deadline_checks = 0;
    frame_ready_mode = 2;

    // Rounds of 12 hits in one bin on partitions 0, 2 and 3 until the FIFO is full
    // The rounds come every 15 cycles, below the merge's packet a cycle, so that
    // the merge is close behind the last round when the FIFO fills.
    fork
      begin
        for (int round = 0; !stop_feed; round++) begin
          logic [21:0] bin = now + 22'd2;
          round_bin.push_back(bin);
          for (int i = 0; i < 12; i++) begin
            int p = (i < 4) ? 0 : (i < 8) ? 2 : 3;
            hit_record h = new_hit(16 * p + (4 * round + i % 4) % 16, 2, $urandom_range(60));
            stalled.push_back(h);
          end
          wait_cycles(15);
        end
      end
      begin
        longint start = cycle;
        while (!full_seen && cycle - start < 4000) begin
          read_register(ADDR_STATUS, status);
          full_seen = status[2];
        end
        // Four more rounds after the FIFO is seen full
        wait_cycles(60);
        stop_feed = 1;
      end
    join
    rounds = round_bin.size();
    $display("case held_block: frame FIFO full after %0d rounds of 12 hits, bins %0d to %0d", rounds,
             round_bin[0], round_bin[rounds - 1]);
    if (!full_seen)
      case_fail("the frame FIFO never filled");

    // Partition 1 gets one hit 1024 ticks after each of the last rounds, same arrival[9:0]
    first_twin = (rounds > TWINS) ? rounds - TWINS : 0;
    for (int r = first_twin; r < rounds; r++) begin
      logic [21:0] twin_time = round_bin[r] + 22'd1024;
      hit_record h;
      wait_count(twin_time[13:0] + 14'd1);
      h = new_hit(16 + r % 16, -1, 20 + r % 16, DELIVER);
      if (h.arrival != twin_time)
        case_fail($sformatf("testbench: twin of bin %0d at %0d", round_bin[r], h.arrival));
      twins.push_back(h);
    end
    wait_cycles(200);
    read_register(ADDR_FIFO_LEVEL, level);
    $display("case held_block: %0d hits on partition 1 from %0d to %0d, FIFO_LEVEL %0d, frame_ready high",
             twins.size(), twins[0].arrival, twins[twins.size() - 1].arrival, level);
    if (level != FIFO_FRAMES)
      case_fail($sformatf("FIFO_LEVEL %0d before frame_ready returned, expected %0d", level, FIFO_FRAMES));
    return_frame = transfers;
    frame_ready_mode = 0;
    wait_cycles(3000);
    foreach (twins[i])
      if (!twins[i].delivered)
        case_fail($sformatf("hit of partition 1 at %0d not delivered with its own arrival time",
                            twins[i].arrival));

    // Bin at which the merge stopped: the oldest hit not in the first 512 frames
    foreach (stalled[i])
      if (stalled[i].delivered) begin
        if (stalled[i].packet_number > stalled_last)
          stalled_last = stalled[i].packet_number;
        if (stalled[i].packet_frame > return_frame + FIFO_FRAMES
            && (!held_any || time_before(stalled[i].arrival, held_bin))) begin
          held_any = 1;
          held_bin = stalled[i].arrival;
        end
      end
    if (!held_any)
      case_fail("no hit of partitions 0, 2 and 3 waited behind the full frame FIFO");
    else begin
      for (int r = first_twin; r < rounds; r++)
        if (round_bin[r] == held_bin)
          held_round = r;
      $display("case held_block: the merge stopped at bin %0d", held_bin);
      if (held_round < 0)
        case_fail($sformatf("the merge stopped at bin %0d, which got no hit 1024 ticks later", held_bin));
    end

    // Every hit of the stopped bins before the hits one block later, and those in time order
    foreach (twins[i]) begin
      if (!twins[i].delivered)
        continue;
      if (twins[i].packet_number < stalled_last)
        case_fail($sformatf("hit at %0d sent before a hit of bin %0d or earlier", twins[i].arrival,
                            twins[i].arrival - 22'd1024));
      if (i > 0 && twins[i - 1].delivered && twins[i].packet_number < twins[i - 1].packet_number)
        case_fail($sformatf("hit at %0d sent before the hit at %0d", twins[i].arrival,
                            twins[i - 1].arrival));
    end
    early_any = 0;
    deadline_checks = 1;
    drain();
    case_end($sformatf("%0d hits of partition 1 left after packet %0d, with their own block",
                       twins.size(), stalled_last));
  endtask

  // Twelve words of one bin in the receive FIFOs at once
  task automatic review_same_bin();
    localparam int ROUNDS = 24;
    hit_record burst[$];
    hit_record follow_hits[$];
    int shift;
    int misordered = 0;
    case_begin("same_bin", $sformatf("three hits of one bin on every partition in the same cycle, %0d bins in a row",
                                     ROUNDS));
    case_settings(CTRL_RESET);
    shift = int'(CTRL_RESET[10:8]);
    for (int round = 0; round < ROUNDS; round++) begin
      logic [21:0] bin = bin_time(now + 22'd3, 3'(shift));
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 3; i++) begin
          hit_record h = new_hit(16 * p + (4 * round + i) % 16, ahead_of(bin + 22'(i % 2)), 30 + i,
                                 DELIVER);
          show_now(h);
          burst.push_back(h);
        end
      end

      // One word of the next bin on a rotating partition, behind its three
      // In odd rounds the opposite partition gets three more words of the bin,
      // so that the next bin's word reaches its head while bin words still wait.
      begin
        int p = (round / 2) % 4;
        int q = (p + 2) % 4;
        hit_record h = new_hit(16 * p + (4 * round + 3) % 16, ahead_of(bin + 22'(1 << shift)), 40,
                               DELIVER);
        show_now(h);
        burst.push_back(h);
        if (round % 2 == 1)
          for (int i = 0; i < 3; i++) begin
            h = new_hit(16 * q + (4 * round + 8 + i) % 16, ahead_of(bin + 22'(i % 2)), 35 + i, DELIVER);
            show_now(h);
            burst.push_back(h);
          end
      end
      wait_cycles(int'((1 << shift) * cycles_per_tick) + 1);
    end
    wait_delivered(burst, 3000);

    // Every word before any word of a later bin
    foreach (burst[i])
      foreach (burst[j])
        if (burst[i].delivered && burst[j].delivered
            && time_before(bin_time(burst[i].arrival, 3'(shift)), bin_time(burst[j].arrival, 3'(shift)))
            && burst[i].packet_number > burst[j].packet_number)
          misordered++;
    if (misordered != 0)
      case_fail($sformatf("%0d pairs of words left after a word of a later bin", misordered));

    // Traffic goes on, so the credits came back
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 16; i++)
        follow_hits.push_back(new_hit(16 * p + i, 2 + i % 4, 50, DELIVER));
    wait_delivered(follow_hits, 1500);
    case_end($sformatf("%0d words of %0d bins in bin order, then %0d more", burst.size(), ROUNDS,
                       follow_hits.size()));
  endtask

  // Bin width written from k = 1 to k = 0 while partition 1 stays busy
  task automatic review_width_change();
    hit_record pair[$];
    hit_record later[$];
    hit_record h;
    logic [21:0] tick;
    case_begin("width_change", "k = 1 -> 0 under traffic, ticks 101 and 100 on partition 1 in that order");
    case_settings(32'h0000_0108);
    steady_columns = 64'h0000_0000_0FFF_0000;
    steady_period = 4;
    traffic_columns = 64'hFFFF_FFFF_0000_FFFF;
    traffic_rate = 0.2;
    wait_cycles(400);
    write_register(ADDR_CTRL, 32'h0000_0008);
    wait_cycles(100);

    // Tick 101 first, then tick 100 once the first word has its token
    tick = {now[21:10] + 12'd1, 10'd101};
    wait_count(tick[13:0]);
    h = new_hit(28, 0, 25, DELIVER);
    show_now(h);
    pair.push_back(h);
    while (!h.offered)
      @(negedge core_clk);
    wait_cycles(6);
    h = new_hit(29, ahead_of(tick - 22'd1), 26, DELIVER);
    show_now(h);
    pair.push_back(h);
    $display("case width_change: tick %0d taken at cycle %0d, tick %0d shown at cycle %0d, time %0d",
             pair[0].arrival, pair[0].token_cycle, pair[1].arrival, pair[1].shown_cycle, now);
    wait_cycles(600);
    steady_period = 0;
    traffic_rate = 0.0;
    traffic_columns = '1;
    steady_columns = '0;
    wait_delivered(pair, 1500);
    if (pair[0].delivered && pair[1].delivered && pair[0].packet_number > pair[1].packet_number)
      case_fail($sformatf("tick %0d sent before tick %0d, so partition 1 left k = 1 while it held hits",
                          pair[1].arrival, pair[0].arrival));
    drain();

    // All partitions at one-tick bins: the later tick shown first leaves second
    for (int p = 0; p < 4; p++)
      if (settled_ctrl[p] != 32'h0000_0008)
        case_fail($sformatf("testbench: partition %0d not idle long enough to take k = 0", p));
    tick = (now + 22'd3) | 22'd1;
    wait_count(tick[13:0]);
    for (int p = 0; p < 4; p++) begin
      h = new_hit(16 * p + 12, 0, 25, DELIVER);
      show_now(h);
      later.push_back(h);
    end
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      h = new_hit(16 * p + 13, ahead_of(tick - 22'd1), 26, DELIVER);
      show_now(h);
      later.push_back(h);
    end
    wait_delivered(later, 1500);
    for (int i = 0; i < 4; i++)
      for (int j = 4; j < 8; j++)
        if (later[i].delivered && later[j].delivered && later[i].packet_number < later[j].packet_number)
          case_fail($sformatf("tick %0d of partition %0d sent before tick %0d of partition %0d at k = 0",
                              later[i].arrival, i, later[j].arrival, j - 4));
    case_end($sformatf("tick 101 before tick 100 at k = 1 (packets %0d, %0d), tick 100 first at k = 0",
                       pair[0].packet_number, pair[1].packet_number));
  endtask

  // Counter values, with the ones that move while idle marked
  task automatic read_counters(output logic [31:0] values[COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      read_register(counter_address(i), values[i]);
  endtask

  function automatic void compare_counters(logic [31:0] counts_before[COUNTERS], logic [31:0] counts_after[COUNTERS],
                                           string label);
    for (int i = 0; i < COUNTERS; i++) begin
      bit moving = (i == COUNTER_MARKERS || i == COUNTER_FRAMES);
      if ((!moving && counts_after[i] != counts_before[i]) || (moving && counts_after[i] < counts_before[i]))
        case_fail($sformatf("%s: %s went from %0d to %0d", label, register_name(counter_address(i)),
                            counts_before[i], counts_after[i]));
    end
  endfunction

  // Raise a read and a write at this falling edge and count AXI edges to each acceptance
  task automatic timed_access(logic [11:0] read_address, logic [11:0] write_address,
                              logic [31:0] write_data, output int read_edges, output int write_edges);
    longint start = cycle;
    longint edges = axi_edges;
    s_axil_araddr = read_address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awaddr = write_address;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    read_edges = -1;
    write_edges = -1;
    while ((read_edges < 0 || write_edges < 0 || read_done_cycle <= read_accept_cycle
            || write_done_cycle <= write_accept_cycle) && cycle - start < 60) begin
      @(negedge core_clk);
      if (read_edges < 0 && read_accept_cycle > start) begin
        read_edges = int'(read_accept_edges - edges);
        s_axil_arvalid = 1'b0;
      end
      if (write_edges < 0 && write_accept_cycle > start) begin
        write_edges = int'(write_accept_edges - edges);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  function automatic string outcome_name(int outcome);
    case (outcome)
      0:       return "before";
      1:       return "at";
      default: return "after";
    endcase
  endfunction

  // Write cut by s_axil_aresetn, falling lead cycles after the request
  task automatic axi_reset_write(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                 int lead, int read_edges, int write_edges, output int outcome);
    logic [31:0] counts_before[COUNTERS];
    logic [31:0] counts_after[COUNTERS];
    logic [31:0] others[2];
    logic [11:0] other_address[2];
    logic [31:0] expected;
    longint start;
    int got_read;
    int got_write;
    logic [31:0] value;
    bit taken;
    other_address[0] = (address == ADDR_CTRL) ? ADDR_COL_ENABLE_LO : ADDR_CTRL;
    other_address[1] = ADDR_COL_ENABLE_HI;
    write_register(address, old_value);
    foreach (other_address[i])
      read_register(other_address[i], others[i]);
    read_counters(counts_before);

    // Hold the request until it is taken or the reset has closed the port
    wait_axi_slot();
    start = cycle;
    s_axil_awaddr = address;
    s_axil_wdata = new_value;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    for (int i = 0; i <= lead + 10; i++) begin
      if (i == lead)
        s_axil_aresetn = 1'b0;
      if (i == lead + 10)
        s_axil_aresetn = 1'b1;
      @(negedge core_clk);
      if (write_accept_cycle > start || axi_effect_cycle > start) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (axi_effect_cycle > start)
        s_axil_bready = 1'b0;
    end
    taken = write_accept_cycle > start;
    if (axi_effect_cycle <= start)
      case_fail("testbench: s_axil_aresetn never took effect");
    if (!taken || write_accept_cycle == axi_effect_cycle)
      expected = old_value;
    else
      expected = new_value;
    outcome = !taken ? 0 : (write_accept_cycle == axi_effect_cycle) ? 1 : 2;

    // First cycle after the release: one read and one write as in normal operation
    @(negedge core_clk);
    timed_access(address, other_address[1], others[1], got_read, got_write);
    value = read_data;
    if (read_response !== 2'b00 || value !== expected)
      case_fail($sformatf("%s reads %08h after the reset took effect %s the write's acceptance, expected %08h",
                          register_name(address), value, outcome_name(outcome), expected));
    if (got_read != read_edges || got_write != write_edges)
      case_fail($sformatf("first read and write after the release taken after %0d and %0d AXI edges, %0d and %0d in normal operation",
                          got_read, got_write, read_edges, write_edges));
    foreach (other_address[i])
      expect_register(other_address[i], others[i]);
    read_counters(counts_after);
    compare_counters(counts_before, counts_after, $sformatf("%s write, reset %0d cycles after the request",
                                              register_name(address), lead));
    $display("case axi_reset: %s write, reset pin %0d cycles after the request, reset edge %s the acceptance: reads %08h",
             register_name(address), lead, outcome_name(outcome), value);
  endtask

  // Counter read met by the core reset, falling lead cycles after the request
  task automatic core_reset_read(int lead, output int outcome);
    hit_record group[$];
    logic [31:0] value;
    logic [31:0] expected;
    longint start;
    longint edges;
    int after_release;

    // Known, non-zero ACCEPT0
    for (int i = 0; i < 5; i++)
      group.push_back(new_hit(i, 1, 20, DELIVER));
    wait_delivered(group, 600);
    wait_cycles(40);
    read_register(ADDR_ACCEPT, value);

    wait_axi_slot();
    start = cycle;
    s_axil_araddr = ADDR_ACCEPT;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int i = 0; i <= lead + 12; i++) begin
      if (i == lead)
        core_rst_n = 1'b0;
      if (i == lead + 12)
        core_rst_n = 1'b1;
      @(negedge core_clk);
      if (read_accept_cycle > start)
        s_axil_arvalid = 1'b0;
    end

    // Count AXI edges from the first cycle after the release
    repeat (CORE_SYNC_EDGES - 1) begin
      @(negedge core_clk);
      if (read_accept_cycle > start)
        s_axil_arvalid = 1'b0;
    end
    edges = axi_edges;
    while ((read_accept_cycle <= start || read_done_cycle <= read_accept_cycle) && cycle - start < 100)
      @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (read_accept_cycle <= start || read_done_cycle <= read_accept_cycle) begin
      case_fail($sformatf("ACCEPT0 read with the core reset %0d cycles after it never completed", lead));
      outcome = -1;
      return;
    end
    outcome = (read_accept_cycle < core_effect_cycle) ? 2 : (read_accept_cycle == core_effect_cycle) ? 1 : 0;
    expected = (outcome == 0) ? 32'd0 : value;
    if (read_data !== expected)
      case_fail($sformatf("ACCEPT0 read with the core reset edge %s its acceptance returned %0d, expected %0d",
                          outcome_name(outcome), read_data, expected));
    if (outcome == 0) begin
      after_release = int'(read_accept_edges - edges);
      if (read_accept_cycle < core_free_cycle || after_release > 2)
        case_fail($sformatf("read waiting through the core reset taken at cycle %0d, %0d AXI edges after the release at %0d",
                            read_accept_cycle, after_release, core_free_cycle - 1));
    end
    $display("case axi_reset: core reset pin %0d cycles after an ACCEPT0 read, reset edge %s the acceptance: returned %0d",
             lead, outcome_name(outcome), read_data);
    wait_cycles(40);
  endtask

  task automatic review_axi_reset();
    int read_edges[2];
    int write_edges[2];
    int outcome;
    int seen[3];
    logic [31:0] data;
    logic [11:0] targets[2] = '{ADDR_COL_ENABLE_LO, ADDR_CTRL};
    logic [31:0] old_values[2] = '{32'hFFFF_FFFF, CTRL_RESET};
    logic [31:0] new_values[2] = '{32'h5AC3_3CA5, 32'h0000_061B};
    case_begin("axi_reset", "s_axil_aresetn around the acceptance of a write, core reset around a counter read");
    case_settings(CTRL_RESET);
    wait_cycles(100);

    // Normal latency, from a falling edge just after and one just before an AXI edge
    wait_axi_slot();
    timed_access(ADDR_ID, ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF, read_edges[0], write_edges[0]);
    wait_axi_slot();
    @(negedge core_clk);
    timed_access(ADDR_ID, ADDR_COL_ENABLE_HI, 32'hFFFF_FFFF, read_edges[1], write_edges[1]);
    $display("case axi_reset: read taken %0d/%0d and write %0d/%0d AXI edges after the request",
             read_edges[0], read_edges[1], write_edges[0], write_edges[1]);
    if (read_edges[0] != read_edges[1] || write_edges[0] != write_edges[1] || read_edges[0] < 1)
      case_fail("testbench: the normal handshake latency depends on the AXI clock phase");

    for (int t = 0; t < 2; t++) begin
      seen = '{0, 0, 0};
      for (int lead = 0; lead < 6; lead++) begin
        axi_reset_write(targets[t], old_values[t], new_values[t], lead, read_edges[0], write_edges[0],
                        outcome);
        seen[outcome]++;
      end
      if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
        case_fail($sformatf("%s: writes not taken, taken at and taken before the reset edge %0d, %0d and %0d times",
                            register_name(targets[t]), seen[0], seen[1], seen[2]));
      write_register(targets[t], old_values[t]);
    end

    // Core reset around a counter read
    seen = '{0, 0, 0};
    for (int lead = 0; lead < 4; lead++) begin
      core_reset_read(lead, outcome);
      if (outcome >= 0)
        seen[outcome]++;
    end
    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0)
      case_fail($sformatf("counter reads taken after, at and before the core reset edge %0d, %0d and %0d times",
                          seen[0], seen[1], seen[2]));
    case_end($sformatf("%0d writes cut at the reset edge, each register whole, no counter cleared", writes_cut));
  endtask

  task automatic run_review();
    reset_all();
    latency_ticks = 6;
    review_long_tot();
    review_held_block();
    review_same_bin();
    review_width_change();
    drain();
    check_accounting("review");
    review_axi_reset();
    drain();
    check_accounting("review after the resets");
  endtask

  // Back-pressure accounting
  // Every hit of this run has the one outcome that the drop rules leave it.
  // Partitions 0 and 1 get no hit until the merge has stopped, so each reads
  // its 16 start credits from bin P1 and then holds its drain pointer at P2,
  // which holds words, until frame_ready returns. Partitions 2 and 3 fill the
  // frame FIFO with ten hits a bin over 48 bins, which is never full or early.
  localparam int STALL_SHIFT = 2;
  localparam logic [31:0] STALL_CTRL = 32'h0000_0204;
  localparam int STALL_FILL_BINS = 48;

  hit_record stall_hits[$];
  int stall_load[logic [23:0]];
  string stall_phase[13] = '{"", "fill", "plug", "full bin", "overflow", "disabled then late",
                             "disabled then back", "late", "63 bins on", "64 bins on",
                             "release", "release late", "restored"};

  function automatic int stall_cause(int outcome);
    case (outcome)
      DELIVER: return 0;
      LATE:    return 1;
      EARLY:   return 2;
      default: return 3;
    endcase
  endfunction

  // Create a hit with its outcome, and keep count of the words in its bin
  function automatic hit_record stall_hit(int column, logic [21:0] arrival, int outcome, int phase);
    logic [23:0] key = {2'(column / 16), bin_time(arrival, 3'(STALL_SHIFT))};
    int load = stall_load.exists(key) ? stall_load[key] : 0;
    hit_record h;
    if (outcome == DELIVER && load >= BIN_SLOTS)
      fail($sformatf("stall: testbench: a %0dth word for bin %0d of partition %0d", load + 1,
                     key[21:0], column / 16));
    if (outcome == FULL && load != BIN_SLOTS)
      fail($sformatf("stall: testbench: overflow word for bin %0d, which holds %0d", key[21:0], load));
    if (outcome == DELIVER)
      stall_load[key] = load + 1;
    h = new_hit(column, time_diff(arrival, now), $urandom_range(300), outcome, phase);
    stall_hits.push_back(h);
    return h;
  endfunction

  task automatic stall_wait_taken(hit_record group[$], int limit, string label);
    longint start = cycle;
    forever begin
      int waiting = 0;
      foreach (group[i])
        if (!group[i].offered)
          waiting++;
      if (waiting == 0)
        return;
      if (cycle - start >= limit) begin
        fail($sformatf("stall: %0d %s words not taken in %0d cycles", waiting, label, limit));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic stall_wait_until(logic [21:0] target, string label);
    if (time_diff(target, now) <= 0) begin
      fail($sformatf("stall: testbench: time %0d passed before %s, now %0d", target, label, now));
      return;
    end
    wait_count(target[13:0]);
  endtask

  // Compare the rate counters with the outcomes of the words taken so far
  task automatic stall_counters(string label);
    string names[4] = '{"ACCEPT", "LATE", "EARLY", "FULL"};
    longint expected[4][4];
    logic [31:0] value[4][4];
    while (cycle - last_token_cycle < 60)
      @(negedge core_clk);
    foreach (expected[p, r])
      expected[p][r] = 0;
    foreach (stall_hits[i])
      if (stall_hits[i].offered)
        expected[stall_hits[i].column / 16][stall_cause(stall_hits[i].forced)]++;
    for (int r = 0; r < 4; r++)
      for (int p = 0; p < 4; p++)
        read_register(counter_address(4 * r + p), value[p][r]);
    for (int p = 0; p < 4; p++) begin
      for (int r = 0; r < 4; r++)
        if (longint'(value[p][r]) != expected[p][r])
          fail($sformatf("stall: %s: %s%0d reads %0d, the rules give %0d", label, names[r], p,
                         value[p][r], expected[p][r]));
      $display("stall: %s: partition %0d ACCEPT %0d LATE %0d EARLY %0d FULL %0d, bench %0d %0d %0d %0d",
               label, p, value[p][0], value[p][1], value[p][2], value[p][3], expected[p][0],
               expected[p][1], expected[p][2], expected[p][3]);
    end
  endtask

  task automatic run_stall();
    logic [31:0] status;
    logic [21:0] plug_bin;
    logic [21:0] anchor_bin;
    logic [21:0] edge_bin;
    logic [21:0] full_bin;
    hit_record group[$];
    hit_record waiting[$];
    hit_record returning[$];
    int next_column[4] = '{0, 0, 0, 0};
    int tally[13][5];
    int delivered = 0;
    int dropped = 0;
    longint start;
    longint release_cycle;
    reset_all();
    deadline_checks = 0;
    stall_hits.delete();
    stall_load.delete();
    write_register(ADDR_CTRL, STALL_CTRL);
    wait_cycles(200);

    // Fill the frame FIFO from partitions 2 and 3
    $display("stall: frame_ready low at cycle %0d, 10 hits a bin on partitions 2 and 3 for %0d bins",
             cycle, STALL_FILL_BINS);
    frame_ready_mode = 2;
    stall_wait_until(bin_time(now, 3'(STALL_SHIFT)) + 22'd8, "the fill");
    for (int tick = 0; tick < STALL_FILL_BINS * 4; tick++) begin
      for (int p = 2; p < 4; p++)
        for (int i = 0; i < 3 - tick % 2; i++) begin
          void'(stall_hit(16 * p + next_column[p] % 16, now, DELIVER, 1));
          next_column[p]++;
        end
      wait_count(now[13:0] + 14'd1);
    end
    start = cycle;
    do begin
      wait_cycles(40);
      read_register(ADDR_STATUS, status);
    end while (!status[2] && cycle - start < 3000);
    if (!status[2])
      fail("stall: the frame FIFO never filled");
    expect_register(ADDR_FIFO_LEVEL, FIFO_FRAMES);
    $display("stall: frame FIFO full by cycle %0d, time %0d", cycle, now);

    // Hold the drain pointers of partitions 0 and 1 at a known bin
    plug_bin = bin_time(now, 3'(STALL_SHIFT)) + 22'd8;
    anchor_bin = plug_bin + 22'(1 << STALL_SHIFT);
    edge_bin = anchor_bin + 22'(BIN_COUNT << STALL_SHIFT);
    group.delete();
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 16; c++)
        group.push_back(stall_hit(16 * p + c, plug_bin + 22'(c % 4), DELIVER, 2));
      for (int c = 0; c < 2; c++)
        group.push_back(stall_hit(16 * p + c, anchor_bin + 22'(c), DELIVER, 2));
    end
    stall_wait_taken(group, 200, "plug");
    stall_wait_until(plug_bin + 22'd40, "the plug bin was read");
    $display("stall: drain pointers of partitions 0 and 1 held at bin %0d, early from bin %0d", anchor_bin,
             edge_bin);

    // Fill one bin of partition 1, then overflow it
    full_bin = bin_time(now, 3'(STALL_SHIFT)) + 22'd24;
    group.delete();
    for (int c = 0; c < 16; c++)
      group.push_back(stall_hit(16 + c, full_bin + 22'(c % 4), DELIVER, 3));
    stall_wait_taken(group, 200, "full bin");
    wait_cycles(40);
    group.delete();
    for (int c = 0; c < 4; c++)
      group.push_back(stall_hit(16 + c, full_bin + 22'(c), FULL, 4));
    stall_wait_taken(group, 200, "overflow");
    if (time_diff(now, full_bin) > 8)
      fail($sformatf("stall: testbench: bin %0d may close before its overflow words are checked", full_bin));

    // Disable columns 12 to 15 and 28 to 31 with words waiting
    write_register(ADDR_COL_ENABLE_LO, 32'h0FFF_0FFF);
    waiting.delete();
    returning.delete();
    for (int p = 0; p < 2; p++) begin
      for (int c = 12; c < 14; c++)
        waiting.push_back(stall_hit(16 * p + c, now + 22'd10, LATE, 5));
      for (int c = 14; c < 16; c++)
        returning.push_back(stall_hit(16 * p + c, now + 22'd40, DELIVER, 6));
    end
    wait_cycles(80);
    foreach (waiting[i])
      if (waiting[i].offered)
        fail($sformatf("stall: column %0d took a word while disabled", waiting[i].column));
    foreach (returning[i])
      if (returning[i].offered)
        fail($sformatf("stall: column %0d took a word while disabled", returning[i].column));
    write_register(ADDR_COL_ENABLE_LO, 32'hCFFF_CFFF);
    stall_wait_taken(returning, 100, "re-enabled");
    foreach (returning[i])
      if (time_diff(returning[i].arrival, now) < -8)
        fail("stall: testbench: a re-enabled word was taken too late to be sure of its bin");

    // Words behind the closing pointer on every partition
    group.delete();
    for (int p = 0; p < 4; p++)
      for (int c = 4; c < 8; c++)
        group.push_back(stall_hit(16 * p + c, now - 22'd40, LATE, 7));
    stall_wait_taken(group, 200, "late");
    stall_counters("held");

    // Words 63 and 64 bins after the held drain pointer
    stall_wait_until(edge_bin - 22'd40, "the words at the ring's end");
    group.delete();
    for (int p = 0; p < 2; p++) begin
      for (int c = 4; c < 8; c++)
        group.push_back(stall_hit(16 * p + c, edge_bin - 22'(1 << STALL_SHIFT) + 22'(c % 4), DELIVER, 8));
      for (int c = 8; c < 12; c++)
        group.push_back(stall_hit(16 * p + c, edge_bin + 22'(c % 4), EARLY, 9));
      for (int c = 0; c < 4; c++)
        group.push_back(stall_hit(16 * p + c, edge_bin + 22'(4 + c), EARLY, 9));
    end
    stall_wait_taken(group, 100, "ring end");

    // Release, with words of open bins and late words around it
    stall_wait_until(edge_bin - 22'd20, "the release");
    release_cycle = cycle;
    $display("stall: frame_ready random at cycle %0d, time %0d", cycle, now);
    frame_ready_mode = 1;
    frame_ready_percent = 50;
    foreach (group[i])
      if (group[i].token_cycle > release_cycle - 20)
        fail("stall: testbench: a word at the ring's end was taken too close to the release");
    stall_wait_until(edge_bin - 22'd16, "the words after the release");
    group.delete();
    for (int p = 0; p < 2; p++)
      for (int c = 4; c < 12; c++)
        group.push_back(stall_hit(16 * p + c, edge_bin - 22'd8 + 22'(c % 4), DELIVER, 10));
    for (int p = 0; p < 4; p++)
      for (int c = 0; c < 4; c++)
        group.push_back(stall_hit(16 * p + c, now - 22'd40, LATE, 11));
    stall_wait_taken(group, 100, "release");
    stall_wait_until(edge_bin - 22'd8, "the second words after the release");
    group.delete();
    for (int p = 0; p < 2; p++)
      for (int c = 4; c < 8; c++)
        group.push_back(stall_hit(16 * p + c, edge_bin - 22'(1 << STALL_SHIFT) + 22'(c % 4), DELIVER, 10));
    stall_wait_taken(group, 100, "release");

    // Enable the waiting words, whose bins have closed
    wait_cycles(100);
    write_register(ADDR_COL_ENABLE_LO, 32'hFFFF_FFFF);
    stall_wait_taken(waiting, 100, "waiting");
    foreach (waiting[i])
      if (time_diff(now, waiting[i].arrival) < 30)
        fail("stall: testbench: a waiting word was enabled before its bin had surely closed");
    wait_cycles(800);
    drain();

    // One word on every column once the flow is back
    group.delete();
    for (int n = 0; n < 64; n++)
      group.push_back(stall_hit(n, now - 22'(4 * (n % 2)), DELIVER, 12));
    stall_wait_taken(group, 200, "restored");
    drain();

    // Outcome of every word
    foreach (tally[i, j])
      tally[i][j] = 0;
    foreach (stall_hits[i]) begin
      hit_record h = stall_hits[i];
      int cause;
      if (!h.offered) begin
        fail($sformatf("stall: word of column %0d at %0d (%s) never taken", h.column, h.arrival,
                       stall_phase[h.group]));
        continue;
      end
      tally[h.group][0]++;
      if (h.forced == DELIVER && !h.delivered)
        fail($sformatf("stall: accepted hit of column %0d pixel %0d at %0d (%s) never delivered", h.column,
                       h.pixel, h.arrival, stall_phase[h.group]));
      if (h.delivered)
        delivered++;
      else
        dropped++;
      cause = 1 + stall_cause(h.forced);
      if (h.forced != DELIVER || h.delivered)
        tally[h.group][cause]++;
    end
    for (int g = 1; g < 13; g++)
      $display("stall: %s: %0d words, %0d delivered, %0d late, %0d early, %0d full", stall_phase[g],
               tally[g][0], tally[g][1], tally[g][2], tally[g][3], tally[g][4]);
    if (hit_packets_seen != delivered)
      fail($sformatf("stall: %0d hit packets for %0d delivered words", hit_packets_seen, delivered));
    stall_counters("end");
    $display("stall: %0d words, %0d delivered once each, %0d dropped and counted by cause",
             stall_hits.size(), delivered, dropped);
    $display("FIGURE stall_dropped_hits %0d", dropped);
    $display("FIGURE stall_delivered_hits %0d", delivered);
    check_accounting("stall");
  endtask

  // Tests named in +test, separated by commas
  function automatic string_queue_t test_list(string text);
    string_queue_t names;
    int first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    return names;
  endfunction

  // Return the run knobs to their start values before each test of a list
  function automatic void default_knobs();
    traffic_rate = 0.0;
    traffic_columns = '1;
    traffic_ahead_min = 0;
    traffic_ahead_max = 0;
    latency_ticks = 4;
    drop_any = 0;
    early_any = 0;
    deadline_checks = 1;
    marker_timely = 0;
    frame_ready_mode = 0;
    frame_ready_percent = 100;
    aclken_mode = 0;
    late_columns = '0;
    late_age = 1000;
    steady_columns = '0;
    steady_period = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
  endfunction

  // Watchdog
  initial begin
    real limit_us = 2000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH ERROR watchdog: run still going after %0.0f us", limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    string_queue_t tests;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regs";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      feed[p] = new();
      settle_config(p, CTRL_RESET);
      last_token_part[p] = 0;
      last_packet_part[p] = 0;
      valid_part_cycle[p] = 0;
    end
    for (int n = 0; n < 64; n++) begin
      shown[n] = null;
      enable_change[n] = 0;
      last_token_column[n] = -10;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      counter_last[i] = 0;
      counter_loose[i] = 0;
    end
    if (tot_table_errors() != 0)
      fail($sformatf("reference model misses %0d worked TOT values of the interface document",
                     tot_table_errors()));

    wait (started);
    $display("BENCH START test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
    tests = test_list(test_name);
    foreach (tests[i]) begin
      $display("BENCH TEST %s at cycle %0d", tests[i], cycle);
      default_knobs();
      case (tests[i])
        "workload": run_workload();
        "overload": run_overload();
        "idle":     run_idle();
        "resets":   run_resets();
        "config":   run_config();
        "backpressure": run_backpressure();
        "tot":      run_tot();
        "bursts":   run_bursts();
        "regs":     run_regs();
        "cases":    run_cases();
        "counters": run_counters();
        "review":   run_review();
        "stall":    run_stall();
        default:    fail($sformatf("unknown test %s", tests[i]));
      endcase
    end

    $display("ts_drop: restart checked after %0d of %0d ts_rst_n releases", ts_restarts_checked,
             ts_releases);
    if (ts_releases == 0 || ts_restarts_checked != ts_releases)
      fail($sformatf("ts_drop restart checked after %0d of %0d ts_rst_n releases", ts_restarts_checked,
                     ts_releases));

    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
