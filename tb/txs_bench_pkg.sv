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
  localparam int READY_STALL = 3;
  localparam longint ARM_LEAST_CYCLES = 1000;
  localparam longint ISSUE_INTERVAL = 2;
  localparam longint LOOP_CYCLES = 8;
  localparam longint LAUNCH_LATENCY = 16;
  localparam int PACED_LANE_MOST = 10;
  localparam int PACED_PORT_MOST = 20;
  localparam int PACED_LEAD = 200;
  // A held word can fill the queues behind the pins and so stop issue. The exact release check takes
  // every lane of the port to pop again no earlier than this many cycles after a held cycle, which
  // leaves unchecked each word due within the issue window after a held word, and those of a lane
  // that is still working off the backlog.
  localparam longint BLOCK_RECOVERY = ISSUE_WINDOW - LAUNCH_LATENCY - ISSUE_INTERVAL;
  localparam int READY_SPANS = 4;
  localparam int BACKLOG_LANE_MOST = 10;
  localparam int BACKLOG_PORT_MOST = 20;
  localparam longint ARM_LEAD = 1500;
  localparam longint LOAD_FOLLOW = 5;
  // most cycles from a context access reaching its lane to its read cycle, and while the lane's candidates
  // have lead to spare: 8 cycles of waiting, the next slot and its read cycle
  localparam int ACCESS_LIMIT_CYCLES = 24;
  localparam int SPARE_ACCESS_CYCLES = 11;
  localparam longint GAP8_ROUND_TICKS = 600;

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

  typedef struct {
    int port;
    int lane;
    int stream;
    int frame_gap;
    int burst_size;
    int burst_gap;
    int loop_limit;
    bit gap8;
    int words;
  } planned_stream_t;

  // presented words of one port against the definition of a backlogged departure
  class txs_backlog_judge;
    int          port;
    bit          recovery_clause = 1;
    logic [47:0] words [$];
    int          lanes [$];
    longint      dues [$];
    longint      seen_at [$];
    longint      seen_cycles [$];
    longint      taken_at [$];
    int          next_judged = 0;
    longint      unpresented_due = NEVER;
    longint      arm_command [$];
    longint      arm_finish [$];
    longint      arm_start [$];
    longint      load_before [$];
    longint      load_value [$];
    string       problems [$];

    // tallies
    int          judged = 0;
    int          on_time = 0;
    int          late = 0;
    int          by_unpresented = 0;
    int          by_shared = 0;
    int          by_lane = 0;
    int          by_port = 0;
    int          by_recovery = 0;
    int          by_held = 0;
    int          by_arming = 0;
    int          by_load = 0;
    int          late_backlogged = 0;
    int          late_excused = 0;
    int          late_unexcused = 0;
    int          backlogged_words = 0;
    int          left_open = 0;
    longint      worst_late = 0;

    function new(int port);
      this.port = port;
    endfunction

    function void record(logic [47:0] word, int lane, longint due, longint timebase, longint cycle);
      words.push_back(word);
      lanes.push_back(lane);
      dues.push_back(due);
      seen_at.push_back(timebase);
      seen_cycles.push_back(cycle);
      taken_at.push_back(-1);
    endfunction

    function void transfer(logic [47:0] word, longint timebase);
      int last = words.size() - 1;
      if (last >= 0 && taken_at[last] < 0 && words[last] === word)
        taken_at[last] = timebase;
    endfunction

    function void arming(longint command, longint finish, longint start);
      arm_command.push_back(command);
      arm_finish.push_back(finish);
      arm_start.push_back(start);
    endfunction

    // An earlier time breaks the order until the port is armed again, so the words before it are
    // settled and the judge starts afresh.
    function void timebase_load(longint previous, longint value);
      if (value > previous + 1) begin
        load_before.push_back(previous);
        load_value.push_back(value);
      end else if (value <= previous)
        restart();
    endfunction

    function string time_text(longint value);
      string name = "S";
      int latest = -1;
      foreach (arm_start[index])
        if (arm_start[index] <= value)
          latest = index;
      if (latest < 0)
        return $sformatf("0x%0h", value);
      for (int index = 0; index < latest; index++)
        name = {name, "'"};
      return $sformatf("%s + %0d", name, value - arm_start[latest]);
    endfunction

    // every word due before the limit has all of its port's words up to its time beside it
    function void advance(longint limit);
      while (next_judged < dues.size() && dues[next_judged] < limit) begin
        judge(next_judged);
        next_judged++;
      end
    endfunction

    // a departure still unpresented at the close shares its time with the words at that time
    function void close(bit next_known, longint next_due);
      if (next_known) begin
        unpresented_due = next_due;
        advance(next_due + 1);
        unpresented_due = NEVER;
      end else if (dues.size() > 0)
        advance(dues[dues.size() - 1]);
      left_open += dues.size() - next_judged;
      next_judged = dues.size();
    endfunction

    function void restart();
      close(0, 0);
      words.delete();
      lanes.delete();
      dues.delete();
      seen_at.delete();
      seen_cycles.delete();
      taken_at.delete();
      next_judged = 0;
    endfunction

    function void judge(int index);
      longint due = dues[index];
      longint lateness = seen_at[index] - due;
      int     first_same = index;
      int     last_same = index;
      int     lane_count = 0;
      int     port_count = 0;
      bit     unpresented = 0;
      bit     shared;
      bit     recovery = 0;
      bit     held = 0;
      bit     armed = 0;
      bit     loaded = 0;
      bit     backlogged;
      bit     excused;
      string  text;

      // time shared
      while (first_same > 0 && dues[first_same - 1] == due)
        first_same--;
      while (last_same + 1 < dues.size() && dues[last_same + 1] == due)
        last_same++;
      shared = (last_same > first_same || due == unpresented_due);

      // earlier departure not presented by its time
      for (int other = first_same - 1; other >= 0 && seen_at[other] >= due; other--)
        if (dues[other] < due)
          unpresented = 1;

      // lane and port counts in the W ticks up to its time
      for (int other = last_same; other >= 0 && dues[other] > due - ISSUE_WINDOW; other--)
        if (dues[other] <= due) begin
          port_count++;
          if (lanes[other] == lanes[index])
            lane_count++;
        end

      // a late presentation in the W ticks before its time
      for (int other = index - 1; other >= 0 && seen_at[other] >= due - ISSUE_WINDOW; other--)
        if (seen_at[other] < due && seen_at[other] > dues[other])
          recovery = 1;

      // output held by the word before
      if (index > 0 && seen_at[index - 1] < due && (taken_at[index - 1] < 0 || taken_at[index - 1] >= due))
        held = 1;

      // arming, and later timebase loads
      foreach (arm_command[arm])
        if ((seen_at[index] >= arm_command[arm] && seen_at[index] <= arm_finish[arm]) ||
            (seen_at[index] > arm_finish[arm] && due < arm_command[arm] + ARM_LEAD))
          armed = 1;
      foreach (load_value[load])
        if ((due > load_before[load] && due < load_value[load]) ||
            (due >= load_value[load] && due <= load_value[load] + LOAD_FOLLOW && lateness <= LOAD_FOLLOW + 1))
          loaded = 1;

      backlogged = unpresented || shared || lane_count > BACKLOG_LANE_MOST || port_count > BACKLOG_PORT_MOST ||
                   (recovery_clause && recovery);
      excused = held || armed || loaded;
      judged++;
      backlogged_words += backlogged;
      by_unpresented += unpresented;
      by_shared += shared;
      by_lane += (lane_count > BACKLOG_LANE_MOST);
      by_port += (port_count > BACKLOG_PORT_MOST);
      by_recovery += recovery;
      by_held += held;
      by_arming += armed;
      by_load += loaded;
      if (lateness <= 0) begin
        on_time += (lateness == 0);
        return;
      end
      late++;
      if (lateness > worst_late)
        worst_late = lateness;
      if (backlogged) begin
        late_backlogged++;
        return;
      end
      if (excused) begin
        late_excused++;
        return;
      end
      late_unexcused++;
      text = $sformatf("port %0d: %s of lane %0d stream %0d due %s presented at %s in cycle %0d, %0d tick%s late and not backlogged;",
                       port, word_text(words[index]), lanes[index], int'(words[index][45:37]), time_text(due),
                       time_text(seen_at[index]), seen_cycles[index], lateness, lateness == 1 ? "" : "s");
      text = {text, $sformatf(" checked: no earlier word unpresented at its time, no other word at its time, %0d of its lane and %0d of its port in the %0d ticks up to its time (most %0d and %0d),",
                              lane_count, port_count, ISSUE_WINDOW, BACKLOG_LANE_MOST, BACKLOG_PORT_MOST)};
      if (recovery_clause)
        text = {text, $sformatf(" no late presentation in the %0d ticks before its time,", ISSUE_WINDOW)};
      else
        text = {text, $sformatf(" late presentation in the %0d ticks before its time not checked (%s),", ISSUE_WINDOW,
                                recovery ? "one there" : "none there")};
      text = {text, " output not held, not within arming or a timebase load"};
      problems.push_back(text);
    endfunction

    function string summary();
      return $sformatf({"backlog: port %0d: %0d words judged, %0d on time, %0d late (at most %0d ticks); backlogged: %0d earlier word ",
                        "unpresented, %0d time shared, %0d lane count, %0d port count, %0d after a late presentation%s; excused: ",
                        "%0d output held, %0d arming, %0d timebase load; late: %0d backlogged, %0d excused, %0d not backlogged; ",
                        "%0d left open at the end"},
                       port, judged, on_time, late, worst_late, by_unpresented, by_shared, by_lane, by_port, by_recovery,
                       recovery_clause ? "" : " (clause off)", by_held, by_arming, by_load, late_backlogged,
                       late_excused, late_unexcused, left_open);
    endfunction
  endclass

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
    bit      exact_release [PORTS];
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
    bit      load_cycle = 0;
    longint  before_load = 0;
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

    // exact departure timing of one port
    int      timing_port = -1;
    longint  timing_origin = 0;
    string   timing_origin_name = "";
    longint  timing_last = 0;
    longint  timing_free = 0;
    logic [47:0] timing_word [$];
    longint  timing_due [$];
    longint  timing_expected [$];
    longint  timing_seen [$];
    longint  timing_taken [$];
    longint  stall_from [PORTS];
    longint  stall_until [PORTS];
    int      span_port [$];
    longint  span_from [$];
    longint  span_until [$];

    // departures judged against the definition of a backlogged one
    bit      judge_backlog = 0;
    txs_backlog_judge backlog [PORTS];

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
        exact_release[port] = 1;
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
        stall_from[port] = 0;
        stall_until[port] = 0;
        pops_from(port, 0);
        for (int lane = 0; lane < MAX_LANES; lane++)
          access_open[port][lane] = 0;
      end
      registers = new(2);
      for (int port = 0; port < PORTS; port++) begin
        trackers[port] = new(port, 2);
        backlog[port] = new(port);
      end
    endfunction

    function void report_backlog(int port);
      while (backlog[port].problems.size() > 0) begin
        string problem = backlog[port].problems[0];
        backlog[port].problems.delete(0);
        fail(problem);
      end
    endfunction

    // Words presented while the port arms are settled once the arming is known.
    function void judge_presented(int port, logic [47:0] word, departure_t matched);
      backlog[port].record(word, matched.lane, matched.due, now, cycle);
      if (!trackers[port].arming)
        backlog[port].advance(matched.due);
      report_backlog(port);
    endfunction

    function void close_backlog(int port);
      int lane;
      int stream;
      longint due;
      bit known = !port_lost[port] && trackers[port].next_departure(lane, stream, due);
      if (!port_lost[port] && trackers[port].idle()) begin
        known = 1;
        due = NEVER;
      end
      backlog[port].close(known, due);
      report_backlog(port);
      if (backlog[port].judged + backlog[port].left_open > 0)
        $display("%s", backlog[port].summary());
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
      if (!exact_release[port] || port_lost[port] || is_voided(port) || trackers[port].arming ||
          !presented_at_arm_end(port) || cycle <= released_cycle[port] + RELEASE_LATENCY)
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
      if (judge_backlog)
        judge_presented(port, word, matched);
      settle_flag(port, matched);
      if (port == timing_port)
        judge_timing(word, matched);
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

    // A word due at T is presented first at T, or in the cycle after the transfer that frees the output
    // if that comes later. The tests that judge a port arrange for every word to reach the launch queue
    // in time.
    function void judge_timing(logic [47:0] word, departure_t matched);
      longint expected = (matched.due > timing_free) ? matched.due : timing_free;
      if (matched.due > timing_last)
        return;
      timing_word.push_back(word);
      timing_due.push_back(matched.due);
      timing_expected.push_back(expected);
      timing_seen.push_back(now);
      timing_taken.push_back(-1);
      if (now > expected)
        fail($sformatf("port %0d: word presented %0d cycles after the cycle that the rule gives, %s due %s at %s, expected at %s",
                       timing_port, now - expected, word_text(word), timing_text(matched.due), timing_text(now),
                       timing_text(expected)));
      else if (now < expected)
        fail($sformatf("port %0d: word presented %0d cycles before the cycle that the rule gives, %s due %s at %s, expected at %s",
                       timing_port, expected - now, word_text(word), timing_text(matched.due), timing_text(now),
                       timing_text(expected)));
    endfunction

    function void timing_transfer();
      int last = timing_taken.size() - 1;
      timing_free = now + 1;
      if (last >= 0 && timing_taken[last] < 0)
        timing_taken[last] = now;
    endfunction

    function string timing_text(longint value);
      if (value < timing_origin)
        return $sformatf("%s - %0d", timing_origin_name, timing_origin - value);
      return $sformatf("%s + %0d", timing_origin_name, value - timing_origin);
    endfunction

    function void start_timing(int port, longint origin, string origin_name, longint last);
      timing_port = port;
      timing_origin = origin;
      timing_origin_name = origin_name;
      timing_last = last;
      timing_free = 0;
      timing_word.delete();
      timing_due.delete();
      timing_expected.delete();
      timing_seen.delete();
      timing_taken.delete();
    endfunction

    function void close_timing(bit all_on_time = 0);
      int     port = timing_port;
      int     lane;
      int     stream;
      longint due;
      int     after_time = 0;
      int     off_rule = 0;
      int     first_after = -1;
      longint worst = 0;
      int     by_ticks [longint];
      string  text = "";
      timing_port = -1;
      if (!port_lost[port] && trackers[port].next_departure(lane, stream, due) && due <= timing_last)
        fail($sformatf("port %0d: lane %0d stream %0d due %s not presented by %s", port, lane, stream,
                       timing_text(due), timing_text(now)));

      // lateness against time and rule
      foreach (timing_due[index]) begin
        longint late = timing_seen[index] - timing_due[index];
        if (timing_seen[index] != timing_expected[index])
          off_rule++;
        if (late <= 0)
          continue;
        after_time++;
        if (first_after < 0)
          first_after = index;
        if (late > worst)
          worst = late;
        if (by_ticks.exists(late))
          by_ticks[late]++;
        else
          by_ticks[late] = 1;
      end
      $display("timing: port %0d: %0d words due up to %s, %0d presented after their time (at most %0d ticks), %0d not in the cycle that the rule gives",
               port, timing_due.size(), timing_text(timing_last), after_time, worst, off_rule);
      if (all_on_time && after_time > 0)
        fail($sformatf("port %0d: %0d of %0d words due up to %s presented after their time with the output never held",
                       port, after_time, timing_due.size(), timing_text(timing_last)));
      if (first_after >= 0) begin
        foreach (by_ticks[late])
          text = {text, $sformatf(" %0d x %0d", by_ticks[late], late)};
        $display("timing: first after its time %s due %s, presented at %s", word_text(timing_word[first_after]),
                 timing_text(timing_due[first_after]), timing_text(timing_seen[first_after]));
        $display("timing: words after their time, by ticks:%s", text);
      end

      // per word, or per span
      if (timing_due.size() <= 16)
        foreach (timing_due[index]) begin
          string taken = "none";
          if (timing_taken[index] >= 0)
            taken = timing_text(timing_taken[index]);
          $display("timing: due %s %s: the rule gives %s, presented at %s, taken at %s",
                   timing_text(timing_due[index]), word_text(timing_word[index]),
                   timing_text(timing_expected[index]), timing_text(timing_seen[index]), taken);
        end
      else begin
        text = "";
        for (longint span = timing_origin; span <= timing_last; span += 1000) begin
          longint span_worst = 0;
          foreach (timing_due[index])
            if (timing_due[index] >= span && timing_due[index] < span + 1000 &&
                timing_seen[index] - timing_due[index] > span_worst)
              span_worst = timing_seen[index] - timing_due[index];
          text = {text, $sformatf(" %0d", span_worst)};
        end
        $display("timing: most ticks after the time, by 1000 ticks from %s:%s", timing_origin_name, text);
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
        if (port == timing_port)
          timing_transfer();
        if (judge_backlog)
          backlog[port].transfer(word, now);
        // The first departure after core_rst_n places the timebase, which the test corrects a few cycles later.
        if (find_timebase_offset && timebase_offset_found)
          trackers[port].transfer_taken(word, seen + timebase_offset, timed && load_cycle,
                                        before_load + timebase_offset);
        else
          trackers[port].transfer_taken(word, seen, timed && load_cycle, before_load);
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
      load_cycle = 0;
      if (!vif.core_rst_n) begin
        if (core_since_fall == 0)
          seen_in_reset = now + 1;
        core_since_fall++;
        core_since_release = 0;
        now = 0;
        if (core_since_fall == 2)
          for (int port = 0; port < PORTS; port++) begin
            trackers[port].core_reset();
            backlog[port].restart();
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
        else if (vif.tsu_start) begin
          load_cycle = 1;
          before_load = now;
          now = longint'(vif.tsu_time);
          for (int port = 0; port < PORTS; port++)
            backlog[port].timebase_load(before_load, now);
        end else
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
          READY_STALL: vif.dep_ready[port] = (now < stall_from[port] || now >= stall_until[port]);
          READY_SPANS: begin
            vif.dep_ready[port] = 1;
            foreach (span_port[span])
              if (span_port[span] == port && now >= span_from[span] && now < span_until[span])
                vif.dep_ready[port] = 0;
          end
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
    bus_transfer_t last_command;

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
      last_command = list[5];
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
      last_command = list[1];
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
      backlog[port].arming(list[2].start_now, list[2].finish_now, start);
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

    function void late_within(int port, bus_transfer_t item, longint late_before, longint late_after);
      logic [31:0] low_before = late_before[31:0];
      logic [31:0] low_after = late_after[31:0];
      if (item.rdata - low_before > low_after - low_before)
        fail($sformatf("port %0d: LATE 0x%08h, %0d to %0d late departures were taken during the read", port,
                       item.rdata, late_before, late_after));
    endfunction

    task late_check(int port);
      bus_transfer_t item;
      longint late_before = trackers[port].late_transfers;
      bus_read_raw(port_register(port, OFFSET_LATE), item);
      expect_response(item, ACCESS_CORE);
      if (item.done && !item.aborted && !item.error)
        late_within(port, item, late_before, trackers[port].late_transfers);
    endtask

    // LATE with the output held, against the count that a directed case intends
    task late_exact(int port, longint intended, string label);
      int saved = ready_mode[port];
      bus_transfer_t item;
      ready_mode[port] = READY_NEVER;
      core_cycles(4);
      if (trackers[port].late_transfers != intended)
        fail($sformatf("test error: port %0d, %s: %0d late departures seen, %0d intended", port, label,
                       trackers[port].late_transfers, intended));
      bus_read_raw(port_register(port, OFFSET_LATE), item);
      expect_response(item, ACCESS_CORE);
      if (item.rdata !== trackers[port].late_transfers[31:0])
        fail($sformatf("port %0d, %s: LATE 0x%08h, %0d late departures were taken", port, label, item.rdata,
                       trackers[port].late_transfers));
      else
        $display("late: port %0d, %s: LATE %0d", port, label, item.rdata);
      ready_mode[port] = saved;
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
        bus_read_raw(port_register(port, OFFSET_LATE), item);
        expect_response(item, ACCESS_CORE);
        if (item.rdata !== trackers[port].late_transfers[31:0])
          fail($sformatf("port %0d: LATE 0x%08h, %0d late departures were taken", port, item.rdata,
                         trackers[port].late_transfers));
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
      late_check(0);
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
      longint minor;
      boundary = longint'(random_range(1, 8000)) * TIME_SPAN;
      minor = boundary - TIME_SPAN;
      start_up(minor + 64'h100_0000 - 4000);

      // Fill every lane of port 0 deep into its SRAM levels. Each stream departs twice, with first times
      // on both sides of the boundary. Lone streams of other ports meanwhile cross multiples of 2^24.
      void'($value$plusargs("heap_streams=%d", heap_streams));
      arm_past_boundary(minor + 64'h100_0000, 1, 0, 2, 3);
      fill_lane(0, 0, heap_streams, 8 * heap_streams, 16 * heap_streams, 2);
      check_past_boundary(minor + 64'h100_0000, 1, 2);
      arm_past_boundary(minor + 64'h300_0000, 3, 1, 4, 9);
      fill_lane(0, 1, heap_streams, 8 * heap_streams, 16 * heap_streams, 2);
      check_past_boundary(minor + 64'h300_0000, 3, 4);
      arm_past_boundary(minor + 64'h1_0000_0000, 2, 17, 3, 2);
      for (int lane = 2; lane < lanes; lane++)
        fill_lane(0, lane, heap_streams, 8 * heap_streams, 16 * heap_streams, 2);
      fill_lane(5, lanes - 1, 160, 8 * 160, 16 * 160, 2);
      check_past_boundary(minor + 64'h1_0000_0000, 2, 3);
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
      wait_until(boundary + 200 + 20 * heap_streams);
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
      wait_until(boundary + 1100);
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
      wait_until(wrap + 200 + 32 * 160);
      for (int port = 3; port < PORTS; port++)
        if (!trackers[port].idle())
          fail($sformatf("port %0d still running after its loop limits", port));
      final_checks();
    endtask

    // A lone stream of each port, gap 100 and loop limit 2, with its first departure the given number of ticks
    // past the boundary. Each word enters an empty launch queue, most of them before the boundary.
    longint exact_before [PORTS];

    task arm_past_boundary(longint boundary, int first_port, int first_offset, int second_port, int second_offset);
      int ports [2] = '{first_port, second_port};
      int offsets [2] = '{first_offset, second_offset};
      foreach (ports[index])
        context_write(ports[index], 0, 10 + ports[index], make_context(8, 0, 100, 2, 1));
      load_timebase(boundary - 2400);
      foreach (ports[index]) begin
        ready_mode[ports[index]] = READY_ALWAYS;
        exact_before[ports[index]] = exact_words[ports[index]];
        arm_port(ports[index], boundary + offsets[index] - 100, 0);
      end
    endtask

    task check_past_boundary(longint boundary, int first_port, int second_port);
      int ports [2] = '{first_port, second_port};
      wait_until(boundary + 150);
      foreach (ports[index]) begin
        int port = ports[index];
        if (exact_words[port] - exact_before[port] != 2)
          fail($sformatf("test error: port %0d held %0d departures to their exact cycle across 0x%0h, 2 intended",
                         port, exact_words[port] - exact_before[port], boundary));
        ready_mode[port] = READY_RANDOM;
      end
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

      late_streams(5);
      for (int port = 0; port < PORTS; port++)
        arm_port(port, now + 1550);
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);
      fork
        core_cycles(4500);
        late_cases(5);
      join
      if (presented[1] < 4)
        fail($sformatf("port 1: the lone stream departed %0d times in four periods", presented[1]));
      count_check(1);
      late_check(1);
      final_checks();
    endtask

    // Three lone streams of one port leave once in each arming, at S + 100, S + 300 and S + 500.
    task late_streams(int port);
      context_write(port, 0, 50, make_context(8, 1, 100, 1, 1));
      context_write(port, 1, 51, make_context(8, 1, 300, 1, 1));
      context_write(port, lanes - 1, 52, make_context(8, 1, 500, 1, 1));
      ready_mode[port] = READY_ALWAYS;
    endtask

    task late_cases(int port);
      longint start = longint'(registers.start_time(port));

      // on time, then held past its time by dep_ready
      wait_until(start + 110);
      late_exact(port, 0, "a word on time");
      wait_until(start + 250);
      strict[port] = 0;
      ready_mode[port] = READY_NEVER;
      wait_until(start + 340);
      ready_mode[port] = READY_ALWAYS;
      wait_until(start + 400);
      late_exact(port, 1, "a word held past its time");

      // ARM with a word held at the pins, and a start that the arming cannot meet
      ready_mode[port] = READY_NEVER;
      wait_until(start + 540);
      if (!hold[port])
        fail($sformatf("test error: port %0d holds no word before ARM", port));
      late_exact(port, 1, "a word held at the pins");
      arm_port(port, now + 200);
      late_exact(port, 1, "the held word after ARM");
      ready_mode[port] = READY_ALWAYS;
      core_cycles(20);
      late_exact(port, 2, "the held word taken during arming");
      wait_armed(port);
      core_cycles(100);
      late_exact(port, 5, "three words after a start that arming cannot meet");
      strict[port] = 1;
      ready_mode[port] = READY_RANDOM;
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

      // Three keys of one lane wait in the reinsert queue together, with equal times on port 3 and with
      // times that enter the queue out of order on port 4. Both loops end before the stall.
      for (int stream = 0; stream < 3; stream++) begin
        context_write(3, 1, stream, make_context(8, 0, 100, 4, 1));
        reinsert_watch[stream] = watch_departures(3, 1, stream);
      end
      context_write(4, lanes - 1, 0, make_context(60, 2, 100, 3, 1));
      context_write(4, lanes - 1, 1, make_context(40, 2, 102, 3, 1));
      context_write(4, lanes - 1, 2, make_context(50, 2, 104, 3, 1));
      for (int stream = 0; stream < 3; stream++)
        reinsert_watch[3 + stream] = watch_departures(4, lanes - 1, stream);

      strict[0] = 0;
      arm_port(0, now - 4000);
      for (int port = 1; port < PORTS; port++)
        arm_port(port, now + 1600);
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);
      core_cycles(700);
      wait_until(longint'(registers.start_time(4)) + 500);
      check_reinsert_rounds();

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
      core_cycles(400);
      for (int port = 0; port < PORTS; port++)
        check_status(port, armed[port], overrun_expected[port]);
      arm_port(2, now + 1600);
      final_checks();
    endtask

    // each watched stream departed as often as its loop limit allows
    int reinsert_watch [6];

    function void check_reinsert_rounds();
      int expected [6] = '{4, 4, 4, 6, 6, 6};
      foreach (reinsert_watch[watch]) begin
        int count = 0;
        foreach (watched_index[entry])
          if (watched_index[entry] == reinsert_watch[watch])
            count++;
        if (count != expected[watch])
          fail($sformatf("port %0d lane %0d stream %0d: %0d departures before the stall, %0d expected",
                         watch_port[reinsert_watch[watch]], watch_lane[reinsert_watch[watch]],
                         watch_stream[reinsert_watch[watch]], count, expected[watch]));
      end
      $display("order: %0d departures of the reinsert queue streams", watched_index.size());
    endfunction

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
      unmapped = '{16'h000C, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0080, 16'h00FC, 16'h0118, 16'h011C,
                   16'h0138, 16'h01BC, 16'h01D4, 16'h01C0, 16'h01C4, 16'h01C8, 16'h01CC, 16'h01D0, 16'h0200,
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

      // the saturated lane of port 1 stops first: beside a pair it would fall behind for good, and the
      // port's other lanes wait behind it
      context_write(1, 0, 0, make_context(8, 0, 8, 0, 0));
      for (int stream = 1; stream < 4; stream++)
        context_write_again(1, 0, stream);
      joined_accesses();

      // reads of the write-only command registers during traffic
      bus_write(ADDR_CTX_DATA0, 32'h0000_0001);
      for (int port = 0; port < PORTS; port++) begin
        logic [31:0] command;
        bus_read(port_register(port, OFFSET_CMD), command);
      end
      core_cycles(200);
      for (int port = 0; port < PORTS; port++)
        check_status(port, armed[port], 0);
      late_register_checks();
      final_checks();
    endtask

    // Writes to PORTk_LATE are ignored. These come last in the run, because the context writes to gap-8
    // streams before them open more outcomes in the model as their timing moves.
    task late_register_checks();
      for (int port = 0; port < PORTS; port++) begin
        bus_transfer_t list [$];
        list.push_back(transfer(port_register(port, OFFSET_LATE), 1, 32'hFFFF_FFFF));
        bus_run(list);
        expect_response(list[0], ACCESS_CORE);
        late_check(port);
      end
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

    // two streams of a lane with equal contexts pop in consecutive slots, the lower number first, so the
    // lane has no free slot while the higher one is neither popping nor in flight, and every access to it
    // is joined to one of its pops. the lanes of a port take turns with one burst of their pair each, as
    // pairs in all lanes at once would put more departures in the issue window than a port keeps on time.
    // ports 0 and 3 are left out, because lane_accesses joins accesses in each of their lanes.
    task joined_accesses();
      int ports [4] = '{1, 2, 4, 5};
      int frames = 64;
      longint span = 8 * frames;
      longint start;

      // pairs, each lane's burst placed by its burst gap, which an arming pop adds to the start
      for (int lane = 0; lane < lanes; lane++) begin
        context_write(ports[0], lane, 400, make_context(8, frames, 8 + span * lane, 1, 1));
        context_write_again(ports[0], lane, 401);
        for (int index = 1; index < 4; index++) begin
          context_write_again(ports[index], lane, 400);
          context_write_again(ports[index], lane, 401);
        end
      end

      // one start, at least 1600 cycles after each ARM
      start = now + 2000;
      foreach (ports[index])
        arm_port(ports[index], start);
      foreach (ports[index])
        wait_armed(ports[index]);

      // reads during each lane's burst
      for (int lane = 0; lane < lanes; lane++) begin
        wait_until(start + span * lane);
        foreach (ports[index])
          context_check(ports[index], lane, 401);
      end
    endtask

    // re-arming
    task test_rearm();
      longint wait_start;
      longint taken_before;
      longint late_before;
      longint load_taken_before;
      longint load_late_before;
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

      // An earlier timebase while armed, with words held past their time at ports 0 and 1. Port 0 takes its
      // word after the load cycle, before its time. Port 1 takes its word in the load cycle, where it is late
      // against the replaced timebase.
      for (int port = 0; port < 2; port++) begin
        strict[port] = 0;
        ready_mode[port] = READY_NEVER;
      end
      wait_start = cycle;
      while ((!hold[0] || !hold[1]) && cycle < wait_start + 2000)
        @(negedge vif.core_clk);
      if (!hold[0] || !hold[1])
        fail("test error: ports 0 and 1 hold no word before the earlier timebase");
      taken_before = transfers[0];
      late_before = trackers[0].late_transfers;
      load_taken_before = transfers[1];
      load_late_before = trackers[1].late_transfers;
      fork
        load_timebase(now - 3000);
        begin
          @(posedge vif.tsu_start);
          @(negedge vif.core_clk);
          ready_mode[1] = READY_ALWAYS;
          vif.dep_ready[1] = 1;
          if (transfers[1] != load_taken_before)
            fail("test error: port 1 gave up its held word before the load cycle");
          @(negedge vif.core_clk);
          if (transfers[1] != load_taken_before + 1)
            fail("test error: port 1 did not take its held word in the load cycle");
        end
      join
      ready_mode[0] = READY_ALWAYS;
      core_cycles(10);
      if (transfers[0] == taken_before)
        fail("test error: port 0 kept its held word after the earlier timebase");
      late_exact(0, late_before, "a held word taken before its time");
      late_exact(1, load_late_before + 1, "a held word taken in the load cycle");
      for (int port = 0; port < 2; port++) begin
        ready_mode[port] = READY_RANDOM;
        strict[port] = 1;
      end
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
      core_cycles(300);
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
      // a backlogged lone stream, whose every departure is late
      context_write(4, 0, 8, make_context(8, 0, 8, 0, 1));
      strict[4] = 0;
      arm_port(4, now - 3000);
      for (int port = 0; port < 5; port++)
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
      for (int port = 0; port < 5; port++)
        late_check(port);

      // hresetn during PORT4_LATE reads, at several points of the core access
      for (int delay = 0; delay < 8; delay += 2)
        late_read_reset(4, delay);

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
        hold_reset(1, 0, 36);
        begin
          hclk_cycles(4);
          list.delete();
          list.push_back(transfer(port_register(0, OFFSET_STATUS), 0));
          list.push_back(transfer(ADDR_CTX_SEL, 1, context_select(1, 0, 3)));
          list.push_back(transfer(ADDR_CTX_CMD, 1, 32'd2));
          list.push_back(transfer(port_register(1, OFFSET_COUNT), 0));
          list.push_back(transfer(port_register(4, OFFSET_LATE), 0));
          list.push_back(transfer(port_register(2, OFFSET_CMD), 1, 32'd1));
          list.push_back(transfer(port_register(3, OFFSET_STATUS), 1, 32'hFFFF_FFFF));
          list.push_back(transfer(port_register(4, OFFSET_COUNT), 1, 32'h0000_1234));
          list.push_back(transfer(port_register(5, OFFSET_LATE), 1, 32'hFFFF_FFFF));
          list.push_back(transfer(ADDR_CONFIG, 1, 32'hFFFF_FFFF));
          list.push_back(transfer(ADDR_BRIDGE_STATUS, 0));
          list.push_back(transfer(ADDR_ID, 0));
          list.push_back(transfer(ADDR_CONFIG, 0));
          bus_checked(list);
        end
      join
      all_ready(READY_RANDOM);
      strict[1] = 1;
      strict[4] = 1;

      // first transfer after core_rst_n
      list.delete();
      list.push_back(transfer(port_register(1, OFFSET_STATUS), 0));
      bus_run(list);
      expect_response(list[0], ACCESS_ERROR);
      wait_core_ready();
      for (int port = 0; port < PORTS; port++) begin
        check_status(port, 0, 0);
        count_check(port);
        late_check(port);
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
      late_across_core_reset();
      final_checks();
    endtask

    // hresetn alone while a LATE read waits for the core domain
    task late_read_reset(int port, int delay);
      bus_transfer_t list [$];
      longint late_before = trackers[port].late_transfers;
      list.push_back(transfer(port_register(port, OFFSET_LATE), 0));
      fork
        bus_run(list);
        begin
          hclk_cycles(3 + delay);
          #(0.4);
          hold_reset(0, 1);
        end
      join
      if (list[0].done && !list[0].aborted) begin
        if (list[0].error)
          fail($sformatf("%s answered ERROR before hresetn", access_text(list[0])));
        else
          late_within(port, list[0], late_before, trackers[port].late_transfers);
      end
      late_check(port);
    endtask

    // core_rst_n alone in mid-traffic, with LATE read during the reset and in the first cycle after it
    task late_across_core_reset();
      bus_transfer_t list [$];
      int port = 0;
      for (int other = 1; other < PORTS; other++)
        if (trackers[other].late_transfers > trackers[port].late_transfers)
          port = other;
      if (trackers[port].late_transfers == 0)
        fail("test error: no late departure before core_rst_n");
      late_check(port);
      @(negedge vif.core_clk);
      #(0.13);
      fork
        hold_reset(1, 0, 8);
        begin
          hclk_cycles(3);
          list.push_back(transfer(port_register(port, OFFSET_LATE), 0));
          bus_checked(list);
        end
      join
      list.delete();
      list.push_back(transfer(port_register(port, OFFSET_LATE), 0));
      bus_run(list);
      // The fabric side may already see the core domain out of reset, and the count is then cleared.
      if (list[0].aborted || !list[0].done)
        fail($sformatf("%s right after core_rst_n not completed", access_text(list[0])));
      else if (!list[0].error && list[0].rdata !== 0)
        fail($sformatf("port %0d: LATE 0x%08h in the first cycle after core_rst_n", port, list[0].rdata));
      else
        $display("resets: PORT%0d_LATE read in the first cycle after core_rst_n answered %s", port,
                 list[0].error ? string'("ERROR") : string'("OKAY with 0"));
      wait_core_ready();
      for (int other = 0; other < PORTS; other++)
        late_check(other);
    endtask

    // A context write is the port's first core access after core_rst_n, and reaches it while its lanes still
    // clear their SRAMs. The idle hclk cycles move the access against the lanes' phases.
    int first_writes_left = 0;

    task first_access_write(int port, int idle);
      int stream = 40 + 37 * idle + port;
      stream_context_t written = make_context(8 + 5 * idle, 3 * port + idle, 100 + 13 * idle, idle + 1, 1);
      written.frames_sent = 16'(idle + 1);
      written.bursts_sent = 16'(16'h0A50 + 16 * port + idle);
      hclk_cycles(idle);
      if (now > 200)
        fail($sformatf("test error: port %0d context write starts %0d cycles after core_rst_n", port, now));
      context_write(port, 0, stream, written);
      context_check(port, 0, stream);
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
      if (core) begin
        wait_core_ready();
        if (first_writes_left > 0) begin
          first_writes_left--;
          first_access_write(first_writes_left % 2, first_writes_left / 2);
        end
      end else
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
        "core": begin
          first_writes_left = 8;
          for (real offset = -3 * core_period; offset <= span_status + 2 * core_period; offset += core_period)
            sweep_access(1, 0, 1, offset);
          if (first_writes_left != 0)
            fail($sformatf("test error: %0d context writes after core_rst_n left out", first_writes_left));
        end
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

    // A light stream in lane 2 beside busy streams in lane 1, with dep_ready held at 1. The busy lane
    // exceeds the lane count of a backlogged departure, but the run still holds every word to its time,
    // which is stricter than the specification and which the design meets.
    task test_busy_lane();
      int     busy_streams = 3;
      int     busy_gap = 8;
      longint start;
      void'($value$plusargs("busy_streams=%d", busy_streams));
      void'($value$plusargs("busy_gap=%d", busy_gap));
      start_up(64'h0000_0001_2000_0000 + longint'(seed) * 64'h100);
      if (lanes < 3)
        fail($sformatf("test error: busy_lane needs three lanes, CONFIG gives %0d", lanes));
      for (int index = 0; index < busy_streams; index++)
        context_write(0, 1, 100 + index, make_context(busy_gap, 16'hFFFF, 9 + 2 * index, 0, 1));
      context_write(0, 2, 9, make_context(50, 16'hFFFF, 12, 0, 1));
      ready_mode[0] = READY_ALWAYS;

      // Arm twice, the second start an odd number of ticks after the first, so that the departures meet
      // the lanes' issue phases both ways round. No register access falls within either judged span.
      for (int round = 0; round < 2; round++) begin
        longint previous = start;
        start = now + 2000;
        if (round == 1 && (start - previous) % 2 == 0)
          start++;
        arm_port(0, start, 0);
        if (round == 0)
          start_timing(0, start, "S", start + 12000);
        else
          start_timing(0, start, "S'", start + 12000);
        wait_until(start + 12200);
        close_timing(1);
      end
      final_checks();
    endtask

    // Ten single departures due from c0 on, with dep_ready low at the edges that end c0 and, with
    // +stall_cycles=2, c0 + 1. The times of one lane lie at least four ticks apart, so each stream is
    // popped as soon as it is due and reaches the launch queue well before its time.
    task test_ready_stall();
      int     stall_cycles = 1;
      longint offsets [10] = '{0, 1, 2, 4, 6, 9, 13, 20, 30, 45};
      longint start;
      longint first;
      void'($value$plusargs("stall_cycles=%d", stall_cycles));
      start_up(64'h0000_0001_3000_0000 + longint'(seed) * 64'h100);
      foreach (offsets[index])
        context_write(0, index % lanes, 20 + index, make_context(8, 1, 200 + offsets[index], 1, 1));

      // no access after arming
      start = now + 2000;
      first = start + 200;
      stall_from[0] = first;
      stall_until[0] = first + stall_cycles;
      ready_mode[0] = READY_STALL;
      arm_port(0, start, 0);
      start_timing(0, first, "c0", first + offsets[9]);
      wait_until(first + offsets[9] + 200);
      if (timing_due.size() != 10)
        fail($sformatf("port 0: %0d of the ten words presented by %s", timing_due.size(), timing_text(now)));
      else if (timing_taken[0] != first + stall_cycles)
        fail($sformatf("port 0: the word due at c0 taken at %s, expected at %s", timing_text(timing_taken[0]),
                       timing_text(first + stall_cycles)));
      close_timing();
      final_checks();
    endtask

    // places count departures of a lane gap apart if no time is taken and every departure keeps at most
    // lane_most of its lane and port_most of its port in the W ticks up to its time
    function bit paced_place(ref int lane_at [], input int lane, input int first, input int gap, input int count,
                             input int lane_most, input int port_most);
      int last = first + gap * (count - 1);
      if (last >= lane_at.size())
        return 0;
      for (int index = 0; index < count; index++)
        if (lane_at[first + gap * index] >= 0)
          return 0;
      for (int index = 0; index < count; index++)
        lane_at[first + gap * index] = lane;
      for (int tick = first; tick < last + ISSUE_WINDOW && tick < lane_at.size(); tick++) begin
        int port_count = 0;
        int lane_count = 0;
        if (lane_at[tick] < 0)
          continue;
        for (int back = tick - ISSUE_WINDOW + 1; back <= tick; back++)
          if (back >= 0 && lane_at[back] >= 0) begin
            port_count++;
            if (lane_at[back] == lane_at[tick])
              lane_count++;
          end
        if (port_count > port_most || lane_count > lane_most) begin
          for (int index = 0; index < count; index++)
            lane_at[first + gap * index] = -1;
          return 0;
        end
      end
      return 1;
    endfunction

    // no two departures share a time and none exceeds the counts, so none is backlogged and every word
    // must leave at its time; +paced_lane and +paced_port loosen the draw
    task test_paced();
      int     lane_most = PACED_LANE_MOST;
      int     port_most = PACED_PORT_MOST;
      int     span = 1500;
      int     lane_at [];
      int     stream_lane [$];
      int     stream_first [$];
      int     stream_gap [$];
      int     stream_count [$];
      int     used [MAX_LANES];
      int     weight [MAX_LANES];
      int     total;
      int     rate = 100;
      int     words = 0;
      longint start;
      void'($value$plusargs("paced_lane=%d", lane_most));
      void'($value$plusargs("paced_port=%d", port_most));
      void'($value$plusargs("paced_span=%d", span));
      start_up(64'h0000_0001_5000_0000 + longint'(seed) * 64'h100);
      lane_at = new[span];
      foreach (lane_at[tick])
        lane_at[tick] = -1;
      for (int lane = 0; lane < MAX_LANES; lane++) begin
        used[lane] = 0;
        weight[lane] = 1;
      end

      // lane weights and the fill rate change now and then, so that one lane runs at its bound
      // while the others fill the port
      for (int tick = 0; tick < span; tick++) begin
        int lane;
        int pick;
        if (next_random() % 50 == 0) begin
          rate = random_range(40, 100);
          for (lane = 0; lane < lanes; lane++)
            weight[lane] = 1 + random_range(0, 15) ** 3;
        end
        total = 0;
        for (lane = 0; lane < lanes; lane++)
          total += weight[lane];
        pick = random_range(0, total - 1);
        for (lane = 0; lane < lanes - 1 && pick >= weight[lane]; lane++)
          pick -= weight[lane];
        if (used[lane] >= STREAMS)
          continue;
        if (next_random() % 100 == 0) begin
          int gap = random_range(8, 12);
          int count = random_range(2, 10);
          if (paced_place(lane_at, lane, tick, gap, count, lane_most, port_most)) begin
            stream_lane.push_back(lane);
            stream_first.push_back(tick);
            stream_gap.push_back(gap);
            stream_count.push_back(count);
            used[lane]++;
            words += count;
            continue;
          end
        end
        if (random_range(1, 100) > rate || !paced_place(lane_at, lane, tick, 8, 1, lane_most, port_most))
          continue;
        stream_lane.push_back(lane);
        stream_first.push_back(tick);
        stream_gap.push_back(8);
        stream_count.push_back(1);
        used[lane]++;
        words++;
      end
      $display("paced: %0d departures of %0d streams in %0d ticks, at most %0d of a lane and %0d of the port in %0d ticks",
               words, stream_lane.size(), span, lane_most, port_most, ISSUE_WINDOW);

      // streams numbered within each lane
      for (int lane = 0; lane < lanes; lane++) begin
        int stream = 0;
        foreach (stream_lane[index])
          if (stream_lane[index] == lane) begin
            context_write(0, lane, stream, make_context(stream_gap[index], stream_count[index],
                                                        PACED_LEAD + stream_first[index], 1, 1));
            stream++;
          end
      end
      ready_mode[0] = READY_ALWAYS;

      // the same schedule twice, the second start an odd number of ticks after the first
      for (int round = 0; round < 2; round++) begin
        longint previous = start;
        start = now + 2000;
        if (round == 1 && (start - previous) % 2 == 0)
          start++;
        arm_port(0, start, 0);
        start_timing(0, start, round == 0 ? "S" : "S'", start + PACED_LEAD + span);
        wait_until(start + PACED_LEAD + span + 200);
        if (timing_due.size() != words)
          fail($sformatf("port 0: %0d of the %0d words presented by %s", timing_due.size(), words,
                         timing_text(now)));
        close_timing(1);
      end
      final_checks();
    endtask

    // Six endless streams of port 0 over the three lanes, with dep0_ready low for 3,000 cycles in every
    // 6,000, so that each stall leaves a backlog that the lanes work off after it. +recovery_random=1 draws
    // the streams of every lane and stalls of random lengths instead.
    task test_recovery();
      int     random_draw = 0;
      int     frame_gap [6] = '{8, 9, 10, 11, 12, 13};
      int     burst_size [6] = '{1, 2, 3, 1, 2, 3};
      int     burst_gap [6] = '{37, 50, 63, 76, 89, 102};
      // The first stall begins this many ticks before S. With it the word at S + 14,432 leaves a tick late
      // with only a late presentation in the 32 ticks before it to excuse it.
      longint stall_lead = 2528;
      longint start;
      longint last;
      void'($value$plusargs("recovery_random=%d", random_draw));
      void'($value$plusargs("stall_lead=%d", stall_lead));
      start_up(64'h0000_0001_6000_0000 + longint'(seed) * 64'h100);
      if (lanes < 3)
        fail($sformatf("test error: recovery needs three lanes, CONFIG gives %0d", lanes));
      judge_backlog = 1;

      // The release checks bound each pop by the issue rules alone, while a lane working off a stall also
      // waits for room in its output queue, so they would fault words that the backlog judge excuses.
      strict[0] = 0;
      exact_release[0] = 0;

      if (random_draw == 0) begin
        for (int index = 0; index < 6; index++)
          context_write(0, index % 3, 30 * index, make_context(frame_gap[index], burst_size[index],
                                                               burst_gap[index], 0, 1));
        start = now + 1600;
        last = start + 21000;
        for (longint from = start - stall_lead; from < last - 3000; from += 6000) begin
          span_port.push_back(0);
          span_from.push_back(from);
          span_until.push_back(from + 3000);
        end
      end else begin
        recovery_streams();
        start = now + 1600 + random_range(0, 1);
        last = start + 40000;
        recovery_stalls(start - random_range(0, 1500), last - 4000);
      end

      // no access after arming
      ready_mode[0] = READY_SPANS;
      arm_port(0, start, 0);
      wait_until(last);
      foreach (span_port[span])
        $display("recovery: dep0_ready low from S %s %0d for %0d cycles", span_from[span] < start ? "-" : "+",
                 span_from[span] < start ? start - span_from[span] : span_from[span] - start,
                 span_until[span] - span_from[span]);
      final_checks();
    endtask

    // Every stream keeps a mean gap of at least 12 ticks and every lane a mean rate of at most 0.3 words
    // a cycle, so that the lanes regain their lead after a stall.
    task recovery_streams();
      real total = 0;
      for (int lane = 0; lane < 3; lane++) begin
        bit  used [int];
        real rate = 0;
        int  count = random_range(1, 6);
        for (int index = 0; index < count; index++) begin
          int  stream = random_range(0, STREAMS - 1);
          int  frames = random_range(0, 4);
          int  frame_gap = random_range(8, 40);
          int  burst_gap = random_range(8, 300);
          int  burst = (frames == 0) ? 1 : frames;
          real stream_rate = real'(burst) / real'((burst - 1) * frame_gap + burst_gap);
          if (used.exists(stream) || stream_rate > 1.0 / 12 || rate + stream_rate > 0.3)
            continue;
          used[stream] = 1;
          rate += stream_rate;
          context_write(0, lane, stream, make_context(frame_gap, frames, burst_gap, 0, 1));
          $display("recovery: lane %0d stream %0d, inter-frame gap %0d, burst size %0d, inter-burst gap %0d", lane,
                   stream, frame_gap, frames, burst_gap);
        end
        total += rate;
      end
      $display("recovery: mean rate %0.3f words a cycle", total);
    endtask

    // stalls of a few cycles, of hundreds and of thousands, with dep0_ready high between them
    task recovery_stalls(longint first, longint stop);
      longint from = first;
      while (from < stop) begin
        longint length;
        case (next_random() % 3)
          0: length = random_range(1, 16);
          1: length = random_range(17, 400);
          default: length = random_range(401, 3000);
        endcase
        span_port.push_back(0);
        span_from.push_back(from);
        span_until.push_back(from + length);
        from += length + random_range(100, 4000);
      end
    endtask

    // Each load repeats the count, so the timebase runs on unchanged. The first load carries out of
    // the low 24 bits of the launch queues' copy and the second does not, and both come while every
    // port's launch queue holds words ahead of their time.
    task test_resync();
      longint boundary = 64'h0000_0012_3500_0000;
      longint start;
      start_up(boundary - 36000);
      for (int port = 0; port < PORTS; port++)
        for (int lane = 0; lane < lanes; lane++)
          for (int index = 0; index < 3; index++)
            context_write(port, lane, 40 * port + 8 * lane + index,
                          make_context(24 + 4 * index + lane, 2, 90 + 10 * port + 6 * index, 0, 1));
      all_ready(READY_ALWAYS);
      start = now + 1600;
      for (int port = 0; port < PORTS; port++)
        arm_port(port, start + port);
      for (int port = 0; port < PORTS; port++)
        wait_armed(port);

      // carry into the upper half
      wait_until(boundary - 4);
      load_timebase(boundary - 2);
      core_cycles(3000);

      // no carry
      load_timebase(now + 2);
      core_cycles(3000);
      final_checks();
    endtask

    // Software reads or writes the context of a lone lane 0 stream every 100 to 300 cycles, or reads either
    // of two such streams. Each stream pops once in its 8-cycle loop and so never makes up an issue slot
    // that it loses, which leaves every word's time to the lane's lead alone. No word is backlogged, so each
    // must be presented at its time. +context_accesses sets the count.
    task test_context_access(string kind);
      int     accesses = 200;
      int     completed = 0;
      int     first_error_after = -1;
      int     errors_before;
      int     second_gap = 0;
      int     streams [$] = '{5};
      stream_context_t settings = make_context(8, 16'hFFFF, 8, 0, 1);
      string  what = (kind == "writes") ? "writes" : "reads";
      longint start;
      void'($value$plusargs("context_accesses=%d", accesses));
      start_up(64'h0000_0001_7000_0000 + longint'(seed) * 64'h100);
      context_write(0, 0, 5, settings);
      if (kind == "two_streams") begin
        second_gap = 10 + 2 * (seed % 3);
        context_write(0, 0, 6, make_context(8, 16'hFFFF, second_gap, 0, 1));
        streams.push_back(6);
      end
      all_ready(READY_ALWAYS);

      // the accesses, from S + 1000 on
      start = now + 2000;
      arm_port(0, start, 0);
      start_timing(0, start, "S", NEVER);
      wait_until(start + 1000);
      errors_before = error_count;
      for (int index = 0; index < accesses; index++) begin
        int stream = streams[random_range(0, streams.size() - 1)];
        core_cycles(random_range(100, 300));
        if (first_error_after < 0 && error_count > errors_before)
          first_error_after = index;
        if (kind == "writes")
          context_write(0, 0, stream, settings);
        else
          context_check(0, 0, stream);
        if (last_command.done && !last_command.aborted && !last_command.error)
          completed++;
      end

      // The judged span ends with the accesses, and its late words are still presented after it.
      timing_last = now;
      wait_until(timing_last + 400);
      if (first_error_after < 0 && error_count > errors_before)
        first_error_after = accesses;
      close_timing(1);
      if (completed != accesses)
        fail($sformatf("port 0: %0d of %0d context %s completed", completed, accesses, what));
      if (trackers[0].reads_open())
        fail("port 0: a context read of lane 0 was never settled");
      if (second_gap != 0)
        $display("context: lane 0 streams 5 and 6, inter-burst gaps 8 and %0d", second_gap);
      if (first_error_after >= 0)
        $display("context: %0d %s of lane 0, the first error after %0d of them", accesses, what, first_error_after);
      else
        $display("context: %0d %s of lane 0, %0d completed", accesses, what, completed);
      final_checks();
    endtask

    // a lane without traffic performs an access in its first issue slot. One that another lane performs up to
    // some cycles after it reaches the lane finishes at most that many hclk cycles later, and one more for the
    // phase of the two clocks
    function int access_waits_allowed(int idle_most, int cycles);
      return idle_most + int'($ceil(real'(cycles) * core_period / HCLK_PERIOD)) + 1;
    endfunction

    function void check_access_waits(string label, int busy_most, int idle_most, int cycles = ACCESS_LIMIT_CYCLES);
      int allowed = access_waits_allowed(idle_most, cycles);
      $display("context: lane 0 %s, at most %0d wait states, %0d on lane 1, %0d allowed", label, busy_most,
               idle_most, allowed);
      if (busy_most > allowed)
        fail($sformatf("port 0: lane 0 %s took %0d wait states, %0d allowed against %0d on lane 1", label,
                       busy_most, allowed, idle_most));
    endfunction

    // accesses to streams of lane 0 that never pop, a disabled one and one whose first key lies far ahead, and
    // to idle streams of lane 1 for reference, while streams 5 and 6 of gap 8 run in lane 0. Each access takes
    // a slot that the two streams leave free, so every word is presented at its time. The far stream is
    // rewritten, once or twice in a row, with its enable bit kept, so its key stays and each read returns the
    // last context written
    task test_context_idle();
      int     accesses = 240;
      int     second_gap = 10 + 2 * (seed % 3);
      int     completed = 0;
      int     busy_most [2] = '{0, 0};
      int     idle_most [2] = '{0, 0};
      stream_context_t written = make_context(8, 3, 40, 0, 0);
      stream_context_t far_written = make_context(8, 0, 32'hF000_0000, 0, 1);
      int     far_writes = 0;
      int     far_repeats = 0;
      logic [127:0] value;
      int     waits;
      longint start;
      void'($value$plusargs("context_accesses=%d", accesses));
      start_up(64'h0000_0001_7400_0000 + longint'(seed) * 64'h100);

      // streams
      context_write(0, 0, 5, make_context(8, 16'hFFFF, 8, 0, 1));
      context_write(0, 0, 6, make_context(8, 16'hFFFF, second_gap, 0, 1));
      context_write(0, 0, 9, written);
      context_write(0, 0, 10, far_written);
      all_ready(READY_ALWAYS);

      // accesses
      start = now + 2000;
      arm_port(0, start, 0);
      start_timing(0, start, "S", NEVER);
      wait_until(start + 1000);
      for (int index = 0; index < accesses; index++) begin
        int  kind = index % 6;
        bit  write = (kind == 0 || kind == 4);
        core_cycles(random_range(20, 200));
        case (kind)
          0: begin
               written = make_context(random_range(8, 4000), random_range(0, 9), random_range(8, 90000),
                                      random_range(0, 5), next_random() % 2);
               written.frames_sent = 16'(next_random());
               written.bursts_sent = 16'(next_random());
               context_write(0, 0, 9, written);
               waits = last_command.waits;
             end
          1: begin
               context_read(0, 0, 9, value, waits);
               if (value !== context_bits(written))
                 fail($sformatf("port 0 lane 0 stream 9: read 0x%032h after writing 0x%032h", value,
                                context_bits(written)));
             end
          2: begin
               for (int repeat_index = 0; repeat_index < (index / 6) % 3; repeat_index++) begin
                 far_written = make_context(random_range(8, 4000), random_range(0, 9),
                                            longint'(32'hF000_0000) - longint'(random_range(0, 65535)),
                                            random_range(0, 5), 1);
                 far_written.frames_sent = 16'(next_random());
                 far_written.bursts_sent = 16'(next_random());
                 context_write(0, 0, 10, far_written);
                 if (last_command.waits > busy_most[1])
                   busy_most[1] = last_command.waits;
                 far_writes++;
                 far_repeats += repeat_index;
               end
               context_read(0, 0, 10, value, waits);
               if (value !== context_bits(far_written))
                 fail($sformatf("port 0 lane 0 stream 10: read 0x%032h after writing 0x%032h", value,
                                context_bits(far_written)));
             end
          3: context_read(0, 0, random_range(100, STREAMS - 1), value, waits);
          4: begin
               context_write(0, 1, 9, make_context(random_range(8, 4000), 1, 100, 0, 0));
               waits = last_command.waits;
             end
          default: context_read(0, 1, random_range(0, STREAMS - 1), value, waits);
        endcase
        if (last_command.done && !last_command.aborted && !last_command.error)
          completed++;
        if (kind < 4 && waits > busy_most[write])
          busy_most[write] = waits;
        if (kind >= 4 && waits > idle_most[write])
          idle_most[write] = waits;
      end

      // times and waits
      timing_last = now;
      wait_until(timing_last + 400);
      close_timing(1);
      if (completed != accesses)
        fail($sformatf("port 0: %0d of %0d context accesses completed", completed, accesses));
      check_access_waits("context read", busy_most[0], idle_most[0]);
      check_access_waits("context write", busy_most[1], idle_most[1]);
      $display("context: lane 0 streams 5 and 6, inter-burst gaps 8 and %0d, %0d accesses", second_gap, accesses);
      $display("context: lane 0 stream 10 written %0d times, %0d of them right after another", far_writes,
               far_repeats);
      final_checks();
    endtask

    // the departures of a rewritten stream keep the old gap up to a pop issued before the write completed, and
    // take the new one from the next pop on. A read after the write returns it with the counts of the pops
    // that read it
    function void check_gap_change(int watch, int first, int earlier, longint old_gap, longint new_gap,
                                   bus_transfer_t command, stream_context_t written, bus_transfer_t read,
                                   logic [127:0] value);
      longint due [$];
      int     switched = -1;
      int     least = 0;
      int     most = 0;
      stream_context_t seen = context_from_bits(value);
      logic [15:0] pops = seen.bursts_sent - written.bursts_sent;
      string  label = $sformatf("port 0 lane 0 stream 5, gap %0d written over %0d at %s", new_gap, old_gap,
                                timing_text(command.start_now));
      for (int entry = first; entry < watched_index.size(); entry++)
        if (watched_index[entry] == watch)
          due.push_back(watched_due[entry]);

      // one change of gap
      for (int index = 0; index + 1 < due.size(); index++) begin
        longint gap = due[index + 1] - due[index];
        if (switched < 0 && gap == new_gap && new_gap != old_gap)
          switched = index;
        else if (gap != (switched < 0 ? old_gap : new_gap)) begin
          fail($sformatf("%s: departures at %s and %s", label, timing_text(due[index]),
                         timing_text(due[index + 1])));
          return;
        end
      end
      if (switched < 0 || switched + 2 >= due.size()) begin
        fail($sformatf("%s: %0d departures since, the new gap %s", label, due.size() - earlier,
                       switched < 0 ? "never seen" : "seen once"));
        return;
      end
      if (switched < earlier) begin
        fail($sformatf("%s: the departure at %s, presented before the write, took the new gap", label,
                       timing_text(due[switched])));
        return;
      end
      if (due[switched - 1] - ISSUE_WINDOW > command.finish_now)
        fail($sformatf("%s: the departure at %s took the old gap, popped after the write completed at %s",
                       label, timing_text(due[switched - 1]), timing_text(command.finish_now)));

      // the read
      for (int index = switched; index < due.size(); index++) begin
        if (due[index] <= read.start_now)
          least++;
        if (due[index] - ISSUE_WINDOW <= read.finish_now)
          most++;
      end
      if (without_counts(value) !== without_counts(context_bits(written)) || seen.frames_sent != 0 ||
          pops < least || pops > most)
        fail($sformatf("%s: read 0x%032h, expected 0x%032h with %0d to %0d bursts more", label, value,
                       context_bits(written), least, most));
    endfunction

    // a lone stream of lane 0 rewritten at many phases of its pop, in turn from a gap of 8 to one of 9 to 24 and
    // back, and read some cycles later. Every word is presented at its time
    task test_context_gap_change();
      int     writes = 48;
      int     watch;
      longint old_gap = 8;
      longint start;
      stream_context_t written = make_context(8, 0, 8, 0, 1);
      logic [127:0] value;
      int     waits;
      void'($value$plusargs("context_accesses=%d", writes));
      start_up(64'h0000_0001_7800_0000 + longint'(seed) * 64'h100);
      context_write(0, 0, 5, written);
      all_ready(READY_ALWAYS);
      watch = watch_departures(0, 0, 5);

      // writes and reads
      start = now + 2000;
      arm_port(0, start, 0);
      start_timing(0, start, "S", NEVER);
      wait_until(start + 400);
      for (int index = 0; index < writes; index++) begin
        longint new_gap = (old_gap == 8) ? random_range(9, 24) : 8;
        int     earlier = 3;
        int     first = watched_index.size() - earlier;
        bus_transfer_t command;
        core_cycles(random_range(0, 15));
        written = make_context(new_gap, 0, new_gap, 0, 1);
        written.bursts_sent = 16'(next_random());
        context_write(0, 0, 5, written);
        command = last_command;
        core_cycles(random_range(100, 160));
        context_read(0, 0, 5, value, waits);
        core_cycles(2 * ISSUE_WINDOW);
        check_gap_change(watch, first, earlier, old_gap, new_gap, command, written, last_command, value);
        old_gap = new_gap;
      end

      timing_last = now;
      wait_until(timing_last + 400);
      close_timing(1);
      $display("context: %0d writes of lane 0 stream 5 between gaps of 8 and 9 to 24", writes);
      final_checks();
    endtask

    // four streams of gap 8, their times two ticks apart, take every issue slot of lane 0 while software reads
    // an idle stream of that lane, and one of lane 1 for reference. Each round arms again, so that the first
    // reads meet streams with lead to spare and the later ones streams with none. The lane never makes up the
    // slots that it gives up, so only the backlog judge checks the port's times
    task test_context_withhold();
      int     rounds = 6;
      int     reads = 12;
      int     busy_most = 0;
      int     idle_most = 0;
      int     first_most = 0;
      int     waits_seen [int];
      string  text = "";
      logic [127:0] value;
      int     waits;
      void'($value$plusargs("context_accesses=%d", reads));
      start_up(64'h0000_0001_7C00_0000 + longint'(seed) * 64'h100);
      for (int index = 0; index < 4; index++)
        context_write(0, 0, 100 + index, make_context(8, 16'hFFFF, 8 + 2 * index, 0, 1));
      all_ready(READY_ALWAYS);
      strict[0] = 0;

      // rounds
      for (int round = 0; round < rounds; round++) begin
        longint start = now + 1600;
        arm_port(0, start);
        wait_armed(0);
        wait_until(start + 64 + random_range(0, 15));
        for (int index = 0; index < reads; index++) begin
          context_read(0, 0, 300, value, waits);
          if (waits > busy_most)
            busy_most = waits;
          if (index == 0 && waits > first_most)
            first_most = waits;
          if (waits_seen.exists(waits))
            waits_seen[waits]++;
          else
            waits_seen[waits] = 1;
          core_cycles(random_range(0, 40));
          context_read(0, 1, 300, value, waits);
          if (waits > idle_most)
            idle_most = waits;
          core_cycles(random_range(0, 40));
        end
      end

      // waits
      foreach (waits_seen[count])
        text = {text, $sformatf(" %0d x %0d", waits_seen[count], count)};
      $display("context: lane 0 read wait states:%s", text);
      check_access_waits("context read", busy_most, idle_most);
      check_access_waits("first context read of a round", first_most, idle_most, SPARE_ACCESS_CYCLES);
      if (busy_most <= idle_most)
        fail($sformatf("test error: no read of lane 0 waited longer than one of lane 1 (%0d wait states)",
                       idle_most));
      final_checks();
    endtask

    // a port's words due from one time to another and presented after it, from the backlog judge's record: the
    // most ticks late in each span of ticks (- where none was presented) and the times at which lateness first rose
    function void report_lateness(int port, longint first_due, longint last_due, longint span);
      txs_backlog_judge judge = backlog[port];
      int     spans = int'((last_due - first_due) / span) + 1;
      longint worst [] = new[spans];
      int     seen [] = new[spans];
      int     first = -1;
      int     presented_count = 0;
      int     after_time = 0;
      int     rises = 0;
      longint most = 0;
      string  growth = "";
      string  text = "";
      foreach (judge.dues[index]) begin
        longint late = judge.seen_at[index] - judge.dues[index];
        int     place;
        if (judge.dues[index] < first_due || judge.dues[index] > last_due)
          continue;
        place = int'((judge.dues[index] - first_due) / span);
        presented_count++;
        seen[place]++;
        if (late <= 0)
          continue;
        after_time++;
        if (first < 0)
          first = index;
        if (late > worst[place])
          worst[place] = late;
        if (late > most) begin
          most = late;
          rises++;
          if (rises <= 12)
            growth = {growth, $sformatf(" %0d at %s,", late, judge.time_text(judge.dues[index]))};
        end
      end
      $display("lateness: port %0d: %0d words due from %s to %s presented, %0d of them after their time, at most %0d ticks",
               port, presented_count, judge.time_text(first_due), judge.time_text(last_due), after_time, most);
      if (first < 0)
        return;
      $display("lateness: first after its time %s of lane %0d stream %0d due %s, presented at %s in cycle %0d",
               word_text(judge.words[first]), judge.lanes[first], int'(judge.words[first][45:37]),
               judge.time_text(judge.dues[first]), judge.time_text(judge.seen_at[first]), judge.seen_cycles[first]);
      $display("lateness: the most ticks late rose to%s %s", growth, rises > 12 ? "and on" : "no further");
      foreach (worst[place])
        text = {text, seen[place] > 0 ? $sformatf(" %0d", worst[place]) : " -"};
      $display("lateness: most ticks after the time, by %0d ticks from %s:%s", span, judge.time_text(first_due), text);
    endfunction

    // the judge's tallies so far, and a run that judged nothing fails
    function void report_judged(int port);
      txs_backlog_judge judge = backlog[port];
      $display("judged: port %0d: %0d words judged, %0d on time, %0d backlogged, %0d late, %0d late and not backlogged",
               port, judge.judged, judge.on_time, judge.backlogged_words, judge.late, judge.late_unexcused);
      if (judge.judged == 0)
        fail($sformatf("port %0d: the backlog judge judged no words%s", port,
                       judge_backlog ? "" : ", +judge_backlog not given"));
    endfunction

    // Lane 0 carries a stream of gaps 8 and three to five streams of gap 32 whose times fall between its own, so
    // that no time is shared and at most 9 departures of the lane fall in any 32 ticks. No word is backlogged, and
    // each must be presented at its time. dep0_ready stays 1 and no register access or timebase load follows the
    // arming. +between picks the first times of the gap-32 streams: 0 at S + 9 to 12, 1 at S + 9, 11, 13 and 15,
    // 2 at S + 9 to 13, 3 at S + 9 to 11, 4 at S + 10, 12, 14 and 18
    task test_gap8_between();
      int     between = 0;
      longint judged_ticks = 20000;
      void'($value$plusargs("between=%d", between));
      void'($value$plusargs("judged_ticks=%d", judged_ticks));
      gap8_between(1, 0, between, 2, judged_ticks);
      report_judged(0);
      final_checks();
    endtask

    task gap8_between(int ports, int lane, int between, int spans, longint judged_ticks);
      longint offsets [$];
      longint start;
      string  text = "";
      case (between)
        0: offsets = '{9, 10, 11, 12};
        1: offsets = '{9, 11, 13, 15};
        2: offsets = '{9, 10, 11, 12, 13};
        3: offsets = '{9, 10, 11};
        4: offsets = '{10, 12, 14, 18};
        default: fail($sformatf("test error: no case %0d of +between", between));
      endcase
      start_up(64'h0000_0001_8400_0000 + longint'(seed) * 64'h100);

      // streams
      context_write(0, lane, 5, make_context(8, 16'hFFFF, 8, 0, 1));
      for (int port = 1; port < ports; port++)
        context_write_again(port, lane, 5);
      foreach (offsets[index]) begin
        context_write(0, lane, 20 + index, make_context(32, 16'hFFFF, offsets[index], 0, 1));
        for (int port = 1; port < ports; port++)
          context_write_again(port, lane, 20 + index);
        text = {text, index > 0 ? ", " : " ", $sformatf("%0d at S + %0d", 20 + index, offsets[index])};
      end
      all_ready(READY_ALWAYS);

      // the backlog judge alone rules on the times
      for (int port = 0; port < ports; port++) begin
        strict[port] = 0;
        exact_release[port] = 0;
      end
      $display("gap8_between: %s %0d stream 5 at S + 8 and every 8 ticks, streams%s, and every 32 ticks",
               ports > 1 ? "each port's lane" : "lane", lane, text);

      // judged spans, the second start an odd number of ticks after the first, so that the times meet the
      // lane's issue phase both ways round
      for (int round = 0; round < spans; round++) begin
        longint previous = start;
        start = now + 2000;
        if (round == 1 && (start - previous) % 2 == 0)
          start++;
        for (int port = 0; port < ports; port++)
          arm_port(port, start, 0);
        wait_until(start + 8 + judged_ticks);
        for (int port = 0; port < ports; port++)
          report_lateness(port, start, start + 8 + judged_ticks, 1000);
      end
    endtask

    // Software reads lane 0 stream 300, which never pops, over and over from S + 1500, while a stream of gaps 8 and
    // six gap-32 streams of lane 0 put 10 departures of the lane in any 32 ticks, the most that leaves a word not
    // backlogged, and share no time. However the accesses take their slots, every word must be presented at its
    // time. +access_write=1 writes a disabled context instead, +access_mix=1 does either at random,
    // +access_streams=5 drops the last gap-32 stream and +context_accesses sets the count
    task test_gap8_access();
      int     accesses = 1000;
      int     streams = 6;
      int     write_only = 0;
      int     mixed = 0;
      longint burst_gaps [6] = '{10, 12, 14, 18, 20, 22};
      int     completed = 0;
      int     reads = 0;
      int     writes = 0;
      int     busy_most = 0;
      int     scanned = 0;
      int     first_late_after = -1;
      longint latest_late = 0;
      longint most_late = 0;
      logic [127:0] value;
      int     waits;
      longint start;
      string  text = "";
      void'($value$plusargs("context_accesses=%d", accesses));
      void'($value$plusargs("access_streams=%d", streams));
      void'($value$plusargs("access_write=%d", write_only));
      void'($value$plusargs("access_mix=%d", mixed));
      if (streams < 1 || streams > 6) begin
        fail($sformatf("test error: +access_streams=%0d, 1 to 6 allowed", streams));
        streams = 6;
      end
      start_up(64'h0000_0001_8800_0000 + longint'(seed) * 64'h100);

      // streams
      context_write(0, 0, 5, make_context(8, 16'hFFFF, 8, 0, 1));
      for (int index = 0; index < streams; index++) begin
        context_write(0, 0, 20 + index, make_context(32, 16'hFFFF, burst_gaps[index], 0, 1));
        text = {text, index > 0 ? ", " : " ", $sformatf("%0d at S + %0d", 20 + index, burst_gaps[index])};
      end
      all_ready(READY_ALWAYS);

      // the backlog judge alone rules on the times
      strict[0] = 0;
      exact_release[0] = 0;

      // accesses, the start's parity following the seed's to meet the lane's issue phase either way round
      start = now + 2000 + seed % 2;
      arm_port(0, start, 0);
      wait_until(start + 1500);
      for (int index = 0; index < accesses; index++) begin
        bit write = mixed ? next_random() % 2 : write_only != 0;
        if (write) begin
          context_write(0, 0, 300, make_context(random_range(8, 4000), random_range(0, 9), random_range(8, 90000),
                                                random_range(0, 5), 0));
          writes++;
        end else begin
          context_read(0, 0, 300, value, waits);
          reads++;
        end
        if (last_command.done && !last_command.aborted && !last_command.error)
          completed++;
        if (last_command.waits > busy_most)
          busy_most = last_command.waits;
        core_cycles(random_range(0, 40));

        // lateness of the words presented since
        for (; scanned < backlog[0].dues.size(); scanned++) begin
          latest_late = backlog[0].seen_at[scanned] - backlog[0].dues[scanned];
          if (latest_late > most_late)
            most_late = latest_late;
          if (latest_late > 0 && first_late_after < 0)
            first_late_after = index + 1;
        end
        if (index + 1 == 50 || index + 1 == 100 || index + 1 == 200 || (index + 1) % 500 == 0)
          $display("gap8_access: after %0d accesses at %s, the last word presented %0d ticks late, at most %0d so far",
                   index + 1, backlog[0].time_text(now), latest_late, most_late);
      end

      // the judged span ends with the accesses, and its late words are still presented after it
      wait_until(now + 400);
      $display("gap8_access: lane 0 stream 5 at S + 8 and every 8 ticks, streams%s, and every 32 ticks", text);
      $display("gap8_access: %0d reads and %0d writes of lane 0 stream 300, %0d completed, at most %0d wait states",
               reads, writes, completed, busy_most);
      if (first_late_after >= 0)
        $display("gap8_access: the first word after its time presented after %0d accesses", first_late_after);
      report_lateness(0, start, now - 400, 5000);
      report_judged(0);
      if (completed != accesses)
        fail($sformatf("port 0: %0d of %0d context accesses completed", completed, accesses));
      final_checks();
    endtask

    // streams drawn for gap8_random
    planned_stream_t planned [$];

    // the times of a stream's departures in ticks after the start, up to a tick
    function void planned_ticks(planned_stream_t plan, int last, ref int ticks [$]);
      int frames = (plan.burst_size == 0) ? 1 : plan.burst_size;
      int sent = 0;
      int bursts = 0;
      int tick = plan.burst_gap;
      ticks.delete();
      while (tick < last) begin
        ticks.push_back(tick);
        sent++;
        if (sent < frames)
          tick += plan.frame_gap;
        else begin
          sent = 0;
          bursts++;
          if (plan.loop_limit != 0 && bursts >= plan.loop_limit)
            break;
          tick += plan.burst_gap;
        end
      end
    endfunction

    // a stream joins its port's plan only if none of its times is taken and every W ticks keep at most
    // BACKLOG_LANE_MOST departures of its lane and BACKLOG_PORT_MOST of its port
    function bit plan_place(inout planned_stream_t plan, ref int taken [], ref int port_window [],
                            ref int lane_window []);
      int span = taken.size();
      int base = plan.lane * span;
      int ticks [$];
      bit fits = 1;
      planned_ticks(plan, span, ticks);
      if (ticks.size() == 0)
        return 0;
      foreach (ticks[index])
        if (taken[ticks[index]] >= 0)
          return 0;
      foreach (ticks[index])
        for (int tick = ticks[index]; tick < ticks[index] + ISSUE_WINDOW && tick < span; tick++) begin
          port_window[tick]++;
          lane_window[base + tick]++;
          if (port_window[tick] > BACKLOG_PORT_MOST || lane_window[base + tick] > BACKLOG_LANE_MOST)
            fits = 0;
        end
      if (!fits) begin
        foreach (ticks[index])
          for (int tick = ticks[index]; tick < ticks[index] + ISSUE_WINDOW && tick < span; tick++) begin
            port_window[tick]--;
            lane_window[base + tick]--;
          end
        return 0;
      end
      foreach (ticks[index])
        taken[ticks[index]] = plan.lane;
      plan.words = ticks.size();
      return 1;
    endfunction

    function planned_stream_t new_plan(int port, int lane, ref bit used [int]);
      planned_stream_t plan;
      plan.port = port;
      plan.lane = lane;
      do
        plan.stream = random_range(0, 299);
      while (used.exists(512 * lane + plan.stream));
      plan.frame_gap = 8;
      plan.burst_size = 16'hFFFF;
      plan.burst_gap = 8;
      plan.loop_limit = 0;
      plan.gap8 = 0;
      plan.words = 0;
      return plan;
    endfunction

    // a stream that shares no time with a gap-8 stream keeps off its residue modulo 8, so its gaps are drawn
    // as multiples of a step whose class of residues is free. A burst of 65535 frames outlasts the run, and its
    // inter-burst gap then sets only the first time
    task plan_port(int port, int span, bit gap8_needed);
      int taken [] = new[span];
      int port_window [] = new[span];
      int lane_window [] = new[MAX_LANES * span];
      bit used [int];
      bit residue_taken [8];
      int gap8_lanes [$];
      int steps [4] = '{1, 2, 4, 8};
      int lane_most = 0;
      int port_most = 0;
      int words = 0;
      int streams = 0;
      foreach (taken[tick])
        taken[tick] = -1;
      foreach (residue_taken[residue])
        residue_taken[residue] = 0;

      // gap-8 streams
      for (int lane = 0; lane < lanes; lane++)
        repeat (random_range(0, 2))
          gap8_lanes.push_back(lane);
      if (gap8_needed && gap8_lanes.size() == 0)
        gap8_lanes.push_back(random_range(0, lanes - 1));
      while (gap8_lanes.size() > 4)
        gap8_lanes.delete(random_range(0, gap8_lanes.size() - 1));
      foreach (gap8_lanes[index])
        for (int attempt = 0; attempt < 16; attempt++) begin
          planned_stream_t plan = new_plan(port, gap8_lanes[index], used);
          plan.gap8 = 1;
          if (next_random() % 3 == 0)
            plan.burst_size = random_range(0, 24);
          else
            plan.burst_gap = 8 + random_range(0, 7) + (next_random() % 4 == 0 ? 8 * random_range(1, 60) : 0);
          if (plan_place(plan, taken, port_window, lane_window)) begin
            used[512 * plan.lane + plan.stream] = 1;
            residue_taken[plan.burst_gap % 8] = 1;
            planned.push_back(plan);
            break;
          end
        end

      // streams of other gaps
      for (int lane = 0; lane < lanes; lane++)
        repeat (random_range(4, 24)) begin
          planned_stream_t plan = new_plan(port, lane, used);
          int step = 0;
          int residue = 0;
          int classes [$];
          bit long_burst = next_random() % 2;
          for (int index = 3; index > 0; index--) begin
            int other = random_range(0, index);
            int kept = steps[index];
            steps[index] = steps[other];
            steps[other] = kept;
          end
          foreach (steps[index]) begin
            classes.delete();
            for (int first = 0; first < steps[index]; first++) begin
              bit free = 1;
              for (int member = first; member < 8; member += steps[index])
                free &= !residue_taken[member];
              if (free && (long_burst || first == 0))
                classes.push_back(first);
            end
            if (classes.size() > 0) begin
              step = steps[index];
              residue = classes[random_range(0, classes.size() - 1)];
              break;
            end
          end
          if (step == 0)
            continue;
          plan.frame_gap = step * random_range((9 + step - 1) / step, 64 / step);
          if (long_burst)
            plan.burst_gap = residue + step * random_range((9 - residue + step - 1) / step, (600 - residue) / step);
          else begin
            plan.burst_size = random_range(0, 8);
            plan.burst_gap = step * random_range((9 + step - 1) / step, 64 / step);
            plan.loop_limit = (next_random() % 4 == 0) ? random_range(4, 200) : 0;
          end
          if (plan_place(plan, taken, port_window, lane_window)) begin
            used[512 * plan.lane + plan.stream] = 1;
            planned.push_back(plan);
          end
        end

      // counts of the plan
      foreach (planned[index])
        if (planned[index].port == port) begin
          words += planned[index].words;
          streams++;
        end
      foreach (port_window[tick]) begin
        if (port_window[tick] > port_most)
          port_most = port_window[tick];
        for (int lane = 0; lane < lanes; lane++)
          if (lane_window[lane * span + tick] > lane_most)
            lane_most = lane_window[lane * span + tick];
      end
      $display("gap8_random: port %0d: %0d streams, %0d departures in %0d ticks, at most %0d of a lane and %0d of the port in %0d ticks",
               port, streams, words, span, lane_most, port_most, ISSUE_WINDOW);
    endtask

    // port 0, and port 1 for some seeds, carry random streams in which no time is shared and no W ticks hold
    // more than BACKLOG_LANE_MOST departures of a lane or BACKLOG_PORT_MOST of the port, up to four of them of
    // gap 8. Some seeds read and write idle streams of the gap-8 streams' lanes and read running streams while
    // the traffic runs, and some hold dep_ready low for a few cycles now and then. +judged_ticks sets the span
    // after the first departure; +random_ports, +random_accesses and +random_stalls override the draws
    task test_gap8_random();
      longint judged_ticks = 20000;
      longint unsigned traffic_state = random_state;
      int     ports_used;
      bit     with_accesses;
      bit     with_stalls;
      int     parity [2];
      longint start [2];
      longint first_due [2];
      longint finish = 0;
      int     span;
      int     pause_port [$];
      longint pause_from [$];
      int     pause_length [$];
      int     accesses = 0;
      int     completed = 0;
      int     reads = 0;
      int     writes = 0;
      int     busy_most = 0;
      int     gap8_streams [$];
      logic [127:0] value;
      int     waits;
      void'($value$plusargs("judged_ticks=%d", judged_ticks));
      start_up(64'h0000_0001_8C00_0000 + longint'(seed) * 64'h100);

      // the bus draws from the same generator and its waits follow the clock period, so the draws start again
      // from the seed, and each period sees the same traffic
      random_state = traffic_state;
      ports_used = 1 + next_random() % 2;
      with_accesses = (next_random() % 3 != 0);
      with_stalls = (next_random() % 6 == 0);
      void'($value$plusargs("random_ports=%d", ports_used));
      void'($value$plusargs("random_accesses=%d", with_accesses));
      void'($value$plusargs("random_stalls=%d", with_stalls));
      if (ports_used < 1 || ports_used > 2) begin
        fail($sformatf("test error: +random_ports=%0d, 1 or 2 allowed", ports_used));
        ports_used = 1;
      end
      span = int'(judged_ticks) + 1200;

      // plans
      planned.delete();
      for (int port = 0; port < ports_used; port++) begin
        plan_port(port, span, port == 0);
        first_due[port] = span;
        parity[port] = random_range(0, 1);
      end
      foreach (planned[index]) begin
        if (planned[index].burst_gap < first_due[planned[index].port])
          first_due[planned[index].port] = planned[index].burst_gap;
        if (planned[index].gap8)
          gap8_streams.push_back(index);
      end

      // short stalls
      for (int port = 0; port < ports_used && with_stalls; port++) begin
        longint from = random_range(100, 2000);
        while (from < first_due[port] + judged_ticks - 500) begin
          pause_port.push_back(port);
          pause_from.push_back(from);
          pause_length.push_back(random_range(1, 4));
          from += pause_length[$] + random_range(300, 3000);
        end
      end

      // contexts
      foreach (planned[index]) begin
        planned_stream_t plan = planned[index];
        $display("gap8_random: port %0d lane %0d stream %0d: inter-frame gap %0d, burst size %0d, inter-burst gap %0d, loop limit %0d, first at S + %0d, %0d departures planned%s",
                 plan.port, plan.lane, plan.stream, plan.frame_gap, plan.burst_size, plan.burst_gap, plan.loop_limit,
                 plan.burst_gap, plan.words, plan.gap8 ? ", gap 8" : "");
        context_write(plan.port, plan.lane, plan.stream, make_context(plan.frame_gap, plan.burst_size,
                                                                      plan.burst_gap, plan.loop_limit, 1));
      end
      all_ready(READY_ALWAYS);

      // arming
      for (int port = 0; port < ports_used; port++) begin
        start[port] = now + 2000 + parity[port];
        arm_port(port, start[port], 0);
      end
      for (int port = 0; port < ports_used; port++)
        if (start[port] + first_due[port] + judged_ticks > finish)
          finish = start[port] + first_due[port] + judged_ticks;
      for (int port = 0; port < ports_used; port++)
        $display("gap8_random: port %0d armed for S = 0x%0h, first departure at S + %0d, judged to S + %0d", port,
                 start[port], first_due[port], finish - start[port]);
      foreach (pause_port[index]) begin
        int port = pause_port[index];
        span_port.push_back(port);
        span_from.push_back(start[port] + pause_from[index]);
        span_until.push_back(start[port] + pause_from[index] + pause_length[index]);
        ready_mode[port] = READY_SPANS;
        $display("gap8_random: dep%0d_ready low from S + %0d for %0d cycles", port, pause_from[index],
                 pause_length[index]);
      end

      // accesses until the end of the judged span
      wait_until(start[0] + random_range(0, 200));
      while (with_accesses && now < finish) begin
        planned_stream_t target = planned[gap8_streams[random_range(0, gap8_streams.size() - 1)]];
        int kind = random_range(0, 5);
        case (kind)
          0, 1: context_read(target.port, target.lane, target.stream, value, waits);
          2: begin
               planned_stream_t other = planned[random_range(0, planned.size() - 1)];
               context_read(other.port, other.lane, other.stream, value, waits);
             end
          3: context_read(target.port, target.lane, random_range(300, 303), value, waits);
          default: context_write(target.port, target.lane, random_range(300, 303),
                                 make_context(random_range(8, 4000), random_range(0, 9), random_range(8, 90000),
                                              random_range(0, 5), next_random() % 4 == 0));
        endcase
        accesses++;
        if (kind >= 4)
          writes++;
        else
          reads++;
        if (last_command.done && !last_command.aborted && !last_command.error)
          completed++;
        if (last_command.waits > busy_most)
          busy_most = last_command.waits;
        core_cycles(random_range(0, 40));
      end
      wait_until(finish);

      // the words of the span are still presented after it
      core_cycles(400);
      if (with_accesses)
        $display("gap8_random: %0d reads and %0d writes, %0d completed, at most %0d wait states", reads, writes,
                 completed, busy_most);
      if (completed != accesses)
        fail($sformatf("%0d of %0d context accesses completed", completed, accesses));
      for (int port = 0; port < ports_used; port++) begin
        report_lateness(port, start[port], finish, 2000);
        report_judged(port);
      end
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
          2: begin
               count_check(port);
               late_check(port);
             end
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
      gap8_rounds();
    endtask

    // After a reset each, one lane of every port after another carries a stream of gaps 8 and four gap-32 streams
    // whose times fall between its own, and the backlog judge rules on every word. Each round takes new judges,
    // because the timebase starts again below the arming times that the old ones hold
    task gap8_rounds();
      for (int lane = 0; lane < lanes; lane++) begin
        // reached on a rising core edge, where the bench and the design would count the reset's edges apart
        @(negedge vif.core_clk);
        hold_reset(1, 1);
        for (int port = 0; port < PORTS; port++) begin
          if (judge_backlog)
            close_backlog(port);
          backlog[port] = new(port);
        end
        judge_backlog = 1;
        gap8_between(PORTS, lane, 0, 1, GAP8_ROUND_TICKS);
        for (int port = 0; port < PORTS; port++)
          report_judged(port);
      end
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
      judge_backlog = $test$plusargs("judge_backlog");
      if ($test$plusargs("judge_backlog_without_recovery"))
        for (int port = 0; port < PORTS; port++)
          backlog[port].recovery_clause = 0;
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
        "busy_lane": test_busy_lane();
        "ready_stall": test_ready_stall();
        "paced": test_paced();
        "recovery": test_recovery();
        "resync": test_resync();
        "context_reads": test_context_access("reads");
        "context_writes": test_context_access("writes");
        "context_two_streams": test_context_access("two_streams");
        "context_idle": test_context_idle();
        "context_gap_change": test_context_gap_change();
        "context_withhold": test_context_withhold();
        "gap8_between": test_gap8_between();
        "gap8_access": test_gap8_access();
        "gap8_random": test_gap8_random();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
      if (judge_backlog)
        for (int port = 0; port < PORTS; port++)
          close_backlog(port);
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
      $display("late: departures late %0d %0d %0d %0d %0d %0d", trackers[0].late_transfers, trackers[1].late_transfers,
               trackers[2].late_transfers, trackers[3].late_transfers, trackers[4].late_transfers,
               trackers[5].late_transfers);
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
