ID register: the read value's bit 8 moves to bit 9, the functional change of the top's metal-only trial

diff --git a/rtl/axil_regs.sv b/rtl/axil_regs.sv
index e868b10..bbff5b3 100644
--- a/rtl/axil_regs.sv
+++ b/rtl/axil_regs.sv
@@ -36,7 +36,7 @@ module axil_regs (
   input  logic [9:0]         fifo_level
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h7A2E_0100;
+  localparam logic [31:0] ID_VALUE = 32'h7A2E_0200;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
