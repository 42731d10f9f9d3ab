package txs_bench_pkg;
  import txs_model_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam int WAIT_GIVE_UP = 600;
  localparam int STARVE_LIMIT = 4000;
  // A word held back by a blocked output is released from the launch queue once the output frees,
  // so it may reach the pins up to this many cycles later.
  localparam int RELEASE_LATENCY = 3;
  // An acknowledge already in the fabric side's first synchronizer flop when core_rst_n falls still
  // passes the second flop and up to two registers before its OKAY is sampled, so an OKAY this many
  // hclk cycles after the fall is accepted.
  localparam int RESPONSE_GRACE = 4;
  // A transfer whose address phase falls in the two cycles after hresetn rises is stretched until the
  // slave leaves its reset synchronizer. A fabric register must then answer by this edge after the rise.
  localparam int STRETCH_EDGES = 5;
  localparam int READY_RANDOM = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_NEVER = 2;
  localparam longint ARM_LEAST_CYCLES = 1000;
  localparam longint ISSUE_INTERVAL = 2;
  localparam longint LOOP_CYCLES = 8;
  localparam longint LAUNCH_LATENCY = 16;
  // A held word can fill the queues behind the pins and so stop issue. The exact release check takes
  // every lane of the port to pop again no earlier than this many cycles after a held cycle, which
  // leaves unchecked each word due within the issue window after a held word, and those of a lane
  // that is still working off the backlog.
  localparam longint BLOCK_RECOVERY = ISSUE_WINDOW - LAUNCH_LATENCY - ISSUE_INTERVAL;

  typedef struct {
    logic [15:0] address;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          aborted;
    int          waits;
    int          captured_after;
    int          track_port;
    int          track_lane;
    int          track_stream;
    bit          track_write;
    stream_context_t track_value;
    longint      start_now;
    longint      finish_now;
    realtime     finish_time;
  } bus_transfer_t;

  class txs_bench;
    virtual txs_bench_if vif;
    real     core_period = 0.8695;

    // run state
    string   test_name = "";
    int      seed = 1;
    int      error_count = 0;
    int      lanes = 2;
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    txs_port_tracker   trackers [PORTS];
    txs_register_model registers;

    int      kinds_seen [string];

    // errors, printed once per kind
    function void fail(string message);
      string kind = "";
      error_count++;
      for (int index = 0; index < message.len() && index < 48; index++)
        if (message[index] < "0" || message[index] > "9")
          kind = {kind, string'(message[index])};
      if (error_count <= 20 || !kinds_seen.exists(kind))
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      kinds_seen[kind] = 1;
    endfunction

    function int unsigned next_random();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[31:0];
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random() % (high - low + 1));
    endfunction

    // fabric clock monitor
    logic    sampled_hreadyout = 1;
    logic    sampled_hresp = 0;
    logic [31:0] sampled_hrdata = 0;
    realtime sampled_at = 0;
    int      hclk_since_release = 0;
    int      hclk_since_fall = 0;
    bit      bus_data_phase = 0;
    bit      stretch_held = 0;
    int      reset_grace = 0;
    bit      judging = 0;

    function void hclk_edge();
      sampled_hreadyout = vif.ahb_hreadyout;
      sampled_hresp = vif.ahb_hresp;
      sampled_hrdata = vif.ahb_hrdata;
      sampled_at = $realtime;
      if (bus_trace)
        $display("hclk %0.1f: hsel %b htrans %b haddr %04h hwrite %b hwdata %08h | hreadyout %b hresp %b hrdata %08h", $realtime,
                 vif.ahb_hsel, vif.ahb_htrans, vif.ahb_haddr, vif.ahb_hwrite, vif.ahb_hwdata, sampled_hreadyout, sampled_hresp, sampled_hrdata);
      if (!vif.hresetn) begin
        if (hclk_since_fall == 0)
          reset_grace = (hclk_since_release <= 2 && stretch_held) ? 1 : 0;
        hclk_since_fall++;
        hclk_since_release = 0;
      end else begin
        hclk_since_fall = 0;
        hclk_since_release++;
      end
      if (judging) begin
        // a transfer held in the stretch when hresetn falls again may keep hreadyout low for one cycle
        if (!vif.hresetn && hclk_since_fall >= 2 && sampled_hreadyout !== 1'b1) begin
          if (reset_grace > 0 && sampled_hreadyout === 1'b0)
            reset_grace--;
          else
            fail($sformatf("ahb_hreadyout is %b in hclk cycle %0d of hresetn", sampled_hreadyout, hclk_since_fall));
        end
        if (vif.hresetn && !bus_data_phase && (sampled_hreadyout !== 1'b1 || sampled_hresp !== 1'b0))
          fail($sformatf("idle bus answered hreadyout %b hresp %b in cycle %0d after hresetn", sampled_hreadyout,
                         sampled_hresp, hclk_since_release));
      end
    endfunction

    // core clock monitor
    longint  cycle = 0;
    longint  now = 0;
    realtime cycle_start = 0;
    int      core_since_release = 0;
    int      core_since_fall = 0;
    bit      hold [PORTS];
    logic [47:0] hold_data [PORTS];
    longint  free_cycle [PORTS];
    longint  transfers [PORTS];
    longint  presented [PORTS];
    bit      strict [PORTS];
    int      starve [PORTS];
    int      ready_mode [PORTS];
    int      ready_low_left [PORTS];
    longint  worst_late [PORTS];
    bit      overrun_expected [PORTS];
    bit      measuring [PORTS];
    bit      port_lost [PORTS];
    bit      voided [PORTS];
    bit      rearmed_since_void [PORTS];
    longint  seen_in_reset = 0;
    // One queue for all ports, because push_back on an element of an array of queues keeps a single
    // entry in this simulator.
    longint  measured_cycles [$];
    longint  measured_due [$];
    int      measured_port [$];
    bit      find_timebase_offset = 0;
    bit      timebase_offset_found = 0;
    longint  timebase_offset = 0;
    // streams under a directed check, and their departures
    int      watch_port [$];
    int      watch_lane [$];
    int      watch_stream [$];
    int      watched_index [$];
    longint  watched_due [$];

    // earliest pops, for the exact release check
    longint  lane_pop [PORTS][MAX_LANES];
    longint  stream_pop [PORTS][MAX_LANES][STREAMS];
    longint  flight_due [PORTS][MAX_LANES][4];
    int      flight_stream [PORTS][MAX_LANES][4];
    longint  flight_pop [PORTS][MAX_LANES][4];
    int      flight_next [PORTS][MAX_LANES];
    bit      access_open [PORTS][MAX_LANES];
    longint  released_cycle [PORTS];
    bit      flagged [PORTS];
    int      flagged_lane [PORTS];
    int      flagged_stream [PORTS];
    longint  flagged_due [PORTS];
    longint  flagged_now [PORTS];
    int      late_words = 0;
    int      exact_words [PORTS];
    int      late_cycles [longint];
    string   first_late = "";

    function new(virtual txs_bench_if vif);
      this.vif = vif;
      for (int port = 0; port < PORTS; port++) begin
        vif.dep_ready[port] = 0;
        hold[port] = 0;
        hold_data[port] = 0;
        free_cycle[port] = 0;
        transfers[port] = 0;
        presented[port] = 0;
        strict[port] = 1;
        starve[port] = 0;
        ready_mode[port] = READY_RANDOM;
        ready_low_left[port] = 0;
        worst_late[port] = 0;
        overrun_expected[port] = 0;
        measuring[port] = 0;
        port_lost[port] = 0;
        voided[port] = 0;
        rearmed_since_void[port] = 0;
        exact_words[port] = 0;
        released_cycle[port] = 0;
        flagged[port] = 0;
        pops_from(port, 0);
        for (int lane = 0; lane < MAX_LANES; lane++)
          access_open[port][lane] = 0;
      end
      registers = new(2);
      for (int port = 0; port < PORTS; port++)
        trackers[port] = new(port, 2);
    endfunction

    function void report_tracker(int port);
      // Read the head and delete it, because pop_front of a string queue in another object returns
      // an empty string in this simulator.
      while (trackers[port].problems.size() > 0) begin
        string problem = trackers[port].problems[0];
        trackers[port].problems.delete(0);
        fail(problem);
      end
    endfunction

    // Lower bounds on each lane's pops, from the issue rules: one operation in two cycles, a stream
    // back 8 cycles after its pop, no key at or past (T + 8, S) of a stream in flight, and no pop
    // before the issue window.
    function void pops_from(int port, longint floor);
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        lane_pop[port][lane] = floor;
        for (int stream = 0; stream < STREAMS; stream++)
          stream_pop[port][lane][stream] = floor;
        for (int entry = 0; entry < 4; entry++) begin
          flight_due[port][lane][entry] = -NEVER;
          flight_stream[port][lane][entry] = 0;
          flight_pop[port][lane][entry] = floor - LOOP_CYCLES;
        end
        flight_next[port][lane] = 0;
      end
    endfunction

    function void pops_not_before(int port, longint floor);
      for (int lane = 0; lane < MAX_LANES; lane++)
        if (lane_pop[port][lane] < floor)
          lane_pop[port][lane] = floor;
    endfunction

    function longint earliest_pop(int port, int lane, int stream, longint due);
      longint pop = due - ISSUE_WINDOW;
      if (pop < lane_pop[port][lane] + ISSUE_INTERVAL)
        pop = lane_pop[port][lane] + ISSUE_INTERVAL;
      if (pop < stream_pop[port][lane][stream] + LOOP_CYCLES)
        pop = stream_pop[port][lane][stream] + LOOP_CYCLES;
      for (int entry = 0; entry < 4; entry++) begin
        longint back = flight_due[port][lane][entry] + LOOP_CYCLES;
        if (flight_pop[port][lane][entry] + LOOP_CYCLES > pop &&
            (due > back || (due == back && stream >= flight_stream[port][lane][entry])))
          pop = flight_pop[port][lane][entry] + LOOP_CYCLES;
      end
      return pop;
    endfunction

    // The port merge waits for a lane that is not dry. A lane whose next key is due but not yet popped
    // holds back every other lane's departures until it pops that key.
    function bit merge_waits(int port, int lane, longint due);
      for (int other = 0; other < lanes; other++) begin
        int stream;
        longint key;
        bit certain;
        if (other == lane || !trackers[port].lane_next(other, stream, key, certain))
          continue;
        if (!certain)
          return 1;
        if (key - ISSUE_WINDOW <= due - LAUNCH_LATENCY &&
            earliest_pop(port, other, stream, key) > key - ISSUE_WINDOW &&
            earliest_pop(port, other, stream, key) > due - LAUNCH_LATENCY)
          return 1;
      end
      return 0;
    endfunction

    function void record_pop(int port, departure_t departure);
      longint pop = earliest_pop(port, departure.lane, departure.stream, departure.due);
      int entry = flight_next[port][departure.lane];
      lane_pop[port][departure.lane] = pop;
      stream_pop[port][departure.lane][departure.stream] = pop;
      flight_due[port][departure.lane][entry] = departure.due;
      flight_stream[port][departure.lane][entry] = departure.stream;
      flight_pop[port][departure.lane][entry] = pop;
      flight_next[port][departure.lane] = (entry + 1) % 4;
    endfunction

    function bit release_checked(int port, departure_t matched);
      return !is_voided(port) && !trackers[port].arming && presented_at_arm_end(port) &&
             !access_open[port][matched.lane] &&
             earliest_pop(port, matched.lane, matched.stream, matched.due) <= matched.due - LAUNCH_LATENCY &&
             !merge_waits(port, matched.lane, matched.due);
    endfunction

    // A departure whose earliest pop leaves the launch latency before its time, and that meets no held
    // word, must be presented in the first idle cycle at or after its time.
    function void check_release(int port);
      int lane;
      int stream;
      longint due;
      if (port_lost[port] || is_voided(port) || trackers[port].arming || !presented_at_arm_end(port) ||
          cycle <= released_cycle[port] + RELEASE_LATENCY)
        return;
      if (!trackers[port].next_departure(lane, stream, due) || due > now || access_open[port][lane])
        return;
      if (earliest_pop(port, lane, stream, due) > due - LAUNCH_LATENCY || merge_waits(port, lane, due))
        return;
      if (flagged[port] && flagged_lane[port] == lane && flagged_stream[port] == stream && flagged_due[port] == due)
        return;
      flagged[port] = 1;
      flagged_lane[port] = lane;
      flagged_stream[port] = stream;
      flagged_due[port] = due;
      flagged_now[port] = now;
      late_words++;
      fail($sformatf("port %0d: lane %0d stream %0d due at 0x%0h not presented at 0x%0h with the output idle", port,
                     lane, stream, due, now));
    endfunction

    function void settle_flag(int port, departure_t matched);
      longint late;
      if (!flagged[port] || matched.lane != flagged_lane[port] || matched.stream != flagged_stream[port] ||
          matched.due != flagged_due[port])
        return;
      flagged[port] = 0;
      late = now - flagged_now[port];
      if (late_cycles.exists(late))
        late_cycles[late]++;
      else
        late_cycles[late] = 1;
      if (first_late == "")
        first_late = $sformatf("port %0d lane %0d stream %0d due at 0x%0h, presented at 0x%0h in cycle %0d, %0d after its idle cycle",
                               port, matched.lane, matched.stream, matched.due, now, cycle, late);
    endfunction

    function void present(int port, logic [47:0] word, longint seen, bit timed);
      departure_t matched;
      string problem;
      longint late;
      foreach (watch_port[watch])
        if (watch_port[watch] == port && watch_lane[watch] == int'(word[47:46]) &&
            watch_stream[watch] == int'(word[45:37])) begin
          watched_index.push_back(watch);
          watched_due.push_back(nearest_time(word[36:2], seen));
        end
      if (port_lost[port])
        return;
      if (is_voided(port)) begin
        presented[port]++;
        return;
      end
      problem = trackers[port].match(word, seen, cycle_start, matched);
      report_tracker(port);
      if (problem != "") begin
        fail($sformatf("%s at timebase 0x%0h, no further checks of its order", problem, seen));
        port_lost[port] = 1;
        return;
      end
      presented[port]++;
      if (timed && release_checked(port, matched))
        exact_words[port]++;
      record_pop(port, matched);
      if (!timed)
        return;
      settle_flag(port, matched);
      late = now - matched.due;
      if (departure_trace)
        $display("dep%0d cycle %0d timebase 0x%0h: %s late %0d", port, cycle, now, word_text(word), late);
      if (find_timebase_offset && port == 0 && !timebase_offset_found) begin
        timebase_offset_found = 1;
        timebase_offset = -late;
        return;
      end
      if (late > worst_late[port])
        worst_late[port] = late;
      if (late > OVERRUN_LATENESS + 64)
        overrun_expected[port] = 1;
      if (late < 0)
        fail($sformatf("port %0d: %s presented %0d ticks early", port, word_text(word), -late));
      else if (strict[port] && !trackers[port].arming && presented_at_arm_end(port)) begin
        longint due_cycle = cycle - late;
        if (free_cycle[port] + RELEASE_LATENCY <= due_cycle) begin
          if (late != 0)
            fail($sformatf("port %0d: %s presented %0d cycles late with the output free", port,
                           word_text(word), late));
        end else if (cycle > due_cycle && cycle > free_cycle[port] + RELEASE_LATENCY)
          fail($sformatf("port %0d: %s presented %0d cycles after the output was free", port,
                         word_text(word), cycle - free_cycle[port]));
      end
    endfunction

    function int watch_departures(int port, int lane, int stream);
      watch_port.push_back(port);
      watch_lane.push_back(lane);
      watch_stream.push_back(stream);
      return watch_port.size() - 1;
    endfunction

    // The first departure must be at one of the two times, and the next one gap later.
    function void check_watched(int watch, string label, longint start, longint first_gap, longint other_gap,
                                longint next_gap);
      longint seen [$];
      string expected;
      foreach (watched_index[entry])
        if (watched_index[entry] == watch)
          seen.push_back(watched_due[entry] - start);
      expected = (first_gap == other_gap) ? $sformatf("S + %0d", first_gap) :
                 $sformatf("S + %0d or S + %0d", first_gap, other_gap);
      if (seen.size() < 2)
        fail($sformatf("port %0d lane %0d stream %0d, %s: %0d departures seen, expected two from %s",
                       watch_port[watch], watch_lane[watch], watch_stream[watch], label, seen.size(), expected));
      else if ((seen[0] != first_gap && seen[0] != other_gap) || seen[1] != seen[0] + next_gap)
        fail($sformatf("port %0d lane %0d stream %0d, %s: departures at S + %0d and S + %0d, expected %s and %0d later",
                       watch_port[watch], watch_lane[watch], watch_stream[watch], label, seen[0], seen[1], expected,
                       next_gap));
      else
        $display("rearm: port %0d lane %0d stream %0d, %s: departures at S + %0d and S + %0d", watch_port[watch],
                 watch_lane[watch], watch_stream[watch], label, seen[0], seen[1]);
    endfunction

    function bit presented_at_arm_end(int port);
      return trackers[port].before_arm.size() == 0 || cycle_start >= trackers[port].arm_finished_at;
    endfunction

    // an earlier timebase load leaves a port unchecked until it has been armed again
    function bit is_voided(int port);
      if (voided[port] && rearmed_since_void[port] && !trackers[port].arming && presented_at_arm_end(port))
        voided[port] = 0;
      return voided[port];
    endfunction

    function void check_missing(int port);
      longint due;
      bit certain;
      if (port_lost[port] || is_voided(port) || trackers[port].arming || !trackers[port].next_due(due, certain) || !certain ||
          due > now || (strict[port] && cycle <= free_cycle[port] + RELEASE_LATENCY)) begin
        starve[port] = 0;
        return;
      end
      if (strict[port]) begin
        fail($sformatf("port %0d: departure due at 0x%0h not presented by 0x%0h with the output free",
                       port, due, now));
        strict[port] = 0;
      end else begin
        starve[port]++;
        if (starve[port] == STARVE_LIMIT)
          fail($sformatf("port %0d: output free for %0d cycles with a departure due at 0x%0h", port,
                         STARVE_LIMIT, due));
      end
    endfunction

    function void judge_output(int port, logic valid, logic [47:0] word, logic ready, longint seen, bit timed);
      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("dep%0d_valid is %b", port, valid));
        return;
      end
      if (hold[port]) begin
        if (valid !== 1'b1)
          fail($sformatf("port %0d: %s withdrawn before it was taken", port, word_text(hold_data[port])));
        else if (word !== hold_data[port])
          fail($sformatf("port %0d: word changed from %s to %s while held", port, word_text(hold_data[port]),
                         word_text(word)));
      end else if (valid) begin
        starve[port] = 0;
        present(port, word, seen, timed);
      end else if (timed) begin
        check_release(port);
        check_missing(port);
      end
      if (valid && ready) begin
        transfers[port]++;
        free_cycle[port] = cycle + 1;
        if (hold[port])
          released_cycle[port] = cycle + 1;
        hold[port] = 0;
        if (measuring[port]) begin
          measured_port.push_back(port);
          measured_cycles.push_back(cycle);
          measured_due.push_back(longint'(word[36:2]));
        end
      end else begin
        hold[port] = valid;
        hold_data[port] = word;
        if (valid)
          pops_not_before(port, now + BLOCK_RECOVERY);
      end
    endfunction

    function void core_edge();
      cycle++;
      for (int port = 0; port < PORTS; port++) begin
        logic valid;
        logic [47:0] word;
        logic ready;
        valid = vif.dep_valid[port];
        word = vif.dep_data[port];
        ready = vif.dep_ready[port];
        if (!judging)
          continue;

        // the output stage still hands over words at the first two edges of core_rst_n
        if (!vif.core_rst_n && core_since_fall < 2) begin
          judge_output(port, valid, word, ready, core_since_fall == 0 ? now : seen_in_reset, core_since_fall == 0);
          continue;
        end
        if (!vif.core_rst_n || core_since_fall != 0) begin
          if (valid !== 1'b0)
            fail($sformatf("dep%0d_valid is %b at edge %0d of core_rst_n", port, valid, core_since_fall + 1));
          hold[port] = 0;
          transfers[port] = 0;
          continue;
        end
        if (core_since_release <= 2) begin
          if (valid !== 1'b0)
            fail($sformatf("dep%0d_valid is %b right after core_rst_n", port, valid));
          transfers[port] = 0;
          continue;
        end
        judge_output(port, valid, word, ready, now, 1);
      end
      for (int port = 0; port < PORTS; port++)
        if (trackers[port].problems.size() > 0)
          report_tracker(port);

      // timebase of the next cycle
      if (!vif.core_rst_n) begin
        if (core_since_fall == 0)
          seen_in_reset = now + 1;
        core_since_fall++;
        core_since_release = 0;
        now = 0;
        if (core_since_fall == 2)
          for (int port = 0; port < PORTS; port++) begin
            trackers[port].core_reset();
            voided[port] = 0;
            flagged[port] = 0;
            pops_from(port, 0);
          end
      end else begin
        if (core_since_fall != 0)
          core_since_release = 0;
        core_since_fall = 0;
        core_since_release++;
        if (core_since_release <= 2)
          now = 0;
        else if (vif.tsu_start)
          now = longint'(vif.tsu_time);
        else
          now = now + 1;
      end
      cycle_start = $realtime;
    endfunction

    // frame builders
    function void drive_ready();
      for (int port = 0; port < PORTS; port++)
        case (ready_mode[port])
          READY_ALWAYS: vif.dep_ready[port] = 1;
          READY_NEVER: vif.dep_ready[port] = 0;
          default: begin
            if (ready_low_left[port] > 0) begin
              vif.dep_ready[port] = 0;
              ready_low_left[port]--;
            end else if (next_random() % 6 == 0) begin
              vif.dep_ready[port] = 0;
              ready_low_left[port] = random_range(0, 4);
            end else
              vif.dep_ready[port] = 1;
          end
        endcase
    endfunction

    task core_cycles(longint count);
      repeat (count) @(negedge vif.core_clk);
    endtask

    task hclk_cycles(int count);
      repeat (count) @(negedge vif.hclk);
    endtask

    task wait_until(longint time_value);
      while (now < time_value)
        @(negedge vif.core_clk);
    endtask

    task load_timebase(longint value);
      @(negedge vif.core_clk);
      for (int port = 0; port < PORTS; port++)
        if (armed[port] && value < now) begin
          voided[port] = 1;
          rearmed_since_void[port] = 0;
        end
      vif.tsu_time = value[47:0];
      vif.tsu_start = 1;
      @(negedge vif.core_clk);
      vif.tsu_start = 0;
      for (int port = 0; port < PORTS; port++)
        pops_not_before(port, value + BLOCK_RECOVERY);
      @(negedge vif.core_clk);
    endtask

    // AHB-Lite master
    bit      bus_busy = 0;
    bit      bus_trace = 0;
    bit      departure_trace = 0;
    bit      bus_abort = 0;

    function bus_transfer_t transfer(logic [15:0] address, bit write, logic [31:0] wdata = 0,
                               logic [2:0] size = SIZE_WORD, logic [1:0] trans = TRANS_NONSEQ);
      bus_transfer_t item;
      item.address = address;
      item.write = write;
      item.wdata = wdata;
      item.size = size;
      item.trans = trans;
      item.rdata = 0;
      item.error = 0;
      item.done = 0;
      item.aborted = 0;
      item.waits = 0;
      item.captured_after = 0;
      item.track_port = -1;
      item.track_lane = 0;
      item.track_stream = 0;
      item.track_write = 0;
      item.track_value = '0;
      item.start_now = 0;
      item.finish_now = 0;
      item.finish_time = 0;
      return item;
    endfunction

    task drive_address(bus_transfer_t item);
      vif.ahb_hsel = 1;
      vif.ahb_haddr = item.address;
      vif.ahb_htrans = item.trans;
      vif.ahb_hwrite = item.write;
      vif.ahb_hsize = item.size;
      vif.ahb_hburst = 3'(next_random() % 8);
      vif.ahb_hprot = 4'(next_random() % 16);
    endtask

    task drive_idle();
      vif.ahb_hsel = 0;
      vif.ahb_htrans = TRANS_IDLE;
      vif.ahb_haddr = 16'(next_random());
      vif.ahb_hwrite = 0;
    endtask

    // A context access can take the lane's issue slots until it completes, so the lane's pops are
    // checked again only from then on.
    function void access_done(int port, int lane);
      access_open[port][lane] = 0;
      if (lane_pop[port][lane] < now)
        lane_pop[port][lane] = now;
    endfunction

    // the model learns of a context access when its CTX_CMD data phase starts
    function void begin_tracked(bus_transfer_t item);
      if (item.track_write)
        trackers[item.track_port].write_begin(item.track_lane, item.track_stream, item.track_value, now);
      else
        trackers[item.track_port].read_begin(item.track_lane, item.track_stream, now);
    endfunction

    function bus_transfer_t tracked(bus_transfer_t item, int port, int lane, int stream, bit write,
                                    stream_context_t value = '0);
      item.track_port = port;
      item.track_lane = lane;
      item.track_stream = stream;
      item.track_write = write;
      item.track_value = value;
      return item;
    endfunction

    // pipelined transfers
    task bus_run(ref bus_transfer_t list[$]);
      int placed = -1;
      int data = -1;
      int next = 0;
      bit error_first = 0;
      logic [31:0] select = registers.ctx_sel;
      int access_port = -1;
      int access_lane = 0;
      while (bus_busy)
        @(negedge vif.hclk);
      bus_busy = 1;
      @(negedge vif.hclk);
      while (!vif.hresetn)
        @(negedge vif.hclk);
      bus_abort = 0;
      if (list.size() > 0) begin
        drive_address(list[0]);
        placed = 0;
        next = 1;
      end
      bus_data_phase = 0;
      while (placed >= 0 || data >= 0) begin
        @(negedge vif.hclk);
        if (!vif.hresetn || bus_abort) begin
          if (placed >= 0)
            list[placed].aborted = 1;
          if (data >= 0)
            list[data].aborted = 1;
          for (int index = next; index < list.size(); index++)
            list[index].aborted = 1;
          stretch_held = 0;
          if (access_port >= 0)
            access_done(access_port, access_lane);
          break;
        end
        if (data >= 0) begin
          if (sampled_hresp === 1'b1 && sampled_hreadyout === 1'b0) begin
            if (error_first)
              fail($sformatf("ERROR response to 0x%04h kept ahb_hreadyout low for a second cycle", list[data].address));
            error_first = 1;
            if (placed >= 0) begin
              next = placed;
              placed = -1;
            end
          end else if (sampled_hreadyout === 1'b1) begin
            if (sampled_hresp === 1'b1 && !error_first)
              fail($sformatf("ERROR response to 0x%04h without its first cycle", list[data].address));
            if (sampled_hresp === 1'b0 && error_first)
              fail($sformatf("ERROR response to 0x%04h ended as OKAY", list[data].address));
            if (sampled_hresp !== 1'b0 && sampled_hresp !== 1'b1)
              fail($sformatf("ahb_hresp is %b", sampled_hresp));
            list[data].error = (sampled_hresp === 1'b1);
            list[data].done = 1;
            list[data].rdata = sampled_hrdata;
            list[data].finish_now = now;
            list[data].finish_time = sampled_at;
            if (access_port >= 0 && list[data].address == ADDR_CTX_CMD)
              access_done(access_port, access_lane);
            if (bus_trace)
              $display("bus: %s %s waits %0d rdata 0x%08h", access_text(list[data]), list[data].error ? "ERROR" : "OKAY",
                       list[data].waits, list[data].rdata);
            error_first = 0;
            data = -1;
            stretch_held = 0;
          end else if (sampled_hreadyout === 1'b0 && sampled_hresp === 1'b0) begin
            if (error_first)
              fail($sformatf("ERROR response to 0x%04h lost its second cycle", list[data].address));
            list[data].waits++;
            if (list[data].waits >= WAIT_GIVE_UP) begin
              fail($sformatf("transfer to 0x%04h still waiting after %0d cycles", list[data].address, WAIT_GIVE_UP));
              list[data].aborted = 1;
              if (access_port >= 0)
                access_done(access_port, access_lane);
              break;
            end
          end else
            fail($sformatf("ahb_hreadyout %b ahb_hresp %b", sampled_hreadyout, sampled_hresp));
        end
        if (placed >= 0 && sampled_hreadyout === 1'b1) begin
          data = placed;
          placed = -1;
          list[data].start_now = now;
          list[data].captured_after = (hclk_since_release <= 2) ? hclk_since_release : 0;
          stretch_held = (list[data].captured_after != 0);
          vif.ahb_hwdata = list[data].write ? list[data].wdata : next_random();
          if (list[data].track_port >= 0)
            begin_tracked(list[data]);
          if (list[data].write && list[data].trans == TRANS_NONSEQ && list[data].size == SIZE_WORD) begin
            if (list[data].address == ADDR_CTX_SEL)
              select = list[data].wdata;
            else if (list[data].address == ADDR_CTX_CMD && select[26:24] < PORTS && select[17:16] < MAX_LANES) begin
              access_port = int'(select[26:24]);
              access_lane = int'(select[17:16]);
              access_open[access_port][access_lane] = 1;
            end
          end
        end
        if (placed < 0 && !error_first && next < list.size()) begin
          drive_address(list[next]);
          placed = next;
          next++;
        end else if (placed < 0)
          drive_idle();
        bus_data_phase = (data >= 0);
      end
      drive_idle();
      bus_data_phase = 0;
      bus_busy = 0;
    endtask

    // response checks
    bit core_ready = 0;

    function string access_text(bus_transfer_t item);
      return $sformatf("%s 0x%04h%s", item.write ? "write" : "read", item.address,
                       item.write ? $sformatf(" = 0x%08h", item.wdata) : "");
    endfunction

    function void expect_response(bus_transfer_t item, access_kind_e kind, bit check_data = 1);
      if (item.aborted) begin
        fail($sformatf("%s aborted", access_text(item)));
        return;
      end
      if (!item.done) begin
        fail($sformatf("%s not completed", access_text(item)));
        return;
      end
      case (kind)
        ACCESS_ERROR: begin
          if (!item.error)
            fail($sformatf("%s answered OKAY, expected ERROR", access_text(item)));
          else if (item.waits > CORE_WAIT_LIMIT)
            fail($sformatf("%s answered ERROR after %0d wait states", access_text(item), item.waits));
        end
        ACCESS_CORE: begin
          if (item.error)
            fail($sformatf("%s answered ERROR, expected OKAY", access_text(item)));
          else if (item.waits > CORE_WAIT_LIMIT)
            fail($sformatf("%s took %0d wait states", access_text(item), item.waits));
        end
        default: begin
          if (item.error)
            fail($sformatf("%s answered ERROR, expected OKAY", access_text(item)));
          else if (item.waits > fabric_waits_allowed(item))
            fail($sformatf("%s took %0d wait states, expected %0d at most", access_text(item), item.waits,
                           fabric_waits_allowed(item)));
          else if (!item.write && check_data) begin
            logic [31:0] expected = registers.fabric_read(item.address, core_ready);
            if (item.rdata !== expected)
              fail($sformatf("%s returned 0x%08h, expected 0x%08h", access_text(item), item.rdata, expected));
          end
        end
      endcase
    endfunction

    function int fabric_waits_allowed(bus_transfer_t item);
      if (item.captured_after == 0)
        return 0;
      return STRETCH_EDGES - 1 - item.captured_after;
    endfunction

    function access_kind_e classify(bus_transfer_t item);
      if (item.trans != TRANS_NONSEQ)
        return ACCESS_FABRIC;
      return registers.classify(item.address, item.write, item.size, item.wdata, core_ready);
    endfunction

    function void apply_transfer(bus_transfer_t item);
      if (item.done && !item.error && item.write && item.trans == TRANS_NONSEQ &&
          registers.classify(item.address, 1, item.size, item.wdata, 1) == ACCESS_FABRIC)
        registers.fabric_write(item.address, item.wdata);
    endfunction

    task bus_checked(ref bus_transfer_t list[$]);
      bus_run(list);
      foreach (list[index]) begin
        expect_response(list[index], classify(list[index]));
        apply_transfer(list[index]);
      end
    endtask

    task bus_write(logic [15:0] address, logic [31:0] value);
      bus_transfer_t list [$];
      list.push_back(transfer(address, 1, value));
      bus_checked(list);
    endtask

    task bus_read(logic [15:0] address, output logic [31:0] value);
      bus_transfer_t list [$];
      list.push_back(transfer(address, 0));
      bus_checked(list);
      value = list[0].rdata;
    endtask

    task bus_read_raw(logic [15:0] address, output bus_transfer_t item);
      bus_transfer_t list [$];
      list.push_back(transfer(address, 0));
      bus_run(list);
      item = list[0];
    endtask

    task wait_core_ready();
      logic [31:0] value;
      int polls = 0;
      do begin
        bus_transfer_t item;
        bus_read_raw(ADDR_BRIDGE_STATUS, item);
        if (item.error || !item.done || item.waits > fabric_waits_allowed(item))
          fail($sformatf("BRIDGE_STATUS read answered %s after %0d wait states", item.error ? "ERROR" : "OKAY",
                         item.waits));
        value = item.rdata;
        polls++;
        if (polls > 400) begin
          fail("CORE_READY never rose");
          break;
        end
      end while (value[0] !== 1'b1);
      if (value[31:1] !== 0)
        fail($sformatf("BRIDGE_STATUS reads 0x%08h", value));
      core_ready = 1;
    endtask

    // context access
    task context_write(int port, int lane, int stream, stream_context_t value, bit expect_refusal = 0);
      bus_transfer_t list [$];
      logic [127:0] bits = context_bits(value);
      access_kind_e kind;
      for (int word = 0; word < 4; word++)
        list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 1, bits[32 * word +: 32]));
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(port, lane, stream)));
      if (expect_refusal)
        list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd1));
      else
        list.push_back(tracked(transfer(ADDR_CTX_CMD, 1, 32'd1), port, lane, stream, 1, value));
      bus_run(list);
      for (int index = 0; index < 5; index++) begin
        expect_response(list[index], ACCESS_FABRIC);
        apply_transfer(list[index]);
      end
      kind = registers.classify(ADDR_CTX_CMD, 1, SIZE_WORD, 32'd1, core_ready);
      if (expect_refusal && kind != ACCESS_ERROR)
        fail("test error: a refused context write was not refused by the register model");
      expect_response(list[5], kind);
      if (!expect_refusal)
        trackers[port].write_end(lane, stream, list[5].finish_now);
      report_tracker(port);
    endtask

    task context_write_again(int port, int lane, int stream);
      bus_transfer_t list [$];
      stream_context_t value = registers.staged_context();
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(port, lane, stream)));
      list.push_back(tracked(transfer(ADDR_CTX_CMD, 1, 32'd1), port, lane, stream, 1, value));
      bus_run(list);
      expect_response(list[0], ACCESS_FABRIC);
      apply_transfer(list[0]);
      expect_response(list[1], ACCESS_CORE);
      trackers[port].write_end(lane, stream, list[1].finish_now);
      report_tracker(port);
    endtask

    task context_read(int port, int lane, int stream, output logic [127:0] value, output int waits);
      bus_transfer_t list [$];
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(port, lane, stream)));
      list.push_back(tracked(transfer(ADDR_CTX_CMD, 1, 32'd2), port, lane, stream, 0));
      for (int word = 0; word < 4; word++)
        list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 0));
      bus_run(list);
      expect_response(list[0], ACCESS_FABRIC);
      apply_transfer(list[0]);
      expect_response(list[1], ACCESS_CORE);
      for (int word = 0; word < 4; word++) begin
        expect_response(list[2 + word], ACCESS_FABRIC, 0);
        value[32 * word +: 32] = list[2 + word].rdata;
        registers.ctx_data[word] = list[2 + word].rdata;
      end
      waits = list[1].waits;
      trackers[port].read_end(lane, stream, list[1].start_now, list[1].finish_now, value);
      report_tracker(port);
    endtask

    task context_check(int port, int lane, int stream);
      logic [127:0] value;
      int waits;
      context_read(port, lane, stream, value, waits);
    endtask

    // arming
    longint arm_command_now [PORTS];
    bit     armed [PORTS];

    task arm_port(int port, longint start, bit check_arming = 1);
      bus_transfer_t list [$];
      logic [47:0] start_bits = start[47:0];
      list.push_back(transfer(port_register(port, OFFSET_START_LO), 1, start_bits[31:0]));
      list.push_back(transfer(port_register(port, OFFSET_START_HI), 1, {16'b0, start_bits[47:32]}));
      list.push_back(transfer(port_register(port, OFFSET_CMD), 1, 32'd1));
      trackers[port].arm_begin();
      bus_run(list);
      expect_response(list[0], ACCESS_FABRIC);
      apply_transfer(list[0]);
      expect_response(list[1], ACCESS_FABRIC);
      apply_transfer(list[1]);
      expect_response(list[2], ACCESS_CORE);
      arm_command_now[port] = list[2].start_now;
      trackers[port].arm_end(start_bits[34:0], now, list[2].finish_time, list[2].start_now);
      pops_from(port, arm_command_now[port] + ARM_LIMIT_CYCLES);
      rearmed_since_void[port] = 1;
      overrun_expected[port] = 0;
      armed[port] = 1;
      report_tracker(port);
      if (check_arming) begin
        logic [31:0] status;
        bus_transfer_t item;
        bus_read_raw(port_register(port, OFFSET_STATUS), item);
        expect_response(item, ACCESS_CORE);
        status = item.rdata;
        if (item.finish_now < arm_command_now[port] + ARM_LEAST_CYCLES && status[STATUS_ARMING] !== 1'b1)
          fail($sformatf("port %0d: STATUS 0x%08h right after ARM, ARMING expected", port, status));
        if (status[STATUS_OVERRUN] !== 1'b0)
          fail($sformatf("port %0d: OVERRUN still set after ARM (STATUS 0x%08h)", port, status));
      end
    endtask

    task check_status(int port, bit expect_armed, bit expect_overrun);
      bus_transfer_t item;
      logic [31:0] status;
      bus_read_raw(port_register(port, OFFSET_STATUS), item);
      expect_response(item, ACCESS_CORE);
      status = item.rdata;
      if (status[31:3] !== 0)
        fail($sformatf("port %0d: STATUS 0x%08h has bits above ARMED", port, status));
      if (status[STATUS_ARMING] === 1'b1) begin
        if (!armed[port])
          fail($sformatf("port %0d: STATUS 0x%08h ARMING without an ARM", port, status));
        else if (item.start_now > arm_command_now[port] + ARM_LIMIT_CYCLES)
          fail($sformatf("port %0d: ARMING still set %0d cycles after the command", port,
                         item.start_now - arm_command_now[port]));
        if (status[STATUS_OVERRUN] !== 1'b0)
          fail($sformatf("port %0d: STATUS 0x%08h, OVERRUN set while arming", port, status));
      end else begin
        if (status[STATUS_ARMING] === 1'b0)
          trackers[port].arm_closed();
        if (armed[port] && item.finish_now < arm_command_now[port] + ARM_LEAST_CYCLES)
          fail($sformatf("port %0d: ARMING cleared %0d cycles after the command", port,
                         item.finish_now - arm_command_now[port]));
        if (status[STATUS_ARMED] !== expect_armed)
          fail($sformatf("port %0d: STATUS 0x%08h, ARMED expected %0d", port, status, expect_armed));
        if (status[STATUS_OVERRUN] !== expect_overrun)
          fail($sformatf("port %0d: STATUS 0x%08h, OVERRUN expected %0d", port, status, expect_overrun));
      end
    endtask

    task wait_armed(int port);
      bus_transfer_t item;
      forever begin
        bus_read_raw(port_register(port, OFFSET_STATUS), item);
        expect_response(item, ACCESS_CORE);
        if (item.rdata[STATUS_ARMING] === 1'b0)
          trackers[port].arm_closed();
        if (item.rdata[STATUS_ARMING] !== 1'b1)
          break;
        if (item.start_now > arm_command_now[port] + ARM_LIMIT_CYCLES) begin
          fail($sformatf("port %0d: ARMING still set %0d cycles after the command", port,
                         item.start_now - arm_command_now[port]));
          break;
        end
        hclk_cycles(20);
      end
      if (item.finish_now < arm_command_now[port] + ARM_LEAST_CYCLES)
        fail($sformatf("port %0d: ARMING cleared %0d cycles after the command, before 511 operations a lane",
                       port, item.finish_now - arm_command_now[port]));
      if (item.rdata !== 32'h4)
        fail($sformatf("port %0d: STATUS 0x%08h after arming, expected ARMED alone", port, item.rdata));
    endtask

    task count_check(int port);
      bus_transfer_t item;
      longint taken_before = transfers[port];
      longint taken_after;
      logic [31:0] low_before;
      logic [31:0] low_after;
      bus_read_raw(port_register(port, OFFSET_COUNT), item);
      expect_response(item, ACCESS_CORE);
      taken_after = transfers[port];
      low_before = taken_before[31:0];
      low_after = taken_after[31:0];
      if (item.rdata - low_before > low_after - low_before)
        fail($sformatf("port %0d: COUNT 0x%08h, %0d to %0d departures were taken during the read", port,
                       item.rdata, taken_before, taken_after));
    endtask

    // counters and status with the outputs held
    task final_checks();
      int saved [PORTS];
      for (int port = 0; port < PORTS; port++) begin
        saved[port] = ready_mode[port];
        ready_mode[port] = READY_NEVER;
        strict[port] = 0;
      end
      core_cycles(4);
      for (int port = 0; port < PORTS; port++) begin
        bus_transfer_t item;
        bus_read_raw(port_register(port, OFFSET_COUNT), item);
        expect_response(item, ACCESS_CORE);
        if (item.rdata !== transfers[port][31:0])
          fail($sformatf("port %0d: COUNT 0x%08h, %0d departures were taken", port, item.rdata, transfers[port]));
        check_status(port, armed[port], overrun_expected[port]);
      end
      for (int port = 0; port < PORTS; port++)
        ready_mode[port] = saved[port];
    endtask

    // resets
    task hold_reset(bit core, bit fabric, int extra_hclk = 0);
      int core_edges = core ? 16 : (fabric ? 4 : 0);
      int hclk_edges = 4 + extra_hclk;
      if (core) begin
        vif.core_rst_n = 0;
        core_ready = 0;
        for (int port = 0; port < PORTS; port++) begin
          armed[port] = 0;
          overrun_expected[port] = 0;
        end
      end
      if (fabric) begin
        vif.hresetn = 0;
        registers.fabric_reset();
      end
      if (bus_trace)
        $display("reset: %s%s asserted at %0.3f ns", core ? "core_rst_n " : "", fabric ? "hresetn" : "", $realtime);
      fork
        repeat (core_edges) @(posedge vif.core_clk);
        repeat (hclk_edges) @(posedge vif.hclk);
      join
      #(0.05);
      if (bus_trace)
        $display("reset: released at %0.3f ns", $realtime);
      if (core)
        vif.core_rst_n = 1;
      if (fabric)
        vif.hresetn = 1;
    endtask

    task start_up(longint timebase);
      vif.core_rst_n = 0;
      vif.hresetn = 0;
      repeat (24) @(posedge vif.core_clk);
      repeat (2) @(posedge vif.hclk);
      #(0.31);
      vif.core_rst_n = 1;
      vif.hresetn = 1;
      judging = 1;
      wait_core_ready();
      begin
        logic [31:0] value;
        bus_read(ADDR_ID, value);
      end
      begin
        bus_transfer_t item;
        bus_read_raw(ADDR_CONFIG, item);
        lanes = int'(item.rdata[11:8]);
        if (item.rdata[3:0] !== 4'd6 || (lanes != 2 && lanes != 3) || item.rdata[31:12] !== 0 || item.rdata[7:4] !== 0)
          fail($sformatf("CONFIG reads 0x%08h", item.rdata));
        if (lanes < 2 || lanes > 3)
          lanes = 2;
        registers.lanes = lanes;
        for (int port = 0; port < PORTS; port++)
          trackers[port] = new(port, lanes);
      end
      load_timebase(timebase);
    endtask

    // traffic helpers
    task random_streams(int port, int count, int gap_low, int gap_high, int limit_high);
      for (int index = 0; index < count; index++) begin
        int lane = random_range(0, lanes - 1);
        int stream = random_range(0, STREAMS - 1);
        int burst = random_range(0, 4);
        int frame_gap = random_range(gap_low, gap_high);
        int burst_gap = random_range(gap_low, gap_high) * (burst == 0 ? 1 : burst);
        if (trackers[port].stream_active(lane, stream))
          continue;
        context_write(port, lane, stream, make_context(frame_gap, burst, burst_gap,
                                                       random_range(0, limit_high), 1));
      end
    endtask

    // streams spread over a lane, every one enabled with its own period
    task fill_lane(int port, int lane, int count, int gap_low, int gap_high, int loop_limit);
      for (int index = 0; index < count; index++) begin
        int stream = (count >= STREAMS) ? index : (index * 97) % STREAMS;
        context_write(port, lane, stream, make_context(8, 0, random_range(gap_low, gap_high), loop_limit, 1));
      end
    endtask

    task all_ready(int mode);
      for (int port = 0; port < PORTS; port++)
        ready_mode[port] = mode;
    endtask

    // sustained workload
    function real mean_spacing(int port);
      longint first = -1;
      longint last = -1;
      int count = 0;
      foreach (measured_port[index])
        if (measured_port[index] == port) begin
          if (first < 0)
            first = measured_cycles[index];
          last = measured_cycles[index];
          count++;
        end
      if (count < 2) begin
        fail($sformatf("port %0d departed fewer than twice in its window", port));
        return 0;
      end
      return real'(last - first) / real'(count - 1);
    endfunction

    task test_workload();
      int     streams_per_lane = 64;
      int     bursts = 8;
      longint burst_gap;
      longint start;
      longint first_cycle;
      longint last_cycle;
      longint first_due;
      longint last_due;
      real    port_mdeps;
      int     count;
      void'($value$plusargs("streams=%d", streams_per_lane));
      burst_gap = (longint'(streams_per_lane) * 2 * 1975) / 1022;
      start_up(64'h0000_0123_4000_0000 + longint'(seed) * 64'h1_0000);

      // backlogged gap-8 streams
      context_write(0, 0, 5, make_context(8, 0, 8, 0, 1));
      context_write(1, 0, 10, make_context(8, 0, 8, 0, 1));
      for (int stream = 11; stream < 18; stream++)
        context_write_again(1, 0, stream);

      // equal times over two lanes
      context_write(2, 0, 0, make_context(8, 1, burst_gap, 0, 1));
      for (int lane = 0; lane < 2; lane++)
        for (int index = 0; index < streams_per_lane; index++) begin
          int stream = (streams_per_lane >= STREAMS) ? index : (index * 16) % STREAMS;
          if (lane == 0 && stream == 0)
            continue;
          context_write_again(2, lane, stream);
        end

      // mixed traffic
      for (int port = 3; port < PORTS; port++)
        random_streams(port, 3, 40, 300, 0);

      strict[0] = 0;
      strict[1] = 0;
      strict[2] = 0;
      arm_port(0, now - 20000);
      arm_port(1, now - 20000);
      start = now + 1700;
      arm_port(2, start);
      for (int port = 3; port < PORTS; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);

      // loop and issue interval
      ready_mode[0] = READY_ALWAYS;
      ready_mode[1] = READY_ALWAYS;
      core_cycles(40);
      measuring[0] = 1;
      measuring[1] = 1;
      core_cycles(800);
      measuring[0] = 0;
      measuring[1] = 0;
      $display("FIGURE loop_cycles %0.2f", mean_spacing(0));
      $display("FIGURE lane_interval_cycles %0.3f", mean_spacing(1));
      ready_mode[0] = READY_RANDOM;
      ready_mode[1] = READY_RANDOM;

      // port rate over whole bursts
      ready_mode[2] = READY_ALWAYS;
      measuring[2] = 1;
      first_due = start + ((now + 2 * burst_gap - start) / burst_gap) * burst_gap;
      last_due = first_due + bursts * burst_gap;
      wait_until(last_due + burst_gap);
      first_due = first_due & 64'h7_FFFF_FFFF;
      last_due = last_due & 64'h7_FFFF_FFFF;
      measuring[2] = 0;
      first_cycle = -1;
      last_cycle = -1;
      count = 0;
      foreach (measured_port[index])
        if (measured_port[index] == 2) begin
          if (first_cycle < 0 && measured_due[index] == first_due)
            first_cycle = measured_cycles[index];
          if (last_cycle < 0 && measured_due[index] == last_due)
            last_cycle = measured_cycles[index];
          if (first_cycle >= 0 && last_cycle < 0)
            count++;
        end
      if (first_cycle < 0 || last_cycle <= first_cycle) begin
        fail("port 2: the measured bursts were not seen");
        port_mdeps = 0;
      end else
        port_mdeps = real'(count) / (real'(last_cycle - first_cycle) * core_period) * 1000.0;
      $display("workload: port 2 took %0d departures in %0d cycles, %0d streams every %0d ticks offered",
               count, last_cycle - first_cycle, 2 * streams_per_lane, burst_gap);
      begin
        longint burst_end = -1;
        foreach (measured_port[index])
          if (measured_port[index] == 2 && measured_due[index] == first_due)
            burst_end = measured_cycles[index];
        $display("workload: port 2 presented one burst of %0d equal times in %0d cycles", 2 * streams_per_lane,
                 burst_end - first_cycle + 1);
      end
      $display("FIGURE port_mdeps %0.1f", port_mdeps);
      ready_mode[2] = READY_RANDOM;
      core_cycles(500);
      final_checks();
    endtask

    // arming and start times
    task test_arm();
      longint boundary;
      longint shared_start;
      boundary = longint'(random_range(1, 8000)) * TIME_SPAN;
      start_up(boundary - 200000);
      for (int port = 0; port < PORTS; port++)
        check_status(port, 0, 0);

      // bursts and loop limits
      context_write(0, 0, 0, make_context(40, 3, 300, 0, 1));
      context_write(0, 1, 1, make_context(8, 0, 97, 4, 1));
      context_write(0, 0, 510, make_context(1000, 2, 500, 2, 1));
      context_write(0, 2 % lanes, 255, make_context(30, 5, 120, 3, 1));
      context_write(0, 0, 3, make_context(25, 2, 90, 0, 0));
      // equal times
      for (int lane = 0; lane < lanes; lane++)
        context_write(1, lane, 7, make_context(50, 1, 211, 0, 1));
      context_write(2, 0, 100, make_context(20, 2, 150, 0, 1));
      context_write(2, 0, 101, make_context(20, 2, 150, 0, 1));
      context_write(2, 1, 509, make_context(33, 1, 64, 6, 1));
      context_write(2, lanes - 1, 10, make_context(48, 2, 170, 0, 1));
      context_write(3, 0, 44, make_context(16, 4, 260, 0, 1));
      context_write(3, 1, 45, make_context(70, 0, 70, 0, 1));
      context_write(3, lanes - 1, 46, make_context(8, 6, 60, 0, 1));
      context_write(4, lanes - 1, 200, make_context(90, 2, 333, 0, 1));
      context_write(4, 0, 201, make_context(9, 3, 40, 0, 1));
      context_write(4, 1, 202, make_context(11, 2, 35, 0, 1));
      context_write(5, 0, 1, make_context(45, 3, 180, 5, 1));

      // start across a 2^35 boundary
      load_timebase(boundary - 1800);
      arm_port(3, boundary - 120);
      shared_start = now + 1650;
      arm_port(0, shared_start);
      arm_port(2, shared_start);
      arm_port(1, now + 1900);
      arm_port(4, now + 2300);
      for (int port = 0; port < 5; port++)
        wait_armed(port);
      check_status(5, 0, 0);
      core_cycles(700);

      // enable while running
      context_write(0, 0, 3, make_context(25, 2, 90, 0, 1));
      arm_port(5, now + 1550);
      core_cycles(300);
      context_check(0, 1, 1);
      context_check(0, 0, 510);
      context_check(1, 0, 7);
      count_check(0);
      arm_port(0, now + 1550);
      wait_armed(5);
      wait_armed(0);
      core_cycles(1500);
      context_check(0, 0, 3);
      final_checks();
    endtask

    // timebase wrap
    task test_wrap();
      int     heap_streams = 128;
      longint boundary;
      longint wrap = 64'h1_0000_0000_0000;
      boundary = longint'(random_range(1, 8000)) * TIME_SPAN;
      start_up(boundary - 100000);

      // Fill every lane of port 0 deep into its SRAM levels. Each stream departs twice, with first times
      // on both sides of the boundary.
      void'($value$plusargs("heap_streams=%d", heap_streams));
      for (int lane = 0; lane < lanes; lane++)
        fill_lane(0, lane, heap_streams, 8 * heap_streams, 16 * heap_streams, 2);

      fill_lane(5, lanes - 1, 160, 8 * 160, 16 * 160, 2);
      for (int port = 0; port < PORTS; port++) begin
        context_write(port, 0, 10 + port, make_context(64, 4, 150 + 10 * port, 3, 1));
        context_write(port, lanes - 1, 500 - port, make_context(24, 2, 90 + 7 * port, 4, 1));
      end
      load_timebase(boundary - 12 * heap_streams - 1700);
      arm_port(0, boundary - 12 * heap_streams);
      for (int port = 1; port < 3; port++)
        arm_port(port, boundary - 150 + 40 * port);
      for (int port = 0; port < 3; port++)
        wait_armed(port);
      wait_until(boundary + 1300 + 20 * heap_streams);
      for (int port = 0; port < 3; port++)
        if (!trackers[port].idle())
          fail($sformatf("port %0d still running after its loop limits", port));

      // bursts held up across an odd multiple of 2^34, where bit 34 of the time rises
      for (int port = 3; port < PORTS; port++)
        for (int lane = 0; lane < lanes; lane++)
          context_write(port, lane, 60 + lane, make_context(8, 3, 40 + 3 * lane, 14, 1));
      boundary = boundary + 64'h4_0000_0000;
      load_timebase(boundary - 1850);
      for (int port = 1; port < 5; port++)
        arm_port(port, boundary - 250 + 20 * port);
      for (int port = 1; port < 5; port++)
        wait_armed(port);
      held_across(1, 4, boundary);
      wait_until(boundary + 1600);
      for (int port = 1; port < 5; port++)
        if (!trackers[port].idle())
          fail($sformatf("port %0d still running after its loop limits", port));

      // and across the 2^48 wrap
      load_timebase(wrap - 1850);
      for (int port = 3; port < PORTS; port++)
        arm_port(port, wrap - 150 + 30 * port);
      for (int port = 3; port < PORTS; port++)
        wait_armed(port);
      held_across(3, PORTS - 1, wrap);
      wait_until(wrap + 1300 + 32 * 160);
      for (int port = 3; port < PORTS; port++)
        if (!trackers[port].idle())
          fail($sformatf("port %0d still running after its loop limits", port));
      final_checks();
    endtask

    // Hold the outputs from before a boundary until after it, so that departures timed before the boundary
    // reach the launch queues after it.
    task held_across(int first_port, int last_port, longint boundary);
      wait_until(boundary - 160);
      for (int port = first_port; port <= last_port; port++) begin
        strict[port] = 0;
        ready_mode[port] = READY_NEVER;
      end
      wait_until(boundary + 60);
      for (int port = first_port; port <= last_port; port++)
        ready_mode[port] = READY_RANDOM;
      wait_until(boundary + 400);
      for (int port = first_port; port <= last_port; port++) begin
        check_status(port, 1, 0);
        strict[port] = 1;
      end
    endtask

    // fast and slow streams
    task test_fastslow();
      start_up(64'h0000_0FAC_E000_0000 + longint'(seed) * 64'h1000);
      context_write(0, 0, 40, make_context(12, 4, 20, 0, 1));
      context_write(0, 0, 0, make_context(1000, 1, 64'hFFFF_FFFF, 0, 1));
      context_write(0, 0, 1, make_context(1000, 1, 2_000_000_000, 0, 1));
      for (int stream = 2; stream < 5; stream++)
        context_write(0, 0, stream * 37, make_context(50000, 2, 700 + 617 * stream, 0, 1));
      context_write(0, 1, 41, make_context(9, 2, 31, 0, 1));

      context_write(1, lanes - 1, 300, make_context(1000, 1, 1000, 0, 1));

      context_write(2, 0, 1, make_context(8, 0, 8, 0, 1));
      context_write(2, 1, 2, make_context(1000, 1, 1000, 0, 1));
      context_write(2, 0, 3, make_context(17, 0, 17, 0, 1));
      context_write(2, 1, 4, make_context(9, 3, 33, 0, 1));
      context_write(2, 0, 5, make_context(300000, 1, 1_000_000, 0, 1));
      context_write(2, lanes - 1, 6, make_context(1000, 1, 64'hFFFF_FFFF, 0, 1));
      context_write(2, lanes - 1, 7, make_context(10, 2, 29, 0, 1));
      context_write(2, lanes - 1, 8, make_context(1000, 1, 64'hC000_0000, 0, 1));

      context_write(4, 0, 12, make_context(8, 3, 30, 0, 1));
      context_write(4, 1, 13, make_context(9, 2, 27, 0, 1));
      context_write(4, lanes - 1, 14, make_context(1000, 1, 64'hFFFF_FFFF, 0, 1));

      context_write(3, 1, 9, make_context(100, 1, 64'hFFFF_FFFF, 0, 1));
      context_write(3, 1, 10, make_context(25, 1, 25, 0, 1));
      context_write(3, 1, 8, make_context(16, 1, 64'h8000_0000, 0, 1));

      for (int port = 0; port < 5; port++)
        arm_port(port, now + 1550);
      for (int port = 0; port < 5; port++)
        wait_armed(port);
      core_cycles(5000);
      if (presented[1] < 4)
        fail($sformatf("port 1: the lone stream departed %0d times in four periods", presented[1]));
      count_check(1);
      final_checks();
    endtask

    // order, stall and overrun
    task test_order();
      longint jump;
      start_up(64'h0000_0000_7000_0000 + longint'(seed) * 64'h100);
      context_write(0, 0, 3, make_context(8, 1000, 1000, 0, 1));
      context_write(0, 0, 7, make_context(8, 1000, 1008, 0, 1));
      for (int stream = 0; stream < 3; stream++)
        context_write(0, 0, stream, make_context(8, 0, 8, 0, 1));

      // Keep these ports to one lane each, because the later timebase load may reorder departures of
      // different lanes.
      context_write(1, 1, 20, make_context(40, 2, 90, 0, 1));
      context_write(1, 1, 21, make_context(64, 1, 64, 0, 1));
      context_write(1, 1, 22, make_context(33, 3, 120, 0, 1));
      context_write(2, 0, 30, make_context(60, 2, 200, 0, 1));
      context_write(3, lanes - 1, 31, make_context(80, 1, 80, 0, 1));
      context_write(4, 0, 32, make_context(80, 1, 80, 0, 0));
      context_write(5, 1, 33, make_context(24, 3, 70, 0, 1));

      strict[0] = 0;
      arm_port(0, now - 4000);
      for (int port = 1; port < PORTS; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);
      core_cycles(700);

      // long stall
      for (int port = 1; port < PORTS; port += 2) begin
        strict[port] = 0;
        ready_mode[port] = READY_NEVER;
      end
      core_cycles(1500);
      for (int port = 1; port < PORTS; port += 2)
        ready_mode[port] = READY_RANDOM;
      core_cycles(800);
      for (int port = 1; port < PORTS; port += 2) begin
        check_status(port, 1, 0);
        $display("order: port %0d worst lateness %0d ticks after the stall", port, worst_late[port]);
        strict[port] = 1;
      end
      core_cycles(500);

      // timebase jump past 2^33
      for (int port = 0; port < PORTS; port++)
        strict[port] = 0;
      jump = OVERRUN_LATENESS + 100000;
      load_timebase(now + jump);
      core_cycles(800);
      for (int port = 0; port < PORTS; port++)
        check_status(port, armed[port], overrun_expected[port]);
      arm_port(2, now + 1600);
      final_checks();
    endtask

    // register map
    task register_map_checks();
      logic [31:0] value;
      bus_transfer_t list [$];
      logic [15:0] unmapped [$];

      bus_read(ADDR_ID, value);
      bus_read(ADDR_CONFIG, value);
      bus_read(ADDR_BRIDGE_STATUS, value);

      // read and write registers
      list.delete();
      for (int word = 0; word < 4; word++)
        list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 1, next_random() & (word == 3 ? 32'h01FF_FFFF : 32'hFFFF_FFFF)));
      list.push_back(transfer(ADDR_CTX_SEL, 1, next_random() & CTX_SEL_MASK));
      for (int port = 0; port < PORTS; port++) begin
        list.push_back(transfer(port_register(port, OFFSET_START_LO), 1, next_random()));
        list.push_back(transfer(port_register(port, OFFSET_START_HI), 1, next_random() & START_HI_MASK));
      end
      for (int word = 0; word < 4; word++)
        list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 0));
      list.push_back(transfer(ADDR_CTX_SEL, 0));
      for (int port = 0; port < PORTS; port++) begin
        list.push_back(transfer(port_register(port, OFFSET_START_LO), 0));
        list.push_back(transfer(port_register(port, OFFSET_START_HI), 0));
      end
      bus_checked(list);

      // read-only and write-only registers
      list.delete();
      list.push_back(transfer(ADDR_ID, 1, 32'hFFFF_FFFF));
      list.push_back(transfer(ADDR_CONFIG, 1, 32'hFFFF_FFFF));
      list.push_back(transfer(ADDR_BRIDGE_STATUS, 1, 32'h0));
      list.push_back(transfer(ADDR_ID, 0));
      list.push_back(transfer(ADDR_CONFIG, 0));
      list.push_back(transfer(ADDR_BRIDGE_STATUS, 0));
      bus_checked(list);
      for (int port = 0; port < PORTS; port++) begin
        bus_transfer_t item;
        bus_read_raw(port_register(port, OFFSET_CMD), item);
        expect_response(item, ACCESS_CORE);
        if (item.rdata !== 0)
          fail($sformatf("PORT%0d_CMD reads 0x%08h", port, item.rdata));
        list.delete();
        list.push_back(transfer(port_register(port, OFFSET_STATUS), 1, 32'hFFFF_FFFF));
        list.push_back(transfer(port_register(port, OFFSET_COUNT), 1, 32'hFFFF_FFFF));
        bus_run(list);
        expect_response(list[0], ACCESS_CORE);
        expect_response(list[1], ACCESS_CORE);
        check_status(port, armed[port], 0);
        count_check(port);
      end
      begin
        bus_transfer_t item;
        bus_read_raw(ADDR_CTX_CMD, item);
        expect_response(item, ACCESS_CORE);
        if (item.rdata !== 0)
          fail($sformatf("CTX_CMD reads 0x%08h", item.rdata));
      end

      // unmapped addresses and aliases
      unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0080, 16'h00FC, 16'h0114, 16'h0118,
                   16'h011C, 16'h0134, 16'h01BC, 16'h01C0, 16'h01C4, 16'h01C8, 16'h01CC, 16'h01D0, 16'h0200,
                   16'h0300, 16'h0400, 16'h0810, 16'h1010, 16'h2020, 16'h4100, 16'h8004, 16'h8024, 16'h8108,
                   16'hFFFC};
      foreach (unmapped[index]) begin
        list.delete();
        list.push_back(transfer(unmapped[index], 1, 32'hA5A5_0000 | 32'(index)));
        list.push_back(transfer(unmapped[index], 0));
        bus_checked(list);
      end
      list.delete();
      for (int word = 0; word < 4; word++)
        list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 0));
      list.push_back(transfer(ADDR_CTX_SEL, 0));
      for (int port = 0; port < PORTS; port++) begin
        list.push_back(transfer(port_register(port, OFFSET_START_LO), 0));
        list.push_back(transfer(port_register(port, OFFSET_START_HI), 0));
      end
      bus_checked(list);

      // sizes and alignment
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        list.delete();
        list.push_back(transfer(ADDR_CTX_DATA0, 1, 32'h1234_5678, 3'(size)));
        list.push_back(transfer(ADDR_ID, 0, 0, 3'(size)));
        list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd2, 3'(size)));
        bus_run(list);
        foreach (list[index]) begin
          expect_response(list[index], ACCESS_ERROR);
          if (list[index].waits != 0)
            fail($sformatf("size %0d transfer refused after %0d wait states", size, list[index].waits));
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        list.delete();
        list.push_back(transfer(ADDR_CTX_DATA0 + 16'(offset), 1, 32'h8765_4321));
        list.push_back(transfer(ADDR_CTX_SEL + 16'(offset), 0));
        list.push_back(transfer(port_register(1, OFFSET_STATUS) + 16'(offset), 0));
        bus_run(list);
        foreach (list[index]) begin
          expect_response(list[index], ACCESS_ERROR);
          if (list[index].waits != 0)
            fail($sformatf("unaligned transfer refused after %0d wait states", list[index].waits));
        end
      end

      // IDLE and BUSY
      list.delete();
      list.push_back(transfer(ADDR_CTX_DATA0, 1, 32'hDEAD_BEEF, SIZE_WORD, TRANS_IDLE));
      list.push_back(transfer(ADDR_CTX_DATA0 + 4, 1, 32'hDEAD_BEEF, SIZE_WORD, TRANS_BUSY));
      list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd1, SIZE_WORD, TRANS_BUSY));
      list.push_back(transfer(ADDR_CTX_DATA0, 0));
      list.push_back(transfer(ADDR_CTX_DATA0 + 4, 0));
      bus_checked(list);

      // transfer to another slave
      @(negedge vif.hclk);
      while (bus_busy)
        @(negedge vif.hclk);
      bus_busy = 1;
      vif.ahb_hsel = 0;
      vif.ahb_htrans = TRANS_NONSEQ;
      vif.ahb_haddr = ADDR_CTX_SEL;
      vif.ahb_hwrite = 1;
      vif.ahb_hsize = SIZE_WORD;
      @(negedge vif.hclk);
      vif.ahb_htrans = TRANS_IDLE;
      vif.ahb_hwdata = 32'h0700_01FF;
      @(negedge vif.hclk);
      bus_busy = 0;
      bus_read(ADDR_CTX_SEL, value);
    endtask

    task refusal_checks();
      stream_context_t kept;
      stream_context_t value;
      bus_transfer_t list [$];
      kept = make_context(50, 2, 500, 0, 1);
      context_write(0, 1, 5, kept);
      context_write(0, 0, 5, kept);
      context_write(0, 1, 510, kept);
      context_write(5, 1, 5, kept);

      // refused selections and commands
      list.delete();
      list.push_back(transfer(ADDR_CTX_DATA0, 1, 32'h0000_0010));
      list.push_back(transfer(ADDR_CTX_DATA0 + 4, 1, 32'h0000_0001));
      list.push_back(transfer(ADDR_CTX_DATA0 + 8, 1, 32'h0000_0000));
      list.push_back(transfer(ADDR_CTX_DATA0 + 12, 1, 32'h0100_0000));
      bus_checked(list);
      for (int attempt = 0; attempt < 9; attempt++) begin
        logic [31:0] select;
        logic [31:0] command = 32'd1;
        case (attempt)
          0: select = context_select(6, 1, 5);
          1: select = context_select(7, 1, 5);
          2: select = context_select(0, lanes, 5);
          3: select = context_select(0, 3, 5);
          4: select = context_select(0, 1, 511);
          5: begin select = context_select(0, 1, 5); command = 32'd3; end
          6: begin select = context_select(0, 1, 5); command = 32'd4; end
          7: begin select = context_select(0, 1, 5); command = 32'h8000_0001; end
          default: begin select = context_select(0, 0, 511); command = 32'd2; end
        endcase
        list.delete();
        list.push_back(transfer(ADDR_CTX_SEL, 1, select));
        list.push_back(transfer(ADDR_CTX_CMD, 1, command));
        bus_run(list);
        expect_response(list[0], ACCESS_FABRIC);
        apply_transfer(list[0]);
        expect_response(list[1], ACCESS_ERROR);
      end

      // gaps below 8
      value = make_context(4, 1, 100, 0, 1);
      context_write(0, 1, 5, value, 1);
      value = make_context(7, 1, 100, 0, 1);
      context_write(0, 1, 5, value, 1);
      value = make_context(100, 2, 4, 0, 1);
      context_write(0, 1, 5, value, 1);
      value = make_context(100, 2, 7, 0, 1);
      context_write(0, 1, 5, value, 1);
      value = make_context(8, 2, 7, 0, 1);
      context_write(0, 0, 5, value, 1);
      context_check(0, 1, 5);
      context_check(0, 0, 5);
      context_check(0, 1, 510);
      context_check(5, 1, 5);
      context_write(0, 1, 6, make_context(4, 1, 3, 7, 0));
      context_check(0, 1, 6);
      context_write(0, 1, 7, make_context(8, 1, 8, 1, 1));
      context_check(0, 1, 7);

      // reserved bits and command 0
      list.delete();
      list.push_back(transfer(ADDR_CTX_DATA0, 1, 32'h0000_0123));
      list.push_back(transfer(ADDR_CTX_DATA0 + 4, 1, 32'h0000_0004));
      list.push_back(transfer(ADDR_CTX_DATA0 + 8, 1, 32'h0000_0300));
      list.push_back(transfer(ADDR_CTX_DATA0 + 12, 1, 32'hFE12_3456));
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(3, 0, 77)));
      list.push_back(tracked(transfer(ADDR_CTX_CMD, 1, 32'd1), 3, 0, 77, 1,
                             context_from_bits({32'hFE12_3456, 32'h0000_0300, 32'h0000_0004, 32'h0000_0123})));
      bus_run(list);
      foreach (list[index]) begin
        expect_response(list[index], classify(list[index]));
        apply_transfer(list[index]);
      end
      trackers[3].write_end(0, 77, list[5].finish_now);
      context_check(3, 0, 77);
      list.delete();
      list.push_back(transfer(ADDR_CTX_DATA0, 1, 32'h0));
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(3, 0, 77)));
      list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd0));
      bus_run(list);
      foreach (list[index]) begin
        expect_response(list[index], classify(list[index]));
        apply_transfer(list[index]);
      end
      context_check(3, 0, 77);
    endtask

    task test_config();
      longint idle_waits;
      longint busy_waits;
      logic [127:0] value;
      int waits;
      stream_context_t rewritten;
      start_up(64'h0000_00C0_0000_0000 + longint'(seed) * 64'h10_0000);
      register_map_checks();
      refusal_checks();

      // short gaps and a saturated lane
      context_write(0, 0, 20, make_context(8, 5, 30, 0, 1));
      context_write(0, 0, 21, make_context(40, 1, 300, 0, 1));
      context_write(0, 1, 22, make_context(64, 2, 200, 0, 1));
      context_write(1, 0, 0, make_context(8, 0, 8, 0, 1));
      for (int stream = 1; stream < 4; stream++)
        context_write_again(1, 0, stream);
      context_write(1, 1, 60, make_context(100, 1, 100, 0, 1));
      context_write(2, lanes - 1, 50, make_context(8, 0, 8, 0, 1));
      arm_port(0, now + 1600);
      strict[1] = 0;
      arm_port(1, now + 1600);
      arm_port(2, now + 1600);
      wait_armed(0);
      wait_armed(1);
      wait_armed(2);
      core_cycles(400);

      // writes landing at every phase of a lone gap-8 stream's pop, each settled before the next
      for (int phase = 0; phase < 8; phase++) begin
        rewritten = make_context(8 + phase % 2, 0, 8 + phase % 2, 0, 1);
        rewritten.bursts_sent = 16'(16'h0111 * phase);
        context_write(2, lanes - 1, 50, rewritten);
        core_cycles(ISSUE_WINDOW + 24 + phase);
      end
      core_cycles(60);
      context_check(2, lanes - 1, 50);

      // rewrite during traffic
      rewritten = make_context(16, 3, 50, 0, 1);
      rewritten.frames_sent = 1;
      rewritten.bursts_sent = 16'h1234;
      context_write(0, 0, 20, rewritten);
      core_cycles(300);
      context_check(0, 0, 20);

      // refused gap of 4
      context_write(0, 0, 20, make_context(4, 3, 50, 0, 1), 1);
      core_cycles(150);
      context_check(0, 0, 20);

      // loop limit from written counts
      rewritten = make_context(40, 1, 300, 16'hFFFF, 1);
      rewritten.bursts_sent = 16'hFFFD;
      context_write(0, 0, 21, rewritten);

      // access to a saturated lane
      context_read(1, 1, 200, value, waits);
      idle_waits = waits;
      context_read(1, 0, 200, value, waits);
      busy_waits = waits;
      $display("config: context read waits %0d on an idle lane, %0d on a saturated lane", idle_waits, busy_waits);
      if (busy_waits > idle_waits + 12)
        fail($sformatf("context read took %0d more wait states on a saturated lane", busy_waits - idle_waits));
      context_write(1, 0, 200, make_context(30, 1, 30, 0, 0));
      context_check(1, 0, 200);
      context_check(1, 0, 2);

      // writes to streams in flight on the saturated lane
      for (int stream = 1; stream < 4; stream++) begin
        rewritten = make_context(8, 3, 8 * stream + 8, 0, 1);
        rewritten.bursts_sent = 16'(16'h0100 * stream);
        context_write(1, 0, stream, rewritten);
        core_cycles(3 * stream);
      end
      core_cycles(100);
      for (int stream = 1; stream < 4; stream++)
        context_check(1, 0, stream);

      // ARM against the saturated lane at several phases, with starts in the past so that pops follow at
      // once, and last with a start ahead, because the lane never works off a backlog
      for (int phase = 0; phase < 8; phase++) begin
        arm_port(1, now - 10 - 8 * phase);
        wait_armed(1);
        core_cycles(40 + phase);
      end
      arm_port(1, now + 1600);
      wait_armed(1);
      core_cycles(300);
      context_check(1, 0, 3);

      // disable during traffic
      rewritten = make_context(16, 3, 50, 0, 0);
      context_write(0, 0, 20, rewritten);
      core_cycles(500);
      context_check(0, 0, 20);
      context_check(0, 0, 21);
      count_check(1);

      // back-to-back reads whose upper gap and burst bits differ
      for (int stream = 0; stream < 6; stream++)
        context_write(4, stream % lanes, 300 + stream,
                      make_context(8 + stream, 1 + 37 * stream, 64'h0100_0000 * (stream + 1) + 64'h1_0101 * stream,
                                   stream, 0));
      for (int index = 0; index < 6; index++) begin
        int stream = (index * 5) % 6;
        context_check(4, stream % lanes, 300 + stream);
      end

      lane_accesses(0, idle_waits);
      lane_accesses(3, idle_waits);

      // reads of the write-only command registers during traffic
      bus_write(ADDR_CTX_DATA0, 32'h0000_0001);
      for (int port = 0; port < PORTS; port++) begin
        logic [31:0] command;
        bus_read(port_register(port, OFFSET_CMD), command);
      end
      core_cycles(200);
      for (int port = 0; port < PORTS; port++)
        check_status(port, armed[port], 0);
      final_checks();
    endtask

    // Write a lone gap-8 stream in every lane at many phases of its pop, then saturate one lane at a time.
    // The port stays unchecked for lateness, because a saturated lane never makes up the slots that it
    // gives to an access.
    task lane_accesses(int port, longint idle_waits);
      stream_context_t rewritten;
      logic [127:0] value;
      int waits;
      longint start;
      strict[port] = 0;
      context_write(port, 0, 21, make_context(40, 1, 300, 0, 0));
      context_write(port, 1, 22, make_context(64, 2, 200, 0, 0));
      // lone streams
      for (int lane = 0; lane < lanes; lane++)
        context_write(port, lane, 90 + lane, make_context(8, 0, 8, 0, 1));
      start = now + 1600;
      arm_port(port, start);
      wait_armed(port);
      wait_until(start + 64);
      for (int step = 0; step < 10 * lanes; step++) begin
        int lane = step % lanes;
        rewritten = make_context(8 + step % 2, 1 + step % 3, 8 + step % 2, 0, 1);
        rewritten.bursts_sent = 16'(16'h0100 * (lane + 1) + step);
        context_write(port, lane, 90 + lane, rewritten);
        core_cycles(1 + step % 7);
      end
      core_cycles(60);
      for (int lane = 0; lane < lanes; lane++) begin
        context_check(port, lane, 90 + lane);
        context_write(port, lane, 90 + lane, make_context(8 + lane, 0, 8 + lane, 0, 1));
      end

      // lone streams backlogged, with times drifting apart between lanes
      arm_port(port, now - 3000);
      wait_armed(port);
      core_cycles(400);
      for (int lane = 0; lane < lanes; lane++)
        context_write(port, lane, 90 + lane, make_context(8, 0, 8, 0, 0));

      // one saturated lane at a time
      for (int lane = 0; lane < lanes; lane++) begin
        int first = 100 + 8 * lane;
        for (int stream = first; stream < first + 4; stream++)
          context_write(port, lane, stream, make_context(9, 0, 9, 0, 1));
        // Stream 510 is the lane's last arming pop but has the earliest key, so no later key may depart
        // ahead of it.
        context_write(port, lane, STREAMS - 1, make_context(8, 0, 8, 0, 1));
        if (lane > 0) begin
          for (int stream = first - 8; stream < first - 4; stream++)
            context_write(port, lane - 1, stream, make_context(8, 0, 8, 0, 0));
          context_write(port, lane - 1, STREAMS - 1, make_context(8, 0, 8, 0, 0));
        end
        start = now + 1600;
        arm_port(port, start);
        wait_armed(port);
        wait_until(start + 64);

        // an idle stream, then every stream in flight
        context_read(port, lane, first + 200, value, waits);
        if (waits > idle_waits + 12)
          fail($sformatf("port %0d lane %0d: context read took %0d wait states on a saturated lane", port, lane,
                         waits));
        for (int index = 0; index < 8; index++) begin
          rewritten = make_context(9, 2 + index % 3, 9, 0, 1);
          rewritten.bursts_sent = 16'(16'h0100 * (lane + 1) + index);
          context_write(port, lane, first + index % 4, rewritten);
          core_cycles(1 + 3 * index);
          context_check(port, lane, first + index % 4);
        end

        // Hold the output during each ARM, so that an old departure that escaped the discard would be
        // presented after the command. Starts lie in the past, so that the lane issues at once.
        for (int phase = 0; phase < 3; phase++) begin
          ready_mode[port] = READY_NEVER;
          arm_port(port, now - 10 - 8 * phase);
          ready_mode[port] = READY_RANDOM;
          // second ARM during arming
          if (phase == 1) begin
            core_cycles(500 + 50 * lane);
            arm_port(port, now - 10);
          end
          wait_armed(port);
          core_cycles(30 + 3 * phase + lane);
        end
      end
      arm_port(port, now + 1600);
      wait_armed(port);
      core_cycles(200);
    endtask

    // re-arming
    task test_rearm();
      start_up(64'h0000_0A0A_0000_0000 + longint'(seed) * 64'h2_0000);
      for (int port = 0; port < 3; port++)
        random_streams(port, 3, 30, 200, 0);
      context_write(3, 0, 400, make_context(30, 1, 100, 0, 1));
      context_write(3, 1, 401, make_context(30, 1, 400, 0, 1));
      context_write(3, lanes - 1, 402, make_context(60, 2, 250, 0, 1));
      for (int port = 0; port < 4; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < 4; port++)
        wait_armed(port);
      core_cycles(500);

      // mid-traffic
      arm_port(0, now + 1600);

      // blocked output
      ready_mode[1] = READY_NEVER;
      while (!hold[1])
        @(negedge vif.core_clk);
      $display("rearm: port 1 holds %s during arming", word_text(hold_data[1]));
      arm_port(1, now + 1600);

      // second ARM
      arm_port(2, now + 1600);
      arm_port(2, now + 2600);

      // start in the past
      strict[3] = 0;
      arm_port(3, now - 1700);

      // writes during arming, and ARM clear
      arm_port(4, now + 1600);
      context_write(4, lanes - 1, 505, make_context(40, 2, 120, 0, 1));
      context_write(4, 0, 1, make_context(60, 1, 90, 0, 1));
      bus_write(port_register(5, OFFSET_CMD), 32'hFFFF_FFFE);
      for (int port = 0; port < 5; port++)
        wait_armed(port);
      if (!hold[1])
        fail("port 1: the word presented before arming was withdrawn");
      ready_mode[1] = READY_RANDOM;
      check_status(5, 0, 0);
      core_cycles(1500);
      strict[3] = 1;
      core_cycles(600);
      if (presented[4] == 0)
        fail("port 4: the stream enabled during arming never departed");

      // an earlier timebase while armed, then arming again
      load_timebase(now - 3000);
      core_cycles(600);
      for (int port = 0; port < 5; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < 5; port++)
        wait_armed(port);
      core_cycles(700);

      // arming pops against a backlog in port 2's last lane
      strict[2] = 0;
      for (int stream = 8; stream < 13; stream++)
        context_write(2, lanes - 1, stream, make_context(8, 1, 40 + stream, 0, 1));
      arm_port(2, now - 600);
      wait_armed(2);
      core_cycles(400);

      arming_writes();
      arming_order();
      late_enables();
      final_checks();
    endtask

    // Port 5 is armed with new gaps written on either side of arming: stream 20 completed before the ARM
    // write, stream 30 begun once ARMING reads 0, and stream 509, the last arming pop of its lane, begun
    // right after the ARM write, which may go either way.
    task arming_writes();
      int     port = 5;
      int     written_before;
      int     written_during;
      int     written_after;
      longint start;
      context_write(port, 0, 20, make_context(8, 0, 300, 0, 1));
      context_write(port, 1, 509, make_context(8, 0, 320, 0, 1));
      context_write(port, lanes - 1, 30, make_context(8, 0, 310, 0, 1));
      arm_port(port, now + 1600);
      wait_armed(port);
      context_write(port, 0, 20, make_context(8, 0, 150, 0, 1));
      start = now + 1600;
      arm_port(port, start);
      written_before = watch_departures(port, 0, 20);
      written_during = watch_departures(port, 1, 509);
      written_after = watch_departures(port, lanes - 1, 30);
      context_write(port, 1, 509, make_context(8, 0, 170, 0, 1));
      wait_armed(port);
      context_write(port, lanes - 1, 30, make_context(8, 0, 130, 0, 1));
      wait_until(start + 600);
      check_watched(written_before, "written before the ARM write", start, 150, 150, 150);
      check_watched(written_during, "written during arming", start, 170, 320, 170);
      check_watched(written_after, "written after arming", start, 310, 310, 130);
    endtask

    // A lane's arming pops follow stream order, so once a write to stream 11 has missed its arming pop,
    // the write to stream 10 that follows it must miss its own.
    task arming_order();
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < lanes; lane++) begin
          context_write(port, lane, 11, make_context(8, 0, 200, 0, 1));
          context_write(port, lane, 10, make_context(8, 0, 210, 0, 1));
        end
      for (int port = 0; port < PORTS; port++) begin
        arm_port(port, now + 1600);
        for (int lane = 0; lane < lanes; lane++) begin
          context_write(port, lane, 11, make_context(8, 0, 100, 0, 1));
          context_write(port, lane, 10, make_context(8, 0, 110, 0, 1));
        end
      end
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);
      core_cycles(1200);
    endtask

    // Stream 10 of every lane is disabled through each arming and enabled once ARMING reads 0, so it must
    // stay idle with its written counts until the port is armed again.
    task late_enables();
      int stream = 10;
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < lanes; lane++)
          context_write(port, lane, stream, make_context(8, 0, 8, 0, 0));
      for (int port = 0; port < PORTS; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < PORTS; port++) begin
        wait_armed(port);
        strict[port] = 1;
      end
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < lanes; lane++) begin
          stream_context_t enabled = make_context(12 + lane, 2, 70 + 9 * port, 0, 1);
          enabled.frames_sent = 1;
          enabled.bursts_sent = 16'(16'h0A00 + 16 * port + lane);
          context_write(port, lane, stream, enabled);
        end
      core_cycles(300);
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < lanes; lane++)
          context_check(port, lane, stream);

      // every lane's stream 10 taken in by the next arming
      for (int port = 0; port < PORTS; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);
      core_cycles(600);
    endtask

    // resets in mid-traffic
    task test_resets();
      bus_transfer_t list [$];
      longint wait_start;
      start_up(64'h0000_0000_1000_0000 + longint'(seed) * 64'h4_0000);
      for (int port = 0; port < 4; port++) begin
        random_streams(port, 2, 40, 250, 0);
        arm_port(port, now + 1600);
      end
      for (int port = 0; port < 4; port++)
        wait_armed(port);
      core_cycles(400);

      // hresetn alone
      bus_write(ADDR_CTX_DATA0, 32'h1357_9BDF);
      bus_write(port_register(3, OFFSET_START_LO), 32'h2468_ACE0);
      @(negedge vif.hclk);
      #(0.4);
      hold_reset(0, 1);
      list.delete();
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(2, 1, 99)));
      list.push_back(transfer(ADDR_CTX_SEL, 0));
      list.push_back(transfer(ADDR_CTX_DATA0, 0));
      list.push_back(transfer(port_register(3, OFFSET_START_LO), 0));
      bus_checked(list);
      core_cycles(200);
      hold_reset(0, 1);
      list.delete();
      list.push_back(transfer(port_register(2, OFFSET_STATUS), 0));
      bus_run(list);
      expect_response(list[0], ACCESS_CORE);
      if (list[0].rdata !== 32'h4)
        fail($sformatf("PORT2_STATUS 0x%08h after hresetn", list[0].rdata));
      core_cycles(300);
      for (int port = 0; port < 4; port++)
        count_check(port);

      // address phase in the second cycle after hresetn
      hold_reset(0, 1);
      hclk_cycles(1);
      list.delete();
      list.push_back(transfer(ADDR_ID, 0));
      list.push_back(transfer(ADDR_CTX_DATA0 + 8, 1, 32'h0BAD_F00D));
      list.push_back(transfer(ADDR_CTX_DATA0 + 8, 0));
      list.push_back(transfer(port_register(1, OFFSET_STATUS), 0));
      bus_checked(list);
      if (list[0].captured_after != 2)
        fail($sformatf("test error: address phase %0d cycles after hresetn, 2 intended", list[0].captured_after));
      if (list[3].rdata !== 32'h4)
        fail($sformatf("PORT1_STATUS 0x%08h after hresetn", list[3].rdata));

      // hresetn again while a transfer is stretched
      hold_reset(0, 1);
      list.delete();
      list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(4, 2, 444)));
      fork
        bus_run(list);
        begin
          @(posedge vif.hclk);
          #(0.6 * HCLK_PERIOD);
          hold_reset(0, 1);
        end
      join
      if (list[0].captured_after != 1 || !list[0].aborted)
        fail($sformatf("test error: stretched transfer %s at %0d cycles after hresetn", list[0].aborted ? "aborted" :
                       "completed", list[0].captured_after));
      list.delete();
      list.push_back(transfer(ADDR_CTX_SEL, 0));
      list.push_back(transfer(ADDR_CTX_DATA0 + 8, 0));
      bus_checked(list);

      // core_rst_n alone, with one port holding a word and another always ready
      ready_mode[0] = READY_ALWAYS;
      strict[1] = 0;
      ready_mode[1] = READY_NEVER;
      wait_start = cycle;
      while (!hold[1] && cycle < wait_start + 2000)
        @(negedge vif.core_clk);
      list.delete();
      list.push_back(transfer(ADDR_CTX_DATA0, 1, 32'h0000_0040));
      list.push_back(transfer(ADDR_CTX_DATA0 + 4, 1, 32'h0000_0001));
      list.push_back(transfer(ADDR_CTX_DATA0 + 8, 1, 32'h0000_0000));
      list.push_back(transfer(ADDR_CTX_DATA0 + 12, 1, 32'h0100_0000));
      list.push_back(transfer(port_register(5, OFFSET_START_HI), 1, 32'h0000_ABCD));
      bus_checked(list);
      @(negedge vif.core_clk);
      #(0.13);
      fork
        hold_reset(1, 0, 30);
        begin
          hclk_cycles(4);
          list.delete();
          list.push_back(transfer(port_register(0, OFFSET_STATUS), 0));
          list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(1, 0, 3)));
          list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd2));
          list.push_back(transfer(port_register(1, OFFSET_COUNT), 0));
          list.push_back(transfer(port_register(2, OFFSET_CMD), 1, 32'd1));
          list.push_back(transfer(port_register(3, OFFSET_STATUS), 1, 32'hFFFF_FFFF));
          list.push_back(transfer(port_register(4, OFFSET_COUNT), 1, 32'h0000_1234));
          list.push_back(transfer(ADDR_CONFIG, 1, 32'hFFFF_FFFF));
          list.push_back(transfer(ADDR_BRIDGE_STATUS, 0));
          list.push_back(transfer(ADDR_ID, 0));
          list.push_back(transfer(ADDR_CONFIG, 0));
          bus_checked(list);
        end
      join
      all_ready(READY_RANDOM);
      strict[1] = 1;

      // first transfer after core_rst_n
      list.delete();
      list.push_back(transfer(port_register(1, OFFSET_STATUS), 0));
      bus_run(list);
      expect_response(list[0], ACCESS_ERROR);
      wait_core_ready();
      for (int port = 0; port < PORTS; port++) begin
        check_status(port, 0, 0);
        count_check(port);
      end
      context_check(1, 0, 3);
      context_check(5, lanes - 1, 510);
      list.delete();
      list.push_back(transfer(port_register(5, OFFSET_START_HI), 0));
      list.push_back(transfer(ADDR_CTX_DATA0 + 12, 0));
      bus_checked(list);

      // tsu_start right after core_rst_n
      @(negedge vif.core_clk);
      vif.core_rst_n = 0;
      core_ready = 0;
      for (int port = 0; port < PORTS; port++)
        armed[port] = 0;
      fork
        repeat (16) @(posedge vif.core_clk);
        repeat (4) @(posedge vif.hclk);
      join
      @(negedge vif.core_clk);
      #(0.1);
      vif.core_rst_n = 1;
      vif.tsu_time = 48'h5555_0000_0000;
      vif.tsu_start = 1;
      @(negedge vif.core_clk);
      @(negedge vif.core_clk);
      vif.tsu_start = 0;
      wait_core_ready();
      context_write(0, 0, 12, make_context(100, 1, 100, 0, 1));
      strict[0] = 0;
      find_timebase_offset = 1;
      arm_port(0, now + 1600);
      wait_armed(0);
      wait_start = cycle;
      while (!timebase_offset_found && cycle < wait_start + 800)
        @(negedge vif.core_clk);
      if (!timebase_offset_found)
        fail("no departure to place the timebase after core_rst_n");
      else begin
        $display("resets: the timebase after core_rst_n is %0d ticks from the bench's count", timebase_offset);
        if (timebase_offset < -3 || timebase_offset > 3)
          fail($sformatf("timebase after core_rst_n off by %0d ticks", timebase_offset));
        now = now + timebase_offset;
      end
      find_timebase_offset = 0;
      context_write(4, 0, 70, make_context(40, 2, 130, 0, 1));
      context_write(4, lanes - 1, 71, make_context(56, 1, 90, 0, 1));
      context_write(4, 1, 0, make_context(30, 2, 70, 0, 1));
      context_check(4, 1, 0);
      core_cycles(100);
      arm_port(4, now + 1600);
      wait_armed(4);
      core_cycles(150);
      strict[0] = 1;
      core_cycles(400);
      final_checks();
    endtask

    // reset sweeps
    task sweep_access(bit core, bit fabric, bit status_access, real offset);
      bus_transfer_t list [$];
      realtime reset_at;
      stream_context_t old_value = make_context(96, 2, 480, 3, 1);
      stream_context_t new_value = make_context(160, 4, 800, 9, 1);
      logic [127:0] bits = context_bits(new_value);
      bit performed;
      if (!status_access) begin
        context_write(0, 1, 9, old_value);
        list.delete();
        for (int word = 0; word < 4; word++)
          list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 1, bits[32 * word +: 32]));
        list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(0, 1, 9)));
        bus_checked(list);
      end
      list.delete();
      if (status_access)
        list.push_back(transfer(port_register(2, OFFSET_STATUS), 0));
      else
        list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd1));
      @(negedge vif.hclk);
      fork
        begin
          hclk_cycles(2);
          bus_run(list);
        end
        begin
          #(4 * HCLK_PERIOD + offset + 0.137);
          reset_at = $realtime;
          hold_reset(core, fabric);
        end
      join
      performed = list[0].done && !list[0].aborted && !list[0].error;
      if (core && performed && list[0].finish_time > reset_at + RESPONSE_GRACE * HCLK_PERIOD)
        fail($sformatf("core_rst_n at %0.3f ns during %s: OKAY at %0.3f ns, expected ERROR", reset_at,
                       access_text(list[0]), list[0].finish_time));
      if (!core && list[0].done && !list[0].aborted && list[0].error)
        fail($sformatf("%s answered ERROR around hresetn", access_text(list[0])));
      if (core)
        wait_core_ready();
      else
        hclk_cycles(3);
      if (fabric) begin
        list.delete();
        list.push_back(transfer(ADDR_CTX_SEL, 0));
        list.push_back(transfer(ADDR_CTX_DATA0 + 12, 0));
        bus_checked(list);
      end
      if (status_access)
        check_status(2, 0, 0);
      else if (core)
        context_check(0, 1, 9);
      else begin
        logic [127:0] value;
        list.delete();
        list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(0, 1, 9)));
        list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd2));
        for (int word = 0; word < 4; word++)
          list.push_back(transfer(ADDR_CTX_DATA0 + 16'(4 * word), 0));
        bus_run(list);
        expect_response(list[0], ACCESS_FABRIC);
        apply_transfer(list[0]);
        expect_response(list[1], ACCESS_CORE);
        for (int word = 0; word < 4; word++) begin
          value[32 * word +: 32] = list[2 + word].rdata;
          registers.ctx_data[word] = list[2 + word].rdata;
        end
        if (value != context_bits(new_value) && (performed || value != context_bits(old_value)))
          fail($sformatf("context 0x%032h after hresetn during its write%s", value,
                         performed ? ", which had completed" : ""));
        trackers[0].write_begin(1, 9, context_from_bits(value), now);
        trackers[0].write_end(1, 9, now);
      end
    endtask

    function real access_span(bus_transfer_t item);
      return (item.waits + 2) * HCLK_PERIOD;
    endfunction

    task test_sweep(string kind);
      bus_transfer_t list [$];
      real span_status;
      real span_write;
      start_up(64'h0000_0000_0100_0000);
      context_write(0, 1, 9, make_context(96, 2, 480, 3, 1));
      list.delete();
      list.push_back(transfer(port_register(2, OFFSET_STATUS), 0));
      bus_run(list);
      expect_response(list[0], ACCESS_CORE);
      span_status = access_span(list[0]);
      list.delete();
      list.push_back(tracked(transfer(ADDR_CTX_CMD, 1, 32'd1), 0, 1, 9, 1, registers.staged_context()));
      bus_run(list);
      expect_response(list[0], ACCESS_CORE);
      trackers[0].write_end(1, 9, list[0].finish_now);
      span_write = access_span(list[0]);
      $display("sweep: STATUS read %0.1f ns, CTX_CMD write %0.1f ns", span_status, span_write);
      case (kind)
        "core":
          for (real offset = -3 * core_period; offset <= span_status + 2 * core_period; offset += core_period)
            sweep_access(1, 0, 1, offset);
        "fabric": begin
          for (real offset = -HCLK_PERIOD; offset <= span_write + HCLK_PERIOD; offset += HCLK_PERIOD)
            sweep_access(0, 1, 0, offset);
          for (real offset = -HCLK_PERIOD; offset <= span_status + HCLK_PERIOD; offset += HCLK_PERIOD)
            sweep_access(0, 1, 1, offset);
        end
        default:
          for (real offset = -HCLK_PERIOD; offset <= span_status + HCLK_PERIOD; offset += HCLK_PERIOD)
            sweep_access(1, 1, 1, offset);
      endcase
      final_checks();
    endtask

    // random traffic and configuration
    task test_random();
      start_up(64'h0000_0000_4000_0000 + longint'(next_random()) * 64'h100);
      for (int port = 0; port < PORTS; port++)
        random_streams(port, random_range(2, 6), 40, 400, 6);
      for (int port = 0; port < PORTS; port++) begin
        bit late_start = (next_random() % 4 == 0);
        strict[port] = !late_start;
        arm_port(port, late_start ? now - random_range(100, 3000) : now + random_range(1500, 3000));
      end
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);
      for (int step = 0; step < 40; step++) begin
        int port = random_range(0, PORTS - 1);
        int lane = random_range(0, lanes - 1);
        int stream = random_range(0, STREAMS - 1);
        case (next_random() % 7)
          0: if (!trackers[port].stream_active(lane, stream))
               context_write(port, lane, stream, make_context(random_range(40, 400), random_range(0, 4),
                                                              random_range(40, 900), random_range(0, 3),
                                                              next_random() % 2));
          1: context_check(port, lane, stream);
          2: count_check(port);
          3: begin
               if (!strict[port]) begin
                 strict[port] = 1;
                 arm_port(port, now + random_range(1500, 2500));
               end
             end
          4: ready_mode[port] = int'(next_random() % 2);
          5: check_status(port, armed[port], 0);
          default: core_cycles(random_range(100, 500));
        endcase
      end
      all_ready(READY_RANDOM);
      core_cycles(1000);
      final_checks();
    endtask

    // run
    task run();
      realtime limit_ns = 400000;
      void'($value$plusargs("period_ns=%f", core_period));
      bus_trace = $test$plusargs("bus_trace");
      departure_trace = $test$plusargs("departure_trace");
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      random_state = random_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
      void'(next_random());
      void'($value$plusargs("watchdog_ns=%f", limit_ns));
      fork
        begin
          #(limit_ns);
          fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
          $display("BENCH FAIL");
          $finish;
        end
      join_none

      // the master's own reset drives the bus idle at once
      fork
        forever begin
          @(negedge vif.hresetn);
          drive_idle();
        end
      join_none
      case (test_name)
        "workload": test_workload();
        "arm": test_arm();
        "wrap": test_wrap();
        "fastslow": test_fastslow();
        "order": test_order();
        "config": test_config();
        "rearm": test_rearm();
        "resets": test_resets();
        "sweep_core": test_sweep("core");
        "sweep_fabric": test_sweep("fabric");
        "sweep_both": test_sweep("both");
        "random": test_random();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      for (int port = 0; port < PORTS; port++) begin
        report_tracker(port);
        if (trackers[port].reads_open())
          fail($sformatf("port %0d: a context read was never settled", port));
      end
      begin
        int kept = 0;
        int evaluated = 0;
        for (int port = 0; port < PORTS; port++) begin
          if (trackers[port].most_worlds > kept)
            kept = trackers[port].most_worlds;
          if (trackers[port].most_evaluated > evaluated)
            evaluated = trackers[port].most_evaluated;
        end
        $display("model: at most %0d open outcomes kept, %0d evaluated for one word", kept, evaluated);
      end
      $display("release: departures held to their exact cycle %0d %0d %0d %0d %0d %0d", exact_words[0], exact_words[1],
               exact_words[2], exact_words[3], exact_words[4], exact_words[5]);
      if (late_words > 0) begin
        string text = "";
        foreach (late_cycles[late])
          text = {text, $sformatf(" %0d x %0d", late_cycles[late], late)};
        $display("release: %0d departures not presented in their first idle cycle; late by cycles:%s", late_words, text);
        $display("release: first %s", first_late);
      end
      $display("%s: %0d cycles, departures %0d %0d %0d %0d %0d %0d", test_name, cycle, transfers[0], transfers[1],
               transfers[2], transfers[3], transfers[4], transfers[5]);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", error_count);
      $finish;
    endtask

  endclass

endpackage
