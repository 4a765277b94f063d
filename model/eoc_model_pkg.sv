// Tarazed-EOC reference model

package eoc_model_pkg;

  // Sizes and rates
  localparam int TIME_WIDTH = 22;
  localparam int COUNT_SPAN = 16384;
  localparam int AHEAD_TICKS = 64;
  localparam int TOT_MAX = 1023;
  localparam int BIN_COUNT = 64;
  localparam int BIN_SLOTS = 16;
  localparam int START_CREDITS = 16;
  localparam int READ_LATENCY = 3;
  localparam int READ_LATENCY_BOUND = 4;
  localparam int CLOSE_SETTLE_CYCLES = 3;
  localparam int PARTITION_COLUMNS = 16;
  localparam int MARKER_SPAN = 1024;

  typedef logic [21:0] time_t;

  typedef enum int {
    RULE_ACCEPT = 0,
    RULE_LATE = 1,
    RULE_EARLY = 2,
    RULE_FULL = 3
  } rule_t;

  localparam logic [1:0] KIND_FILLER = 2'b00;
  localparam logic [1:0] KIND_HIT = 2'b01;
  localparam logic [1:0] KIND_MARKER = 2'b10;

  // Gray codes
  function automatic logic [13:0] gray_encode(logic [13:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [13:0] gray_decode(logic [13:0] code);
    logic [13:0] value;
    value[13] = code[13];
    for (int i = 12; i >= 0; i--) value[i] = value[i+1] ^ code[i];
    return value;
  endfunction

  function automatic logic [9:0] gray_decode10(logic [9:0] code);
    logic [9:0] value;
    value[9] = code[9];
    for (int i = 8; i >= 0; i--) value[i] = value[i+1] ^ code[i];
    return value;
  endfunction

  // Modular time arithmetic
  function automatic int time_diff(time_t later, time_t earlier);
    logic signed [21:0] difference;
    difference = later - earlier;
    return int'(difference);
  endfunction

  function automatic bit time_before(time_t a, time_t b);
    return time_diff(a, b) < 0;
  endfunction

  function automatic time_t time_add(time_t base, int ticks);
    return base + time_t'(ticks);
  endfunction

  // Column word
  function automatic logic [31:0] column_word(logic [7:0] pixel, logic [13:0] arrival_count,
                                              logic [13:0] end_count);
    logic [13:0] end_gray;
    end_gray = gray_encode(end_count);
    return {pixel, gray_encode(arrival_count), end_gray[9:0]};
  endfunction

  function automatic logic [13:0] column_word_arrival(logic [31:0] word);
    return gray_decode(word[23:10]);
  endfunction

  // Arrival time extension
  function automatic time_t extend_arrival(logic [13:0] arrival_count, time_t time_now);
    logic [13:0] ahead;
    ahead = arrival_count - time_now[13:0];
    if (int'(ahead) < AHEAD_TICKS) return time_now + time_t'(ahead);
    return time_now + time_t'(ahead) - time_t'(COUNT_SPAN);
  endfunction

  // Time over threshold
  function automatic logic [9:0] decode_tot(logic [13:0] arrival_count, logic [9:0] end_field);
    int decoded;
    int arrival_low;
    int end_first;
    int tot;
    decoded = int'(gray_decode10(end_field));
    arrival_low = int'(arrival_count[9:0]);
    end_first = arrival_count[10] ? TOT_MAX - decoded : decoded;
    if (end_first >= arrival_low) return 10'(end_first - arrival_low);
    tot = 1024 + (TOT_MAX - end_first) - arrival_low;
    if (tot > TOT_MAX) tot = TOT_MAX;
    return 10'(tot);
  endfunction

  function automatic logic [9:0] tot_of_counts(logic [13:0] arrival_count, logic [13:0] end_count);
    logic [13:0] end_gray;
    end_gray = gray_encode(end_count);
    return decode_tot(arrival_count, end_gray[9:0]);
  endfunction

  // Reports a decoded TOT below a true TOT that is still under the limit
  function automatic bit tot_aliased(logic [13:0] arrival_count, logic [13:0] end_count);
    logic [13:0] span;
    span = end_count - arrival_count;
    return span >= 14'd1024 && int'(tot_of_counts(arrival_count, end_count)) < TOT_MAX;
  endfunction

  // Sorter word
  function automatic logic [31:0] sorter_word(logic [3:0] column, logic [7:0] pixel,
                                              time_t arrival, logic [9:0] tot);
    return {column, pixel, arrival[9:0], tot};
  endfunction

  function automatic logic [31:0] eoc_word(logic [3:0] column, logic [31:0] col_word,
                                           time_t time_now);
    logic [13:0] arrival_count;
    arrival_count = gray_decode(col_word[23:10]);
    return sorter_word(column, col_word[31:24], extend_arrival(arrival_count, time_now),
                       decode_tot(arrival_count, col_word[9:0]));
  endfunction

  function automatic time_t word_arrival(logic [31:0] word, time_t bin);
    return {bin[21:10], word[19:10]};
  endfunction

  // Bins
  function automatic time_t bin_time(time_t arrival, logic [2:0] shift);
    return (arrival >> shift) << shift;
  endfunction

  function automatic logic [5:0] bin_index(time_t arrival, logic [2:0] shift);
    return 6'(arrival >> shift);
  endfunction

  function automatic int bin_ticks(logic [2:0] shift);
    return 1 << shift;
  endfunction

  function automatic bit word_in_bin(logic [31:0] word, time_t bin, logic [2:0] shift);
    return bin_time(word_arrival(word, bin), shift) == bin;
  endfunction

  function automatic int window_bins(logic [4:0] window);
    return (window == 0) ? 1 : int'(window);
  endfunction

  function automatic time_t closing_pointer(time_t time_now, logic [4:0] window, logic [2:0] shift);
    return bin_time(time_now, shift) - time_t'(window_bins(window) * bin_ticks(shift));
  endfunction

  function automatic time_t round_up_bin(time_t value, logic [2:0] shift);
    return bin_time(value + time_t'(bin_ticks(shift) - 1), shift);
  endfunction

  // Drop rules in their priority
  function automatic rule_t drop_rule(time_t bin, time_t closing, time_t drain, int words,
                                      logic [2:0] shift);
    if (time_before(bin, closing) || time_before(bin, drain)) return RULE_LATE;
    if (time_diff(bin, drain) >= BIN_COUNT * bin_ticks(shift)) return RULE_EARLY;
    if (words >= BIN_SLOTS) return RULE_FULL;
    return RULE_ACCEPT;
  endfunction

  function automatic string rule_name(rule_t rule);
    case (rule)
      RULE_ACCEPT: return "accept";
      RULE_LATE:   return "late";
      RULE_EARLY:  return "early";
      default:     return "full";
    endcase
  endfunction

  // Time base at the top
  function automatic time_t next_time_now(time_t time_now, bit valid, logic [13:0] count);
    if (!valid) return time_t'(COUNT_SPAN) + time_t'(count);
    if (count == time_now[13:0]) return time_now;
    if (count == time_now[13:0] + 14'd1) return time_now + 22'd1;
    return {time_now[21:14] + 8'd1, count};
  endfunction

  // Packets
  function automatic logic [47:0] hit_packet(logic [5:0] column, logic [7:0] pixel,
                                             time_t arrival, logic [9:0] tot);
    return {KIND_HIT, column, pixel, arrival, tot};
  endfunction

  function automatic logic [47:0] marker_packet(time_t marker_time);
    return {KIND_MARKER, 6'd0, 8'd0, marker_time, 10'd0};
  endfunction

  function automatic logic [47:0] sorter_packet(logic [1:0] partition, logic [31:0] word,
                                                time_t bin);
    return hit_packet({partition, word[31:28]}, word[27:20], word_arrival(word, bin), word[9:0]);
  endfunction

  // Worked TOT values of the interface document
  function automatic int tot_table_errors();
    int arrivals[7] = '{1030, 1020, 0, 1000, 1020, 100, 1020};
    int ends[7] = '{1040, 1030, 1023, 1000, 1500, 1124, 2050};
    int fields[7] = '{536, 517, 512, 540, 818, 598, 3};
    int tots[7] = '{10, 10, 1023, 0, 480, 823, 1023};
    int errors;
    logic [13:0] end_gray;
    errors = 0;
    for (int i = 0; i < 7; i++) begin
      end_gray = gray_encode(14'(ends[i]));
      if (int'(end_gray[9:0]) != fields[i]) errors++;
      if (int'(decode_tot(14'(arrivals[i]), 10'(fields[i]))) != tots[i]) errors++;
    end
    if (tot_aliased(14'd100, 14'd1124) != 1'b1) errors++;
    if (tot_aliased(14'd1020, 14'd2050) != 1'b0) errors++;
    return errors;
  endfunction

  // Sorted stream scoreboard
  // Words are expected per bin in store order, and an optional word may be
  // missing. A word read past an unread optional word of its own column, or
  // of any column in strict order, marks that word as dropped.
  class sorter_scoreboard;

    typedef struct {
      logic [31:0] word;
      bit          optional;
      int          tag;
    } entry_t;

    typedef enum int {TAG_WAITING, TAG_READ, TAG_SKIPPED, TAG_RULED_OUT} tag_state_t;

    string      name;
    bit         strict_order;
    entry_t     queue[time_t][$];
    tag_state_t tag_state[int];
    time_t      tag_bin[int];
    time_t      last_done;
    bit         done_seen;
    int         errors;
    string      message;
    int         expected_words;
    int         read_words;
    int         skipped_words;
    int         offered_hits;
    int         rule_events[4];

    function new(string label = "sorter", bit strict = 0);
      name = label;
      strict_order = strict;
      clear();
    endfunction

    function void clear();
      queue.delete();
      tag_state.delete();
      tag_bin.delete();
      last_done = '0;
      done_seen = 0;
      errors = 0;
      message = "";
      expected_words = 0;
      read_words = 0;
      skipped_words = 0;
      offered_hits = 0;
      foreach (rule_events[i]) rule_events[i] = 0;
    endfunction

    function void fail(string text);
      errors++;
      message = $sformatf("%s: %s", name, text);
    endfunction

    // Expect a word
    function void expect_word(time_t bin, logic [31:0] word, bit optional = 0, int tag = -1);
      entry_t entry;
      entry.word = word;
      entry.optional = optional;
      entry.tag = tag;
      queue[bin].push_back(entry);
      expected_words++;
      if (tag >= 0) begin
        tag_state[tag] = TAG_WAITING;
        tag_bin[tag] = bin;
      end
    endfunction

    // Settle an optional word
    function void make_mandatory(int tag);
      time_t bin;
      if (!tag_state.exists(tag)) return;
      bin = tag_bin[tag];
      if (tag_state[tag] == TAG_SKIPPED)
        fail($sformatf("stored word %0d of bin %0d was passed over", tag, bin));
      if (tag_state[tag] != TAG_WAITING) return;
      for (int i = 0; i < queue[bin].size(); i++)
        if (queue[bin][i].tag == tag) queue[bin][i].optional = 0;
    endfunction

    function void rule_out(int tag);
      time_t bin;
      int index;
      if (!tag_state.exists(tag)) return;
      bin = tag_bin[tag];
      if (tag_state[tag] == TAG_READ)
        fail($sformatf("dropped word %0d of bin %0d was read", tag, bin));
      if (tag_state[tag] != TAG_WAITING) return;
      tag_state[tag] = TAG_RULED_OUT;
      index = -1;
      for (int i = 0; i < queue[bin].size(); i++)
        if (queue[bin][i].tag == tag) index = i;
      if (index >= 0) queue[bin].delete(index);
      if (queue[bin].size() == 0) queue.delete(bin);
      expected_words--;
    endfunction

    // Check a word read with its sort_done
    function bit check_read(time_t done, logic [31:0] word, output int tag);
      int match;
      tag = -1;
      if (done_seen && time_before(done, last_done)) begin
        fail($sformatf("bin %0d read after bin %0d", done, last_done));
        return 0;
      end
      pass_bins(done);
      if (!queue.exists(done)) begin
        fail($sformatf("word %08h in bin %0d, which holds no expected word", word, done));
        return 0;
      end
      match = -1;
      for (int i = 0; i < queue[done].size() && match < 0; i++)
        if (queue[done][i].word == word) match = i;
      if (match < 0) begin
        fail($sformatf("word %08h not expected in bin %0d", word, done));
        return 0;
      end
      for (int i = match - 1; i >= 0; i--)
        if (strict_order || queue[done][i].word[31:28] == word[31:28]) begin
          if (!queue[done][i].optional) begin
            fail($sformatf("word %08h of bin %0d read before %08h", word, done,
                           queue[done][i].word));
            return 0;
          end
          skip_entry(done, i);
          match--;
        end
      tag = queue[done][match].tag;
      if (tag >= 0) tag_state[tag] = TAG_READ;
      queue[done].delete(match);
      if (queue[done].size() == 0) queue.delete(done);
      read_words++;
      return 1;
    endfunction

    function void skip_entry(time_t bin, int index);
      if (queue[bin][index].tag >= 0) tag_state[queue[bin][index].tag] = TAG_SKIPPED;
      queue[bin].delete(index);
      skipped_words++;
    endfunction

    // Finish every bin before done
    function void pass_bins(time_t done);
      time_t passed[$];
      if (done_seen && time_before(done, last_done)) return;
      last_done = done;
      done_seen = 1;
      foreach (queue[bin]) if (time_before(bin, done)) passed.push_back(bin);
      foreach (passed[p]) begin
        while (queue[passed[p]].size() > 0) begin
          if (!queue[passed[p]][0].optional)
            fail($sformatf("word %08h of bin %0d missing, sort_done at %0d",
                           queue[passed[p]][0].word, passed[p], done));
          skip_entry(passed[p], 0);
        end
        queue.delete(passed[p]);
      end
    endfunction

    // Accounting
    function void note_offered();
      offered_hits++;
    endfunction

    function void note_event(rule_t rule);
      rule_events[rule]++;
    endfunction

    function int pending_words(bit mandatory_only = 1);
      int count;
      count = 0;
      foreach (queue[bin]) begin
        entry_t entries[$];
        entries = queue[bin];
        foreach (entries[i]) if (!mandatory_only || !entries[i].optional) count++;
      end
      return count;
    endfunction

    function int bin_words(time_t bin);
      return queue.exists(bin) ? queue[bin].size() : 0;
    endfunction

    function bit oldest_bin(output time_t bin);
      bit found;
      found = 0;
      foreach (queue[key])
        if (!found || time_before(key, bin)) begin
          bin = key;
          found = 1;
        end
      return found;
    endfunction

    function bit check_accounting();
      int events;
      events = 0;
      foreach (rule_events[i]) events += rule_events[i];
      if (events != offered_hits) begin
        fail($sformatf("%0d hits offered, %0d events", offered_hits, events));
        return 0;
      end
      if (rule_events[RULE_ACCEPT] != read_words + pending_words(0)) begin
        fail($sformatf("%0d accepted, %0d read, %0d pending", rule_events[RULE_ACCEPT],
                       read_words, pending_words(0)));
        return 0;
      end
      return 1;
    endfunction

    function string summary();
      return $sformatf("%s: %0d read, %0d skipped, %0d pending, events %0d/%0d/%0d/%0d, %0d errors",
                       name, read_words, skipped_words, pending_words(0),
                       rule_events[RULE_ACCEPT], rule_events[RULE_LATE], rule_events[RULE_EARLY],
                       rule_events[RULE_FULL], errors);
    endfunction

  endclass

endpackage
