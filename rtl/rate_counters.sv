// Rate counters

module rate_counters #(
  parameter int STAGES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic [3:0]         evt_accept,
  input  logic [3:0]         evt_late,
  input  logic [3:0]         evt_early,
  input  logic [3:0]         evt_full,
  input  logic               packet_event,
  input  logic               marker_event,
  input  logic               frame_event,
  input  logic [18:0]        clear,
  input  logic               write_pending,
  output logic [18:0][31:0]  count
);

  logic [STAGES-1:0][15:0] stage;
  logic [15:0]             first_stage;
  logic [15:0]             pulses;
  logic                    pulse_open;
  logic                    pulse_clk;
  logic [18:0]             event_bits;
  logic                    count_open;
  logic                    count_clk;
  logic                    held_clk;
  logic [18:0]             event_held;

  // Register the partition pulses on the way in
  // The first stage has its gate in the RTL, because synthesis infers none for
  // an enable from the partition, which it reads as a black box without timing.
  assign pulses = {evt_full, evt_early, evt_late, evt_accept};
  assign pulse_open = first_stage != pulses;

  clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (pulse_open),
    .test_enable (scan_mode),
    .gated_clk   (pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
    end else begin
      first_stage <= pulses;
    end
  end

  assign stage[0] = first_stage;

  for (genvar i = 1; i < STAGES; i++) begin : g_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage[i] <= '0;
      end else if (stage[i] != stage[i-1]) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign event_bits = {frame_event, marker_event, packet_event, stage[STAGES-1]};

  // Open the counters' gates only behind a common one
  assign count_open = (|clear) || (|event_bits);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_open),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  // Hold the events of each edge that can accept a write
  // A clear applies one edge after the edge that accepts it, so the restarted
  // count must take the accepting edge's event as well as its own.
  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (write_pending),
    .test_enable (scan_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_held <= '0;
    end else begin
      event_held <= event_bits;
    end
  end

  // Count, and restart from the events of the accepting and the clearing edge
  // Each counter has its own gate in the RTL, because synthesis infers none for an
  // enable that starts on the AXI clock, as the clear does. The high half carries
  // from the registered low_full flag instead of the low carry chain. The flag loads
  // with the low half, so a read still returns the exact count.
  for (genvar i = 0; i < 19; i++) begin : g_counter
    logic        load;
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    assign load = clear[i] || event_bits[i];

    clock_gate u_gate (
      .clk         (count_clk),
      .enable      (load),
      .test_enable (scan_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
      end else begin
        low <= clear[i] ? {14'd0, 2'(event_held[i]) + 2'(event_bits[i])} : low + 16'd1;
        high <= clear[i] ? 16'd0 : high + {15'd0, low_full};
        low_full <= !clear[i] && (low == 16'hFFFE);
      end
    end

    assign count[i] = {high, low};
  end

endmodule
