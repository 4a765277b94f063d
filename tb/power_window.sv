// Activity window of the top testbench

`timescale 1ns/1ps

module power_window;

  // Dump the chip's nets over the window, then end the run
  initial begin
    #(`ACTIVITY_FROM_NS);
    $dumpfile("activity.vcd");
    $dumpvars(0, tarazed_eoc_tb.dut);
    #(`ACTIVITY_TO_NS - `ACTIVITY_FROM_NS);
    $dumpflush;
    $display("power: activity written from %0.1f to %0.1f ns", `ACTIVITY_FROM_NS, `ACTIVITY_TO_NS);
    $finish;
  end

endmodule
