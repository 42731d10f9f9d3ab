ECO 1, release 1.1: a late-departure count per port (PORTk_LATE at
0x114 + 0x20k), for software that compares the far end's frame counts with
what each port sent. The output stage judges each transfer against the
launch queue's local time, the bridge's core side and the slave decode the
new read, and the top's return multiplexer returns the count.

--- a/rtl/burnet_txs.v
+++ b/rtl/burnet_txs.v
@@ -144,6 +144,7 @@
   wire [31:0]  cfg_wdata;
   wire [5:0]   return_select;
   wire         return_count;
+  wire         return_late;
   wire         return_status;
   wire         local_read;
   wire [5:0]   armed;
@@ -151,6 +152,7 @@
   wire [191:0] return_data;
   wire [5:0]   overrun;
   wire [191:0] count;
+  wire [191:0] late_count;
   wire [5:0]   discard;
 
   txs_bridge_core u_bridge_core (
@@ -172,6 +174,7 @@
     .cfg_wdata       (cfg_wdata),
     .return_select   (return_select),
     .return_count    (return_count),
+    .return_late     (return_late),
     .return_status   (return_status),
     .local_read      (local_read),
     .armed           (armed),
@@ -284,6 +287,7 @@
       // copied here a cycle late and the local read is delayed with them
       reg        return_selected;
       reg        return_counter;
+      reg        return_late_count;
       reg        return_state;
       reg        return_armed;
       reg        return_local;
@@ -302,6 +306,7 @@
 
       always @(posedge core_clk) begin
         return_counter <= return_count;
+        return_late_count <= return_late;
         return_state <= return_status;
         return_armed <= armed[k];
       end
@@ -316,6 +321,9 @@
       always @(posedge core_clk) begin
         if (!return_selected)
           return_data_reg <= 32'd0;
+        // ECO 1, release 1.1: the late-departure count
+        else if (return_counter && return_late_count)
+          return_data_reg <= late_count[k*32 +: 32];
         else if (return_counter)
           return_data_reg <= count[k*32 +: 32];
         else if (return_state)
@@ -331,6 +339,7 @@
       wire        link_valid;
       wire [47:0] link_data;
       wire        stage_ready;
+      wire [34:0] local_now;
 
       txs_launch_queue u_launch_queue (
         .clk         (core_clk),
@@ -344,7 +353,8 @@
         .stage_ready (stage_ready),
         .link_valid  (link_valid),
         .link_data   (link_data),
-        .overrun     (overrun[k])
+        .overrun     (overrun[k]),
+        .local_now   (local_now)
       );
 
       // second link register
@@ -374,7 +384,9 @@
         .dep_valid   (pin_valid[k]),
         .dep_data    (pin_data[k*48 +: 48]),
         .dep_ready   (pin_ready[k]),
-        .count       (count[k*32 +: 32])
+        .local_time  (local_now),
+        .count       (count[k*32 +: 32]),
+        .late_count  (late_count[k*32 +: 32])
       );
     end
   endgenerate
--- a/rtl/txs_ahb_slave.v
+++ b/rtl/txs_ahb_slave.v
@@ -30,6 +30,8 @@
   localparam OP_ARM       = 3'd2;
   localparam OP_STATUS    = 3'd3;
   localparam OP_COUNT     = 3'd4;
+  // ECO 1, release 1.1: PORTk_LATE at 0x114 + 0x20k
+  localparam OP_LATE      = 3'd5;
 
   localparam STATE_IDLE   = 2'd0;
   localparam STATE_ERROR  = 2'd1;
@@ -66,7 +68,8 @@
   wire in_port_block = phase_address[15:8] == 8'h01 && phase_address[7:5] < 3'd6;
   wire [4:0] in_port_offset = phase_address[4:0];
   wire in_core = phase_address == 16'h0024
-               || (in_port_block && (in_port_offset == 5'h08 || in_port_offset == 5'h0C || in_port_offset == 5'h10));
+               || (in_port_block && (in_port_offset == 5'h08 || in_port_offset == 5'h0C || in_port_offset == 5'h10
+                                  || in_port_offset == 5'h14));
 
   // data phase
   reg [15:0] address;
@@ -84,6 +87,7 @@
   wire       at_port_cmd = at_port_block && port_offset == 5'h08;
   wire       at_port_status = at_port_block && port_offset == 5'h0C;
   wire       at_port_count = at_port_block && port_offset == 5'h10;
+  wire       at_port_late = at_port_block && port_offset == 5'h14;
   wire       at_ctx_data = address[15:4] == 12'h001;
   wire [1:0] data_index = address[3:2];
 
@@ -112,7 +116,8 @@
   wire start_arm = state == STATE_DECIDE && core_ready && !read_active && at_port_cmd && ahb_hwdata[0];
   wire start_status = state == STATE_DECIDE && core_ready && read_active && at_port_status;
   wire start_count = state == STATE_DECIDE && core_ready && read_active && at_port_count;
-  wire start = start_context || start_arm || start_status || start_count;
+  wire start_late = state == STATE_DECIDE && core_ready && read_active && at_port_late;
+  wire start = start_context || start_arm || start_status || start_count || start_late;
 
   always @(*) begin
     state_next = state;
@@ -199,8 +204,10 @@
         op_reg <= OP_ARM;
       else if (start_status)
         op_reg <= OP_STATUS;
-      else
+      else if (start_count)
         op_reg <= OP_COUNT;
+      else
+        op_reg <= OP_LATE;
     end
   end
 
@@ -300,7 +307,7 @@
           read_value = address_low;
         if (at_start_high)
           read_value = {16'd0, address_high};
-        if (at_port_status || at_port_count)
+        if (at_port_status || at_port_count || at_port_late)
           read_value = core_data;
       end
     endcase
--- a/rtl/txs_bridge_core.v
+++ b/rtl/txs_bridge_core.v
@@ -17,6 +17,7 @@
   output [31:0]  cfg_wdata,
   output [5:0]   return_select,
   output         return_count,
+  output         return_late,
   output         return_status,
   output         local_read,
   output [5:0]   armed,
@@ -30,6 +31,8 @@
   localparam OP_ARM       = 3'd2;
   localparam OP_STATUS    = 3'd3;
   localparam OP_COUNT     = 3'd4;
+  // ECO 1, release 1.1: the late-departure count read
+  localparam OP_LATE      = 3'd5;
 
   localparam STATE_IDLE   = 3'd0;
   localparam STATE_DECODE = 3'd1;
@@ -92,12 +95,14 @@
   // decoded request
   reg [5:0] port_select;
   reg       count_op;
+  reg       late_op;
   reg       status_op;
 
   always @(posedge clk) begin
     if (state == STATE_DECODE) begin
       port_select <= 6'd1 << port;
-      count_op <= op == OP_COUNT;
+      count_op <= op == OP_COUNT || op == OP_LATE;
+      late_op <= op == OP_LATE;
       status_op <= op == OP_STATUS;
     end
   end
@@ -316,6 +321,7 @@
   assign cfg_wdata = data_reg;
   assign return_select = port_select;
   assign return_count = count_op;
+  assign return_late = late_op;
   assign return_status = status_op;
   assign local_read = local_reg;
   assign armed = armed_reg;
--- a/rtl/txs_launch_queue.v
+++ b/rtl/txs_launch_queue.v
@@ -10,7 +10,8 @@
   input         stage_ready,
   output        link_valid,
   output [47:0] link_data,
-  output        overrun
+  output        overrun,
+  output [34:0] local_now
 );
 
   // time compares, registered as 12-bit pieces and joined in the next cycle, so that no carry
@@ -400,4 +401,7 @@
 
   assign overrun = overrun_reg;
 
+  // ECO 1, release 1.1: the local time, for the late-departure count
+  assign local_now = local_time[34:0];
+
 endmodule
--- a/rtl/txs_output_stage.v
+++ b/rtl/txs_output_stage.v
@@ -9,7 +9,9 @@
   output        dep_valid,
   output [47:0] dep_data,
   input         dep_ready,
-  output [31:0] count
+  input  [34:0] local_time,
+  output [31:0] count,
+  output [31:0] late_count
 );
 
   // pin register and the buffer behind it
@@ -141,4 +143,67 @@
 
   assign count = transfers;
 
+  // late departures (ECO 1, release 1.1)
+  // A transfer is judged in the next cycle, when the launch queue's local
+  // time runs five ahead of the transfer's timebase, so five is added to the
+  // word's time. Its time is taken as the value nearest that timebase, so a
+  // word is late by 1 to 2^34 - 1 ticks when the difference is below 2^34.
+  // The difference is taken in three parts, the upper two with and without
+  // a borrow in, and the parts are joined a cycle later.
+  reg [34:0] transfer_time;
+  reg        judged;
+  reg        low_zero;
+  reg        low_borrow;
+  reg [1:0]  middle_zero;
+  reg [1:0]  middle_borrow;
+  reg [1:0]  high_zero;
+  reg [1:0]  high_sign;
+  reg        late;
+  reg [31:0] late_transfers;
+
+  always @(posedge clk) begin
+    transfer_time <= pin_data[36:2] + 35'd5;
+  end
+
+  // with a borrow in, a - b - 1 is a + ~b
+  wire [12:0] low_difference = {1'b0, local_time[11:0]} - {1'b0, transfer_time[11:0]};
+  wire [12:0] middle_plain = {1'b0, local_time[23:12]} - {1'b0, transfer_time[23:12]};
+  wire [12:0] middle_borrowed = {1'b0, local_time[23:12]} + {1'b1, ~transfer_time[23:12]};
+  wire [10:0] high_plain = local_time[34:24] - transfer_time[34:24];
+  wire [10:0] high_borrowed = local_time[34:24] + ~transfer_time[34:24];
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      judged <= 1'b0;
+    else
+      judged <= transfer;
+  end
+
+  always @(posedge clk) begin
+    low_zero <= low_difference[11:0] == 12'd0;
+    low_borrow <= low_difference[12];
+    middle_zero <= {middle_borrowed[11:0] == 12'd0, middle_plain[11:0] == 12'd0};
+    middle_borrow <= {middle_borrowed[12], middle_plain[12]};
+    high_zero <= {high_borrowed == 11'd0, high_plain == 11'd0};
+    high_sign <= {high_borrowed[10], high_plain[10]};
+  end
+
+  wire high_borrow = middle_borrow[low_borrow];
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      late <= 1'b0;
+    else
+      late <= judged && !(low_zero && middle_zero[low_borrow] && high_zero[high_borrow]) && !high_sign[high_borrow];
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      late_transfers <= 32'd0;
+    else
+      late_transfers <= late_transfers + {31'd0, late};
+  end
+
+  assign late_count = late_transfers;
+
 endmodule
