--- a/rtl/ahb_port.sv
+++ b/rtl/ahb_port.sv
@@ -26,8 +26,8 @@
     input  logic [31:0] rsp_rdata
 );
 
-    // Transfers other than aligned words end with ERROR. Bursts are served as single
-    // transfers, and scan_en has no use in this block.
+    // Transfers other than aligned words, and transfers to unmapped offsets, end with
+    // ERROR. Bursts are served as single transfers, and scan_en has no use in this block.
     /* verilator lint_off UNUSEDSIGNAL */
     logic unused_inputs;
     assign unused_inputs = ^{hburst, hprot, haddr[31:11], htrans[0], scan_en};
@@ -38,7 +38,8 @@
     // BUS SIDE STATE
     logic                     core_up;           // core reset seen in hclk
     logic                     take;
-    logic                     refuse;            // not an aligned word: ERROR, nothing queued
+    logic                     unmapped;          // offset 0x010 to 0x3FC
+    logic                     refuse;            // not an aligned word or unmapped: ERROR, nothing queued
     logic                     data_write;        // write data phase in progress
     logic                     data_read;         // read data phase in progress
     logic                     read_queued;       // read request in the hold register or the crossing
@@ -92,7 +93,8 @@
 
     // ADDRESS PHASE
     assign take = hsel & hready & htrans[1];
-    assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00);
+    assign unmapped = ~haddr[10] & (haddr[9:4] != 6'b000000);
+    assign refuse = (hsize != 3'b010) | (haddr[1:0] != 2'b00) | unmapped;
 
     // REQUEST HOLD REGISTER
     // A write is passed straight to the crossing when it has room. Otherwise it waits
