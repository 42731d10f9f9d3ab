ECO 1, release 1.1: the reference model judges each transfer at dep<k> by the late rule and keeps a late
count per port, which arming keeps and core_rst_n clears. A transfer in the cycle that a tsu_start load
begins is judged against the timebase that the load replaced. PORTk_LATE is decoded as a core-side register.
diff -ruN a/model/txs_model_pkg.sv b/model/txs_model_pkg.sv
--- a/model/txs_model_pkg.sv
+++ b/model/txs_model_pkg.sv
@@ -97,6 +97,15 @@
     return reference + offset;
   endfunction
 
+  // A transfer is late when its cycle's timebase is after the nearest extension of the word's time. The
+  // 35-bit difference is taken as positive from 1 to 2^34 - 1, so a word exactly 2^34 ticks late counts as
+  // early.
+  function automatic bit departure_late(logic [34:0] time_low, longint timebase);
+    logic [34:0] lateness;
+    lateness = timebase[34:0] - time_low;
+    return lateness != 0 && !lateness[34];
+  endfunction
+
   // one state of a port
   class txs_port_world;
     int lanes;
@@ -537,6 +546,7 @@
     string           problems [$];
     int              most_worlds = 1;
     int              most_evaluated = 0;
+    longint          late_transfers = 0;
 
     function new(int port, int lanes);
       txs_port_world world;
@@ -561,6 +571,16 @@
       reads_begun.delete();
       arming = 0;
       arm_open = 0;
+      late_transfers = 0;
+    endfunction
+
+    // Every transfer at the pins is judged against the timebase of its cycle, except in the cycle that a
+    // tsu_start load begins, where it is judged against the timebase that the load replaced. Arming keeps
+    // the count.
+    function void transfer_taken(logic [47:0] word, longint timebase, bit load_began, longint previous);
+      longint judged = load_began ? previous + 1 : timebase;
+      if (departure_late(word[36:2], judged))
+        late_transfers++;
     endfunction
 
     // Arming ends at most ARM_LIMIT_CYCLES after the ARM write begins, or earlier once ARMING reads 0. An
@@ -862,6 +882,7 @@
   localparam logic [15:0] OFFSET_CMD = 16'h0008;
   localparam logic [15:0] OFFSET_STATUS = 16'h000C;
   localparam logic [15:0] OFFSET_COUNT = 16'h0010;
+  localparam logic [15:0] OFFSET_LATE = 16'h0014;
   localparam logic [31:0] ID_VALUE = 32'h5458_5301;
   localparam logic [31:0] CTX_SEL_MASK = 32'h0703_01FF;
   localparam logic [31:0] START_HI_MASK = 32'h0000_FFFF;
@@ -949,7 +970,7 @@
         logic [15:0] offset = (address - ADDR_PORT_BASE) % PORT_STRIDE;
         if (offset == OFFSET_START_LO || offset == OFFSET_START_HI)
           return ACCESS_FABRIC;
-        if (offset == OFFSET_CMD || offset == OFFSET_STATUS || offset == OFFSET_COUNT)
+        if (offset == OFFSET_CMD || offset == OFFSET_STATUS || offset == OFFSET_COUNT || offset == OFFSET_LATE)
           return core_ready ? ACCESS_CORE : ACCESS_ERROR;
       end
       return ACCESS_UNMAPPED;
