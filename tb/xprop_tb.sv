// Unknown-state testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 400;
  // Asynchronous resets act at once, so outputs are judged from this cycle on
  localparam int CHECK_FROM = 3;

  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic reset_n;
  logic skip_reset;

  // Clocks at their functional periods, time stamp clock offset
  always #4.348 core_clk = ~core_clk;
  initial begin
    #1.003;
    forever #12.5 ts_clk = ~ts_clk;
  end

`ifdef XPROP_TOP
  localparam int CONTROLS = 7;
  localparam string NAMES [CONTROLS] = '{"col_token", "frame_valid", "s_axil_awready", "s_axil_wready",
                                         "s_axil_arready", "s_axil_bvalid", "s_axil_rvalid"};
  logic s_axil_aclken = 1'b0;
  logic busy = 1'b0;
  logic [2047:0] col_data = '0;
  logic [63:0] col_valid = '0;
  wire [63:0] col_token;
  wire frame_valid;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_arready;
  wire s_axil_bvalid;
  wire s_axil_rvalid;

  tarazed_eoc dut (
    .core_clk       (core_clk),
    .ts_clk         (ts_clk),
    .core_rst_n     (reset_n),
    .ts_rst_n       (reset_n),
    .s_axil_aresetn (reset_n),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_token      (col_token),
    .ts_drop        (),
    .frame_data     (),
    .frame_valid    (frame_valid),
    .frame_ready    (1'b1),
    .s_axil_aclken  (s_axil_aclken),
    .s_axil_awaddr  (12'h080),
    .s_axil_awvalid (busy),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (busy),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'h010),
    .s_axil_arvalid (busy),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // AXI clock phase, high every other core cycle
  always @(posedge core_clk)
    s_axil_aclken <= ~s_axil_aclken;

  // Offer a word on one column of each partition, and a new one after each token
  localparam int DRIVEN [4] = '{0, 17, 34, 51};
  always @(posedge core_clk)
    if (busy)
      foreach (DRIVEN[index]) begin
        col_valid[DRIVEN[index]] <= 1'b1;
        if (col_token[DRIVEN[index]] === 1'b1)
          col_data[32 * DRIVEN[index] +: 32] <= col_data[32 * DRIVEN[index] +: 32] + 32'h0100_0401;
      end

  function automatic logic control_unknown(int index);
    case (index)
      0: return $isunknown(col_token);
      1: return $isunknown(frame_valid);
      2: return $isunknown(s_axil_awready);
      3: return $isunknown(s_axil_wready);
      4: return $isunknown(s_axil_arready);
      5: return $isunknown(s_axil_bvalid);
      default: return $isunknown(s_axil_rvalid);
    endcase
  endfunction

  function automatic bit control_high(int index);
    case (index)
      0: return (|col_token) === 1'b1;
      1: return (|frame_valid) === 1'b1;
      2: return (|s_axil_awready) === 1'b1;
      3: return (|s_axil_wready) === 1'b1;
      4: return (|s_axil_arready) === 1'b1;
      5: return (|s_axil_bvalid) === 1'b1;
      default: return (|s_axil_rvalid) === 1'b1;
    endcase
  endfunction
`else
  localparam int CONTROLS = 6;
  localparam string NAMES [CONTROLS] = '{"col_token", "sort_valid", "evt_accept", "evt_late", "evt_early",
                                         "evt_full"};
  logic [21:0] time_now = '0;
  logic busy = 1'b0;
  logic [511:0] col_data = '0;
  logic [15:0] col_valid = '0;
  wire [15:0] col_token;
  wire sort_valid;
  wire evt_accept;
  wire evt_late;
  wire evt_early;
  wire evt_full;

  eoc_partition dut (
    .core_clk       (core_clk),
    .rst_n          (reset_n),
    .time_now       (time_now),
    .ts_gray        ('0),
    .ts_drop        (),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_token      (col_token),
    .cfg_col_enable ('1),
    .cfg_window     (5'd4),
    .cfg_bin_shift  (3'd1),
    .sort_valid     (sort_valid),
    .sort_word      (),
    .sort_done      (),
    .sort_credit    (busy),
    .evt_accept     (evt_accept),
    .evt_late       (evt_late),
    .evt_early      (evt_early),
    .evt_full       (evt_full),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Time base as the top drives it once valid
  always @(posedge core_clk)
    if (reset_n)
      time_now <= time_now == 0 ? 22'd16384 : time_now + 22'd1;

  // Offer a word on four columns, and a new one after each token
  localparam int DRIVEN [4] = '{0, 5, 10, 15};
  always @(posedge core_clk)
    if (busy)
      foreach (DRIVEN[index]) begin
        col_valid[DRIVEN[index]] <= 1'b1;
        if (col_token[DRIVEN[index]] === 1'b1)
          col_data[32 * DRIVEN[index] +: 32] <= col_data[32 * DRIVEN[index] +: 32] + 32'h0100_0401;
      end

  function automatic logic control_unknown(int index);
    case (index)
      0: return $isunknown(col_token);
      1: return $isunknown(sort_valid);
      2: return $isunknown(evt_accept);
      3: return $isunknown(evt_late);
      4: return $isunknown(evt_early);
      default: return $isunknown(evt_full);
    endcase
  endfunction

  function automatic bit control_high(int index);
    case (index)
      0: return (|col_token) === 1'b1;
      1: return (|sort_valid) === 1'b1;
      2: return (|evt_accept) === 1'b1;
      3: return (|evt_late) === 1'b1;
      4: return (|evt_early) === 1'b1;
      default: return (|evt_full) === 1'b1;
    endcase
  endfunction
`endif

  int unknown_cycles [CONTROLS];
  int high_cycles [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    int failures;

    // Set the resets only here, because a declared low value would act at time 0 even when skipped
    skip_reset = $test$plusargs("skip_reset");
    reset_n = skip_reset;
    if (skip_reset)
      $display("xprop: resets held released from the start on purpose");
    foreach (unknown_cycles[index]) begin
      unknown_cycles[index] = 0;
      high_cycles[index] = 0;
      first_unknown[index] = -1;
    end

    // Hold the resets, release them, then offer traffic
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (cycle == RESET_CYCLES) begin
        reset_n = 1'b1;
        $display("xprop: resets released at cycle %0d", cycle);
      end
      if (cycle == RESET_CYCLES + 4) begin
        busy = 1'b1;
        $display("xprop: column words, credits and register accesses from cycle %0d on", cycle);
      end
      if (cycle == 0) begin
        int unknown;
        unknown = 0;
        for (int index = 0; index < CONTROLS; index++)
          unknown += control_unknown(index);
        $display("xprop: %0d of %0d outputs unknown at the first edge", unknown, CONTROLS);
      end
      if (cycle >= CHECK_FROM) begin
        for (int index = 0; index < CONTROLS; index++) begin
          high_cycles[index] += control_high(index);
          if (control_unknown(index)) begin
            unknown_cycles[index]++;
            if (first_unknown[index] < 0)
              first_unknown[index] = cycle;
          end
        end
      end
      if (cycle % 100 == 0)
        $display("xprop: cycle %0d of %0d", cycle, RESET_CYCLES + RUN_CYCLES);
    end

    // Judge each output
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] == 0) begin
        $display("xprop: PASS %s known from cycle %0d on, high in %0d cycles", NAMES[index], CHECK_FROM,
                 high_cycles[index]);
      end else begin
        failures++;
        $display("xprop: FAIL %s unknown in %0d cycles, first at cycle %0d", NAMES[index],
                 unknown_cycles[index], first_unknown[index]);
      end
    end
    if (failures) begin
      $display("xprop: FAIL %0d of %0d outputs", failures, CONTROLS);
      $fatal(1);
    end
    $display("xprop: PASS all %0d outputs", CONTROLS);
    $finish;
  end

endmodule
