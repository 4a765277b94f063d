// Sorter readout across bin boundaries

`timescale 1ns/1ps

module sorter_turn_tb;

  localparam int COLUMNS = 16;
  localparam int START_CREDITS = 16;
  localparam int RING = 64;
  localparam int WINDOW = 31;
  localparam int AHEAD_TICKS = 64;
  localparam int SETTLE_CYCLES = 12;
  localparam int CYCLE_LIMIT = 60000;
  localparam int ERROR_LIMIT = 24;

  typedef logic [21:0] time_t;

  typedef struct {
    logic [31:0] word;
    time_t       bin;
  } expect_t;

  // Clock and run options
  real   period_ns = 8.696;
  string test_name = "turn_case";
  logic  core_clk = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Partition ports
  logic         rst_n = 1'b0;
  logic [21:0]  time_now = '0;
  logic [13:0]  ts_gray = '0;
  logic [223:0] ts_drop;
  logic [511:0] col_data = '0;
  logic [15:0]  col_valid = '0;
  logic [15:0]  col_token;
  logic [15:0]  cfg_col_enable = '1;
  logic [4:0]   cfg_window = 5'(WINDOW);
  logic [2:0]   cfg_bin_shift = 3'd0;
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
  int          cycle = 0;
  int          errors = 0;
  event        cycle_done;
  int          shift = 0;
  bit          reset_next = 1'b0;
  time_t       time_next = '0;
  logic [31:0] column_words[COLUMNS][$];
  bit          column_shown[COLUMNS];
  int          column_token_cycle[COLUMNS];
  expect_t     expected[$];
  int          word_cycles[$];
  int          accepts = 0;
  int          words_read = 0;
  int          credits_returned = 0;
  int          credits_to_send = 0;
  int          serial = 0;
  int          cases_run = 0;
  int          cases_failed = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Time and bin helpers
  function automatic logic [13:0] gray(logic [13:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic time_t bin_ticks();
    return 22'd1 << shift;
  endfunction

  function automatic time_t bin_span(int count);
    return 22'(count) << shift;
  endfunction

  function automatic time_t bin_of(time_t value);
    return value & ~(bin_ticks() - 22'd1);
  endfunction

  function automatic int entry_of(time_t bin);
    return int'((bin >> shift) & 22'd63);
  endfunction

  function automatic time_t closing(time_t now);
    return bin_of(now) - bin_span(WINDOW);
  endfunction

  function automatic int signed_diff(time_t later, time_t earlier);
    logic signed [21:0] difference;
    difference = later - earlier;
    return int'(difference);
  endfunction

  function automatic string bin_text(time_t bin);
    return $sformatf("bin %0d (entry %0d)", bin, entry_of(bin));
  endfunction

  // Column words and their sorter words
  function automatic void add_word(int column, time_t arrival, int tot_wish);
    logic [7:0]  pixel;
    logic [13:0] end_count;
    logic [13:0] end_gray;
    int          tot;
    expect_t     item;
    pixel = 8'(serial);
    serial++;
    // Keep the discharge end in the arrival's 1024-tick block, so that TOT is the plain difference
    tot = tot_wish;
    if (int'(arrival[9:0]) + tot > 1023) tot = 1023 - int'(arrival[9:0]);
    end_count = arrival[13:0] + 14'(tot);
    end_gray = gray(end_count);
    column_words[column].push_back({pixel, gray(arrival[13:0]), end_gray[9:0]});
    item.word = {4'(column), pixel, arrival[9:0], 10'(tot)};
    item.bin = bin_of(arrival);
    expected.push_back(item);
  endfunction

  // Word at the sorter output
  function automatic void take_word();
    int found;
    words_read++;
    word_cycles.push_back(cycle);
    if (words_read > START_CREDITS + credits_returned)
      fail($sformatf("word %0d read with only %0d credits returned", words_read, credits_returned));
    found = -1;
    foreach (expected[i])
      if (found < 0 && expected[i].word == sort_word) found = i;
    if (found < 0) begin
      fail($sformatf("sort_word %08h was never stored or left twice", sort_word));
      return;
    end
    if (found > 0)
      fail($sformatf("sort_word %08h of %s left ahead of %0d words stored before it, the first of %s",
                     sort_word, bin_text(expected[found].bin), found, bin_text(expected[0].bin)));
    if (sort_done !== expected[found].bin)
      fail($sformatf("sort_done %0d with the word of %s", sort_done, bin_text(expected[found].bin)));
    expected.delete(found);
  endfunction

  // Sample the partition outputs
  function automatic void sample_outputs();
    if (!rst_n) return;
    for (int n = 0; n < COLUMNS; n++) begin
      if (!col_token[n]) continue;
      if (!column_shown[n] || column_token_cycle[n] >= 0)
        fail($sformatf("col_token[%0d] with no word waiting for it", n));
      else
        column_token_cycle[n] = cycle;
    end
    if (evt_accept) accepts++;
    if (evt_late) fail("evt_late for a hit of an open bin");
    if (evt_early) fail("evt_early for a hit within 64 bins of D");
    if (evt_full) fail("evt_full for a bin of at most 16 words");
    if (sort_valid) take_word();
  endfunction

  // Drive one cycle of inputs
  function automatic void drive_inputs();
    rst_n = reset_next;
    time_now = time_next;
    ts_gray = gray(time_now[13:0]);

    // Return a credit only for a word already received
    sort_credit = 1'b0;
    if (credits_to_send > 0 && words_read > credits_returned) begin
      sort_credit = 1'b1;
      credits_to_send--;
      credits_returned++;
    end

    // Hold each word through its token cycle, then show the next
    for (int n = 0; n < COLUMNS; n++) begin
      if (column_shown[n] && column_token_cycle[n] >= 0 && column_token_cycle[n] < cycle) begin
        column_shown[n] = 1'b0;
        column_token_cycle[n] = -1;
      end
      if (!column_shown[n] && column_words[n].size() > 0) begin
        col_data[32*n +: 32] = column_words[n].pop_front();
        column_shown[n] = 1'b1;
      end
      col_valid[n] = column_shown[n];
      if (!column_shown[n]) col_data[32*n +: 32] = '0;
    end
  endfunction

  // Cycle process
  initial begin
    for (int n = 0; n < COLUMNS; n++) begin
      column_shown[n] = 1'b0;
      column_token_cycle[n] = -1;
    end
    forever begin
      @(negedge core_clk);
      sample_outputs();
      drive_inputs();
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        $display("BENCH ERROR watchdog: %0d cycles", CYCLE_LIMIT);
        $display("BENCH FAIL");
        $finish;
      end
      -> cycle_done;
    end
  end

  initial begin
    #(1.0e6);
    $display("BENCH ERROR watchdog: simulation time %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // Wait whole cycles
  task automatic step(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // Move time forward in hops of less than half the 22-bit range
  task automatic move_time(time_t target);
    while (22'(target - time_next) > 22'(1 << 19)) begin
      time_next = time_next + 22'(1 << 19);
      step(4);
    end
    time_next = target;
  endtask

  // Reset and take the settings
  task automatic start(int bin_shift);
    shift = bin_shift;
    cfg_bin_shift = 3'(bin_shift);
    cfg_window = 5'(WINDOW);
    reset_next = 1'b0;
    step(4);
    reset_next = 1'b1;
    step(4);
    time_next = 22'd16384 + 22'd700;
    step(16);
    if (sort_done !== closing(time_next))
      fail($sformatf("sort_done %0d after the start, expected C = %0d", sort_done, closing(time_next)));
    $display("run %s: bin shift %0d, window %0d, time %0d", test_name, shift, WINDOW, time_now);
  endtask

  // Wait for every stored word to be accepted
  task automatic wait_accepts(int base_count, int count, string what);
    int start_cycle;
    start_cycle = cycle;
    while (accepts < base_count + count && cycle - start_cycle < 200) step(1);
    if (accepts < base_count + count) fail($sformatf("%s: %0d of %0d hits stored", what, accepts - base_count, count));
  endtask

  // Close a bin and give the read side time to see it
  task automatic close_past(time_t last);
    while (signed_diff(closing(time_next), last) <= int'(bin_span(2))) begin
      time_next = time_next + bin_ticks();
      step(1);
    end
    step(SETTLE_CYCLES);
  endtask

  // Spend the start credits
  task automatic spend_start_credits();
    time_t bin;
    int    first;
    int    start_cycle;
    bin = bin_of(time_next) - bin_span(WINDOW - 2);
    for (int w = 0; w < START_CREDITS; w++) add_word(COLUMNS - 1, bin + (22'(w) & (bin_ticks() - 22'd1)), 5 + w);
    wait_accepts(accepts, START_CREDITS, "start credits");
    close_past(bin);
    start_cycle = cycle;
    while (words_read < START_CREDITS && cycle - start_cycle < 60) step(1);
    step(4);
    if (words_read != START_CREDITS) begin
      fail($sformatf("%0d of %0d words left on the start credits", words_read, START_CREDITS));
    end else begin
      first = word_cycles[0];
      if (word_cycles[START_CREDITS - 1] != first + START_CREDITS - 1)
        fail($sformatf("the %0d words of %s took %0d cycles", START_CREDITS, bin_text(bin),
                       word_cycles[START_CREDITS - 1] - first + 1));
    end
    if (expected.size() != 0) fail($sformatf("%0d words of %s still unread", expected.size(), bin_text(bin)));
    expected.delete();
    word_cycles.delete();
    step(4);
    $display("run %s: start credits spent on %s, credits now held", test_name, bin_text(bin));
  endtask

  // Bins that hold words, the first one bin after C, read with one credit a cycle
  // Every column feeds one bin, so that a bin's words reach the sorter in the
  // order in which they were queued. sort_valid stays high across each bin
  // boundary unless idles gives the cycles that the boundary may take.
  task automatic run_case(string label, time_t first, int gaps[$], int counts[$], int idles[$]);
    time_t       chain[$];
    time_t       start_time;
    time_t       last;
    int          total;
    int          accepts_before;
    int          reads_before;
    int          start_cycle;
    int          case_errors;
    int          word_bin[$];
    int          column;
    int          idle;
    int          allowed;
    string       cycles;

    case_errors = errors;
    chain.push_back(first);
    foreach (gaps[i]) chain.push_back(chain[i] + bin_span(gaps[i]));
    last = chain[chain.size() - 1];
    total = 0;
    foreach (counts[i]) begin
      total += counts[i];
      for (int w = 0; w < counts[i]; w++) word_bin.push_back(i);
    end

    // Check that the case can be stored
    start_time = first + bin_span(WINDOW - 1);
    if (signed_diff(start_time, time_next) < 0 ||
        signed_diff(last + bin_ticks() - 22'd1, start_time) >= AHEAD_TICKS ||
        signed_diff(last, closing(start_time)) >= int'(bin_span(RING))) begin
      fail($sformatf("%s: case from %s to %s cannot be stored", label, bin_text(first), bin_text(last)));
      return;
    end

    // Open the first bin
    move_time(start_time);
    step(6);

    // Queue the words
    accepts_before = accepts;
    reads_before = words_read;
    foreach (chain[i]) begin
      column = (cases_run + i) % COLUMNS;
      for (int w = 0; w < counts[i]; w++)
        add_word(column, chain[i] + (22'(w) & (bin_ticks() - 22'd1)), 3 + 7 * w + i);
    end
    wait_accepts(accepts_before, total, label);

    // Close every bin with credits held
    close_past(last);
    if (words_read != reads_before) fail($sformatf("%s: %0d words left with no credit", label, words_read - reads_before));
    if (sort_done !== first) fail($sformatf("%s: sort_done %0d with D parked, expected %0d", label, sort_done, first));

    // Return one credit a cycle
    word_cycles.delete();
    credits_to_send = total;
    start_cycle = cycle;
    while (word_cycles.size() < total && cycle - start_cycle < total + 40) step(1);
    step(6);

    // Judge the readout
    if (word_cycles.size() != total) begin
      fail($sformatf("%s: %0d of %0d words left", label, word_cycles.size(), total));
    end else begin
      for (int i = 1; i < total; i++) begin
        idle = word_cycles[i] - word_cycles[i-1] - 1;
        allowed = 0;
        if (word_bin[i] != word_bin[i-1] && word_bin[i-1] < idles.size()) allowed = idles[word_bin[i-1]];
        if (idle == allowed) continue;
        cycles = (idle == 1) ? "1 cycle" : $sformatf("%0d cycles", idle);
        if (word_bin[i] == word_bin[i-1])
          fail($sformatf("%s: sort_valid low for %s inside %s", label, cycles, bin_text(chain[word_bin[i]])));
        else
          fail($sformatf("%s: sort_valid low for %s between the last word of %s and %s, expected %0d", label,
                         cycles, bin_text(chain[word_bin[i-1]]), bin_text(chain[word_bin[i]]), allowed));
      end
    end
    if (expected.size() != 0) fail($sformatf("%s: %0d stored words never left, the first of %s", label,
                                             expected.size(), bin_text(expected[0].bin)));
    expected.delete();
    credits_to_send = 0;
    cases_run++;
    if (errors != case_errors) cases_failed++;
  endtask

  // First bin at a ring entry that can open after the current time
  function automatic time_t bin_at_entry(int entry);
    time_t base;
    base = bin_of(time_next) - bin_span(WINDOW - 3);
    return base + bin_span((entry - entry_of(base) + RING) % RING);
  endfunction

  // Gap limit of a two-bin case at this bin width
  function automatic bit fits(int gap);
    return gap < RING - 2 && (gap - (WINDOW - 1) + 1) * (1 << shift) <= AHEAD_TICKS;
  endfunction

  // Two bins
  task automatic pair(string label, int from, int to, int first_words, int second_words);
    int gaps[$];
    int counts[$];
    int idles[$];
    gaps = '{(to - from + RING) % RING};
    counts = '{first_words, second_words};
    run_case(label, bin_at_entry(from), gaps, counts, idles);
  endtask

  // Group summary
  task automatic group_end(string name, int first_case, int first_failed);
    $display("run %s: %s, %0d cases, %0d with a miss", test_name, name, cases_run - first_case,
             cases_failed - first_failed);
  endtask

  // Case from the readout rule: entries 60 and 3, six words each
  task automatic test_turn_case();
    int gaps[$];
    int counts[$];
    int idles[$];
    time_t bin;
    start(0);
    spend_start_credits();
    bin = bin_at_entry(60);
    gaps = '{7};
    counts = '{6, 6};
    $display("run %s: 6 words in %s, 6 in %s, none between", test_name, bin_text(bin), bin_text(bin + bin_span(7)));
    run_case("turn case", bin, gaps, counts, idles);
    $display("run %s: %0d words read, %0d credits returned", test_name, words_read, credits_returned);
  endtask

  // Jumps between two bins across entry 63, both parities of the target
  task automatic sweep_turns();
    int first_case;
    int first_failed;
    first_case = cases_run;
    first_failed = cases_failed;
    for (int from = 56; from < RING; from++)
      for (int to = 0; to < 8; to++)
        pair($sformatf("turn %0d to %0d", from, to), from, to, 1 + from % 3, 1 + (from + to) % 4);
    group_end("turns from entries 56..63 to 0..7", first_case, first_failed);
  endtask

  // Turns to far targets, one for each bit of the entry
  task automatic sweep_target_bits();
    int first_case;
    int first_failed;
    int targets[$];
    first_case = cases_run;
    first_failed = cases_failed;
    targets = '{8, 9, 16, 17, 24, 31, 32, 33, 40, 45, 47, 55, 59};
    foreach (targets[i])
      for (int from = 62; from < RING; from++)
        if (fits(RING - from + targets[i]))
          pair($sformatf("turn %0d to %0d", from, targets[i]), from, targets[i], 2, 1 + i % 3);
    group_end("turns to far targets", first_case, first_failed);
  endtask

  // Jumps that stay inside the ring
  task automatic sweep_straight();
    int first_case;
    int first_failed;
    int starts[$];
    int steps[$];
    first_case = cases_run;
    first_failed = cases_failed;
    starts = '{0, 1, 6, 9, 22, 31, 33, 46, 51, 56, 60};
    steps = '{1, 2, 3, 5, 8, 13, 21, 34};
    foreach (starts[i])
      foreach (steps[j])
        if (starts[i] + steps[j] < RING && fits(steps[j]))
          pair($sformatf("jump %0d to %0d", starts[i], starts[i] + steps[j]), starts[i], starts[i] + steps[j],
               1 + (i + j) % 3, 1 + j % 2);
    group_end("jumps within the ring", first_case, first_failed);
  endtask

  // Several bins in a row, read in bin order
  // Keep four words or more in each bin but the first that D leaves by a
  // jump, because the look-ahead works from D's place three cycles back and
  // D passes empty bins one a cycle until it has caught up. The last case
  // breaks this on purpose.
  task automatic sweep_chains();
    int first_case;
    int first_failed;
    int gaps[$];
    int counts[$];
    int idles[$];
    first_case = cases_run;
    first_failed = cases_failed;
    gaps = '{2, 3, 1, 2, 3};
    counts = '{2, 4, 1, 4, 4, 1};
    run_case("chain from 57", bin_at_entry(57), gaps, counts, idles);
    gaps = '{1, 2, 7, 1};
    counts = '{3, 4, 4, 4, 1};
    run_case("chain from 30", bin_at_entry(30), gaps, counts, idles);
    gaps = '{1, 4, 9};
    counts = '{1, 4, 5, 6};
    run_case("chain from 61", bin_at_entry(61), gaps, counts, idles);
    gaps = '{5};
    counts = '{16, 1};
    run_case("full bin at 62", bin_at_entry(62), gaps, counts, idles);

    // Check the steps after a jump
    // D jumps to entry 61 and leaves its one word at once, so it passes
    // entries 62 and 63 one a cycle and comes to entry 0 by steps. The words
    // of entry 1 must still follow those of entry 0 at once.
    gaps = '{3, 3, 1};
    counts = '{2, 1, 1, 3};
    idles = '{0, 2, 0};
    run_case("steps after a jump", bin_at_entry(58), gaps, counts, idles);
    group_end("chains of bins", first_case, first_failed);
  endtask

  // Turns where the bin time carries into a higher bit, then the 22-bit wrap
  task automatic sweep_carries();
    int first_case;
    int first_failed;
    int gaps[$];
    int counts[$];
    int idles[$];
    longint boundary;
    longint unit;
    time_t first;
    first_case = cases_run;
    first_failed = cases_failed;
    for (int bit_index = 6 + shift; bit_index <= 22; bit_index++) begin
      unit = longint'(1) << bit_index;
      boundary = ((longint'(time_next) + longint'(bin_span(2 * WINDOW))) / unit + 1) * unit;
      if (bit_index < 22 && (boundary / unit) % 2 == 0) boundary += unit;
      first = 22'(boundary) - bin_span(3);
      move_time(first - bin_span(WINDOW));
      gaps = '{(bit_index % 2 == 0) ? 6 : 5};
      counts = '{2, 3};
      run_case($sformatf("carry into bit %0d", bit_index), first, gaps, counts, idles);
    end
    group_end("turns that carry into bits 6+k to 21 and wrap", first_case, first_failed);
  endtask

  // Sweep at one bin width
  task automatic test_sweep(int bin_shift);
    start(bin_shift);
    spend_start_credits();
    sweep_turns();
    sweep_target_bits();
    sweep_straight();
    sweep_chains();
    sweep_carries();
  endtask

  // Run selection
  initial begin
    step(1);
    case (test_name)
      "turn_case": test_turn_case();
      "shift0":    test_sweep(0);
      "shift1":    test_sweep(1);
      "shift2":    test_sweep(2);
      default:     fail($sformatf("unknown run %s", test_name));
    endcase
    step(8);
    if (accepts != words_read) fail($sformatf("%0d hits stored, %0d words read", accepts, words_read));
    $display("run %s: %0d cases, %0d words stored, %0d read, %0d cycles", test_name, cases_run, accepts,
             words_read, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
