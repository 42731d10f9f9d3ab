ECO 1, release 1.1: the testbench counts late transfers at the pins, checks every PORTk_LATE read against
that count and reads all six at the end of each run. A transfer in a load cycle is judged against the
timebase that the load replaced. Directed cases are added to the fastslow, rearm and resets runs.
diff -ruN a/tb/txs_bench_pkg.sv b/tb/txs_bench_pkg.sv
--- a/tb/txs_bench_pkg.sv
+++ b/tb/txs_bench_pkg.sv
@@ -156,6 +156,8 @@
     bit      voided [PORTS];
     bit      rearmed_since_void [PORTS];
     longint  seen_in_reset = 0;
+    bit      load_cycle = 0;
+    longint  before_load = 0;
     // One queue for all ports, because push_back on an element of an array of queues keeps a single
     // entry in this simulator.
     longint  measured_cycles [$];
@@ -483,6 +485,12 @@
       end
       if (valid && ready) begin
         transfers[port]++;
+        // The first departure after core_rst_n places the timebase, which the test corrects a few cycles later.
+        if (find_timebase_offset && timebase_offset_found)
+          trackers[port].transfer_taken(word, seen + timebase_offset, timed && load_cycle,
+                                        before_load + timebase_offset);
+        else
+          trackers[port].transfer_taken(word, seen, timed && load_cycle, before_load);
         free_cycle[port] = cycle + 1;
         if (hold[port])
           released_cycle[port] = cycle + 1;
@@ -537,6 +545,7 @@
           report_tracker(port);
 
       // timebase of the next cycle
+      load_cycle = 0;
       if (!vif.core_rst_n) begin
         if (core_since_fall == 0)
           seen_in_reset = now + 1;
@@ -557,9 +566,11 @@
         core_since_release++;
         if (core_since_release <= 2)
           now = 0;
-        else if (vif.tsu_start)
+        else if (vif.tsu_start) begin
+          load_cycle = 1;
+          before_load = now;
           now = longint'(vif.tsu_time);
-        else
+        end else
           now = now + 1;
       end
       cycle_start = $realtime;
@@ -1080,6 +1091,42 @@
                        item.rdata, taken_before, taken_after));
     endtask
 
+    function void late_within(int port, bus_transfer_t item, longint late_before, longint late_after);
+      logic [31:0] low_before = late_before[31:0];
+      logic [31:0] low_after = late_after[31:0];
+      if (item.rdata - low_before > low_after - low_before)
+        fail($sformatf("port %0d: LATE 0x%08h, %0d to %0d late departures were taken during the read", port,
+                       item.rdata, late_before, late_after));
+    endfunction
+
+    task late_check(int port);
+      bus_transfer_t item;
+      longint late_before = trackers[port].late_transfers;
+      bus_read_raw(port_register(port, OFFSET_LATE), item);
+      expect_response(item, ACCESS_CORE);
+      if (item.done && !item.aborted && !item.error)
+        late_within(port, item, late_before, trackers[port].late_transfers);
+    endtask
+
+    // LATE with the output held, against the count that a directed case intends
+    task late_exact(int port, longint intended, string label);
+      int saved = ready_mode[port];
+      bus_transfer_t item;
+      ready_mode[port] = READY_NEVER;
+      core_cycles(4);
+      if (trackers[port].late_transfers != intended)
+        fail($sformatf("test error: port %0d, %s: %0d late departures seen, %0d intended", port, label,
+                       trackers[port].late_transfers, intended));
+      bus_read_raw(port_register(port, OFFSET_LATE), item);
+      expect_response(item, ACCESS_CORE);
+      if (item.rdata !== trackers[port].late_transfers[31:0])
+        fail($sformatf("port %0d, %s: LATE 0x%08h, %0d late departures were taken", port, label, item.rdata,
+                       trackers[port].late_transfers));
+      else
+        $display("late: port %0d, %s: LATE %0d", port, label, item.rdata);
+      ready_mode[port] = saved;
+    endtask
+
     // counters and status with the outputs held
     task final_checks();
       int saved [PORTS];
@@ -1095,6 +1142,11 @@
         expect_response(item, ACCESS_CORE);
         if (item.rdata !== transfers[port][31:0])
           fail($sformatf("port %0d: COUNT 0x%08h, %0d departures were taken", port, item.rdata, transfers[port]));
+        bus_read_raw(port_register(port, OFFSET_LATE), item);
+        expect_response(item, ACCESS_CORE);
+        if (item.rdata !== trackers[port].late_transfers[31:0])
+          fail($sformatf("port %0d: LATE 0x%08h, %0d late departures were taken", port, item.rdata,
+                         trackers[port].late_transfers));
         check_status(port, armed[port], overrun_expected[port]);
       end
       for (int port = 0; port < PORTS; port++)
@@ -1362,6 +1414,7 @@
       context_check(0, 0, 510);
       context_check(1, 0, 7);
       count_check(0);
+      late_check(0);
       arm_port(0, now + 1550);
       wait_armed(5);
       wait_armed(0);
@@ -1515,17 +1568,62 @@
       context_write(3, 1, 10, make_context(25, 1, 25, 0, 1));
       context_write(3, 1, 8, make_context(16, 1, 64'h8000_0000, 0, 1));
 
-      for (int port = 0; port < 5; port++)
+      late_streams(5);
+      for (int port = 0; port < PORTS; port++)
         arm_port(port, now + 1550);
-      for (int port = 0; port < 5; port++)
+      for (int port = 0; port < PORTS; port++)
         wait_armed(port);
-      core_cycles(4500);
+      fork
+        core_cycles(4500);
+        late_cases(5);
+      join
       if (presented[1] < 4)
         fail($sformatf("port 1: the lone stream departed %0d times in four periods", presented[1]));
       count_check(1);
+      late_check(1);
       final_checks();
     endtask
 
+    // Three lone streams of one port leave once in each arming, at S + 100, S + 300 and S + 500.
+    task late_streams(int port);
+      context_write(port, 0, 50, make_context(8, 1, 100, 1, 1));
+      context_write(port, 1, 51, make_context(8, 1, 300, 1, 1));
+      context_write(port, lanes - 1, 52, make_context(8, 1, 500, 1, 1));
+      ready_mode[port] = READY_ALWAYS;
+    endtask
+
+    task late_cases(int port);
+      longint start = longint'(registers.start_time(port));
+
+      // on time, then held past its time by dep_ready
+      wait_until(start + 110);
+      late_exact(port, 0, "a word on time");
+      wait_until(start + 250);
+      strict[port] = 0;
+      ready_mode[port] = READY_NEVER;
+      wait_until(start + 340);
+      ready_mode[port] = READY_ALWAYS;
+      wait_until(start + 400);
+      late_exact(port, 1, "a word held past its time");
+
+      // ARM with a word held at the pins, and a start that the arming cannot meet
+      ready_mode[port] = READY_NEVER;
+      wait_until(start + 540);
+      if (!hold[port])
+        fail($sformatf("test error: port %0d holds no word before ARM", port));
+      late_exact(port, 1, "a word held at the pins");
+      arm_port(port, now + 200);
+      late_exact(port, 1, "the held word after ARM");
+      ready_mode[port] = READY_ALWAYS;
+      core_cycles(20);
+      late_exact(port, 2, "the held word taken during arming");
+      wait_armed(port);
+      core_cycles(100);
+      late_exact(port, 5, "three words after a start that arming cannot meet");
+      strict[port] = 1;
+      ready_mode[port] = READY_RANDOM;
+    endtask
+
     // order, stall and overrun
     task test_order();
       longint jump;
@@ -1674,8 +1772,8 @@
       end
 
       // unmapped addresses and aliases
-      unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0080, 16'h00FC, 16'h0114, 16'h0118,
-                   16'h011C, 16'h0134, 16'h01BC, 16'h01C0, 16'h01C4, 16'h01C8, 16'h01CC, 16'h01D0, 16'h0200,
+      unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0080, 16'h00FC, 16'h0118, 16'h011C,
+                   16'h0138, 16'h01BC, 16'h01D4, 16'h01C0, 16'h01C4, 16'h01C8, 16'h01CC, 16'h01D0, 16'h0200,
                    16'h0300, 16'h0400, 16'h0810, 16'h1010, 16'h2020, 16'h4100, 16'h8004, 16'h8024, 16'h8108,
                    16'hFFFC};
       foreach (unmapped[index]) begin
@@ -1958,9 +2056,22 @@
       core_cycles(200);
       for (int port = 0; port < PORTS; port++)
         check_status(port, armed[port], 0);
+      late_register_checks();
       final_checks();
     endtask
 
+    // Writes to PORTk_LATE are ignored. These come last in the run, because the context writes to gap-8
+    // streams before them open more outcomes in the model as their timing moves.
+    task late_register_checks();
+      for (int port = 0; port < PORTS; port++) begin
+        bus_transfer_t list [$];
+        list.push_back(transfer(port_register(port, OFFSET_LATE), 1, 32'hFFFF_FFFF));
+        bus_run(list);
+        expect_response(list[0], ACCESS_CORE);
+        late_check(port);
+      end
+    endtask
+
     // Write a lone gap-8 stream in every lane at many phases of its pop, then saturate one lane at a time.
     // The port stays unchecked for lateness, because a saturated lane never makes up the slots that it
     // gives to an access.
@@ -2052,6 +2163,11 @@
 
     // re-arming
     task test_rearm();
+      longint wait_start;
+      longint taken_before;
+      longint late_before;
+      longint load_taken_before;
+      longint load_late_before;
       start_up(64'h0000_0A0A_0000_0000 + longint'(seed) * 64'h2_0000);
       for (int port = 0; port < 3; port++)
         random_streams(port, 3, 30, 200, 0);
@@ -2099,8 +2215,46 @@
       if (presented[4] == 0)
         fail("port 4: the stream enabled during arming never departed");
 
-      // an earlier timebase while armed, then arming again
-      load_timebase(now - 3000);
+      // An earlier timebase while armed, with words held past their time at ports 0 and 1. Port 0 takes its
+      // word after the load cycle, before its time. Port 1 takes its word in the load cycle, where it is late
+      // against the replaced timebase.
+      for (int port = 0; port < 2; port++) begin
+        strict[port] = 0;
+        ready_mode[port] = READY_NEVER;
+      end
+      wait_start = cycle;
+      while ((!hold[0] || !hold[1]) && cycle < wait_start + 2000)
+        @(negedge vif.core_clk);
+      if (!hold[0] || !hold[1])
+        fail("test error: ports 0 and 1 hold no word before the earlier timebase");
+      taken_before = transfers[0];
+      late_before = trackers[0].late_transfers;
+      load_taken_before = transfers[1];
+      load_late_before = trackers[1].late_transfers;
+      fork
+        load_timebase(now - 3000);
+        begin
+          @(posedge vif.tsu_start);
+          @(negedge vif.core_clk);
+          ready_mode[1] = READY_ALWAYS;
+          vif.dep_ready[1] = 1;
+          if (transfers[1] != load_taken_before)
+            fail("test error: port 1 gave up its held word before the load cycle");
+          @(negedge vif.core_clk);
+          if (transfers[1] != load_taken_before + 1)
+            fail("test error: port 1 did not take its held word in the load cycle");
+        end
+      join
+      ready_mode[0] = READY_ALWAYS;
+      core_cycles(10);
+      if (transfers[0] == taken_before)
+        fail("test error: port 0 kept its held word after the earlier timebase");
+      late_exact(0, late_before, "a held word taken before its time");
+      late_exact(1, load_late_before + 1, "a held word taken in the load cycle");
+      for (int port = 0; port < 2; port++) begin
+        ready_mode[port] = READY_RANDOM;
+        strict[port] = 1;
+      end
       core_cycles(600);
       for (int port = 0; port < 5; port++)
         arm_port(port, now + 1600);
@@ -2213,7 +2367,11 @@
         random_streams(port, 2, 40, 250, 0);
         arm_port(port, now + 1600);
       end
-      for (int port = 0; port < 4; port++)
+      // a backlogged lone stream, whose every departure is late
+      context_write(4, 0, 8, make_context(8, 0, 8, 0, 1));
+      strict[4] = 0;
+      arm_port(4, now - 3000);
+      for (int port = 0; port < 5; port++)
         wait_armed(port);
       core_cycles(400);
 
@@ -2240,6 +2398,12 @@
       core_cycles(300);
       for (int port = 0; port < 4; port++)
         count_check(port);
+      for (int port = 0; port < 5; port++)
+        late_check(port);
+
+      // hresetn during PORT4_LATE reads, at several points of the core access
+      for (int delay = 0; delay < 8; delay += 2)
+        late_read_reset(4, delay);
 
       // address phase in the second cycle after hresetn
       hold_reset(0, 1);
@@ -2292,7 +2456,7 @@
       @(negedge vif.core_clk);
       #(0.13);
       fork
-        hold_reset(1, 0, 30);
+        hold_reset(1, 0, 36);
         begin
           hclk_cycles(4);
           list.delete();
@@ -2300,9 +2464,11 @@
           list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(1, 0, 3)));
           list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd2));
           list.push_back(transfer(port_register(1, OFFSET_COUNT), 0));
+          list.push_back(transfer(port_register(4, OFFSET_LATE), 0));
           list.push_back(transfer(port_register(2, OFFSET_CMD), 1, 32'd1));
           list.push_back(transfer(port_register(3, OFFSET_STATUS), 1, 32'hFFFF_FFFF));
           list.push_back(transfer(port_register(4, OFFSET_COUNT), 1, 32'h0000_1234));
+          list.push_back(transfer(port_register(5, OFFSET_LATE), 1, 32'hFFFF_FFFF));
           list.push_back(transfer(ADDR_CONFIG, 1, 32'hFFFF_FFFF));
           list.push_back(transfer(ADDR_BRIDGE_STATUS, 0));
           list.push_back(transfer(ADDR_ID, 0));
@@ -2312,6 +2478,7 @@
       join
       all_ready(READY_RANDOM);
       strict[1] = 1;
+      strict[4] = 1;
 
       // first transfer after core_rst_n
       list.delete();
@@ -2322,6 +2489,7 @@
       for (int port = 0; port < PORTS; port++) begin
         check_status(port, 0, 0);
         count_check(port);
+        late_check(port);
       end
       context_check(1, 0, 3);
       context_check(5, lanes - 1, 510);
@@ -2377,6 +2545,66 @@
       strict[0] = 1;
       core_cycles(400);
       final_checks();
+      late_across_core_reset();
+      final_checks();
+    endtask
+
+    // hresetn alone while a LATE read waits for the core domain
+    task late_read_reset(int port, int delay);
+      bus_transfer_t list [$];
+      longint late_before = trackers[port].late_transfers;
+      list.push_back(transfer(port_register(port, OFFSET_LATE), 0));
+      fork
+        bus_run(list);
+        begin
+          hclk_cycles(3 + delay);
+          #(0.4);
+          hold_reset(0, 1);
+        end
+      join
+      if (list[0].done && !list[0].aborted) begin
+        if (list[0].error)
+          fail($sformatf("%s answered ERROR before hresetn", access_text(list[0])));
+        else
+          late_within(port, list[0], late_before, trackers[port].late_transfers);
+      end
+      late_check(port);
+    endtask
+
+    // core_rst_n alone in mid-traffic, with LATE read during the reset and in the first cycle after it
+    task late_across_core_reset();
+      bus_transfer_t list [$];
+      int port = 0;
+      for (int other = 1; other < PORTS; other++)
+        if (trackers[other].late_transfers > trackers[port].late_transfers)
+          port = other;
+      if (trackers[port].late_transfers == 0)
+        fail("test error: no late departure before core_rst_n");
+      late_check(port);
+      @(negedge vif.core_clk);
+      #(0.13);
+      fork
+        hold_reset(1, 0, 8);
+        begin
+          hclk_cycles(3);
+          list.push_back(transfer(port_register(port, OFFSET_LATE), 0));
+          bus_checked(list);
+        end
+      join
+      list.delete();
+      list.push_back(transfer(port_register(port, OFFSET_LATE), 0));
+      bus_run(list);
+      // The fabric side may already see the core domain out of reset, and the count is then cleared.
+      if (list[0].aborted || !list[0].done)
+        fail($sformatf("%s right after core_rst_n not completed", access_text(list[0])));
+      else if (!list[0].error && list[0].rdata !== 0)
+        fail($sformatf("port %0d: LATE 0x%08h in the first cycle after core_rst_n", port, list[0].rdata));
+      else
+        $display("resets: PORT%0d_LATE read in the first cycle after core_rst_n answered %s", port,
+                 list[0].error ? string'("ERROR") : string'("OKAY with 0"));
+      wait_core_ready();
+      for (int other = 0; other < PORTS; other++)
+        late_check(other);
     endtask
 
     // A context write is the port's first core access after core_rst_n, and reaches it while its lanes still
@@ -2540,7 +2768,10 @@
                                                               random_range(40, 900), random_range(0, 3),
                                                               next_random() % 2));
           1: context_check(port, lane, stream);
-          2: count_check(port);
+          2: begin
+               count_check(port);
+               late_check(port);
+             end
           3: begin
                if (!strict[port]) begin
                  strict[port] = 1;
@@ -2624,6 +2855,9 @@
         $display("release: %0d departures not presented in their first idle cycle; late by cycles:%s", late_words, text);
         $display("release: first %s", first_late);
       end
+      $display("late: departures late %0d %0d %0d %0d %0d %0d", trackers[0].late_transfers, trackers[1].late_transfers,
+               trackers[2].late_transfers, trackers[3].late_transfers, trackers[4].late_transfers,
+               trackers[5].late_transfers);
       $display("%s: %0d cycles, departures %0d %0d %0d %0d %0d %0d", test_name, cycle, transfers[0], transfers[1],
                transfers[2], transfers[3], transfers[4], transfers[5]);
       if (error_count == 0)
diff -ruN a/tb/txs_model_tb.sv b/tb/txs_model_tb.sv
--- a/tb/txs_model_tb.sv
+++ b/tb/txs_model_tb.sv
@@ -261,6 +261,40 @@
         feed(tracker, "enable after its stream's arming pop surely issued (must be refused)", words, 0, 0);
     end
 
+    // late rule, and a count that arming keeps and core_rst_n clears
+    begin
+      longint times [8] = '{1000, 1000, 1000, 64'h8_0000_0002, 64'hFFFF_FFFF_FFFE, 1000, 1000, 1000};
+      longint bases [8] = '{1000, 1001, 999, 64'h8_0000_0000, 64'h1_0000_0000_0001, 1000 + 64'h3_FFFF_FFFF,
+                            1000 + 64'h4_0000_0000, 1000 + 64'h2_0000_0064};
+      bit     late [8] = '{0, 1, 0, 0, 1, 1, 0, 1};
+      foreach (times[index])
+        if (departure_late(times[index][34:0], bases[index]) != late[index]) begin
+          $display("MODEL CHECK FAILED: time 0x%0h at timebase 0x%0h judged %0s", times[index], bases[index],
+                   late[index] ? string'("on time") : string'("late"));
+          errors++;
+        end
+      tracker = new(0, 2);
+      tracker.transfer_taken(departure_word(make_departure(0, 1, 1000, 1, 0)), 1000, 0, 999);
+      tracker.transfer_taken(departure_word(make_departure(0, 1, 1000, 1, 0)), 1003, 0, 1002);
+      tracker.arm_end(35'd5000, 2000, 0);
+      tracker.transfer_taken(departure_word(make_departure(0, 1, 1008, 1, 0)), 2100, 0, 2099);
+      $display("late count %0d after one word on time and two late across ARM", tracker.late_transfers);
+      if (tracker.late_transfers != 2)
+        errors++;
+
+      // load cycles, judged against the replaced timebase
+      tracker.transfer_taken(departure_word(make_departure(0, 1, 2200, 1, 0)), 1200, 1, 2204);
+      tracker.transfer_taken(departure_word(make_departure(0, 1, 2300, 1, 0)), 9000, 1, 2298);
+      tracker.transfer_taken(departure_word(make_departure(0, 1, 2400, 1, 0)), 2401, 1, 2399);
+      $display("late count %0d after three words in load cycles, one late against the replaced timebase",
+               tracker.late_transfers);
+      if (tracker.late_transfers != 3)
+        errors++;
+      tracker.core_reset();
+      if (tracker.late_transfers != 0)
+        errors++;
+    end
+
     // refused gaps
     settings = make_context(4, 1, 100, 0, 1);
     $display("gap 4 enabled allowed %0d, gap 4 disabled allowed %0d, gap 8 enabled allowed %0d",
