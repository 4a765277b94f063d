// Rate counters

module rate_counters #(
  parameter int STAGES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         evt_accept,
  input  logic [3:0]         evt_late,
  input  logic [3:0]         evt_early,
  input  logic [3:0]         evt_full,
  input  logic               packet_event,
  input  logic               marker_event,
  input  logic               frame_event,
  input  logic [18:0]        clear,
  output logic [18:0][31:0]  count
);

  logic [STAGES-1:0][15:0] stage;
  logic [18:0]             event_bits;

  // Register the partition pulses on the way in
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= {evt_full, evt_early, evt_late, evt_accept};
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign event_bits = {frame_event, marker_event, packet_event, stage[STAGES-1]};

  // Count, and restart from the event of the clearing cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int i = 0; i < 19; i++) begin
        if (clear[i]) begin
          count[i] <= {31'd0, event_bits[i]};
        end else if (event_bits[i]) begin
          count[i] <= count[i] + 32'd1;
        end
      end
    end
  end

endmodule
