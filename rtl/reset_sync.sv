// Reset synchronizer

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0,
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  logic [STAGES-2:0] stage;

  // Kept out of the scan chains, so the tester holds the pin high in shift
  if (SYNC_ASSERT) begin : g_sync
    // Assert and release at clock edges
    // Flops that feed another reset domain then see the reset as timed data.
    // The copies of the last stage change in the same cycle.
    always_ff @(posedge clk) begin
      stage[0] <= rst_n_in;
      for (int i = 1; i < STAGES - 1; i++) begin
        stage[i] <= stage[i-1];
      end
      rst_n_out <= {COPIES{stage[STAGES-2]}};
    end
  end else begin : g_async
    // Assert at once, release after the last stage
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= '0;
        rst_n_out <= '0;
      end else begin
        stage[0] <= 1'b1;
        for (int i = 1; i < STAGES - 1; i++) begin
          stage[i] <= stage[i-1];
        end
        rst_n_out <= {COPIES{stage[STAGES-2]}};
      end
    end
  end

endmodule
