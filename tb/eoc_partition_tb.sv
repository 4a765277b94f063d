// Partition testbench

`timescale 1ns/1ps

module eoc_partition_tb;

  import eoc_model_pkg::*;

  localparam int COLUMNS = 16;
  localparam int MAX_LATENCY = 96;
  localparam int HISTORY = 90000;
  localparam int ERROR_LIMIT = 30;
  localparam int EOC_DEPTH = 3;
  localparam longint FAR = 64'sh0100_0000_0000_0000;

  typedef enum int {CREDIT_PROMPT, CREDIT_HOLD} credit_mode_t;

  typedef struct {
    int          column;
    logic [7:0]  pixel;
    bit          stamped;
    int          offset;
    int          span;
    logic [13:0] arrival;
    logic [13:0] end_count;
    logic [31:0] col_word;
    int          token_cycle;
    time_t       arrival_time;
    longint      arrival_linear;
    logic [31:0] word;
    bit [3:0]    allowed;
    bit          classified;
    int          event_rule;
    int          event_cycle;
    bit          read;
    logic [31:0] read_word;
    time_t       read_done;
    bit          void_hit;
    int          expect_rule;
    int          shown_cycle;
    bit          prompt;
    bit          wake;
    bit          held_reset;
  } hit_t;

  typedef struct {
    logic [4:0] window;
    logic [2:0] shift;
    int         written;
  } config_t;

  // Clock and run options
  real   period_ns = 8.696;
  string test_name = "rate";
  int    seed = 1;
  int    trace_from = -1;
  int    trace_to = -1;
  logic  core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Design ports
  logic         rst_n = 1'b0;
  time_t        time_now = '0;
  logic [13:0]  ts_gray = '0;
  logic [223:0] ts_drop;
  logic [511:0] col_data = '0;
  logic [15:0]  col_valid = '0;
  logic [15:0]  col_token;
  logic [15:0]  cfg_col_enable = '1;
  logic [4:0]   cfg_window = 5'd4;
  logic [2:0]   cfg_bin_shift = 3'd1;
  logic         sort_valid;
  logic [31:0]  sort_word;
  logic [21:0]  sort_done;
  logic         sort_credit = 1'b0;
  logic         evt_accept;
  logic         evt_late;
  logic         evt_early;
  logic         evt_full;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  eoc_partition dut (.*);

  // Bench state
  int     cycle = 0;
  int     errors = 0;
  event   cycle_done;
  hit_t   hits[$];
  config_t versions[$];
  sorter_scoreboard board = new("partition");

  int     column_queue[int][$];
  int     column_current[COLUMNS];
  int     column_wait[COLUMNS];
  int     column_gap[COLUMNS];
  int     column_token_cycle[COLUMNS];
  int     shown_at[COLUMNS][4];
  bit     enable_at[COLUMNS][4];
  bit     reset_at[4];

  bit           rst_next = 1'b0;
  time_t        time_next = '0;
  bit           time_running = 1'b0;
  real          tick_phase = 0.0;
  logic [4:0]   window_next = 5'd4;
  logic [2:0]   shift_next = 3'd1;
  logic [15:0]  enable_next = '1;
  credit_mode_t credit_mode = CREDIT_PROMPT;
  int           credit_delay = 4;
  int           credit_due[$];
  int           credit_extra = 0;
  int           credits_held = 0;
  bit           credit_forced = 0;
  bit           lone_stream = 0;
  int           credit_cycle = -1;
  int           word_cycle = -1;

  // Counters since the last reset
  int tokens_total = 0;
  int events_total = 0;
  int accepts_total = 0;
  int reads_total = 0;
  int credits_total = 0;
  int rule_total[4];
  int outstanding = 0;
  int candidates[$];
  int to_classify[$];
  int reset_cycle = 0;
  // A word shown through a reset gets its token this many cycles after the release
  localparam int RESET_TOKEN_CYCLES = 2;
  int idle_run = 0;
  int config_oldest = 0;
  int config_newest = 0;
  bit time_seen = 0;
  bit done_started = 0;
  time_t  done_last = '0;
  time_t  valid_time = '0;
  longint linear_now = 0;
  longint definite_unread[int];
  longint oldest_definite = FAR;
  bit     oldest_stale = 0;
  int     bin_hits[longint][$];

  // Per-cycle history
  longint linear_at[HISTORY];
  longint done_at[HISTORY];
  longint peak_at[HISTORY];
  longint oldest_at[HISTORY];
  int     oldest_config_at[HISTORY];
  int     newest_config_at[HISTORY];
  int     credits_at[HISTORY];
  int     tokens_at[HISTORY];
  bit     balanced_at[HISTORY];
  bit     holding_at[HISTORY];
  int     caught_up_after[HISTORY];

  // Figures and test records
  int  reads_in_window = 0;
  bit  window_open = 0;
  int  first_valid_cycle = -1;
  int  timed_tokens = 0;

  // Buffer depth records of the column under test
  int  depth_column = -1;
  int  depth_tokens = 0;
  int  depth_checked = 0;
  int  depth_held = 0;
  bit  depth_due = 0;
  int  depth_edges = 0;
  int  depth_holdoffs = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Linear time helpers
  function automatic longint linear_of(time_t value);
    return linear_now + longint'(time_diff(value, valid_time));
  endfunction

  function automatic longint linear_bin(longint value, logic [2:0] shift);
    return value & ~((64'sd1 << shift) - 64'sd1);
  endfunction

  function automatic longint linear_closing(longint now, logic [4:0] window, logic [2:0] shift);
    return linear_bin(now, shift) - longint'(window_bins(window) * bin_ticks(shift));
  endfunction

  function automatic longint bin_key(longint value, logic [2:0] shift);
    return linear_bin(value, shift) * 8 + longint'(shift);
  endfunction

  function automatic int past(int offset);
    int index;
    index = cycle - offset;
    if (index < reset_cycle) index = reset_cycle;
    if (index < 0) index = 0;
    return index;
  endfunction

  // Hit creation
  function automatic int add_hit(int column, logic [7:0] pixel, logic [13:0] arrival,
                                 logic [13:0] end_count, int expect_rule = -1);
    hit_t hit;
    hit = '{column: column, pixel: pixel, stamped: 0, offset: 0, span: 0, arrival: arrival,
            end_count: end_count, col_word: column_word(pixel, arrival, end_count),
            token_cycle: -1, arrival_time: '0, arrival_linear: 0, word: '0, allowed: '0,
            classified: 0, event_rule: -1, event_cycle: -1, read: 0, read_word: '0,
            read_done: '0, void_hit: 0,
            expect_rule: expect_rule, shown_cycle: -1, prompt: 0, wake: 0, held_reset: 0};
    hits.push_back(hit);
    column_queue[column].push_back(hits.size() - 1);
    return hits.size() - 1;
  endfunction

  function automatic int add_stamped(int column, logic [7:0] pixel, int offset, int span);
    int id;
    id = add_hit(column, pixel, '0, '0);
    hits[id].stamped = 1;
    hits[id].offset = offset;
    hits[id].span = span;
    return id;
  endfunction

  function automatic int queued_words();
    int count;
    count = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) count += column_queue[n].size() + (column_current[n] >= 0);
    return count;
  endfunction

  // Configuration record
  function automatic void set_config(logic [4:0] window, logic [2:0] shift);
    config_t version;
    window_next = window;
    shift_next = shift;
    version = '{window: window, shift: shift, written: cycle + 1};
    versions.push_back(version);
  endfunction

  // Drive one cycle of inputs
  function automatic void drive_inputs();
    rst_n = rst_next;
    reset_at[cycle & 3] = rst_next;
    cfg_window = window_next;
    cfg_bin_shift = shift_next;
    cfg_col_enable = enable_next;

    if (time_running && time_seen) begin
      tick_phase += period_ns;
      if (tick_phase >= 25.0) begin
        tick_phase -= 25.0;
        time_next = time_now + 22'd1;
      end
    end
    time_now = time_next;
    ts_gray = gray_encode(time_now[13:0] + 14'd3);
    if (time_now != 0) begin
      if (time_seen) linear_now += longint'(time_diff(time_now, valid_time));
      else linear_now = longint'(time_now);
      if (!time_seen && first_valid_cycle < 0) first_valid_cycle = cycle;
      time_seen = 1;
      valid_time = time_now;
    end

    sort_credit = 1'b0;
    if (credit_mode == CREDIT_PROMPT || credit_extra > 0) begin
      if (credit_extra > 0) begin
        sort_credit = 1'b1;
        credit_extra--;
        credit_cycle = cycle;
      end else if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        sort_credit = 1'b1;
        void'(credit_due.pop_front());
      end
    end
    if (sort_credit) credits_total++;
    if (credit_forced) sort_credit = 1'b1;

    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) begin
      int id;
      // Keep a word up through its token cycle, then show the next one
      if (column_current[n] >= 0 && hits[column_current[n]].token_cycle >= 0 &&
          hits[column_current[n]].token_cycle < cycle) begin
        column_current[n] = -1;
        column_wait[n] = column_gap[n];
      end
      if (column_current[n] < 0 && column_wait[n] > 0)
        column_wait[n]--;
      else if (column_current[n] < 0 && column_queue[n].size() > 0) begin
        id = column_queue[n].pop_front();
        if (hits[id].stamped) begin
          hits[id].arrival = time_now[13:0] + 14'(hits[id].offset);
          hits[id].end_count = hits[id].arrival + 14'(hits[id].span);
          hits[id].col_word = column_word(hits[id].pixel, hits[id].arrival, hits[id].end_count);
        end
        column_current[n] = id;
        hits[id].shown_cycle = cycle;
        // Expect the token two cycles on when this column's unit is empty and clocked
        hits[id].prompt = rst_n && ((outstanding == 0 && (scan_mode || accepts_total > reads_total + 1)) ||
                                    (lone_stream && column_token_cycle[n] == cycle - 1));
        // Expect it later when the partition is idle, because its clock gate is closed
        hits[id].wake = rst_n && !scan_mode && idle_run >= 8 && cycle - reset_cycle >= 8;
      end
      id = column_current[n];
      col_valid[n] = id >= 0;
      col_data[32*n +: 32] = (id >= 0) ? hits[id].col_word : 32'h0;
      shown_at[n][cycle & 3] = id;
      enable_at[n][cycle & 3] = enable_next[n];
    end
  endfunction

  // Word accepted by a column token
  function automatic void take_token(int n);
    int id;
    id = shown_at[n][(cycle - 2) & 3];
    if (!rst_n || !reset_at[(cycle - 1) & 3] || !reset_at[(cycle - 2) & 3]) begin
      fail($sformatf("col_token[%0d] during or right after reset", n));
      return;
    end
    if (id < 0) begin
      fail($sformatf("col_token[%0d] with no word shown two cycles before", n));
      return;
    end
    if (hits[id].token_cycle >= 0) begin
      fail($sformatf("col_token[%0d] a second time for hit %0d (first at %0d)", n, id,
                     hits[id].token_cycle));
      return;
    end
    if (!enable_at[n][(cycle - 1) & 3]) begin
      fail($sformatf("col_token[%0d] while its enable was clear", n));
      return;
    end
    if (column_current[n] != id) fail($sformatf("column %0d token for a word no longer shown", n));
    if (hits[id].prompt && enable_at[n][(hits[id].shown_cycle + 1) & 3]) begin
      timed_tokens++;
      if (cycle != hits[id].shown_cycle + 2)
        fail($sformatf("col_token[%0d] %0d cycles after the word, expected 2", n,
                       cycle - hits[id].shown_cycle));
    end
    // A word held at the pins through a reset waits for the root gate to open
    if (hits[id].held_reset && enable_at[n][(cycle - 1) & 3]) begin
      if (cycle != reset_cycle + RESET_TOKEN_CYCLES)
        fail($sformatf("col_token[%0d] %0d cycles after the reset release for a word held over it, expected %0d",
                       n, cycle - reset_cycle, RESET_TOKEN_CYCLES));
      else
        timed_tokens++;
    end
    if (hits[id].wake) begin
      if (cycle < hits[id].shown_cycle + 3)
        fail($sformatf("col_token[%0d] %0d cycles after a word to an idle partition, expected 3 or 4", n,
                       cycle - hits[id].shown_cycle));
      else if (cycle <= hits[id].shown_cycle + 4)
        timed_tokens++;
    end
    column_token_cycle[n] = cycle;
    hits[id].token_cycle = cycle;
    hits[id].arrival_time = extend_arrival(hits[id].arrival, time_now);
    hits[id].arrival_linear = linear_of(hits[id].arrival_time);
    hits[id].word = eoc_word(4'(n), hits[id].col_word, time_now);
    board.expect_word(bin_time(hits[id].arrival_time, versions[config_newest].shift), hits[id].word, 1, id);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) bin_hits[bin_key(hits[id].arrival_linear, 3'(k))].push_back(id);
    tokens_total++;
    outstanding++;
    candidates.push_back(id);
    to_classify.push_back(id);
  endfunction

  // Event pulse
  function automatic void take_event(rule_t rule);
    events_total++;
    rule_total[rule]++;
    if (rule == RULE_ACCEPT) accepts_total++;
    if (outstanding == 0) begin
      fail($sformatf("evt %s with no hit in the partition", rule_name(rule)));
      return;
    end
    if (outstanding == 1 && candidates.size() == 1) begin
      int id;
      id = candidates[0];
      hits[id].event_rule = rule;
      hits[id].event_cycle = cycle;
      if (hits[id].expect_rule >= 0 && hits[id].expect_rule != int'(rule))
        fail($sformatf("hit %0d (arrival %0d) got evt %s, expected %s", id, hits[id].arrival_time,
                       rule_name(rule), rule_name(rule_t'(hits[id].expect_rule))));
      if (hits[id].classified && !hits[id].allowed[rule])
        fail($sformatf("hit %0d got evt %s outside the model's choices", id, rule_name(rule)));
      if (rule == RULE_ACCEPT) make_definite(id);
      else board.rule_out(id);
    end
    outstanding--;
    if (outstanding == 0) candidates.delete();
  endfunction

  // Bound D by the narrowest bin that the hit may have been stored in
  function automatic void make_definite(int id);
    int narrowest;
    board.make_mandatory(id);
    if (!hits[id].read && !definite_unread.exists(id)) begin
      narrowest = 7;
      /* verilator unroll_disable */
      for (int v = oldest_config_at[past(cycle - hits[id].token_cycle + 7)]; v < versions.size(); v++)
        if (int'(versions[v].shift) < narrowest) narrowest = int'(versions[v].shift);
      definite_unread[id] = linear_bin(hits[id].arrival_linear, 3'(narrowest));
      if (definite_unread[id] < oldest_definite) oldest_definite = definite_unread[id];
    end
  endfunction

  // Word at the output
  function automatic void take_word();
    int tag;
    reads_total++;
    word_cycle = cycle;
    if (credit_mode == CREDIT_PROMPT) credit_due.push_back(cycle + credit_delay);
    else credits_held++;
    if (reads_total > START_CREDITS + credits_at[past(2 + READ_LATENCY)])
      fail($sformatf("word %0d read with no credit (%0d credits returned)", reads_total,
                     credits_at[past(2 + READ_LATENCY)]));
    if (reads_total > accepts_total)
      fail($sformatf("%0d words read after only %0d accept events", reads_total, accepts_total));
    if (!word_in_bin(sort_word, sort_done, versions[config_oldest].shift) &&
        !word_in_bin(sort_word, sort_done, versions[config_newest].shift))
      fail($sformatf("sort_word %08h outside the bin at sort_done %0d", sort_word, sort_done));
    if (!board.check_read(sort_done, sort_word, tag)) begin
      fail(board.message);
      return;
    end
    if (window_open) reads_in_window++;
    if (tag < 0) return;
    hits[tag].read = 1;
    hits[tag].read_word = sort_word;
    hits[tag].read_done = sort_done;
    if (hits[tag].classified && !hits[tag].allowed[RULE_ACCEPT])
      fail($sformatf("hit %0d read although the model drops it", tag));
    if (definite_unread.exists(tag)) begin
      if (definite_unread[tag] == oldest_definite) oldest_stale = 1;
      definite_unread.delete(tag);
    end
  endfunction

  // Outcome choices of one hit
  // A hit is checked some cycles after its token, so the bench bounds the
  // closing and drain pointers over that span and allows every outcome the
  // bounds permit. A hit alone in the partition gets its event exactly.
  function automatic bit [3:0] choices(int id, longint bin, longint close_min, longint close_max,
                                      longint drain_min, longint drain_max, logic [2:0] shift, int first,
                                      int last);
    bit [3:0] mask;
    int possible;
    int certain;
    int key_hits[$];
    longint key;
    mask = '0;
    if (bin < close_min || bin < drain_min) return 4'b0010;
    if (bin < close_max || bin < drain_max) mask[RULE_LATE] = 1;
    if (bin - drain_min >= longint'(BIN_COUNT * bin_ticks(shift))) mask[RULE_EARLY] = 1;
    if (bin - drain_max >= longint'(BIN_COUNT * bin_ticks(shift))) return mask;
    possible = 0;
    certain = 0;
    key = bin_key(bin, shift);
    key_hits = bin_hits[key];
    foreach (key_hits[i]) begin
      int other;
      other = key_hits[i];
      if (other == id || hits[other].void_hit || hits[other].token_cycle > last + 1) continue;
      if (hits[other].classified && !hits[other].allowed[RULE_ACCEPT]) continue;
      if (hits[other].event_rule >= 0 && hits[other].event_rule != RULE_ACCEPT) continue;
      possible++;
      if ((hits[other].event_rule == RULE_ACCEPT || hits[other].read ||
           (hits[other].classified && hits[other].allowed == 4'b0001)) &&
          ((hits[other].event_cycle >= 0) ? hits[other].event_cycle <= first
                                          : hits[other].token_cycle + MAX_LATENCY < first))
        certain++;
    end
    if (possible >= BIN_SLOTS) mask[RULE_FULL] = 1;
    if (certain < BIN_SLOTS) mask[RULE_ACCEPT] = 1;
    return mask;
  endfunction

  function automatic void classify(int id);
    int first;
    int last;
    int oldest;
    int newest;
    bit [7:0] accept_shift;
    bit [3:0] mask;
    longint drain_min;
    longint drain_max;
    first = hits[id].token_cycle;
    last = (hits[id].event_cycle >= 0) ? hits[id].event_cycle - 1 : first + MAX_LATENCY;
    if (caught_up_after[first] - 1 < last) last = caught_up_after[first] - 1;
    if (last >= cycle) last = cycle - 1;
    oldest = oldest_config_at[(first - 7 > reset_cycle) ? first - 7 : reset_cycle];
    newest = newest_config_at[(last + 3 < cycle) ? last + 3 : cycle - 1];
    drain_min = done_at[(first - 3 > reset_cycle) ? first - 3 : reset_cycle];
    drain_max = (peak_at[last] < oldest_at[last]) ? peak_at[last] : oldest_at[last];
    if (drain_max < drain_min) drain_max = drain_min;
    mask = '0;
    accept_shift = '0;
    /* verilator unroll_disable */
    for (int v = oldest; v <= newest; v++) begin
      bit [3:0] part;
      longint bin;
      bin = linear_bin(hits[id].arrival_linear, versions[v].shift);
      part = choices(id, bin,
                     linear_closing(linear_at[(first - 7 > reset_cycle) ? first - 7 : reset_cycle],
                                 versions[v].window, versions[v].shift),
                     linear_closing(linear_at[last], versions[v].window, versions[v].shift),
                     drain_min, drain_max, versions[v].shift, first, last);
      if (part[RULE_ACCEPT]) accept_shift[versions[v].shift] = 1;
      mask |= part;
    end
    if ($countones(accept_shift) > 1) fail($sformatf("hit %0d: bin width not settled while it was stored", id));
    if (hits[id].read) begin
      if (!mask[RULE_ACCEPT])
        fail($sformatf("hit %0d (arrival %0d, column %0d) read, but the model drops it (choices %b)",
                       id, hits[id].arrival_time, hits[id].column, mask));
      mask = 4'b0001;
    end
    if (hits[id].event_rule >= 0) begin
      if (!mask[hits[id].event_rule])
        fail($sformatf("hit %0d (arrival %0d) got evt %s, the model allows %b", id,
                       hits[id].arrival_time, rule_name(rule_t'(hits[id].event_rule)), mask));
      mask = 4'b0001 << hits[id].event_rule;
    end
    if (hits[id].expect_rule >= 0 && mask != (4'b0001 << hits[id].expect_rule))
      fail($sformatf("hit %0d (arrival %0d): model choices %b, test expects %s", id,
                     hits[id].arrival_time, mask, rule_name(rule_t'(hits[id].expect_rule))));
    hits[id].allowed = mask;
    hits[id].classified = 1;
    if (mask == 4'b0001) make_definite(id);
    else if (!mask[RULE_ACCEPT]) board.rule_out(id);
    if (board.errors > 0 && board.message != "") begin
      fail(board.message);
      board.message = "";
    end
  endfunction

  // Room in the buffer of the column under test
  // Only this column sends hits that are dropped as late, so its tokens less
  // the evt_late pulses bound the hits in its unit from above. Below EOC_DEPTH
  // the waiting word must get its token in the next cycle.
  function automatic void check_depth();
    int id;
    if (depth_column < 0) return;
    id = column_current[depth_column];
    if (depth_due && !col_token[depth_column])
      fail($sformatf("col_token[%0d] held off with at most %0d hits in its unit, depth %0d",
                     depth_column, depth_held, EOC_DEPTH));
    depth_due = 0;
    if (col_token[depth_column]) begin
      depth_tokens++;
      if (id >= 0 && hits[id].shown_cycle < cycle - 2) depth_holdoffs++;
    end
    if (evt_late) depth_checked++;

    // Judge the word in the input register
    if (id < 0 || hits[id].token_cycle >= 0 || !enable_next[depth_column]) return;
    if (cycle < 2 || !holding_at[cycle - 1] || !holding_at[cycle - 2]) return;
    depth_held = depth_tokens - depth_checked;
    if (depth_held < EOC_DEPTH) depth_due = 1;
    if (depth_held == EOC_DEPTH - 1) depth_edges++;
  endfunction

  // Per-cycle checks and bookkeeping
  function automatic void sample_cycle();
    int events;
    longint close_now;

    if (ts_drop !== {16{ts_gray}}) fail("ts_drop differs from ts_gray");

    events = int'(evt_accept) + int'(evt_late) + int'(evt_early) + int'(evt_full);
    if (!rst_n) begin
      if (col_token !== '0 || events != 0 || sort_valid !== 1'b0)
        if (cycle > 2) fail("outputs active during reset");
      return;
    end
    if (events > 1) fail("more than one evt_* pulse in a cycle");

    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) begin
      if (col_token[n]) take_token(n);
      else if (column_current[n] >= 0 && hits[column_current[n]].token_cycle < 0 &&
               hits[column_current[n]].prompt &&
               hits[column_current[n]].shown_cycle + 2 == cycle &&
               enable_at[n][(cycle - 1) & 3])
        fail($sformatf("col_token[%0d] missing two cycles after a word to an empty unit", n));
      else if (column_current[n] >= 0 && hits[column_current[n]].token_cycle < 0 &&
               hits[column_current[n]].wake &&
               hits[column_current[n]].shown_cycle + 4 == cycle &&
               enable_at[n][(cycle - 1) & 3] && enable_at[n][(cycle - 2) & 3])
        fail($sformatf("col_token[%0d] missing four cycles after a word to an idle partition", n));
    end
    if (evt_accept) take_event(RULE_ACCEPT);
    if (evt_late) take_event(RULE_LATE);
    if (evt_early) take_event(RULE_EARLY);
    if (evt_full) take_event(RULE_FULL);
    check_depth();
    if (events_total < tokens_at[past(MAX_LATENCY + 2)])
      fail($sformatf("a hit took over %0d cycles to reach the sorter", MAX_LATENCY));

    // sort_done
    if (!time_seen || (first_valid_cycle >= 0 && cycle <= first_valid_cycle)) begin
      if (sort_done !== '0) fail($sformatf("sort_done %0d before time_now was valid", sort_done));
    end else begin
      if (done_started && time_before(sort_done, done_last))
        fail($sformatf("sort_done moved backward from %0d to %0d", done_last, sort_done));
      if (!done_started && sort_done != 0) begin
        close_now = linear_closing(linear_now, versions[config_newest].window, versions[config_newest].shift);
        if (linear_of(sort_done) > close_now ||
            linear_of(sort_done) < linear_closing(linear_at[past(8)], versions[config_oldest].window,
                                            versions[config_oldest].shift))
          fail($sformatf("sort_done started at %0d, not at the closing pointer", sort_done));
      end
      if (sort_done != 0) done_started = 1;
      if (done_started && linear_of(sort_done) > peak_at[past(1)])
        fail($sformatf("sort_done %0d ahead of the closing pointer", sort_done));
      if (done_started && sort_done != done_last) begin
        board.pass_bins(sort_done);
        if (board.message != "") begin
          fail(board.message);
          board.message = "";
        end
      end
      if (done_started) done_last = sort_done;
    end

    if (sort_valid) take_word();
    if (board.message != "") begin
      fail(board.message);
      board.message = "";
    end
  endfunction

  function automatic void record_cycle();
    bit balanced;
    longint close_max;
    balanced = tokens_total == events_total && accepts_total == reads_total;
    balanced_at[cycle] = balanced;
    holding_at[cycle] = outstanding > 0;
    caught_up_after[cycle] = HISTORY;
    if (tokens_total == events_total) begin
      /* verilator unroll_disable */
      for (int c = cycle; c >= reset_cycle && caught_up_after[c] > cycle; c--)
        caught_up_after[c] = cycle;
    end
    if (balanced || (cycle > 0 && balanced_at[cycle - 1]) || (cycle > 1 && balanced_at[cycle - 2]))
      config_newest = versions.size() - 1;
    idle_run = (balanced && col_valid == '0) ? idle_run + 1 : 0;
    if (idle_run >= 6 && versions[versions.size() - 1].written <= cycle - 3)
      config_oldest = versions.size() - 1;
    if (!rst_n) begin
      config_oldest = versions.size() - 1;
      config_newest = versions.size() - 1;
    end

    linear_at[cycle] = linear_now;
    oldest_config_at[cycle] = config_oldest;
    newest_config_at[cycle] = config_newest;
    credits_at[cycle] = credits_total;
    tokens_at[cycle] = tokens_total;
    done_at[cycle] = (time_seen && done_started) ? linear_of(sort_done) : -FAR;
    close_max = -FAR;
    if (time_seen)
      /* verilator unroll_disable */
      for (int v = config_oldest; v <= config_newest; v++)
        if (linear_closing(linear_now, versions[v].window, versions[v].shift) > close_max)
          close_max = linear_closing(linear_now, versions[v].window, versions[v].shift);
    peak_at[cycle] = (cycle > reset_cycle && peak_at[cycle - 1] > close_max) ? peak_at[cycle - 1]
                                                                             : close_max;
    // A change to wider bins rounds the drain pointer up, past the closing pointer
    /* verilator unroll_disable */
    for (int v = config_oldest; v <= config_newest; v++)
      if (peak_at[cycle] > -FAR)
        peak_at[cycle] = linear_bin(peak_at[cycle] + longint'(bin_ticks(versions[v].shift)) - 1,
                                    versions[v].shift);
    if (oldest_stale) begin
      oldest_definite = FAR;
      foreach (definite_unread[id])
        if (definite_unread[id] < oldest_definite) oldest_definite = definite_unread[id];
      oldest_stale = 0;
    end
    oldest_at[cycle] = oldest_definite;

    while (to_classify.size() > 0 &&
           hits[to_classify[0]].token_cycle + MAX_LATENCY + 6 <= cycle)
      classify(to_classify.pop_front());
  endfunction

  // Cycle process
  initial begin
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) begin
      column_current[n] = -1;
      column_wait[n] = 0;
      column_gap[n] = 0;
      column_token_cycle[n] = -10;
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        shown_at[n][i] = -1;
        enable_at[n][i] = 1'b1;
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) reset_at[i] = 1'b0;
    foreach (rule_total[i]) rule_total[i] = 0;
    set_config(5'd4, 3'd1);
    forever begin
      @(negedge core_clk);
      sample_cycle();
      drive_inputs();
      if (cycle >= trace_from && cycle <= trace_to)
        $display("trace %0d: rst %b time %0d valid %04h token %04h credit %b sort %b %08h done %0d evt %b%b%b%b",
                 cycle, rst_n, time_now, col_valid, col_token, sort_credit, sort_valid, sort_word,
                 sort_done, evt_accept, evt_late, evt_early, evt_full);
      record_cycle();
      if (cycle >= HISTORY - 2) begin
        fail("watchdog: cycle limit reached");
        finish_run();
      end
      -> cycle_done;
      cycle++;
    end
  end

  initial begin
    #(1.0e6);
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

  // Test steps
  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  function automatic void void_all();
    foreach (hits[id])
      if (hits[id].token_cycle >= 0 && !hits[id].void_hit) begin
        hits[id].void_hit = 1;
        hits[id].classified = 1;
      end
    board.clear();
    definite_unread.delete();
    oldest_definite = FAR;
    to_classify.delete();
    candidates.delete();
    credit_due.delete();
    credit_mode = CREDIT_PROMPT;
    credits_held = 0;
    credit_extra = 0;
    outstanding = 0;
    tokens_total = 0;
    events_total = 0;
    accepts_total = 0;
    reads_total = 0;
    credits_total = 0;
    foreach (rule_total[r]) rule_total[r] = 0;
  endfunction

  task automatic apply_reset(int cycles = 4, bit keep_time = 0);
    rst_next = 1'b0;
    if (!keep_time) begin
      time_next = '0;
      time_running = 0;
    end
    step(1);
    void_all();
    step(cycles);
    time_seen = 0;
    done_started = 0;
    first_valid_cycle = -1;
    reset_cycle = cycle + 1;
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++)
      if (column_current[n] >= 0 && !scan_mode) hits[column_current[n]].held_reset = 1;
    rst_next = 1'b1;
    credit_forced = 0;
    step(1);
  endtask

  // Reset, configure and start the time base
  task automatic start(logic [4:0] window, logic [2:0] shift, time_t start_time);
    $display("run %s: start, window %0d, bin shift %0d, time %0d", test_name, window, shift,
             start_time);
    set_config(window, shift);
    apply_reset();
    step(6);
    time_next = start_time;
    step(8);
    check_done(closing_pointer(start_time, window, shift), "after the first time_now");
  endtask

  task automatic check_done(time_t expected, string where);
    if (sort_done != expected)
      fail($sformatf("sort_done %0d %s, expected %0d", sort_done, where, expected));
  endtask

  task automatic wait_until_quiet(int limit, string what);
    int start_cycle;
    start_cycle = cycle;
    while (queued_words() > 0 || outstanding > 0 || to_classify.size() > 0) begin
      step(1);
      if (cycle - start_cycle > limit) begin
        fail($sformatf("%s: hits still in flight after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit, string what);
    int start_cycle;
    start_cycle = cycle;
    wait_until_quiet(limit, what);
    while (board.pending_words(1) > 0 || reads_total < accepts_total) begin
      step(1);
      if (cycle - start_cycle > limit) begin
        fail($sformatf("%s: %0d stored words not read after %0d cycles", what,
                       accepts_total - reads_total, limit));
        return;
      end
    end
  endtask

  function automatic void release_credits();
    credit_mode = CREDIT_PROMPT;
    /* verilator unroll_disable */
    for (int i = 0; i < credits_held; i++) credit_due.push_back(cycle + 1 + i);
    credits_held = 0;
  endfunction

  // Close every open bin and read it out
  task automatic drain(string what, int limit = 6000);
    release_credits();
    time_running = 1;
    wait_drained(limit, what);
  endtask

  task automatic hold_time(time_t value);
    time_running = 0;
    time_next = value;
  endtask

  function automatic rule_t model_rule(logic [13:0] arrival, time_t drain, int words);
    time_t arrival_time;
    time_t bin;
    logic [2:0] shift;
    shift = versions[versions.size() - 1].shift;
    arrival_time = extend_arrival(arrival, time_now);
    bin = bin_time(arrival_time, shift);
    return drop_rule(bin, closing_pointer(time_now, versions[versions.size() - 1].window, shift),
                     drain, words, shift);
  endfunction

  // One hit alone, checked against its expected event
  task automatic single(int column, logic [13:0] arrival, int span, rule_t expected);
    int id;
    int start_cycle;
    id = add_hit(column, 8'(hits.size()), arrival, arrival + 14'(span), int'(expected));
    start_cycle = cycle;
    while (hits[id].event_cycle < 0) begin
      step(1);
      if (cycle - start_cycle > MAX_LATENCY + 20) begin
        fail($sformatf("no event for the single hit %0d", id));
        return;
      end
    end
  endtask

  // Final accounting
  task automatic finish_run();
    int least[4];
    int most[4];
    foreach (least[r]) begin
      least[r] = 0;
      most[r] = 0;
    end
    foreach (hits[id]) begin
      if (hits[id].void_hit || hits[id].token_cycle < 0) continue;
      if (!hits[id].classified) classify(id);
      if (!hits[id].read && hits[id].allowed != 4'b0001) hits[id].allowed[RULE_ACCEPT] = 0;
      if (hits[id].allowed == 4'b0001 && !hits[id].read)
        fail($sformatf("hit %0d (arrival %0d, column %0d) stored but never read", id,
                       hits[id].arrival_time, hits[id].column));
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        if (hits[id].allowed == (4'b0001 << r)) least[r]++;
        if (hits[id].allowed[r]) most[r]++;
      end
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++)
      if (rule_total[r] < least[r] || rule_total[r] > most[r])
        fail($sformatf("%0d evt_%s pulses, the model allows %0d to %0d", rule_total[r],
                       rule_name(rule_t'(r)), least[r], most[r]));
    if (events_total != tokens_total)
      fail($sformatf("%0d hits accepted by tokens, %0d events", tokens_total, events_total));
    if (reads_total != accepts_total)
      fail($sformatf("%0d accept events, %0d words read", accepts_total, reads_total));
    if (board.errors > 0) fail(board.summary());
    $display("run %s: %0d tokens (%0d timed), events accept %0d late %0d early %0d full %0d, %0d words read",
             test_name, tokens_total, timed_tokens, rule_total[RULE_ACCEPT], rule_total[RULE_LATE],
             rule_total[RULE_EARLY], rule_total[RULE_FULL], reads_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  function automatic void require(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // Stimulus helpers
  function automatic void stream(int first, int last, int count, int gap, int offset_max = 2);
    /* verilator unroll_disable */
    for (int n = first; n <= last; n++) begin
      column_gap[n] = gap;
      /* verilator unroll_disable */
      for (int i = 0; i < count; i++)
        void'(add_stamped(n, 8'($urandom), $urandom_range(offset_max, 0), $urandom_range(1023, 0)));
    end
  endfunction

  int bin_words[time_t];

  task automatic expect_single(int column, logic [13:0] arrival, time_t drain_pointer,
                               rule_t intended);
    rule_t expected;
    time_t bin;
    bin = bin_time(extend_arrival(arrival, time_now), versions[versions.size() - 1].shift);
    expected = model_rule(arrival, drain_pointer, bin_words.exists(bin) ? bin_words[bin] : 0);
    if (expected != intended)
      fail($sformatf("edge case at arrival %0d: model gives %s, the case was built for %s",
                     arrival, rule_name(expected), rule_name(intended)));
    single(column, arrival, 7, expected);
    if (hits[hits.size() - 1].event_rule == RULE_ACCEPT)
      bin_words[bin] = (bin_words.exists(bin) ? bin_words[bin] : 0) + 1;
  endtask

  task automatic wait_config(int limit = 200);
    int start_cycle;
    start_cycle = cycle;
    while (config_oldest != versions.size() - 1) begin
      step(1);
      if (cycle - start_cycle > limit) begin
        fail("the partition never held no hit, so a configuration write was not taken");
        return;
      end
    end
    step(4);
  endtask

  task automatic hold_credits();
    while (credit_due.size() > 0) step(1);
    credit_mode = CREDIT_HOLD;
  endtask

  task automatic give_credit(int settle = 12);
    if (credits_held > 0) credits_held--;
    credit_extra = 1;
    step(settle);
  endtask

  // Sort rate at the 2-tick bin
  task automatic test_rate();
    real rate;
    int accepts_start;
    start(5'd16, 3'd1, 22'd16384 + 22'd5000);
    time_running = 1;
    credit_delay = 4;
    stream(0, COLUMNS - 1, 190, 0, 3);
    step(400);
    $display("run rate: measuring 2000 cycles");
    window_open = 1;
    reads_in_window = 0;
    accepts_start = events_total;
    step(2000);
    window_open = 0;
    rate = real'(reads_in_window) / 2000.0;
    $display("run rate: %0d words read and %0d hits checked in 2000 cycles", reads_in_window,
             events_total - accepts_start);
    $display("FIGURE sort_mhits_per_s %.2f", rate * 1000.0 / period_ns);
    require(events_total - accepts_start >= 1990, "the sorter took fewer than one hit a cycle");
    drain("rate");
    require(rule_total[RULE_ACCEPT] * 100 >= tokens_total * 99, "more than 1% of hits dropped");
  endtask

  // Read latency from a credit
  task automatic test_latency();
    time_t base;
    int latency;
    int worst;
    int reads_before;
    base = 22'd16384 + 22'd1000;
    start(5'd1, 3'd0, base);
    hold_credits();
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) void'(add_hit(n, 8'(n), base[13:0], base[13:0] + 14'(n)));
    /* verilator unroll_disable */
    for (int n = 0; n < 8; n++) void'(add_hit(n, 8'(16 + n), base[13:0] + 14'd1, base[13:0] + 14'd40));
    /* verilator unroll_disable */
    for (int n = 8; n < 12; n++) void'(add_hit(n, 8'(32 + n), base[13:0] + 14'd2, base[13:0] + 14'd90));
    wait_until_quiet(400, "latency fill");
    require(rule_total[RULE_ACCEPT] == 28, "latency fill: not every hit stored");
    hold_time(base + 22'd3);
    step(60);
    require(reads_total == START_CREDITS, "the first 16 words did not leave on the start credits");
    check_done(base + 22'd1, "while credits are withheld");
    worst = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      if (i == 8) begin
        hold_time(base + 22'd4);
        step(20);
      end
      reads_before = reads_total;
      give_credit(14);
      if (reads_total != reads_before + 1) begin
        fail($sformatf("one credit gave %0d words", reads_total - reads_before));
        continue;
      end
      latency = word_cycle - credit_cycle - 2;
      $display("run latency: credit at cycle %0d, sort_valid at %0d, L = %0d", credit_cycle,
               word_cycle, latency);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE sorter_latency_cycles %0d", worst);
    drain("latency");
  endtask

  // All 64 bins full
  task automatic test_capacity();
    time_t base;
    int reads_before;
    int first_read;
    base = 22'd16384 + 22'd3000;
    start(5'd1, 3'd0, base);
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) begin
      /* verilator unroll_disable */
      for (int b = 0; b < BIN_COUNT; b++)
        void'(add_hit(n, 8'(b * 4 + n % 4), base[13:0] - 14'd1 + 14'(b),
                      base[13:0] - 14'd1 + 14'(b) + 14'((n * 64 + b) % 1000)));
    end
    wait_until_quiet(4000, "capacity fill");
    require(rule_total[RULE_ACCEPT] == BIN_COUNT * BIN_SLOTS, "capacity: not all 1024 words stored");
    $display("run capacity: %0d words stored, offering a 17th hit per bin", rule_total[RULE_ACCEPT]);
    /* verilator unroll_disable */
    for (int b = 0; b < BIN_COUNT; b++)
      void'(add_hit(b % COLUMNS, 8'(b), base[13:0] - 14'd1 + 14'(b), base[13:0] + 14'd500));
    wait_until_quiet(1000, "capacity overflow");
    require(rule_total[RULE_FULL] == BIN_COUNT, "capacity: the 17th hits were not all full");
    expect_single(3, base[13:0] - 14'd2, base - 22'd1, RULE_LATE);
    expect_single(4, base[13:0] + 14'd63, base - 22'd1, RULE_EARLY);
    check_done(base - 22'd1, "with all bins full");
    reads_before = reads_total;
    first_read = -1;
    release_credits();
    time_running = 1;
    while (reads_total < reads_before + BIN_COUNT * BIN_SLOTS && cycle < HISTORY - 100) begin
      step(1);
      if (first_read < 0 && reads_total > reads_before) first_read = word_cycle;
    end
    require(word_cycle - first_read + 1 == BIN_COUNT * BIN_SLOTS,
            $sformatf("1024 words took %0d cycles, sort_valid not high in every cycle",
                      word_cycle - first_read + 1));
    drain("capacity");
    $display("FIGURE sorter_capacity_hits %0d", reads_total - reads_before);
  endtask

  // Long back-pressure at the largest window
  task automatic test_backpressure();
    time_t base;
    base = 22'd16384 + 22'd7000;
    start(5'd31, 3'd1, base);
    time_running = 1;
    hold_credits();
    /* verilator unroll_disable */
    for (int i = 0; i < 24; i++)
      void'(add_hit(i % 12, 8'(i), base[13:0] + 14'd20, base[13:0] + 14'd20 + 14'(i * 7)));
    stream(2, 7, 110, 12);
    step(1800);
    $display("run backpressure: %0d early, %0d full, %0d late so far", rule_total[RULE_EARLY],
             rule_total[RULE_FULL], rule_total[RULE_LATE]);
    require(reads_total == START_CREDITS, "words read without credits");
    require(rule_total[RULE_EARLY] > 0, "no early drops under back-pressure");
    require(rule_total[RULE_FULL] > 0, "no full drops in the burst");
    stream(8, 11, 40, 10);
    drain("backpressure", 8000);
  endtask

  // Bursts with idle gaps, across the 22-bit wrap
  task automatic test_bursts();
    start(5'd3, 3'd1, 22'd16384 + 22'd700);
    // Step the time base wrap by wrap, as a restarted count does, up to the 22-bit wrap
    /* verilator unroll_disable */
    for (int wrap = 2; wrap < 256; wrap++) begin
      hold_time({8'(wrap), 14'd15684});
      step(3);
    end
    step(10);
    check_done(closing_pointer(time_now, 5'd3, 3'd1), "after stepping to the last wrap");
    time_running = 1;
    credit_delay = 14;
    /* verilator unroll_disable */
    for (int burst = 0; burst < 48; burst++) begin
      int size;
      size = $urandom_range(12, 4);
      /* verilator unroll_disable */
      for (int i = 0; i < size; i++)
        void'(add_stamped($urandom_range(COLUMNS - 1, 0), 8'(burst * 16 + i), $urandom_range(3, 0),
                          $urandom_range(1023, 0)));
      while (queued_words() > 0) step(1);
      step($urandom_range(70, 40));
    end
    drain("bursts");
    hold_time(time_now);
    step(20);
    check_done(closing_pointer(time_now, 5'd3, 3'd1), "when idle");
    require(rule_total[RULE_ACCEPT] == tokens_total, "bursts: hits dropped");
  endtask

  // Sparse single hits, then a full bin against single credits
  task automatic test_sparse();
    time_t base;
    int reads_before;
    start(5'd2, 3'd0, 22'd16384 + 22'd9000);
    time_running = 1;
    credit_delay = 3;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      void'(add_stamped(5, 8'(i), 0, $urandom_range(1023, 0)));
      step($urandom_range(80, 30));
    end
    wait_drained(500, "sparse");
    require(reads_total == 20, "sparse: not every single hit read");

    base = time_now + 22'd2;
    hold_time(base);
    step(4);
    hold_credits();
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) begin
      void'(add_hit(n, 8'(n), base[13:0], base[13:0] + 14'(n * 3)));
      void'(add_hit(n, 8'(n + 16), base[13:0] + 14'd1, base[13:0] + 14'(n * 5)));
    end
    wait_until_quiet(600, "sparse fill");
    reads_before = reads_total;
    hold_time(base + 22'd4);
    step(40);
    require(reads_total - reads_before == START_CREDITS, "the first full bin did not leave");
    check_done(base + 22'd1, "with the second bin waiting for credits");
    /* verilator unroll_disable */
    for (int i = 0; i < BIN_SLOTS; i++) begin
      give_credit(25);
      if (i < BIN_SLOTS - 1) check_done(base + 22'd1, "before the bin's last word left");
    end
    require(reads_total - reads_before == 2 * BIN_SLOTS, "single credits: words missing");
    check_done(base + 22'd2, "after the bin's last word left");
    drain("sparse");

    case_done_after_last_word();
    case_empty_bin_skip();
    case_empty_stretch();
    case_credit_while_gated();
    drain("credit cases");
  endtask

  // TOT across every 1024-tick boundary, and hits ahead of time_now
  task automatic test_tot();
    int alias_spans[8] = '{1024, 1025, 1030, 1100, 1500, 1800, 2047, 2048};
    int dropped;
    int wrap;
    int pixel;
    logic [13:0] boundary;
    start(5'd31, 3'd0, 22'd16384 + 22'd500);
    case_arrival_wrap({8'd3, 14'd16383}, 5'd31, 3'd1);
    case_arrival_wrap({8'd4, 14'd16382}, 5'd20, 3'd2);
    case_arrival_wrap({8'd5, 14'd16320}, 5'd5, 3'd4);
    case_settings(5'd31, 3'd0);
    dropped = tokens_total - rule_total[RULE_ACCEPT];
    wrap = 6;
    pixel = 0;
    /* verilator unroll_disable */
    for (int j = 1; j <= 16; j++) begin
      int crossing_spans[int][$];
      int later_spans[int][$];
      crossing_spans.delete();
      later_spans.delete();
      boundary = 14'(j * 1024);
      /* verilator unroll_disable */
      for (int t = 1; t <= 720; t++) crossing_spans[(t - 1) % 23].push_back(t);
      foreach (alias_spans[i]) crossing_spans[15 + i].push_back(alias_spans[i]);
      later_spans[0].push_back(0);
      /* verilator unroll_disable */
      for (int t = 721; t < 1024; t++) later_spans[(t - 720) % 41].push_back(t);
      /* verilator unroll_disable */
      for (int round = 0; round < 2; round++) begin
        time_t round_time;
        int column;
        round_time = {8'(wrap), boundary + 14'd8};
        wrap++;
        hold_time(round_time);
        step(10);
        check_done(closing_pointer(round_time, 5'd31, 3'd0), "at the start of a TOT round");
        column = 0;
        /* verilator unroll_disable */
        for (int x = 0; x < 23; x++) begin
          /* verilator unroll_disable */
          for (int i = 0; i < BIN_SLOTS && crossing_spans[x].size() > 0; i++) begin
            void'(add_hit(column, 8'(pixel), boundary - 14'd1 - 14'(x),
                          boundary - 14'd1 - 14'(x) + 14'(crossing_spans[x].pop_front())));
            column = (column + 1) % COLUMNS;
            pixel++;
          end
        end
        if (round == 0)
          /* verilator unroll_disable */
          for (int y = 0; y < 41; y++)
            while (later_spans[y].size() > 0) begin
              void'(add_hit(column, 8'(pixel), boundary + 14'(y),
                            boundary + 14'(y) + 14'(later_spans[y].pop_front())));
              column = (column + 1) % COLUMNS;
              pixel++;
            end
        wait_until_quiet(3000, "TOT fill");
        require(tokens_total - rule_total[RULE_ACCEPT] == dropped, "TOT round: a hit was dropped");
        drain("TOT round");
        hold_time(time_now);
      end
      if (j % 4 == 0) $display("run tot: boundary %0d done, %0d words checked", j * 1024, reads_total);
    end

    // Hits ahead of time_now across the 14-bit wrap
    set_config(5'd31, 3'd1);
    hold_time({8'(wrap), 14'd16380});
    wait_config();
    step(10);
    foreach (bin_words[b]) bin_words.delete(b);
    /* verilator unroll_disable */
    for (int ahead = 1; ahead <= 9; ahead++)
      expect_single(ahead, 14'd16380 + 14'(ahead), closing_pointer(time_now, 5'd31, 3'd1),
                    RULE_ACCEPT);
    expect_single(10, 14'd16380 + 14'd40, closing_pointer(time_now, 5'd31, 3'd1), RULE_ACCEPT);
    expect_single(11, 14'd16380 + 14'd63, closing_pointer(time_now, 5'd31, 3'd1), RULE_ACCEPT);
    expect_single(12, 14'd16380 + 14'd64, closing_pointer(time_now, 5'd31, 3'd1), RULE_LATE);
    drain("ahead hits");

    case_long_tot();
    case_arrival_wrap({8'd255, 14'd16383}, 5'd31, 3'd3);
    drain("TOT cases");
  endtask

  // Configuration writes during traffic
  task automatic test_config();
    int odd_bins;
    int written;
    int order[8];
    start(5'd4, 3'd1, 22'd16384 + 22'd12000);
    time_running = 1;
    stream(0, 7, 40, 14);
    step(200);
    $display("run config: window 31 and 1-tick bins written during traffic");
    written = cycle;
    set_config(5'd31, 3'd0);
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      void'(add_stamped(12, 8'(i), -16, 20));
      step(40);
    end
    require(config_oldest == versions.size() - 2, "the partition looked idle during traffic");
    while (queued_words() > 0 || outstanding > 0 || reads_total < accepts_total) step(1);
    hold_time(time_now);
    wait_config();
    require(linear_of(sort_done) > linear_closing(linear_now, 5'd31, 3'd0) &&
            linear_of(sort_done) <= linear_closing(linear_now, 5'd4, 3'd1) &&
            linear_of(sort_done) >= linear_closing(linear_at[written], 5'd4, 3'd1),
            $sformatf("sort_done %0d not held at the old closing pointer after widening", sort_done));
    wait_drained(3000, "config old traffic");

    $display("run config: traffic under the new window");
    time_running = 1;
    stream(0, 7, 30, 14);
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      void'(add_stamped(12, 8'(32 + i), -16, 20));
      step(30);
    end
    odd_bins = reads_total;
    set_config(5'd2, 3'd1);
    stream(8, 11, 10, 20);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      void'(add_stamped(13, 8'(64 + i), -16, 30));
      step(30);
    end
    wait_drained(3000, "config second traffic");
    wait_config();
    hold_time(time_now);
    step(10);
    check_done(closing_pointer(time_now, 5'd2, 3'd1), "after the second write");
    require(rule_total[RULE_LATE] >= 6, "config: hits behind the old window not dropped");
    stream(0, 3, 10, 8);
    drain("config new traffic");

    // Random settings during traffic, every bin width once
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) order[i] = i;
    /* verilator unroll_disable */
    for (int i = 7; i > 0; i--) begin
      int other;
      int swap;
      other = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      logic [4:0] window;
      logic [2:0] shift;
      window = 5'($urandom_range(31, 0));
      shift = 3'(order[i]);
      $display("run config: window %0d and %0d-tick bins written during traffic", window, bin_ticks(shift));
      time_running = 1;
      stream(0, 7, 8, 10);
      step(60);
      set_config(window, shift);
      stream(8, 11, 8, 10);
      wait_until_quiet(3000, "config random write");
      close_bins("config random write");
      wait_config();
      hold_time(time_now + 22'd8192);
      step(12);
      check_done(closing_pointer(time_now, window, shift), "after a random write");
      time_running = 1;
      stream(0, 11, 10, 6);
      wait_until_quiet(3000, "config random traffic");
      close_bins("config random traffic");
    end

    case_shift_pairs();
    drain("shift pairs");
  endtask

  // Late, early and full rules at their edges
  task automatic test_edges();
    time_t now;
    time_t drain_pointer;
    now = 22'd16384 + 22'd2001;
    start(5'd1, 3'd0, now);
    drain_pointer = now - 22'd1;
    expect_single(0, now[13:0] - 14'd2, drain_pointer, RULE_LATE);
    expect_single(1, now[13:0] - 14'd1, drain_pointer, RULE_ACCEPT);
    expect_single(2, now[13:0], drain_pointer, RULE_ACCEPT);
    expect_single(3, now[13:0] + 14'd62, drain_pointer, RULE_ACCEPT);
    expect_single(4, now[13:0] + 14'd63, drain_pointer, RULE_EARLY);
    expect_single(5, now[13:0] + 14'd64, drain_pointer, RULE_LATE);
    drain("edges k0 w1");

    // Window 0 counts as 1
    now = time_now;
    hold_time(now);
    set_config(5'd0, 3'd0);
    wait_config();
    foreach (bin_words[b]) bin_words.delete(b);
    drain_pointer = now - 22'd1;
    check_done(drain_pointer, "with window 0");
    expect_single(6, now[13:0] - 14'd2, drain_pointer, RULE_LATE);
    expect_single(7, now[13:0] - 14'd1, drain_pointer, RULE_ACCEPT);
    drain("edges w0");

    // Wider window taken while idle: D stays
    now = time_now;
    hold_time(now);
    step(6);
    set_config(5'd31, 3'd0);
    wait_config();
    check_done(now - 22'd1, "after widening the window");
    foreach (bin_words[b]) bin_words.delete(b);
    drain_pointer = now - 22'd1;
    expect_single(6, now[13:0] - 14'd2, drain_pointer, RULE_LATE);
    expect_single(7, now[13:0] - 14'd20, drain_pointer, RULE_LATE);
    expect_single(8, now[13:0] - 14'd1, drain_pointer, RULE_ACCEPT);
    drain("edges widened");
    hold_time(time_now + 22'd1);
    step(8);
    now = time_now;
    drain_pointer = now - 22'd31;
    check_done(drain_pointer, "once the window caught up");
    expect_single(9, now[13:0] - 14'd32, drain_pointer, RULE_LATE);
    expect_single(10, now[13:0] - 14'd31, drain_pointer, RULE_ACCEPT);
    expect_single(11, now[13:0] + 14'd32, drain_pointer, RULE_ACCEPT);
    expect_single(12, now[13:0] + 14'd33, drain_pointer, RULE_EARLY);
    drain("edges k0 w31");

    // Two-tick bins, drain pointer rounded up
    now = time_now;
    if (now[0]) now = now + 22'd1;
    hold_time(now);
    set_config(5'd1, 3'd0);
    wait_config();
    step(8);
    check_done(now - 22'd1, "with an odd drain pointer");
    set_config(5'd31, 3'd1);
    wait_config();
    check_done(now, "after the bin width doubled");
    foreach (bin_words[b]) bin_words.delete(b);
    drain_pointer = now;
    expect_single(13, now[13:0] - 14'd1, drain_pointer, RULE_LATE);
    expect_single(14, now[13:0], drain_pointer, RULE_ACCEPT);
    expect_single(15, now[13:0] + 14'd1, drain_pointer, RULE_ACCEPT);
    expect_single(0, now[13:0] + 14'd63, drain_pointer, RULE_ACCEPT);
    drain("edges k1");

    now = time_now;
    hold_time(now);
    set_config(5'd1, 3'd1);
    wait_config();
    step(4);
    foreach (bin_words[b]) bin_words.delete(b);
    drain_pointer = closing_pointer(now, 5'd1, 3'd1);
    check_done(drain_pointer, "with 2-tick bins and window 1");
    expect_single(1, drain_pointer[13:0] - 14'd1, drain_pointer, RULE_LATE);
    expect_single(2, drain_pointer[13:0], drain_pointer, RULE_ACCEPT);
    expect_single(3, drain_pointer[13:0] + 14'd1, drain_pointer, RULE_ACCEPT);

    // Full bin, and late before full
    /* verilator unroll_disable */
    for (int i = 0; i < 14; i++) expect_single(i % COLUMNS, drain_pointer[13:0], drain_pointer,
                                               RULE_ACCEPT);
    expect_single(4, drain_pointer[13:0] + 14'd1, drain_pointer, RULE_FULL);
    hold_time(now + 22'd2);
    step(3);
    drain_pointer = drain_pointer + 22'd2;
    expect_single(5, drain_pointer[13:0] - 14'd2, drain_pointer, RULE_LATE);
    drain("edges full");

    // Early against a drain pointer held by missing credits
    now = time_now;
    if (now[0]) now = now + 22'd1;
    hold_time(now);
    step(6);
    hold_credits();
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) void'(add_hit(n, 8'(n), now[13:0], now[13:0] + 14'd9));
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) void'(add_hit(n, 8'(20 + n), now[13:0] + 14'd2, now[13:0] + 14'd9));
    wait_until_quiet(400, "edges stall fill");
    time_running = 1;
    while (time_diff(time_now, now) < 68) step(1);
    hold_time(now + 22'd68);
    step(8);
    foreach (bin_words[b]) bin_words.delete(b);
    drain_pointer = now + 22'd2;
    check_done(drain_pointer, "with credits withheld");
    expect_single(6, now[13:0] + 14'd129, drain_pointer, RULE_ACCEPT);
    expect_single(7, now[13:0] + 14'd130, drain_pointer, RULE_EARLY);
    expect_single(8, now[13:0] + 14'd131, drain_pointer, RULE_EARLY);
    expect_single(9, now[13:0] + 14'd66, drain_pointer, RULE_ACCEPT);
    expect_single(10, now[13:0] + 14'd65, drain_pointer, RULE_LATE);
    drain("edges stall");

    case_ring_reuse_at_drain();
    case_write_before_close_read();
    case_bin_edges();
    drain("edge cases");
  endtask

  // Resets, column enables and the handshake around them
  task automatic test_reset();
    time_t resume;
    int dropped;
    start(5'd31, 3'd1, 22'd16384 + 22'd4000);
    stream(0, 3, 3, 0);
    apply_reset(6);
    require(tokens_total == 0, "tokens while the reset was asserted");
    step(3);
    time_next = 22'd16384 + 22'd4100;
    time_running = 1;
    step(4);
    wait_drained(1500, "reset start");

    $display("run reset: column enables");
    dropped = tokens_total - rule_total[RULE_ACCEPT];
    enable_next = 16'h00FF;
    stream(8, 11, 4, 2);
    stream(0, 3, 4, 2);
    step(100);
    /* verilator unroll_disable */
    for (int n = 8; n < 12; n++) require(column_current[n] >= 0, "a disabled column lost its word");
    enable_next = '1;
    /* verilator unroll_disable */
    for (int i = 0; i < 300; i++) begin
      if (i == 0) stream(12, 15, 30, 1);
      enable_next[15:12] = 4'($urandom);
      step(1);
    end
    enable_next = '1;
    wait_drained(2000, "enables");
    require(tokens_total - rule_total[RULE_ACCEPT] == dropped,
            $sformatf("enables: %0d hits dropped", tokens_total - rule_total[RULE_ACCEPT] - dropped));

    $display("run reset: one column at a time");
    lone_stream = 1;
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) begin
      stream(n, n, 6, 0);
      while (queued_words() > 0) step(1);
      step(6);
    end
    lone_stream = 0;
    wait_drained(1000, "one column at a time");

    $display("run reset: reset with credits offered and a word waiting");
    enable_next = '0;
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) void'(add_stamped(n, 8'(160 + n), 0, 40));
    step(12);
    credit_forced = 1;
    enable_next = '1;
    apply_reset(4, 1);
    wait_until_quiet(300, "words held over a reset");
    hold_credits();
    resume = time_now;
    hold_time(resume);
    step(6);
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) void'(add_hit(n, 8'(n), resume[13:0] + 14'd4, resume[13:0] + 14'd9));
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) void'(add_hit(n, 8'(32 + n), resume[13:0] + 14'd6, resume[13:0] + 14'd9));
    wait_until_quiet(600, "credits after reset");
    time_running = 1;
    while (time_diff(time_now, resume) < 80) step(1);
    step(20);
    require(reads_total == START_CREDITS, $sformatf("%0d words read on the start credits after a reset",
                                                    reads_total));
    require(rule_total[RULE_ACCEPT] == 2 * COLUMNS + 4, "words held over a reset were dropped");
    drain("credits after reset");

    $display("run reset: reset in mid-traffic");
    stream(0, 7, 20, 3);
    step(150);
    resume = time_now + 22'd300;
    apply_reset(3);
    step(3);
    time_next = resume;
    time_running = 1;
    step(10);
    stream(8, 15, 10, 5);
    drain("after reset", 6000);
  endtask

  // First time_now in the upper half of the 22-bit range
  task automatic test_start_far();
    time_t base;
    base = 22'h30_0000 + 22'd777;
    start(5'd3, 3'd1, base);
    step(20);
    check_done(closing_pointer(time_now, 5'd3, 3'd1), "20 cycles after the first time_now");
    time_running = 1;
    stream(0, 3, 6, 6);
    drain("far start");
    require(rule_total[RULE_ACCEPT] == tokens_total, "far start: hits dropped");
  endtask

  // Saturate every column but one with hits from far ahead
  // With nothing stored, D sits at C, so a hit 40 to 60 ticks ahead is at
  // least 64 bins past D and is dropped as early.
  function automatic void feed_others(int column);
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++)
      if (n != column && column_queue[n].size() == 0) begin
        int id;
        id = add_stamped(n, 8'($urandom), $urandom_range(60, 40), $urandom_range(1023, 0));
        hits[id].expect_rule = RULE_EARLY;
      end
  endfunction

  // Buffer depth of every column behind a saturated arbiter
  task automatic test_buffer();
    localparam int WORDS = 8;
    time_t now;
    int pixel;
    now = 22'd16384 + 22'd6000;
    start(5'd31, 3'd0, now);
    pixel = 0;

    /* verilator unroll_disable */
    for (int column = 0; column < COLUMNS; column++) begin
      int edges;
      int holdoffs;
      int start_cycle;
      edges = depth_edges;
      holdoffs = depth_holdoffs;

      // Fill the other units first
      feed_others(column);
      step(12);

      // Offer words from the past, dropped as late
      depth_column = column;
      depth_tokens = 0;
      depth_checked = 0;
      /* verilator unroll_disable */
      for (int i = 0; i < WORDS; i++) begin
        int id;
        id = add_stamped(column, 8'(pixel), -1000, 20);
        hits[id].expect_rule = RULE_LATE;
        pixel++;
      end
      start_cycle = cycle;
      while (depth_checked < WORDS && cycle - start_cycle < 600) begin
        feed_others(column);
        step(1);
      end
      require(depth_checked == WORDS, $sformatf("column %0d: %0d of %0d words checked", column,
                                                depth_checked, WORDS));
      depth_column = -1;

      // Let every unit empty before the next column
      start_cycle = cycle;
      while ((queued_words() > 0 || outstanding > 0) && cycle - start_cycle < 600) step(1);
      require(outstanding == 0, "buffer: hits still in flight");
      require(depth_edges > edges, $sformatf("column %0d never waited one word short of full", column));
      require(depth_holdoffs > holdoffs, $sformatf("column %0d was never held off", column));
      $display("run buffer: column %0d, %0d words, %0d held off, %0d judged one short of full",
               column, WORDS, depth_holdoffs - holdoffs, depth_edges - edges);
    end
    drain("buffer");
  endtask

  // Bench cases from the protocol models
  string case_name = "";
  int    case_errors = 0;

  task automatic case_begin(string name, string text);
    case_name = name;
    case_errors = errors;
    $display("case %s: %s", name, text);
  endtask

  task automatic case_end(string summary);
    if (errors == case_errors) $display("case %s: pass, %s", case_name, summary);
    else $display("case %s: FAIL with %0d errors", case_name, errors - case_errors);
  endtask

  function automatic void case_fail(string text);
    fail($sformatf("case %s: %s", case_name, text));
  endfunction

  // Take new settings while idle, with time held
  task automatic case_settings(logic [4:0] window, logic [2:0] shift);
    hold_time(time_now);
    set_config(window, shift);
    wait_config();
    while (idle_run < 10) step(1);
    foreach (bin_words[b]) bin_words.delete(b);
  endtask

  task automatic advance_bins(int count);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      hold_time(time_now + 22'd1);
      step(1);
    end
  endtask

  task automatic wait_event(int id, int limit = 60);
    int start_cycle;
    start_cycle = cycle;
    while (hits[id].event_cycle < 0 && cycle - start_cycle < limit) step(1);
    if (hits[id].event_cycle < 0) case_fail($sformatf("no event for hit %0d in %0d cycles", id, limit));
  endtask

  // sort_done passes a bin only after its last word
  task automatic case_done_after_last_word();
    time_t now;
    time_t bin;
    int id;
    int start_cycle;
    case_begin("murphi_done_after_last_word", "one hit in the current bin, sort_done checked every cycle");
    case_settings(5'd1, 3'd0);
    now = time_now;
    bin = now;
    if (sort_done != now - 22'd1) case_fail($sformatf("sort_done %0d when idle, C is %0d", sort_done, now - 22'd1));

    id = add_hit(0, 8'd201, now[13:0], now[13:0] + 14'd12, RULE_ACCEPT);
    start_cycle = cycle;
    while (hits[id].event_cycle < 0 && cycle - start_cycle < 60) begin
      step(1);
      if (time_before(bin, sort_done))
        case_fail($sformatf("sort_done %0d past bin %0d before its only word left", sort_done, bin));
    end

    // Close bin b, two bins on
    hold_time(now + 22'd1);
    step(3);
    hold_time(now + 22'd2);
    start_cycle = cycle;
    while (!hits[id].read && cycle - start_cycle < 100) begin
      step(1);
      if (time_before(bin, sort_done))
        case_fail($sformatf("sort_done %0d past bin %0d before its only word left", sort_done, bin));
    end
    if (!hits[id].read) begin
      case_fail("the word never left");
    end else begin
      if (sort_done != bin) case_fail($sformatf("sort_done %0d with the word of bin %0d", sort_done, bin));
      step(1);
      if (!time_before(bin, sort_done))
        case_fail($sformatf("sort_done %0d in the cycle after the word, expected past %0d", sort_done, bin));
    end
    case_end($sformatf("sort_done held at %0d until the word left at cycle %0d, then %0d", bin,
                       word_cycle, sort_done));
  endtask

  // Empty closed bins ahead of a stored bin
  task automatic case_empty_bin_skip();
    time_t now;
    time_t bin;
    int accepts_before;
    int dwell;
    int word_cycles[$];
    int start_cycle;
    case_begin("murphi_empty_bin_skip", "two hits in bin b+2, bins b and b+1 empty, time one bin a cycle");
    case_settings(5'd1, 3'd0);
    now = time_now;
    bin = now - 22'd1;
    if (sort_done != bin) case_fail($sformatf("sort_done %0d when idle, C is %0d", sort_done, bin));
    accepts_before = rule_total[RULE_ACCEPT];
    void'(add_hit(0, 8'd202, bin[13:0] + 14'd2, bin[13:0] + 14'd20, RULE_ACCEPT));
    void'(add_hit(1, 8'd203, bin[13:0] + 14'd2, bin[13:0] + 14'd30, RULE_ACCEPT));
    start_cycle = cycle;
    while ((queued_words() > 0 || outstanding > 0) && cycle - start_cycle < 60) step(1);
    if (rule_total[RULE_ACCEPT] - accepts_before != 2)
      case_fail($sformatf("%0d of 2 hits stored", rule_total[RULE_ACCEPT] - accepts_before));

    // Close four bins, one a cycle
    dwell = 0;
    start_cycle = cycle;
    /* verilator unroll_disable */
    for (int i = 1; i <= 4; i++) begin
      hold_time(now + 22'(i));
      step(1);
      if (sort_done == bin + 22'd1) dwell++;
    end
    while (word_cycles.size() < 2 && cycle - start_cycle < 60) begin
      step(1);
      if (sort_done == bin + 22'd1) dwell++;
      if (sort_valid) begin
        word_cycles.push_back(cycle);
        if (sort_done != bin + 22'd2)
          case_fail($sformatf("word left with sort_done %0d, expected %0d", sort_done, bin + 22'd2));
      end
    end
    if (dwell != 1) case_fail($sformatf("sort_done showed bin b+1 for %0d cycles, expected 1", dwell));
    if (word_cycles.size() != 2) case_fail($sformatf("%0d of 2 words left", word_cycles.size()));
    else if (word_cycles[1] != word_cycles[0] + 1) case_fail("the two words of bin b+2 were not back to back");
    case_end($sformatf("bin b+1 shown for %0d cycle, words of bin %0d at cycles %0d and %0d", dwell,
                       bin + 22'd2, word_cycles.size() > 0 ? word_cycles[0] : -1,
                       word_cycles.size() > 1 ? word_cycles[1] : -1));
  endtask

  // Park D on bin b+1 with no credits: 16 words in bin b take every credit
  task automatic park_drain(time_t bin, int pixel);
    hold_credits();
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++)
      void'(add_hit(n, 8'(pixel + n), bin[13:0], bin[13:0] + 14'(n + 4), RULE_ACCEPT));
    void'(add_hit(0, 8'(pixel + 16), bin[13:0] + 14'd1, bin[13:0] + 14'd9, RULE_ACCEPT));
    void'(add_hit(1, 8'(pixel + 17), bin[13:0] + 14'd1, bin[13:0] + 14'd11, RULE_ACCEPT));
    wait_until_quiet(200, case_name);
  endtask

  // Long stretches of empty closed bins behind a parked D
  task automatic case_empty_stretch();
    localparam int STRETCH = 40;
    localparam int WRAP_STRETCH = 52;
    time_t now;
    time_t bin;
    time_t last;
    int between;
    int last_word;
    int next_word;
    int stretch_gap;
    int reads_before;
    int id;
    int start_cycle;
    case_begin("empty_stretch", $sformatf("%0d empty closed bins passed at once, up to a stored bin and up to C",
                                          STRETCH));

    // Stretch up to a stored bin
    case_settings(5'd1, 3'd0);
    now = time_now;
    bin = now - 22'd1;
    park_drain(bin, 100);
    hold_time(now + 22'(STRETCH));
    step(30);
    last = time_now - 22'd1;
    void'(add_hit(2, 8'd140, last[13:0], last[13:0] + 14'd5, RULE_ACCEPT));
    void'(add_hit(3, 8'd141, last[13:0], last[13:0] + 14'd7, RULE_ACCEPT));
    wait_until_quiet(200, case_name);
    hold_time(time_now + 22'd2);
    step(8);
    if (sort_done != bin + 22'd1) case_fail($sformatf("sort_done %0d with D parked, expected %0d", sort_done, bin + 22'd1));
    reads_before = reads_total;
    between = 0;
    last_word = -1;
    next_word = -1;
    release_credits();
    start_cycle = cycle;
    while (reads_total < reads_before + 4 && cycle - start_cycle < 200) begin
      step(1);
      if (time_before(bin + 22'd1, sort_done) && time_before(sort_done, last)) between++;
      if (sort_valid && sort_done == bin + 22'd1) last_word = cycle;
      if (sort_valid && sort_done == last && next_word < 0) next_word = cycle;
    end
    if (reads_total != reads_before + 4) case_fail($sformatf("%0d of 4 words left", reads_total - reads_before));
    else if (next_word - last_word > 2)
      case_fail($sformatf("the words of bin %0d came %0d cycles after those of bin %0d", last,
                          next_word - last_word, bin + 22'd1));
    if (between > 1) case_fail($sformatf("sort_done stayed inside the stretch for %0d cycles", between));
    stretch_gap = next_word - last_word;
    drain(case_name);

    // Stretch up to C, with a word stored in an open bin beyond it, once for
    // each ring entry of C, so that the closed bins cross entry 63 for C's
    // entries 0 to 50
    /* verilator unroll_disable */
    for (int entry = 0; entry < 64; entry++) begin
      case_settings(5'd1, 3'd0);
      now = time_now + 22'd64 - 22'((time_now - 22'd1 + 22'(WRAP_STRETCH)) & 22'd63) + 22'(entry);
      hold_time(now);
      start_cycle = cycle;
      while (sort_done != now - 22'd1 && cycle - start_cycle < 50) step(1);
      bin = now - 22'd1;
      park_drain(bin, 150);
      hold_time(now + 22'(WRAP_STRETCH));
      step(30);
      last = time_now - 22'd1;
      if (int'(last & 22'd63) != entry) case_fail($sformatf("C %0d is not in ring entry %0d", last, entry));
      void'(add_hit(4, 8'd190, last[13:0] + 14'd3, last[13:0] + 14'd9, RULE_ACCEPT));
      wait_until_quiet(200, case_name);
      reads_before = reads_total;
      release_credits();
      start_cycle = cycle;
      while (reads_total < reads_before + 2 && cycle - start_cycle < 200) step(1);
      step(8);
      if (sort_done != last)
        case_fail($sformatf("sort_done %0d after the stretch, expected C = %0d", sort_done, last));
      id = add_hit(5, 8'd191, last[13:0], last[13:0] + 14'd6, RULE_ACCEPT);
      wait_event(id);
      drain(case_name);
    end
    // Two bins closed at once, then one a cycle after a varied pause, so
    // that D steps twice right after a look-ahead snapshot. The words of
    // bins b+2 and b+3 must still leave back to back.
    /* verilator unroll_disable */
    for (int pause = 1; pause <= 5; pause++) begin
      case_settings(5'd1, 3'd0);
      now = time_now;
      bin = now - 22'd1;
      void'(add_hit(6, 8'd200, bin[13:0] + 14'd2, bin[13:0] + 14'd8, RULE_ACCEPT));
      void'(add_hit(7, 8'd201, bin[13:0] + 14'd3, bin[13:0] + 14'd9, RULE_ACCEPT));
      wait_until_quiet(200, case_name);
      reads_before = reads_total;
      last_word = -1;
      next_word = -1;
      hold_time(now + 22'd2);
      step(pause);
      start_cycle = cycle;
      while (reads_total < reads_before + 2 && cycle - start_cycle < 100) begin
        if (cycle - start_cycle < 8) hold_time(time_now + 22'd1);
        step(1);
        if (sort_valid && sort_done == bin + 22'd2) last_word = cycle;
        if (sort_valid && sort_done == bin + 22'd3) next_word = cycle;
      end
      if (last_word < 0 || next_word != last_word + 1)
        case_fail($sformatf("pause %0d: the words of bins %0d and %0d left at cycles %0d and %0d, not back to back",
                            pause, bin + 22'd2, bin + 22'd3, last_word, next_word));
      drain(case_name);
    end
    case_end($sformatf("bin %0d's words %0d cycles after the parked bin's, %0d cycles inside the stretch, D stopped at C in every ring entry, steps after a snapshot back to back",
                       STRETCH + 1, stretch_gap, between));
  endtask

  // Credits returned while the partition clock is gated
  task automatic case_credit_while_gated();
    localparam int ROUNDS = 20;
    time_t base;
    int ids[$];
    int accepts_before;
    int reads_before;
    int burst_reads;
    int first_read;
    int slow_wakes;
    int start_cycle;
    case_begin("murphi_credit_while_gated",
               $sformatf("%0d single words, each credit returned while the clock is gated", ROUNDS));
    case_settings(5'd8, 3'd0);
    time_running = 1;
    hold_credits();
    accepts_before = rule_total[RULE_ACCEPT];
    reads_before = reads_total;
    slow_wakes = 0;
    /* verilator unroll_disable */
    for (int round = 0; round < ROUNDS; round++) begin
      int id;
      int round_reads;
      round_reads = reads_total;
      id = add_stamped(0, 8'(round), 0, 30);
      start_cycle = cycle;
      while (reads_total == round_reads && cycle - start_cycle < 200) step(1);
      if (reads_total == round_reads) begin
        case_fail($sformatf("the word of round %0d never left, credits lost", round));
        break;
      end
      // A token 3 cycles after the word shows that the gate was closed
      if (hits[id].token_cycle - hits[id].shown_cycle >= 3) slow_wakes++;
      while (idle_run < 8) step(1);
      give_credit(2);
    end
    if (slow_wakes < ROUNDS - 1)
      case_fail($sformatf("only %0d of %0d rounds found the clock gated", slow_wakes, ROUNDS));

    // Full bin with every credit back
    credit_mode = CREDIT_PROMPT;
    credit_delay = 5;
    base = time_now + 22'd1;
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++)
      ids.push_back(add_hit(n, 8'(32 + n), base[13:0], base[13:0] + 14'(n * 7), RULE_ACCEPT));
    burst_reads = reads_total;
    first_read = -1;
    start_cycle = cycle;
    while (reads_total < burst_reads + COLUMNS && cycle - start_cycle < 300) begin
      step(1);
      if (first_read < 0 && reads_total > burst_reads) first_read = word_cycle;
    end
    if (reads_total != burst_reads + COLUMNS)
      case_fail($sformatf("%0d of %0d words of the full bin left", reads_total - burst_reads, COLUMNS));
    else if (word_cycle - first_read + 1 != COLUMNS)
      case_fail($sformatf("%0d words took %0d cycles, so credits were missing", COLUMNS,
                          word_cycle - first_read + 1));
    if (rule_total[RULE_ACCEPT] - accepts_before != ROUNDS + COLUMNS ||
        reads_total - reads_before != ROUNDS + COLUMNS)
      case_fail($sformatf("%0d accept events and %0d words read, expected %0d each",
                          rule_total[RULE_ACCEPT] - accepts_before, reads_total - reads_before,
                          ROUNDS + COLUMNS));
    case_end($sformatf("%0d rounds gated, %0d words read, the full bin in %0d cycles", slow_wakes,
                       reads_total - reads_before, word_cycle - first_read + 1));
  endtask

  // Hit for the ring entry that is being drained
  task automatic case_ring_reuse_at_drain();
    time_t now;
    time_t bin;
    int ids[$];
    int ahead_id;
    int reads_before;
    logic [31:0] words[$];
    time_t dones[$];
    int start_cycle;
    case_begin("murphi_ring_reuse_at_drain", "bin b held by missing credits, hits at b+63, b+64 and b+65");
    case_settings(5'd1, 3'd0);
    now = time_now;
    bin = now + 22'd1;
    hold_credits();
    reads_before = reads_total;

    // Spend the start credits on the bin before b
    /* verilator unroll_disable */
    for (int n = 0; n < COLUMNS; n++) void'(add_hit(n, 8'(96 + n), now[13:0], now[13:0] + 14'(n + 3)));
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      ids.push_back(add_hit(n, 8'(112 + n), bin[13:0], bin[13:0] + 14'(n * 11), RULE_ACCEPT));
    wait_until_quiet(400, "ring reuse fill");
    hold_time(bin + 22'd2);
    step(40);
    if (reads_total - reads_before != START_CREDITS)
      case_fail($sformatf("%0d words left on the start credits", reads_total - reads_before));
    if (sort_done != bin) case_fail($sformatf("sort_done %0d, expected D = b = %0d", sort_done, bin));

    // Three hits at the end of the ring
    expect_single(4, bin[13:0] + 14'd63, bin, RULE_ACCEPT);
    ahead_id = hits.size() - 1;
    expect_single(5, bin[13:0] + 14'd64, bin, RULE_EARLY);
    expect_single(6, bin[13:0] + 14'd65, bin, RULE_EARLY);

    // Credits back one a cycle
    release_credits();
    time_running = 1;
    start_cycle = cycle;
    while (words.size() < 5 && cycle - start_cycle < 400) begin
      step(1);
      if (sort_valid) begin
        words.push_back(sort_word);
        dones.push_back(sort_done);
      end
    end
    if (words.size() < 5) case_fail($sformatf("%0d of 5 words left", words.size()));
    else begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        int matched;
        matched = 0;
        foreach (ids[j]) if (hits[ids[j]].word == words[i]) matched++;
        if (dones[i] != bin || matched != 1)
          case_fail($sformatf("word %0d %08h at sort_done %0d is not one of bin b's words", i, words[i],
                              dones[i]));
      end
      if (words[4] != hits[ahead_id].word || dones[4] != bin + 22'd63)
        case_fail($sformatf("fifth word %08h at sort_done %0d, expected %08h of bin %0d", words[4],
                            dones[4], hits[ahead_id].word, bin + 22'd63));
    end
    drain("ring reuse");
    case_end($sformatf("b+63 accepted, b+64 and b+65 early, bin %0d read before bin %0d", bin,
                       bin + 22'd63));
  endtask

  // Hit checked in the last cycles before its bin closes
  // The show cycle is swept towards the tick. Hits checked after C moved are
  // late, and the last four accepted ones pass the write pipeline while the
  // bin closes.
  task automatic case_write_before_close_read();
    localparam int LEADS = 12;
    int outcome[LEADS + 1];
    int evt_after[LEADS + 1];
    int first_late;
    int accepted;
    case_begin("murphi_write_before_close_read",
               "hit in bin C shown 12 to 0 cycles before the tick, one run each");
    case_settings(5'd1, 3'd0);
    /* verilator unroll_disable */
    for (int lead = LEADS; lead >= 0; lead--) begin
      time_t now;
      int id;
      int tick_cycle;
      int start_cycle;
      now = time_now;
      if (sort_done != now - 22'd1) case_fail($sformatf("sort_done %0d when idle, C is %0d", sort_done,
                                                      now - 22'd1));
      id = add_hit(lead % COLUMNS, 8'(128 + lead), now[13:0] - 14'd1, now[13:0] + 14'd4);
      step(lead);
      hold_time(now + 22'd1);
      tick_cycle = cycle;
      wait_event(id);
      outcome[lead] = hits[id].event_rule;
      evt_after[lead] = hits[id].event_cycle - tick_cycle;
      advance_bins(3);
      start_cycle = cycle;
      if (outcome[lead] == RULE_ACCEPT) begin
        while (!hits[id].read && cycle - start_cycle < 100) step(1);
        if (!hits[id].read) case_fail($sformatf("word shown %0d cycles before the tick was stored but never read",
                                                lead));
      end else if (outcome[lead] != RULE_LATE) begin
        case_fail($sformatf("hit shown %0d cycles before the tick got evt %s", lead,
                            rule_name(rule_t'(outcome[lead]))));
      end
      while (idle_run < 10) step(1);
    end

    // Accepted runs first, then late ones
    first_late = -1;
    accepted = 0;
    /* verilator unroll_disable */
    for (int lead = LEADS; lead >= 0; lead--) begin
      if (outcome[lead] == RULE_ACCEPT && first_late >= 0)
        case_fail($sformatf("hit shown %0d cycles before the tick accepted after an earlier one was late", lead));
      if (outcome[lead] == RULE_ACCEPT) accepted++;
      else if (first_late < 0) first_late = lead;
    end
    if (first_late < 0) case_fail("no run reached the closing edge, every hit was accepted");
    if (accepted < 4) case_fail($sformatf("%0d runs accepted, fewer than 4", accepted));
    /* verilator unroll_disable */
    for (int lead = first_late + 4; lead > first_late && lead <= LEADS; lead--)
      $display("case %s: shown %0d cycles before the tick, evt_accept at tick + %0d, word read",
               case_name, lead, evt_after[lead]);
    case_end($sformatf("%0d runs accepted and read, %0d late", accepted, LEADS + 1 - accepted));
  endtask

  // Bin time of an arrival by the bin rule
  function automatic time_t spec_bin(time_t arrival, logic [2:0] shift);
    return arrival & (22'h3F_FFFF << shift);
  endfunction

  // Check a word at the output against its arrival time and TOT
  function automatic void check_read_out(int id, time_t arrival, logic [2:0] shift, int tot);
    logic [31:0] expected;
    expected = {4'(hits[id].column), hits[id].pixel, arrival[9:0], 10'(tot)};
    if (!hits[id].read) begin
      case_fail($sformatf("hit %0d (arrival %0d) was never read", id, arrival));
      return;
    end
    if (hits[id].read_word != expected)
      case_fail($sformatf("hit %0d read as %08h, expected %08h for arrival %0d and TOT %0d", id,
                          hits[id].read_word, expected, arrival, tot));
    if (hits[id].read_done != spec_bin(arrival, shift))
      case_fail($sformatf("hit %0d read with sort_done %0d, expected %0d for arrival %0d in %0d-tick bins",
                          id, hits[id].read_done, spec_bin(arrival, shift), arrival, bin_ticks(shift)));
  endfunction

  // Jump time past every open bin and read them out
  task automatic close_bins(string what, int limit = 2000);
    int span;
    span = 0;
    /* verilator unroll_disable */
    for (int v = config_oldest; v < versions.size(); v++)
      if ((window_bins(versions[v].window) + 2) * bin_ticks(versions[v].shift) > span)
        span = (window_bins(versions[v].window) + 2) * bin_ticks(versions[v].shift);
    hold_time(time_now + 22'(span + 64));
    release_credits();
    wait_drained(limit, what);
  endtask

  // Hits 0 to 63 ticks ahead of time_now, and four taken as past
  task automatic case_arrival_wrap(time_t now, logic [4:0] window, logic [2:0] shift);
    int ahead_past[4] = '{64, 65, 127, 8191};
    int ids[64];
    int tots[64];
    int accepts_before;
    int lates_before;
    int others_before;
    case_begin($sformatf("arrival_wrap_%0d_%0d", now[21:14], now[13:0]),
               $sformatf("time_now %0d x 16384 + %0d, hits 0 to 63 ticks ahead, %0d-tick bins, window %0d",
                         now[21:14], now[13:0], bin_ticks(shift), window));
    case_settings(window, shift);

    // Step forward in parts, because a jump of half the 22-bit range would run time backward
    while (22'(now - time_now) > 22'h10_0000) begin
      hold_time(time_now + 22'h10_0000);
      step(8);
    end
    hold_time(now);
    step(12);
    if (sort_done != closing_pointer(now, window, shift))
      case_fail($sformatf("sort_done %0d when idle, C is %0d", sort_done, closing_pointer(now, window, shift)));
    accepts_before = rule_total[RULE_ACCEPT];
    lates_before = rule_total[RULE_LATE];
    others_before = rule_total[RULE_EARLY] + rule_total[RULE_FULL];

    /* verilator unroll_disable */
    for (int ahead = 0; ahead < 64; ahead++) begin
      ids[ahead] = add_hit(ahead % COLUMNS, 8'(ahead), now[13:0] + 14'(ahead),
                           now[13:0] + 14'(ahead + (ahead * 37 + 5) % 1024), RULE_ACCEPT);
      tots[ahead] = int'(tot_of_counts(hits[ids[ahead]].arrival, hits[ids[ahead]].end_count));
    end
    foreach (ahead_past[i])
      void'(add_hit(i, 8'(64 + i), now[13:0] + 14'(ahead_past[i]), now[13:0] + 14'(ahead_past[i] + 9),
                    RULE_LATE));
    wait_until_quiet(1500, case_name);
    if (rule_total[RULE_ACCEPT] - accepts_before != 64 || rule_total[RULE_LATE] - lates_before != 4 ||
        rule_total[RULE_EARLY] + rule_total[RULE_FULL] != others_before)
      case_fail($sformatf("%0d accepted and %0d late, expected 64 and 4, %0d early or full",
                          rule_total[RULE_ACCEPT] - accepts_before, rule_total[RULE_LATE] - lates_before,
                          rule_total[RULE_EARLY] + rule_total[RULE_FULL] - others_before));
    close_bins(case_name);

    /* verilator unroll_disable */
    for (int ahead = 0; ahead < 64; ahead++) check_read_out(ids[ahead], now + 22'(ahead), shift, tots[ahead]);
    if (now == 22'(3 * 16384 + 16383)) check_read_out(ids[2], 22'(4 * 16384 + 1), shift, tots[2]);
    case_end("64 hits read at time_now plus their lead, 4 taken as past and late");
  endtask

  // Long TOT, each word shown after its discharge end
  // Every arrival starts a 1024-tick block, so the whole TOT is reported.
  task automatic case_long_tot();
    int tots[4] = '{1000, 1023, 1000, 1023};
    int waits[4] = '{0, 0, 900, 961};
    int ids[4];
    time_t arrivals[4];
    time_t now;
    time_t arrival;
    case_begin("long_tot", "window 31 of 64-tick bins for TOT 1000 and 1023, window 31 of 2-tick bins for TOT 100");
    case_settings(5'd31, 3'd6);
    foreach (ids[i]) begin
      arrivals[i] = {time_now[21:10] + 12'd2, 10'd0};
      now = arrivals[i] + 22'(tots[i] + waits[i]);
      hold_time(now);
      step(12);
      if (sort_done != spec_bin(now, 3'd6) - 22'd1984)
        case_fail($sformatf("sort_done %0d, C is %0d", sort_done, spec_bin(now, 3'd6) - 22'd1984));
      single(i, arrivals[i][13:0], tots[i], RULE_ACCEPT);
      ids[i] = hits.size() - 1;
      close_bins(case_name);
    end

    // One tick past the window
    now = {time_now[21:10] + 12'd4, 10'd0};
    hold_time(now);
    step(12);
    arrival = now - 22'd1985;
    single(4, arrival[13:0], 1023, RULE_LATE);
    close_bins(case_name);
    foreach (ids[i]) check_read_out(ids[i], arrivals[i], 3'd6, tots[i]);

    // Two-tick bins keep a TOT of 62 at most
    case_settings(5'd31, 3'd1);
    now = {time_now[21:10] + 12'd8, 10'd512};
    hold_time(now);
    step(12);
    if (sort_done != now - 22'd62) case_fail($sformatf("sort_done %0d, C is %0d", sort_done, now - 22'd62));
    arrival = now - 22'd62;
    single(5, arrival[13:0], 62, RULE_ACCEPT);
    ids[0] = hits.size() - 1;
    arrival = now - 22'd63;
    single(6, arrival[13:0], 63, RULE_LATE);
    arrival = now - 22'd100;
    single(7, arrival[13:0], 100, RULE_LATE);
    close_bins(case_name);
    check_read_out(ids[0], now - 22'd62, 3'd1, 62);
    case_end("TOT 1000 and 1023 stored after waits up to 961 ticks, TOT 63 and 100 late in 2-tick bins");
  endtask

  // Open, closed, full and early bins at every bin width
  task automatic case_bin_edges();
    int windows[8] = '{31, 31, 9, 4, 17, 2, 31, 6};
    case_begin("bin_edges", "k = 0 to 7: oldest open bin, the bin just closed, a full bin, 63 and 64 bins after D");
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      logic [2:0] shift;
      logic [4:0] window;
      int ticks;
      int reads_before;
      time_t now;
      time_t close;
      time_t next_bin;
      shift = 3'(k);
      window = 5'(windows[k]);
      ticks = bin_ticks(shift);
      case_settings(window, shift);
      now = time_now + 22'd8192;
      hold_time(now);
      step(12);
      close = closing_pointer(now, window, shift);
      if (sort_done != close) case_fail($sformatf("k %0d: sort_done %0d when idle, C is %0d", k, sort_done, close));
      hold_credits();
      reads_before = reads_total;

      // Bin C open, the bin before it closed
      expect_single(0, close[13:0], close, RULE_ACCEPT);
      expect_single(1, close[13:0] + 14'(ticks - 1), close, RULE_ACCEPT);
      expect_single(2, close[13:0] - 14'd1, close, RULE_LATE);
      /* verilator unroll_disable */
      for (int i = 2; i < BIN_SLOTS; i++) expect_single(i, close[13:0] + 14'(i % ticks), close, RULE_ACCEPT);
      expect_single(3, close[13:0] + 14'(ticks - 1), close, RULE_FULL);
      next_bin = close + 22'(ticks);
      expect_single(4, next_bin[13:0], close, RULE_ACCEPT);

      // Close both bins, so D waits at the next one for a credit
      now = next_bin + 22'(64 * ticks - 32);
      hold_time(now);
      step(40);
      if (reads_total - reads_before != START_CREDITS)
        case_fail($sformatf("k %0d: %0d words left on the start credits", k, reads_total - reads_before));
      if (sort_done != next_bin)
        case_fail($sformatf("k %0d: sort_done %0d with credits withheld, expected %0d", k, sort_done, next_bin));
      expect_single(5, next_bin[13:0] + 14'(63 * ticks), next_bin, RULE_ACCEPT);
      expect_single(6, next_bin[13:0] + 14'(64 * ticks), next_bin, RULE_EARLY);
      close_bins($sformatf("bin edges at k %0d", k));
    end
    case_end("every rule at its edge for k = 0 to 7");
  endtask

  // Walk through every ordered pair of bin widths, each step once
  function automatic void shift_walk(int first, ref int walk[$]);
    bit used[8][8];
    int path[$];
    foreach (used[a, b]) used[a][b] = 0;
    walk.delete();
    path.push_back(first);
    while (path.size() > 0) begin
      int from;
      int to;
      from = path[path.size() - 1];
      to = -1;
      /* verilator unroll_disable */
      for (int k = 0; k < 8; k++) if (to < 0 && k != from && !used[from][k]) to = k;
      if (to >= 0) begin
        used[from][to] = 1;
        path.push_back(to);
      end else begin
        walk.push_front(from);
        void'(path.pop_back());
      end
    end
  endfunction

  // Change k between every pair of values while idle
  task automatic case_shift_pairs();
    int walk[$];
    bit seen[8][8];
    int pairs;
    case_begin("shift_pairs", "k changed between every ordered pair of values while idle, window drawn at random");
    foreach (seen[a, b]) seen[a][b] = 0;
    case_settings(versions[versions.size() - 1].window, versions[versions.size() - 1].shift);
    shift_walk(int'(versions[versions.size() - 1].shift), walk);
    pairs = 0;
    /* verilator unroll_disable */
    for (int i = 1; i < walk.size(); i++) begin
      logic [2:0] old_shift;
      logic [2:0] new_shift;
      logic [4:0] old_window;
      logic [4:0] new_window;
      time_t now;
      time_t old_close;
      time_t new_close;
      time_t rounded;
      time_t expected;
      time_t arrival;
      int widest;
      int tot;
      int id;
      old_shift = 3'(walk[i - 1]);
      new_shift = 3'(walk[i]);
      old_window = versions[versions.size() - 1].window;
      new_window = 5'($urandom_range(31, 0));
      if (old_shift != shift_next) case_fail($sformatf("walk step %0d starts from k %0d, k %0d in force", i, old_shift, shift_next));

      // Park D at an odd multiple of the old bin, so that rounding up shows
      now = time_now + 22'd8192;
      if ((((now >> old_shift) - 22'(window_bins(old_window))) & 22'd1) == 0) now = now + 22'(bin_ticks(old_shift));
      hold_time(now);
      step(12);
      old_close = closing_pointer(now, old_window, old_shift);
      if (sort_done != old_close)
        case_fail($sformatf("k %0d to %0d: sort_done %0d before the change, C is %0d", old_shift, new_shift,
                            sort_done, old_close));

      // D rounded up to the new bin, or C if that is later
      set_config(new_window, new_shift);
      wait_config();
      step(8);
      rounded = spec_bin(old_close + 22'(bin_ticks(new_shift) - 1), new_shift);
      new_close = closing_pointer(now, new_window, new_shift);
      expected = time_before(rounded, new_close) ? new_close : rounded;
      if (sort_done != expected)
        case_fail($sformatf("k %0d to %0d, window %0d to %0d: sort_done %0d, expected %0d (D %0d rounded up, C %0d)",
                            old_shift, new_shift, old_window, new_window, sort_done, expected, old_close,
                            new_close));

      // One hit in a bin that differs between the two widths
      now = now + 22'd8192;
      now = {now[21:7], 7'd100};
      hold_time(now);
      step(12);
      if (sort_done != closing_pointer(now, new_window, new_shift))
        case_fail($sformatf("k %0d: sort_done %0d when idle, C is %0d", new_shift, sort_done,
                            closing_pointer(now, new_window, new_shift)));
      widest = (old_shift > new_shift) ? int'(old_shift) : int'(new_shift);
      arrival = now | 22'((1 << widest) - 1);
      if (spec_bin(arrival, old_shift) == spec_bin(arrival, new_shift))
        case_fail($sformatf("arrival %0d lies in the same bin at k %0d and %0d", arrival, old_shift, new_shift));
      id = add_hit(i % COLUMNS, 8'(i), arrival[13:0], arrival[13:0] + 14'($urandom_range(1023, 0)), RULE_ACCEPT);
      tot = int'(tot_of_counts(hits[id].arrival, hits[id].end_count));
      wait_until_quiet(200, case_name);
      close_bins(case_name);
      check_read_out(id, arrival, new_shift, tot);
      if (!seen[old_shift][new_shift]) pairs++;
      seen[old_shift][new_shift] = 1;
    end
    if (pairs != 56) case_fail($sformatf("%0d of 56 ordered pairs of k changed", pairs));
    case_end($sformatf("%0d changes of k, D rounded up and the next hit binned at the new width", pairs));
  endtask

  // Run selection
  initial begin
    step(2);
    if (tot_table_errors() != 0) fail("model TOT decode disagrees with the worked values");
    void'($urandom(seed));
    case (test_name)
      "rate":         test_rate();
      "latency":      test_latency();
      "capacity":     test_capacity();
      "backpressure": test_backpressure();
      "bursts":       test_bursts();
      "sparse":       test_sparse();
      "tot":          test_tot();
      "config":       test_config();
      "edges":        test_edges();
      "reset":        test_reset();
      "start_far":    test_start_far();
      "buffer":       test_buffer();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
