--- a/rtl/dcmp_apb_slave.v
+++ b/rtl/dcmp_apb_slave.v
@@ -22,6 +22,7 @@
 
     reg busy;
     reg sent;
+    reg setup_seen;
 
     // decode the mapped word addresses
     wire [5:0] word = apb_paddr[7:2];
@@ -34,14 +35,27 @@
 
     // start an access outside the last cycle of the previous one
     // An access may also start from its access phase, because its setup phase
-    // can fall in the last cycles of an APB reset.
+    // can fall in the last cycles of an APB reset. It is served only when that
+    // setup phase was seen; an access that the slave took before the reset and
+    // the master still presents after it is refused at once, so that it is
+    // never applied twice.
     wire last_cycle = apb_penable & apb_pready;
     wire start = apb_psel & ~busy & ~last_cycle;
-    wire refuse = start & (~mapped | ~core_rst_n);
-    wire accept = start & mapped & core_rst_n;
+    wire late = apb_penable & ~setup_seen;
+    wire refuse = start & (~mapped | ~core_rst_n | late);
+    wire accept = start & mapped & core_rst_n & ~late;
     wire abort = busy & ~core_rst_n;
     wire answer = busy & sent & core_rst_n & (acknowledge_sync == request);
 
+    // note a setup phase seen while idle, until the access is taken
+    // This flop has no reset and samples through an APB reset, so that a setup
+    // phase in the last cycles of the reset is still seen. It clears once the
+    // slave is busy, so an access cut by a reset and still presented after it
+    // reaches the slave in its access phase without it.
+    always @(posedge apb_clk) begin
+        setup_seen <= apb_psel & ~busy & (~apb_penable | setup_seen);
+    end
+
     // sequence each access
     always @(posedge apb_clk) begin
         if (!rst_n) begin
