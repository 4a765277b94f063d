// Sorted stream receiver

module stream_rx #(
  parameter int STAGES = 2,
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sort_valid,
  input  logic [31:0] sort_word,
  input  logic [21:0] sort_done,
  output logic        sort_credit,
  output logic        head_valid,
  output logic [31:0] head_word,
  output logic [11:0] head_high,
  output logic [21:0] done_latest,
  input  logic        pop,
  output logic        busy,
  input  logic        scan_mode
);

  localparam int SLOTS = DEPTH - 1;
  localparam int PTR_WIDTH = $clog2(SLOTS);
  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [STAGES-1:0]        stage_valid;
  logic [31:0]              first_word;
  logic [21:0]              first_done;
  logic [STAGES-1:0][31:0]  stage_word;
  logic [STAGES-1:0][21:0]  stage_done;
  logic [STAGES-1:0]        credit;

  logic                     rx_open;
  logic                     rx_clk;
  logic                     word_clk;
  logic                     done_open;
  logic                     done_clk;

  logic                     in_valid;
  logic [43:0]              in_entry;
  logic [SLOTS-1:0][43:0]   slot;
  logic [PTR_WIDTH-1:0]     write_ptr;
  logic [PTR_WIDTH-1:0]     read_ptr;
  logic [COUNT_WIDTH-1:0]   count;
  logic [43:0]              head;
  logic [43:0]              slot_head;
  logic                     count_empty;
  logic                     head_from_slot;
  logic                     head_from_input;
  logic                     slot_write;

  // Receiver clock gate
  // Every register but the promise stages changes only while a word or a credit
  // is on its way or the head is valid, because a pop needs a valid head. Gates
  // that synthesis infers for them sit behind this one.
  assign rx_open = sort_valid || (|stage_valid) || head_valid || (|credit);

  clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_open),
    .test_enable (scan_mode),
    .gated_clk   (rx_clk)
  );

  // Input stage gates
  // Synthesis infers no gate for an enable from the partition, which it reads
  // as a black box without timing, so these two are placed in the RTL.
  assign done_open = first_done != sort_done;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (sort_valid),
    .test_enable (scan_mode),
    .gated_clk   (word_clk)
  );

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (done_open),
    .test_enable (scan_mode),
    .gated_clk   (done_clk)
  );

  // Forward pipeline stages
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= sort_valid;
      for (int i = 1; i < STAGES; i++) begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  always_ff @(posedge word_clk) begin
    first_word <= sort_word;
  end

  assign stage_word[0] = first_word;

  // Carry the promise with the words
  // Each stage loads only when its input differs, so that it can take a clock gate.
  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_done <= '0;
    end else begin
      first_done <= sort_done;
    end
  end

  assign stage_done[0] = first_done;

  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    always_ff @(posedge rx_clk) begin
      if (stage_valid[i-1]) begin
        stage_word[i] <= stage_word[i-1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_done[i] <= '0;
      end else if (stage_done[i] != stage_done[i-1]) begin
        stage_done[i] <= stage_done[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_latest <= '0;
    end else if (done_latest != stage_done[STAGES-1]) begin
      done_latest <= stage_done[STAGES-1];
    end
  end

  // Route the arriving word
  assign in_valid = stage_valid[STAGES-1];
  assign in_entry = {stage_done[STAGES-1][21:10], stage_word[STAGES-1]};
  assign count_empty = count == '0;
  assign head_from_slot = pop && !count_empty;
  assign head_from_input = in_valid && count_empty && (!head_valid || pop);
  assign slot_write = in_valid && !head_from_input;

  // Write every arriving word
  // A word that goes straight to the head is also written, into a free slot, so
  // the slot enable does not wait for the late pop. Only a word that stays moves the pointer.
  always_ff @(posedge rx_clk) begin
    if (in_valid) begin
      slot[write_ptr] <= in_entry;
    end
  end

  always_comb begin
    slot_head = slot[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (read_ptr == PTR_WIDTH'(i)) begin
        slot_head = slot[i];
      end
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (slot_write) begin
        write_ptr <= (write_ptr == PTR_WIDTH'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (head_from_slot) begin
        read_ptr <= (read_ptr == PTR_WIDTH'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (slot_write != head_from_slot) begin
        count <= slot_write ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  // Load the show-ahead head
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid <= head_from_slot || in_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (head_from_slot) begin
      head <= slot_head;
    end else if (head_from_input) begin
      head <= in_entry;
    end
  end

  assign head_word = head[31:0];
  assign head_high = head[43:32];

  // Return a credit for each pop
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit[0] <= pop;
      for (int i = 1; i < STAGES; i++) begin
        credit[i] <= credit[i-1];
      end
    end
  end

  assign sort_credit = credit[STAGES-1];
  assign busy = (|stage_valid) || head_valid;

  // Checks start at the first reset
  // Before it the registers are unknown in a four-state simulation, and the
  // top's core reset reaches this unit only at its third clock edge.
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // Credits bound the fill
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(slot_write && !head_from_slot && count == COUNT_WIDTH'(SLOTS)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
