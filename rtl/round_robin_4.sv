// Four-way round robin

module round_robin_4 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] last;
  logic [3:0] rotated;
  logic [1:0] offset;

  // Rotate so the port after the last winner comes first
  always_comb begin
    case (last)
      2'd0:    rotated = {request[0], request[3:1]};
      2'd1:    rotated = {request[1:0], request[3:2]};
      2'd2:    rotated = {request[2:0], request[3]};
      default: rotated = request;
    endcase
  end

  // Pick the first request
  always_comb begin
    if (rotated[0]) begin
      offset = 2'd0;
    end else if (rotated[1]) begin
      offset = 2'd1;
    end else if (rotated[2]) begin
      offset = 2'd2;
    end else begin
      offset = 2'd3;
    end
  end

  assign grant_index = last + offset + 2'd1;

  always_comb begin
    grant = '0;
    if (|request) begin
      grant[grant_index] = 1'b1;
    end
  end

  // Remember the winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (advance && |request) begin
      last <= grant_index;
    end
  end

endmodule
