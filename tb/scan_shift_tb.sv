// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 52;
`else
  localparam int CHAINS = 10;
`endif
  localparam int MAX_CYCLES = 2048;
  localparam int EXTRA_CYCLES = 100;

  // Shift clock at 20 MHz, first rising edge at 25 ns
  logic clock = 1'b0;
  always #25 clock = ~clock;

  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  tarazed_eoc dut (
    .core_clk       (clock),
    .ts_clk         (clock),
    .core_rst_n     (1'b1),
    .ts_rst_n       (1'b1),
    .s_axil_aresetn (1'b1),
    .col_data       ('0),
    .col_valid      ('0),
    .col_token      (),
    .ts_drop        (),
    .frame_data     (),
    .frame_valid    (),
    .frame_ready    (1'b0),
    .s_axil_aclken  (1'b1),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  eoc_partition dut (
    .core_clk       (clock),
    .rst_n          (1'b1),
    .time_now       ('0),
    .ts_gray        ('0),
    .ts_drop        (),
    .col_data       ('0),
    .col_valid      ('0),
    .col_token      (),
    .cfg_col_enable ('0),
    .cfg_window     (5'd4),
    .cfg_bin_shift  (3'd1),
    .sort_valid     (),
    .sort_word      (),
    .sort_done      (),
    .sort_credit    (1'b0),
    .evt_accept     (),
    .evt_late       (),
    .evt_early      (),
    .evt_full       (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  int length [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failures = 0;

  // Read the expected chain lengths, one a line
  initial begin
    string path;
    int file;
    int longest;
    longest = 0;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan: FAIL no +lengths= file given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: FAIL cannot read %s", path);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) begin
        $display("scan: FAIL %s has no length for chain %0d", path, chain);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(file);
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("scan: FAIL chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end

    // Draw a random sequence for each chain, so that no shift but the right one matches
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom_range(1, 0));

    // Clock four times with the resets released before the shift
    // The reset synchronizers stand outside the chains, and the core reset's
    // has three stages, so until its third edge every flop is held in reset.
    repeat (4) @(negedge clock);

    // Drive at the falling edge and sample scan_out just before driving
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 100 == 0)
        $display("scan: shifted %0d of %0d cycles at 50 ns", cycle, cycles);
      @(negedge clock);
    end

    // Compare each chain at its own length, and find the shift it really has
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      int measured;
      errors = 0;
      unknown = 0;
      measured = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== pattern[chain][cycle - length[chain]])
          errors++;
      end
      for (int shift = 1; shift < cycles - EXTRA_CYCLES / 2 && measured < 0; shift++) begin
        bit match;
        match = 1'b1;
        for (int cycle = shift; cycle < cycles && match; cycle++)
          match = seen[chain][cycle] === pattern[chain][cycle - shift];
        if (match)
          measured = shift;
      end
      if (errors == 0 && unknown == 0) begin
        $display("scan: PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        failures++;
        $display("scan: FAIL chain %0d: expected %0d flops, %0d bits wrong, %0d unknown, %s", chain,
                 length[chain], errors, unknown,
                 measured < 0 ? "no shift matches" : $sformatf("pattern comes out after %0d", measured));
      end
    end

    if (failures) begin
      $display("scan: FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan: PASS all %0d chains", CHAINS);
    $finish;
  end

endmodule
