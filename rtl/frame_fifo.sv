// Frame FIFO on two SRAMs

module frame_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        frame_valid,
  output logic [63:0] frame_data,
  input  logic        frame_ready,
  output logic [9:0]  level,
  output logic        busy
);

  localparam int PREFETCH = 4;

  logic [8:0]                      write_ptr;
  logic [8:0]                      read_ptr;
  logic [9:0]                      stored;
  logic                            issue;
  logic                            read_pending;
  logic [63:0]                     read_data;
  logic [63:0]                     dout;
  logic                            dout_valid;
  logic [PREFETCH-1:0][63:0]       buffer;
  logic [1:0]                      buffer_write_ptr;
  logic [1:0]                      buffer_read_ptr;
  logic [2:0]                      buffer_count;
  logic [2:0]                      in_flight;
  logic                            buffer_pop;
  logic                            taken;

  // Frame memories
  sram_2p_512x32 u_fifo_lo (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_ptr),
    .write_data    (write_data[31:0]),
    .read_enable   (issue),
    .read_address  (read_ptr),
    .read_data     (read_data[31:0])
  );

  sram_2p_512x32 u_fifo_hi (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_ptr),
    .write_data    (write_data[63:32]),
    .read_enable   (issue),
    .read_address  (read_ptr),
    .read_data     (read_data[63:32])
  );

  // Issue a read while the prefetch path has room
  assign issue = (stored != '0) && (in_flight < 3'(PREFETCH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      stored <= '0;
    end else begin
      if (write_valid) begin
        write_ptr <= write_ptr + 9'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 9'd1;
      end
      if (write_valid != issue) begin
        stored <= write_valid ? stored + 10'd1 : stored - 10'd1;
      end
    end
  end

  // Register the macro outputs with no logic before them
  always_ff @(posedge clk) begin
    dout <= read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      read_pending <= issue;
      dout_valid <= read_pending;
    end
  end

  // Prefetch buffer
  assign buffer_pop = (buffer_count != '0) && (!frame_valid || frame_ready);

  always_ff @(posedge clk) begin
    if (dout_valid) begin
      buffer[buffer_write_ptr] <= dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr <= '0;
      buffer_count <= '0;
      in_flight <= '0;
    end else begin
      if (dout_valid) begin
        buffer_write_ptr <= buffer_write_ptr + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_ptr <= buffer_read_ptr + 2'd1;
      end
      if (dout_valid != buffer_pop) begin
        buffer_count <= dout_valid ? buffer_count + 3'd1 : buffer_count - 3'd1;
      end
      if (issue != buffer_pop) begin
        in_flight <= issue ? in_flight + 3'd1 : in_flight - 3'd1;
      end
    end
  end

  // Output register at the pins
  assign taken = frame_valid && frame_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
    end else if (!frame_valid || frame_ready) begin
      frame_valid <= buffer_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      frame_data <= buffer[buffer_read_ptr];
    end
  end

  // Count every frame held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (write_valid != taken) begin
      level <= write_valid ? level + 10'd1 : level - 10'd1;
    end
  end

  assign busy = level != '0;

endmodule
