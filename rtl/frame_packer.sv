// Packet to frame packer

module frame_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_open,
  input  logic        packet_valid,
  input  logic [47:0] packet,
  output logic        frame_valid,
  output logic [63:0] frame_data,
  output logic        flush_valid,
  output logic [1:0]  flush_units,
  output logic        busy
);

  // Residue is kept left-aligned in 16-bit units, zeros below the used part
  logic [47:0] rest;
  logic [1:0]  fill;
  logic [2:0]  idle;
  logic        flush;

  // Flush a partial frame after 8 quiet cycles
  assign flush = (fill != 2'd0) && (idle == 3'd7) && !packet_valid;
  assign flush_valid = flush && path_open;
  assign flush_units = fill;
  assign busy = (fill != 2'd0) || frame_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= '0;
    end else if (packet_valid || fill == 2'd0) begin
      idle <= '0;
    end else begin
      idle <= idle + 3'd1;
    end
  end

  // Pack packets most significant bit first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= (packet_valid && fill != 2'd0) || flush;
      if (packet_valid) begin
        fill <= fill - 2'd1;
      end else if (flush) begin
        fill <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      case (fill)
        2'd0: begin
          rest <= packet;
        end
        2'd3: begin
          frame_data <= {rest, packet[47:32]};
          rest <= {packet[31:0], 16'd0};
        end
        2'd2: begin
          frame_data <= {rest[47:16], packet[47:16]};
          rest <= {packet[15:0], 32'd0};
        end
        default: begin
          frame_data <= {rest[47:32], packet};
          rest <= '0;
        end
      endcase
    end else if (flush) begin
      frame_data <= {rest, 16'd0};
      rest <= '0;
    end
  end

endmodule
