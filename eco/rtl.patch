--- a/rtl/ahb_port.sv
+++ b/rtl/ahb_port.sv
@@ -26,10 +26,11 @@
     input  logic [31:0] rsp_rdata
 );
 
-    // Only 32-bit single transfers are supported, and scan_en has no use in this block.
+    // Transfers other than aligned words end with ERROR. Bursts are served as single
+    // transfers, and scan_en has no use in this block.
     /* verilator lint_off UNUSEDSIGNAL */
     logic unused_inputs;
-    assign unused_inputs = ^{hsize, hburst, hprot, haddr[31:11], haddr[1:0], htrans[0], scan_en};
+    assign unused_inputs = ^{hburst, hprot, haddr[31:11], htrans[0], scan_en};
     /* verilator lint_on UNUSEDSIGNAL */
 
     localparam int REQUEST_WIDTH = 42;    // write flag, word index, write data
@@ -37,6 +38,7 @@
     // BUS SIDE STATE
     logic                     core_up;           // core reset seen in hclk
     logic                     take;
+    logic                     refuse;            // not an aligned word: ERROR, nothing queued
     logic                     data_write;        // write data phase in progress
     logic                     data_read;         // read data phase in progress
     logic                     read_queued;       // read request in the hold register or the crossing
@@ -90,6 +92,7 @@
 
     // ADDRESS PHASE
     assign take = hsel & hready & htrans[1];
+    assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
 
     // REQUEST HOLD REGISTER
     // A write is passed straight to the crossing when it has room. Otherwise it waits
@@ -150,7 +153,7 @@
             hresp <= 1'b0;
         end else if (take) begin
             read_queued <= 1'b0;
-            if (!core_up) begin
+            if (!core_up || refuse) begin
                 data_write <= 1'b0;
                 data_read <= 1'b0;
                 error_first <= 1'b1;
@@ -209,6 +212,8 @@
             hrdata <= '0;
         end else if (answer_pop) begin
             hrdata <= answer_pop_data;
+        end else if (take && refuse && !hwrite) begin
+            hrdata <= '0;
         end
     end
 
