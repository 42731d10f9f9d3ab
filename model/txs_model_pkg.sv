package txs_model_pkg;

  localparam int PORTS = 6;
  localparam int STREAMS = 511;
  localparam int MAX_LANES = 3;
  localparam int SLOTS = MAX_LANES * 512;
  localparam longint ISSUE_WINDOW = 32;
  localparam longint TIME_SPAN = 64'sh8_0000_0000;
  localparam longint OVERRUN_LATENESS = 64'sh2_0000_0000;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam int MAX_WORLDS = 256;
  localparam int WATCH_SLOTS = 4;
  localparam int CORE_WAIT_LIMIT = 200;
  localparam longint ARM_LIMIT_CYCLES = 1400;

  // context bits 120:0, reserved bits 127:121 kept out
  typedef struct packed {
    logic        enable;
    logic [15:0] bursts_sent;
    logic [15:0] frames_sent;
    logic [15:0] loop_limit;
    logic [31:0] burst_gap;
    logic [15:0] burst_size;
    logic [23:0] frame_gap;
  } stream_context_t;

  typedef struct {
    int     lane;
    int     stream;
    longint due;
    bit     first;
    bit     last;
  } departure_t;

  typedef struct {
    int              slot;
    longint          due;
    longint          seen;
    stream_context_t after;
    int              first_open;
  } snapshot_t;

  typedef struct {
    int              lane;
    int              stream;
    stream_context_t settings;
    longint          start;
    longint          finish;
  } context_write_t;

  typedef enum int {
    POP_NONE,
    POP_DEPARTURE,
    POP_SILENT
  } pop_result_e;

  function automatic logic [127:0] context_bits(stream_context_t settings);
    return {7'b0, settings};
  endfunction

  function automatic stream_context_t context_from_bits(logic [127:0] bits);
    return stream_context_t'(bits[120:0]);
  endfunction

  function automatic stream_context_t make_context(int frame_gap, int burst_size, longint burst_gap,
                                                   int loop_limit, bit enable);
    stream_context_t settings;
    settings = '0;
    settings.frame_gap = frame_gap[23:0];
    settings.burst_size = burst_size[15:0];
    settings.burst_gap = burst_gap[31:0];
    settings.loop_limit = loop_limit[15:0];
    settings.enable = enable;
    return settings;
  endfunction

  function automatic bit context_allowed(stream_context_t settings);
    if (!settings.enable)
      return 1;
    return settings.frame_gap >= 8 && settings.burst_gap >= 8;
  endfunction

  function automatic logic [47:0] departure_word(departure_t departure);
    logic [1:0]  lane;
    logic [8:0]  stream;
    logic [34:0] time_low;
    lane = departure.lane[1:0];
    stream = departure.stream[8:0];
    time_low = departure.due[34:0];
    return {lane, stream, time_low, departure.first, departure.last};
  endfunction

  function automatic string word_text(logic [47:0] word);
    return $sformatf("(lane %0d, stream %0d, time 0x%09h, first %0d, last %0d)",
                     word[47:46], word[45:37], word[36:2], word[1], word[0]);
  endfunction

  // nearest extension of a 35-bit time
  function automatic longint nearest_time(logic [34:0] time_low, longint reference);
    logic [34:0] difference;
    longint offset;
    difference = time_low - reference[34:0];
    offset = longint'({29'b0, difference});
    if (difference[34])
      offset = offset - TIME_SPAN;
    return reference + offset;
  endfunction

  // A transfer is late when its cycle's timebase is after the nearest extension of the word's time. The
  // 35-bit difference is taken as positive from 1 to 2^34 - 1, so a word exactly 2^34 ticks late counts as
  // early.
  function automatic bit departure_late(logic [34:0] time_low, longint timebase);
    logic [34:0] lateness;
    lateness = timebase[34:0] - time_low;
    return lateness != 0 && !lateness[34];
  endfunction

  // The context writes of a port in the order they began, shared by all of its open outcomes. A write is
  // known by its place in the log.
  class txs_write_log;
    context_write_t entries [$];

    function int add(int lane, int stream, stream_context_t settings, longint start);
      context_write_t write;
      write.lane = lane;
      write.stream = stream;
      write.settings = settings;
      write.start = start;
      write.finish = NEVER;
      entries.push_back(write);
      return entries.size() - 1;
    endfunction

    function int latest(int lane, int stream, int below);
      for (int number = below - 1; number >= 0; number--)
        if (entries[number].lane == lane && entries[number].stream == stream)
          return number;
      return -1;
    endfunction

    function void complete(int lane, int stream, longint finish);
      int number = latest(lane, stream, entries.size());
      if (number >= 0 && entries[number].finish == NEVER)
        entries[number].finish = finish;
    endfunction

    function int next_write(int number);
      for (int later = number + 1; later < entries.size(); later++)
        if (entries[later].lane == entries[number].lane && entries[later].stream == entries[number].stream)
          return later;
      return -1;
    endfunction

    // Every write that completed before a read began was performed before it, in the lane's free slot or at
    // a pop's write-back in place of the context that the pop stores. An outcome that has yet to apply such a
    // write has modelled no pop that read it, so the read finds the last of them as written.
    function stream_context_t read_view(int lane, int stream, int first_open, longint start,
                                        stream_context_t settings);
      for (int number = first_open; number < entries.size(); number++)
        if (entries[number].lane == lane && entries[number].stream == stream && entries[number].finish <= start)
          settings = entries[number].settings;
      return settings;
    endfunction

    // a write to the stream that began after the read finished, among those before first_open
    function bit applied_after(int lane, int stream, int first_open, longint finish);
      for (int number = first_open - 1; number >= 0 && entries[number].start > finish; number--)
        if (entries[number].lane == lane && entries[number].stream == stream)
          return 1;
      return 0;
    endfunction
  endclass

  // one state of a port
  class txs_port_world;
    int lanes;
    stream_context_t stored [MAX_LANES][STREAMS];
    bit              active [MAX_LANES][STREAMS];
    longint          key [MAX_LANES][STREAMS];
    bit              pending [MAX_LANES][STREAMS];
    int              pending_write [MAX_LANES][STREAMS];
    txs_write_log    writes;
    longint unsigned heap [SLOTS];
    int              heap_count;
    int              touched [$];
    bit              watch_used [WATCH_SLOTS];
    int              watch_lane [WATCH_SLOTS];
    int              watch_stream [WATCH_SLOTS];
    snapshot_t       history [$];
    longint          arm_base;
    int              arm_floor [MAX_LANES];

    function new(int lanes, txs_write_log writes = null);
      this.lanes = lanes;
      if (writes == null)
        this.writes = new();
      else
        this.writes = writes;
      clear();
    endfunction

    function void clear();
      for (int lane = 0; lane < MAX_LANES; lane++)
        for (int stream = 0; stream < STREAMS; stream++) begin
          stored[lane][stream] = '0;
          active[lane][stream] = 0;
          key[lane][stream] = 0;
          pending[lane][stream] = 0;
          pending_write[lane][stream] = -1;
        end
      heap_count = 0;
      touched.delete();
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        watch_used[slot] = 0;
      history.delete();
      arm_base = 0;
      foreach (arm_floor[lane])
        arm_floor[lane] = -1;
    endfunction

    function txs_port_world copy();
      txs_port_world twin;
      twin = new(lanes, writes);
      twin.stored = stored;
      twin.active = active;
      twin.key = key;
      twin.pending = pending;
      twin.pending_write = pending_write;
      twin.heap = heap;
      twin.heap_count = heap_count;
      twin.touched = touched;
      twin.watch_used = watch_used;
      twin.watch_lane = watch_lane;
      twin.watch_stream = watch_stream;
      twin.history = history;
      twin.arm_base = arm_base;
      twin.arm_floor = arm_floor;
      return twin;
    endfunction

    function bit same_as(txs_port_world other);
      if (heap_count != other.heap_count)
        return 0;
      foreach (arm_floor[lane])
        if (arm_floor[lane] != other.arm_floor[lane])
          return 0;
      for (int index = 0; index < heap_count; index++)
        if (heap[index] != other.heap[index])
          return 0;
      foreach (touched[index]) begin
        int lane = touched[index] / 512;
        int stream = touched[index] % 512;
        if (stored[lane][stream] != other.stored[lane][stream] ||
            active[lane][stream] != other.active[lane][stream] ||
            key[lane][stream] != other.key[lane][stream] ||
            pending_write[lane][stream] != other.pending_write[lane][stream])
          return 0;
      end
      foreach (other.touched[index]) begin
        int lane = other.touched[index] / 512;
        int stream = other.touched[index] % 512;
        if (stored[lane][stream] != other.stored[lane][stream] ||
            pending_write[lane][stream] != other.pending_write[lane][stream])
          return 0;
      end
      return 1;
    endfunction

    // active keys
    static function longint unsigned heap_entry(longint due, int stream, int lane);
      return (longint'(due) << 11) | (longint'(stream) << 2) | longint'(lane);
    endfunction

    function void heap_push(longint unsigned entry);
      int index = heap_count;
      heap[index] = entry;
      heap_count++;
      while (index > 0 && heap[(index - 1) / 2] > heap[index]) begin
        longint unsigned parent = heap[(index - 1) / 2];
        heap[(index - 1) / 2] = heap[index];
        heap[index] = parent;
        index = (index - 1) / 2;
      end
    endfunction

    function void heap_remove_top();
      int index = 0;
      heap_count--;
      heap[0] = heap[heap_count];
      forever begin
        int left = 2 * index + 1;
        int right = left + 1;
        int smallest = index;
        longint unsigned swap;
        if (left < heap_count && heap[left] < heap[smallest])
          smallest = left;
        if (right < heap_count && heap[right] < heap[smallest])
          smallest = right;
        if (smallest == index)
          break;
        swap = heap[index];
        heap[index] = heap[smallest];
        heap[smallest] = swap;
        index = smallest;
      end
    endfunction

    function void heap_drop(int lane, int stream);
      longint unsigned kept [$];
      for (int index = 0; index < heap_count; index++)
        if (int'(heap[index] & 64'd3) != lane || int'((heap[index] >> 2) & 64'd511) != stream)
          kept.push_back(heap[index]);
      heap_count = 0;
      foreach (kept[index])
        heap_push(kept[index]);
    endfunction

    function void top(output int lane, output int stream, output longint due);
      lane = int'(heap[0] & 64'd3);
      stream = int'((heap[0] >> 2) & 64'd511);
      due = longint'(heap[0] >> 11);
    endfunction

    function void touch(int lane, int stream);
      int id = lane * 512 + stream;
      foreach (touched[index])
        if (touched[index] == id)
          return;
      touched.push_back(id);
    endfunction

    // Writes to a stream are applied in turn, the first not yet applied being pending. The state before a
    // write holds at least until the write began.
    function longint pending_start(int lane, int stream);
      return writes.entries[pending_write[lane][stream]].start;
    endfunction

    function longint pending_end(int lane, int stream);
      return writes.entries[pending_write[lane][stream]].finish;
    endfunction

    function int first_open(int lane, int stream);
      return pending[lane][stream] ? pending_write[lane][stream] : writes.entries.size();
    endfunction

    function void apply_pending(int lane, int stream);
      longint start = pending_start(lane, stream);
      stored[lane][stream] = writes.entries[pending_write[lane][stream]].settings;
      pending_write[lane][stream] = writes.next_write(pending_write[lane][stream]);
      pending[lane][stream] = (pending_write[lane][stream] >= 0);
      record(lane, stream, -NEVER, start);
    endfunction

    function void apply_all(int lane, int stream);
      while (pending[lane][stream])
        apply_pending(lane, stream);
    endfunction

    // a write queues behind earlier ones to its stream only once they have completed
    function bit write_begin(int lane, int stream, int number);
      touch(lane, stream);
      if (pending[lane][stream])
        return writes.entries[writes.latest(lane, stream, number)].finish != NEVER;
      if (!active[lane][stream]) begin
        stored[lane][stream] = writes.entries[number].settings;
        record(lane, stream, -NEVER, writes.entries[number].start);
        return 1;
      end
      pending[lane][stream] = 1;
      pending_write[lane][stream] = number;
      return 1;
    endfunction

    function void write_end(int lane, int stream);
      if (!active[lane][stream])
        apply_all(lane, stream);
    endfunction

    // arming
    function void arm(logic [34:0] start, longint reference);
      longint base = nearest_time(start, reference);
      arm_base = base;
      heap_count = 0;
      for (int lane = 0; lane < lanes; lane++)
        for (int stream = 0; stream < STREAMS; stream++) begin
          apply_all(lane, stream);
          stored[lane][stream].frames_sent = 0;
          stored[lane][stream].bursts_sent = 0;
          active[lane][stream] = stored[lane][stream].enable;
          if (active[lane][stream]) begin
            key[lane][stream] = base + longint'({32'b0, stored[lane][stream].burst_gap});
            heap_push(heap_entry(key[lane][stream], stream, lane));
          end
        end
      touched.delete();
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        watch_used[slot] = 0;
      history.delete();
      foreach (arm_floor[lane])
        arm_floor[lane] = -1;
    endfunction

    // The arming pops of a lane follow stream order. Once a write has missed its stream's pop, the pops of
    // that stream and every lower one have issued.
    function bit arm_pop_ahead(int lane, int stream);
      return stream > arm_floor[lane];
    endfunction

    function void arm_pop_missed(int lane, int stream);
      if (stream > arm_floor[lane])
        arm_floor[lane] = stream;
    endfunction

    // no departure of the stream since arming
    function bit fresh_from_arm(int lane, int stream);
      stream_context_t settings = stored[lane][stream];
      if (settings.frames_sent != 0 || settings.bursts_sent != 0)
        return 0;
      return !active[lane][stream] || key[lane][stream] == arm_base + longint'({32'b0, settings.burst_gap});
    endfunction

    // a write that reached the lane before the stream's arming pop
    function void arm_with(int lane, int stream, stream_context_t written, longint start);
      touch(lane, stream);
      if (active[lane][stream])
        heap_drop(lane, stream);
      stored[lane][stream] = written;
      stored[lane][stream].frames_sent = 0;
      stored[lane][stream].bursts_sent = 0;
      pending[lane][stream] = 0;
      pending_write[lane][stream] = -1;
      active[lane][stream] = written.enable;
      if (active[lane][stream]) begin
        key[lane][stream] = arm_base + longint'({32'b0, written.burst_gap});
        heap_push(heap_entry(key[lane][stream], stream, lane));
      end
      record(lane, stream, -NEVER, start);
    endfunction

    // A pop whose window holds a pending write may see either context, so the world splits in two.
    function pop_result_e pop(longint seen, output departure_t departure, output txs_port_world branch);
      int lane;
      int stream;
      longint due;
      stream_context_t context_now;
      logic [16:0] burst_frames;
      logic [15:0] bursts_next;
      branch = null;
      departure = '{default: 0};
      if (heap_count == 0)
        return POP_NONE;
      top(lane, stream, due);
      while (pending[lane][stream] && due - ISSUE_WINDOW > pending_end(lane, stream))
        apply_pending(lane, stream);
      if (pending[lane][stream] && seen >= pending_start(lane, stream)) begin
        branch = copy();
        branch.apply_pending(lane, stream);
      end
      heap_remove_top();
      context_now = stored[lane][stream];
      if (!context_now.enable) begin
        active[lane][stream] = 0;
        record(lane, stream, due, seen);
        apply_all(lane, stream);
        return POP_SILENT;
      end
      burst_frames = (context_now.burst_size == 0) ? 17'd1 : {1'b0, context_now.burst_size};
      departure.lane = lane;
      departure.stream = stream;
      departure.due = due;
      departure.first = (context_now.frames_sent == 0);
      if ({1'b0, context_now.frames_sent} + 17'd1 < burst_frames) begin
        departure.last = 0;
        context_now.frames_sent = context_now.frames_sent + 16'd1;
        key[lane][stream] = due + longint'({40'b0, context_now.frame_gap});
      end else begin
        bursts_next = context_now.bursts_sent + 16'd1;
        departure.last = (context_now.loop_limit != 0) && (bursts_next >= context_now.loop_limit);
        context_now.frames_sent = 0;
        context_now.bursts_sent = bursts_next;
        key[lane][stream] = due + longint'({32'b0, context_now.burst_gap});
      end
      stored[lane][stream] = context_now;
      if (departure.last) begin
        active[lane][stream] = 0;
        apply_all(lane, stream);
      end else
        heap_push(heap_entry(key[lane][stream], stream, lane));
      record(lane, stream, due, seen);
      return POP_DEPARTURE;
    endfunction

    // the first key of one lane
    function bit lane_next(int lane, output int stream, output longint due);
      longint unsigned least = '1;
      for (int index = 0; index < heap_count; index++)
        if (int'(heap[index] & 64'd3) == lane && heap[index] < least)
          least = heap[index];
      stream = int'((least >> 2) & 64'd511);
      due = longint'(least >> 11);
      return least != '1;
    endfunction

    // next departure
    function bit next_due(output longint due, output bit certain);
      int lane;
      int stream;
      certain = 1;
      due = NEVER;
      if (heap_count == 0)
        return 0;
      top(lane, stream, due);
      if (pending[lane][stream] || !stored[lane][stream].enable)
        certain = 0;
      return 1;
    endfunction

    // snapshots for reads in flight
    function void watch(int lane, int stream);
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        if (watch_used[slot] && watch_lane[slot] == lane && watch_stream[slot] == stream)
          return;
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        if (!watch_used[slot]) begin
          snapshot_t first;
          watch_used[slot] = 1;
          watch_lane[slot] = lane;
          watch_stream[slot] = stream;
          first.slot = slot;
          first.due = -NEVER;
          first.seen = -NEVER;
          first.after = stored[lane][stream];
          first.first_open = first_open(lane, stream);
          drop_history(slot);
          history.push_back(first);
          return;
        end
    endfunction

    function void drop_history(int slot);
      for (int index = history.size() - 1; index >= 0; index--)
        if (history[index].slot == slot)
          history.delete(index);
    endfunction

    function void unwatch(int lane, int stream);
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        if (watch_used[slot] && watch_lane[slot] == lane && watch_stream[slot] == stream) begin
          watch_used[slot] = 0;
          drop_history(slot);
        end
    endfunction

    function void record(int lane, int stream, longint due, longint seen);
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        if (watch_used[slot] && watch_lane[slot] == lane && watch_stream[slot] == stream) begin
          snapshot_t entry;
          entry.slot = slot;
          entry.due = due;
          entry.seen = seen;
          entry.after = stored[lane][stream];
          entry.first_open = first_open(lane, stream);
          history.push_back(entry);
        end
    endfunction

    function bit read_settled(int lane, int stream, longint finish);
      return !active[lane][stream] || key[lane][stream] - ISSUE_WINDOW > finish;
    endfunction

    function void read_candidates(int lane, int stream, longint start, longint finish,
                                  ref stream_context_t candidates[$]);
      for (int slot = 0; slot < WATCH_SLOTS; slot++)
        if (watch_used[slot] && watch_lane[slot] == lane && watch_stream[slot] == stream) begin
          snapshot_t entries [$];
          foreach (history[index])
            if (history[index].slot == slot)
              entries.push_back(history[index]);
          for (int index = 0; index < entries.size(); index++) begin
            bit may_precede = (entries[index].due - ISSUE_WINDOW <= finish) &&
                              !writes.applied_after(lane, stream, entries[index].first_open, finish);
            bit may_follow = (index + 1 >= entries.size()) || (entries[index + 1].seen >= start);
            if (may_precede && may_follow)
              candidates.push_back(writes.read_view(lane, stream, entries[index].first_open, start,
                                                    entries[index].after));
          end
          return;
        end
      candidates.push_back(writes.read_view(lane, stream, first_open(lane, stream), start, stored[lane][stream]));
    endfunction
  endclass

  typedef txs_port_world world_queue_t [$];

  typedef struct {
    int              lane;
    int              stream;
    longint          start;
    longint          finish;
    logic [127:0]    value;
    bit              done;
    bit              counts_free;
  } read_request_t;

  // the frame and burst counts, which arming clears
  function automatic logic [127:0] without_counts(logic [127:0] bits);
    bits[119:88] = '0;
    return bits;
  endfunction

  // worlds consistent with the port
  class txs_port_tracker;
    int              port;
    int              lanes;
    txs_write_log    writes;
    txs_port_world   worlds [$];
    txs_port_world   before_arm [$];
    bit              arming;
    realtime         arm_finished_at;
    bit              arm_open;
    longint          arm_command;
    bit              reads_in_arming [int];
    int              reads_begun [int];
    read_request_t   reads [$];
    string           problems [$];
    int              most_worlds = 1;
    int              most_evaluated = 0;
    longint          late_transfers = 0;

    function new(int port, int lanes);
      txs_port_world world;
      this.port = port;
      this.lanes = lanes;
      writes = new();
      world = new(lanes, writes);
      worlds.push_back(world);
      arming = 0;
      arm_finished_at = 0;
      arm_open = 0;
      arm_command = 0;
    endfunction

    function void core_reset();
      txs_port_world world;
      writes = new();
      world = new(lanes, writes);
      worlds.delete();
      before_arm.delete();
      worlds.push_back(world);
      reads.delete();
      reads_in_arming.delete();
      reads_begun.delete();
      arming = 0;
      arm_open = 0;
      late_transfers = 0;
    endfunction

    // Every transfer at the pins is judged against the timebase of its cycle, except in the cycle that a
    // tsu_start load begins, where it is judged against the timebase that the load replaced. Arming keeps
    // the count.
    function void transfer_taken(logic [47:0] word, longint timebase, bit load_began, longint previous);
      longint judged = load_began ? previous + 1 : timebase;
      if (departure_late(word[36:2], judged))
        late_transfers++;
    endfunction

    // Arming ends at most ARM_LIMIT_CYCLES after the ARM write begins, or earlier once ARMING reads 0. An
    // access that begins before then may reach the lane before or after its stream's arming pop.
    function bit arm_window(longint start);
      return arm_open && start <= arm_command + ARM_LIMIT_CYCLES;
    endfunction

    function void note_worlds();
      if (worlds.size() > most_worlds)
        most_worlds = worlds.size();
    endfunction

    function void write_begin(int lane, int stream, stream_context_t written, longint start);
      txs_port_world early [$];
      int number = writes.add(lane, stream, written, start);
      // A stream that has departed since arming was reinserted before the write, so it takes no twin.
      foreach (worlds[index]) begin
        if (arm_window(start) && worlds[index].arm_pop_ahead(lane, stream) &&
            worlds[index].fresh_from_arm(lane, stream)) begin
          txs_port_world twin = worlds[index].copy();
          twin.arm_with(lane, stream, written, start);
          early.push_back(twin);
        end
        if (arm_window(start))
          worlds[index].arm_pop_missed(lane, stream);
        if (!worlds[index].write_begin(lane, stream, number))
          problems.push_back($sformatf("port %0d: second write to lane %0d stream %0d before the first completed",
                                       port, lane, stream));
      end
      foreach (early[index])
        worlds.push_back(early[index]);
      note_worlds();
    endfunction

    function void write_end(int lane, int stream, longint finish);
      writes.complete(lane, stream, finish);
      foreach (worlds[index])
        worlds[index].write_end(lane, stream);
      worlds = unique_worlds(worlds);
    endfunction

    function void arm_begin();
      arming = 1;
    endfunction

    // ARMING has been read as 0, so every arming pop is done
    function void arm_closed();
      arm_open = 0;
    endfunction

    function void arm_end(logic [34:0] start, longint reference, realtime finished_at, longint command = -1);
      txs_port_world armed [$];
      settle_reads(1);
      before_arm = worlds;
      foreach (worlds[index]) begin
        txs_port_world world = worlds[index].copy();
        world.arm(start, reference);
        armed.push_back(world);
      end
      worlds = unique_worlds(armed);
      arming = 0;
      arm_finished_at = finished_at;
      arm_open = (command >= 0);
      arm_command = command;
    endfunction

    function world_queue_t unique_worlds(world_queue_t list);
      txs_port_world kept [$];
      foreach (list[index]) begin
        bit duplicate = 0;
        foreach (kept[other])
          if (kept[other].same_as(list[index])) begin
            duplicate = 1;
            break;
          end
        if (!duplicate)
          kept.push_back(list[index]);
      end
      return kept;
    endfunction

    // presented word
    function string match(logic [47:0] word, longint seen, realtime presented_at, output departure_t matched);
      txs_port_world work [$];
      txs_port_world survivors [$];
      string expected;
      bit use_old;
      int evaluated = 0;
      matched = '{default: 0};
      use_old = before_arm.size() > 0 && presented_at < arm_finished_at;
      work = use_old ? before_arm : worlds;
      expected = "";
      while (work.size() > 0) begin
        txs_port_world world = work[0];
        work.delete(0);
        evaluated++;
        if (evaluated > MAX_WORLDS)
          return $sformatf("port %0d: more than %0d open outcomes around a configuration write", port, MAX_WORLDS);
        forever begin
          departure_t departure;
          txs_port_world branch;
          pop_result_e result = world.pop(seen, departure, branch);
          if (branch != null)
            work.push_back(branch);
          if (result == POP_NONE) begin
            if (expected == "")
              expected = "nothing";
            break;
          end
          if (result == POP_SILENT)
            continue;
          if (departure_word(departure) == word) begin
            survivors.push_back(world);
            matched = departure;
          end else if (expected == "")
            expected = $sformatf("%s due 0x%0h", word_text(departure_word(departure)), departure.due);
          break;
        end
      end
      if (evaluated > most_evaluated)
        most_evaluated = evaluated;
      if (use_old)
        before_arm = unique_worlds(survivors);
      else
        worlds = unique_worlds(survivors);
      note_worlds();
      if (survivors.size() == 0) begin
        if (use_old)
          before_arm.delete();
        return $sformatf("port %0d: presented %s, model expected %s", port, word_text(word), expected);
      end
      settle_reads();
      return "";
    endfunction

    function bit next_due(output longint due, output bit certain);
      bit any = 0;
      due = -NEVER;
      certain = 1;
      foreach (worlds[index]) begin
        longint world_due;
        bit world_certain;
        if (!worlds[index].next_due(world_due, world_certain)) begin
          certain = 0;
          continue;
        end
        any = 1;
        if (!world_certain)
          certain = 0;
        if (world_due > due)
          due = world_due;
      end
      return any;
    endfunction

    // the next departure, where every open outcome agrees on it
    function bit next_departure(output int lane, output int stream, output longint due);
      lane = 0;
      stream = 0;
      due = NEVER;
      foreach (worlds[index]) begin
        int world_lane;
        int world_stream;
        longint world_due;
        bit world_certain;
        if (!worlds[index].next_due(world_due, world_certain) || !world_certain)
          return 0;
        worlds[index].top(world_lane, world_stream, world_due);
        if (index == 0) begin
          lane = world_lane;
          stream = world_stream;
          due = world_due;
        end else if (world_lane != lane || world_stream != stream || world_due != due)
          return 0;
      end
      return worlds.size() > 0;
    endfunction

    function bit lane_next(int lane, output int stream, output longint due, output bit certain);
      certain = (worlds.size() == 1);
      stream = 0;
      due = NEVER;
      if (worlds.size() == 0)
        return 0;
      return worlds[0].lane_next(lane, stream, due);
    endfunction

    function bit idle();
      foreach (worlds[index])
        if (worlds[index].heap_count != 0)
          return 0;
      return 1;
    endfunction

    // context reads
    function void read_begin(int lane, int stream, longint start);
      int id = lane * 512 + stream;
      foreach (worlds[index])
        worlds[index].watch(lane, stream);
      if (reads_begun.exists(id))
        reads_begun[id]++;
      else
        reads_begun[id] = 1;
      if (arm_window(start))
        reads_in_arming[id] = 1;
    endfunction

    function void read_end(int lane, int stream, longint start, longint finish, logic [127:0] value);
      read_request_t request;
      request.lane = lane;
      request.stream = stream;
      request.start = start;
      request.finish = finish;
      request.value = value;
      request.done = 0;
      request.counts_free = reads_in_arming.exists(lane * 512 + stream);
      if (request.counts_free)
        reads_in_arming.delete(lane * 512 + stream);
      reads.push_back(request);
      settle_reads();
    endfunction

    // Arming discards departures that were popped but never presented, so a read still open when the
    // port is armed again is judged without its counts.
    function void settle_reads(bit arming_now = 0);
      for (int index = 0; index < reads.size(); index++) begin
        stream_context_t candidates [$];
        bit found = 0;
        bit settled = 1;
        int id = reads[index].lane * 512 + reads[index].stream;
        foreach (worlds[world])
          if (!worlds[world].read_settled(reads[index].lane, reads[index].stream, reads[index].finish))
            settled = 0;
        if (arming_now)
          reads[index].counts_free = 1;
        else if (!settled)
          continue;
        foreach (worlds[world])
          worlds[world].read_candidates(reads[index].lane, reads[index].stream, reads[index].start,
                                        reads[index].finish, candidates);
        // a read that may come before the stream's arming pop sees counts of the old schedule
        foreach (candidates[candidate])
          if (context_bits(candidates[candidate]) == reads[index].value ||
              (reads[index].counts_free &&
               without_counts(context_bits(candidates[candidate])) == without_counts(reads[index].value)))
            found = 1;
        if (!found) begin
          logic [127:0] allowed = context_bits(candidates[0]);
          logic [127:0] seen_value = reads[index].value;
          string text;
          text = $sformatf("port %0d lane %0d stream %0d: context read 0x%032h, model allows 0x%032h", port,
                           reads[index].lane, reads[index].stream, seen_value, allowed);
          if (candidates.size() > 1)
            text = {text, $sformatf(" and %0d more", candidates.size() - 1)};
          problems.push_back(text);
        end
        if (reads_begun.exists(id))
          reads_begun[id]--;
        if (!reads_begun.exists(id) || reads_begun[id] <= 0) begin
          reads_begun.delete(id);
          foreach (worlds[world])
            worlds[world].unwatch(reads[index].lane, reads[index].stream);
        end
        reads.delete(index);
        index--;
      end
    endfunction

    function bit reads_open();
      return reads.size() != 0;
    endfunction

    function bit context_now(int lane, int stream, output stream_context_t settings);
      settings = worlds[0].stored[lane][stream];
      foreach (worlds[index])
        if (worlds[index].stored[lane][stream] != settings || worlds[index].pending[lane][stream])
          return 0;
      return 1;
    endfunction

    function bit stream_active(int lane, int stream);
      foreach (worlds[index])
        if (worlds[index].active[lane][stream])
          return 1;
      return 0;
    endfunction
  endclass

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0004;
  localparam logic [15:0] ADDR_BRIDGE_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_CTX_DATA0 = 16'h0010;
  localparam logic [15:0] ADDR_CTX_SEL = 16'h0020;
  localparam logic [15:0] ADDR_CTX_CMD = 16'h0024;
  localparam logic [15:0] ADDR_PORT_BASE = 16'h0100;
  localparam logic [15:0] PORT_STRIDE = 16'h0020;
  localparam logic [15:0] OFFSET_START_LO = 16'h0000;
  localparam logic [15:0] OFFSET_START_HI = 16'h0004;
  localparam logic [15:0] OFFSET_CMD = 16'h0008;
  localparam logic [15:0] OFFSET_STATUS = 16'h000C;
  localparam logic [15:0] OFFSET_COUNT = 16'h0010;
  localparam logic [15:0] OFFSET_LATE = 16'h0014;
  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
  localparam logic [31:0] CTX_SEL_MASK = 32'h0703_01FF;
  localparam logic [31:0] START_HI_MASK = 32'h0000_FFFF;

  localparam int STATUS_ARMING = 0;
  localparam int STATUS_OVERRUN = 1;
  localparam int STATUS_ARMED = 2;

  typedef enum int {
    ACCESS_FABRIC,
    ACCESS_CORE,
    ACCESS_UNMAPPED,
    ACCESS_ERROR
  } access_kind_e;

  function automatic logic [15:0] port_register(int port, logic [15:0] offset);
    return ADDR_PORT_BASE + PORT_STRIDE * port[15:0] + offset;
  endfunction

  function automatic logic [31:0] context_select(int port, int lane, int stream);
    return {5'b0, port[2:0], 6'b0, lane[1:0], 7'b0, stream[8:0]};
  endfunction

  class txs_register_model;
    int          lanes;
    logic [31:0] ctx_data [4];
    logic [31:0] ctx_sel;
    logic [31:0] start_lo [PORTS];
    logic [31:0] start_hi [PORTS];

    function new(int lanes);
      this.lanes = lanes;
      fabric_reset();
    endfunction

    function void fabric_reset();
      foreach (ctx_data[index])
        ctx_data[index] = 0;
      ctx_sel = 0;
      foreach (start_lo[index]) begin
        start_lo[index] = 0;
        start_hi[index] = 0;
      end
    endfunction

    function logic [31:0] config_value();
      return {20'b0, 4'(lanes), 4'b0, 4'd6};
    endfunction

    function stream_context_t staged_context();
      return context_from_bits({ctx_data[3], ctx_data[2], ctx_data[1], ctx_data[0]});
    endfunction

    function bit ctx_cmd_refused(logic [31:0] value);
      int port = int'(ctx_sel[26:24]);
      int lane = int'(ctx_sel[17:16]);
      int stream = int'(ctx_sel[8:0]);
      if (port >= PORTS || lane >= lanes || stream == STREAMS || value >= 3)
        return 1;
      if (value == 1) begin
        logic [127:0] staged = {ctx_data[3], ctx_data[2], ctx_data[1], ctx_data[0]};
        if (staged[120] && (staged[23:0] < 8 || staged[71:40] < 8))
          return 1;
      end
      return 0;
    endfunction

    // response class
    function access_kind_e classify(logic [15:0] address, bit write, logic [2:0] size, logic [31:0] wdata,
                                    bit core_ready);
      if (size != 3'b010 || address[1:0] != 2'b00)
        return ACCESS_ERROR;
      if (address == ADDR_ID || address == ADDR_CONFIG || address == ADDR_BRIDGE_STATUS)
        return ACCESS_FABRIC;
      if (address >= ADDR_CTX_DATA0 && address <= ADDR_CTX_SEL)
        return ACCESS_FABRIC;
      if (address == ADDR_CTX_CMD) begin
        if (!core_ready)
          return ACCESS_ERROR;
        if (write && ctx_cmd_refused(wdata))
          return ACCESS_ERROR;
        return ACCESS_CORE;
      end
      if (address >= ADDR_PORT_BASE && address < ADDR_PORT_BASE + PORT_STRIDE * PORTS) begin
        logic [15:0] offset = (address - ADDR_PORT_BASE) % PORT_STRIDE;
        if (offset == OFFSET_START_LO || offset == OFFSET_START_HI)
          return ACCESS_FABRIC;
        if (offset == OFFSET_CMD || offset == OFFSET_STATUS || offset == OFFSET_COUNT || offset == OFFSET_LATE)
          return core_ready ? ACCESS_CORE : ACCESS_ERROR;
      end
      return ACCESS_UNMAPPED;
    endfunction

    function logic [31:0] fabric_read(logic [15:0] address, bit core_ready);
      if (address == ADDR_ID)
        return ID_VALUE;
      if (address == ADDR_CONFIG)
        return config_value();
      if (address == ADDR_BRIDGE_STATUS)
        return {31'b0, core_ready};
      if (address >= ADDR_CTX_DATA0 && address < ADDR_CTX_SEL)
        return ctx_data[(address - ADDR_CTX_DATA0) / 4];
      if (address == ADDR_CTX_SEL)
        return ctx_sel;
      if (address >= ADDR_PORT_BASE && address < ADDR_PORT_BASE + PORT_STRIDE * PORTS) begin
        int port = (address - ADDR_PORT_BASE) / PORT_STRIDE;
        logic [15:0] offset = (address - ADDR_PORT_BASE) % PORT_STRIDE;
        if (offset == OFFSET_START_LO)
          return start_lo[port];
        if (offset == OFFSET_START_HI)
          return start_hi[port];
      end
      return 0;
    endfunction

    function void fabric_write(logic [15:0] address, logic [31:0] value);
      if (address >= ADDR_CTX_DATA0 && address < ADDR_CTX_SEL)
        ctx_data[(address - ADDR_CTX_DATA0) / 4] = value;
      else if (address == ADDR_CTX_SEL)
        ctx_sel = value & CTX_SEL_MASK;
      else if (address >= ADDR_PORT_BASE && address < ADDR_PORT_BASE + PORT_STRIDE * PORTS) begin
        int port = (address - ADDR_PORT_BASE) / PORT_STRIDE;
        logic [15:0] offset = (address - ADDR_PORT_BASE) % PORT_STRIDE;
        if (offset == OFFSET_START_LO)
          start_lo[port] = value;
        else if (offset == OFFSET_START_HI)
          start_hi[port] = value & START_HI_MASK;
      end
    endfunction

    function logic [47:0] start_time(int port);
      return {start_hi[port][15:0], start_lo[port]};
    endfunction
  endclass

endpackage
