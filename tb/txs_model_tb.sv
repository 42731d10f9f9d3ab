`timescale 1ns/1ps

module txs_model_tb;
  import txs_model_pkg::*;

  int errors = 0;

  function automatic departure_t make_departure(int lane, int stream, longint due, bit first, bit last);
    departure_t departure;
    departure.lane = lane;
    departure.stream = stream;
    departure.due = due;
    departure.first = first;
    departure.last = last;
    return departure;
  endfunction

  // presented words
  task automatic feed(txs_port_tracker tracker, string name, departure_t words[$], longint seen_offset,
                      bit expect_accept);
    string problem;
    departure_t matched;
    bit accepted = 1;
    $display("%s:", name);
    foreach (words[index]) begin
      logic [47:0] word = departure_word(words[index]);
      problem = tracker.match(word, words[index].due + seen_offset, 0, matched);
      $display("  %s due %0d worlds %0d %s", word_text(word), words[index].due, tracker.worlds.size(),
               problem == "" ? "accepted" : "refused");
      if (problem != "") begin
        accepted = 0;
        if (expect_accept)
          $display("  %s", problem);
        break;
      end
    end
    if (accepted != expect_accept) begin
      $display("MODEL CHECK FAILED: %s was %s", name, accepted ? "accepted" : "refused");
      errors++;
    end
  endtask

  task automatic expect_sequence(txs_port_tracker tracker, string name, departure_t words[$]);
    feed(tracker, name, words, 0, 1);
  endtask

  // words presented at their times, each to be accepted
  task automatic present_on_time(txs_port_tracker tracker, departure_t words[$]);
    foreach (words[index]) begin
      departure_t matched;
      string problem = tracker.match(departure_word(words[index]), words[index].due, 0, matched);
      if (problem != "") begin
        $display("MODEL CHECK FAILED: %s", problem);
        errors++;
      end
    end
  endtask

  // a read of a stream whose next pop lies far ahead, judged as it ends
  task automatic judge_read(txs_port_tracker tracker, string name, int lane, int stream, longint start,
                            longint finish, stream_context_t value, bit expect_accept);
    bit accepted;
    tracker.problems.delete();
    tracker.read_begin(lane, stream, start);
    tracker.read_end(lane, stream, start, finish, context_bits(value));
    accepted = (tracker.problems.size() == 0) && !tracker.reads_open();
    $display("%s: %s", name, accepted ? "accepted" : "refused");
    if (!accepted && expect_accept && tracker.problems.size() != 0)
      $display("  %s", tracker.problems[0]);
    if (accepted != expect_accept) begin
      $display("MODEL CHECK FAILED: %s was %s", name, accepted ? "accepted" : "refused");
      errors++;
    end
  endtask

  initial begin
    txs_port_tracker tracker;
    departure_t words [$];
    stream_context_t settings;
    longint due;
    bit certain;

    // bursts and loop limit
    tracker = new(0, 2);
    tracker.write_begin(0, 4, make_context(10, 3, 100, 2, 1), 0);
    tracker.write_end(0, 4, 0);
    tracker.write_begin(1, 4, make_context(8, 0, 100, 0, 1), 0);
    tracker.write_end(1, 4, 0);
    tracker.arm_end(35'd1000, 0, 0);
    words = '{make_departure(0, 4, 1100, 1, 0), make_departure(1, 4, 1100, 1, 0),
              make_departure(0, 4, 1110, 0, 0), make_departure(0, 4, 1120, 0, 0),
              make_departure(1, 4, 1200, 1, 0), make_departure(0, 4, 1220, 1, 0),
              make_departure(0, 4, 1230, 0, 0), make_departure(0, 4, 1240, 0, 1),
              make_departure(1, 4, 1300, 1, 0), make_departure(1, 4, 1400, 1, 0)};
    expect_sequence(tracker, "burst 3, loop limit 2, and burst size 0", words);
    void'(tracker.context_now(0, 4, settings));
    $display("  lane 0 stream 4 after its loop: frames %0d bursts %0d", settings.frames_sent, settings.bursts_sent);
    if (settings.bursts_sent != 2 || settings.frames_sent != 0 || tracker.stream_active(0, 4))
      errors++;

    // order after a backlog
    tracker = new(0, 2);
    tracker.write_begin(0, 3, make_context(8, 100, 1000, 0, 1), 0);
    tracker.write_end(0, 3, 0);
    tracker.write_begin(0, 7, make_context(8, 100, 1008, 0, 1), 0);
    tracker.write_end(0, 7, 0);
    tracker.arm_end(35'd0, 0, 0);
    words = '{make_departure(0, 3, 1000, 1, 0), make_departure(0, 3, 1008, 0, 0),
              make_departure(0, 7, 1008, 1, 0), make_departure(0, 3, 1016, 0, 0),
              make_departure(0, 7, 1016, 0, 0)};
    feed(tracker, "order after a backlog", words, 3000, 1);
    tracker = new(0, 2);
    tracker.write_begin(0, 3, make_context(8, 100, 1000, 0, 1), 0);
    tracker.write_end(0, 3, 0);
    tracker.write_begin(0, 7, make_context(8, 100, 1008, 0, 1), 0);
    tracker.write_end(0, 7, 0);
    tracker.arm_end(35'd0, 0, 0);
    words = '{make_departure(0, 3, 1000, 1, 0), make_departure(0, 7, 1008, 1, 0)};
    feed(tracker, "stream 7 ahead of stream 3 at 1008 (must be refused)", words, 3000, 0);

    // 2^35 boundary
    tracker = new(0, 2);
    tracker.write_begin(1, 510, make_context(8, 1, 100, 0, 1), 0);
    tracker.write_end(1, 510, 0);
    tracker.arm_end(35'h7_FFFF_FFCE, 64'h7_FFFF_FC18, 0);
    words = '{make_departure(1, 510, 64'h8_0000_0032, 1, 0), make_departure(1, 510, 64'h8_0000_0096, 1, 0)};
    expect_sequence(tracker, "start 50 ticks below 2^35, gap 100", words);

    // gap change during traffic
    tracker = new(0, 2);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(0, 1, 0);
    tracker.arm_end(35'd1000, 0, 0);
    words = '{make_departure(0, 1, 1008, 1, 0), make_departure(0, 1, 1016, 1, 0),
              make_departure(0, 1, 1024, 1, 0), make_departure(0, 1, 1032, 1, 0)};
    expect_sequence(tracker, "gap 8 before the write", words);
    tracker.write_begin(0, 1, make_context(8, 0, 20, 0, 1), 1040);
    tracker.write_end(0, 1, 1060);
    words = '{make_departure(0, 1, 1040, 1, 0), make_departure(0, 1, 1048, 1, 0),
              make_departure(0, 1, 1056, 1, 0), make_departure(0, 1, 1064, 1, 0),
              make_departure(0, 1, 1072, 1, 0), make_departure(0, 1, 1080, 1, 0),
              make_departure(0, 1, 1100, 1, 0), make_departure(0, 1, 1120, 1, 0)};
    expect_sequence(tracker, "write performed at about 1050, seen from the pop of 1080", words);
    if (tracker.worlds.size() != 1)
      errors++;

    tracker = new(0, 2);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(0, 1, 0);
    tracker.arm_end(35'd1000, 0, 0);
    words = '{make_departure(0, 1, 1008, 1, 0), make_departure(0, 1, 1016, 1, 0),
              make_departure(0, 1, 1024, 1, 0), make_departure(0, 1, 1032, 1, 0),
              make_departure(0, 1, 1040, 1, 0), make_departure(0, 1, 1048, 1, 0)};
    expect_sequence(tracker, "gap 8 before a late write", words);
    tracker.write_begin(0, 1, make_context(8, 0, 20, 0, 1), 1100);
    tracker.write_end(0, 1, 1110);
    words = '{make_departure(0, 1, 1056, 1, 0), make_departure(0, 1, 1076, 1, 0)};
    feed(tracker, "new gap on a pop presented before the write began (must be refused)", words, 0, 0);

    // disable during traffic
    tracker = new(0, 2);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(0, 1, 0);
    tracker.write_begin(1, 2, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(1, 2, 0);
    tracker.arm_end(35'd1000, 0, 0);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 0), 1030);
    tracker.write_end(0, 1, 1040);
    words = '{make_departure(0, 1, 1008, 1, 0), make_departure(1, 2, 1008, 1, 0),
              make_departure(0, 1, 1016, 1, 0), make_departure(1, 2, 1016, 1, 0),
              make_departure(0, 1, 1024, 1, 0), make_departure(1, 2, 1024, 1, 0),
              make_departure(0, 1, 1032, 1, 0), make_departure(1, 2, 1032, 1, 0),
              make_departure(0, 1, 1040, 1, 0), make_departure(1, 2, 1040, 1, 0),
              make_departure(0, 1, 1048, 1, 0), make_departure(1, 2, 1048, 1, 0),
              make_departure(1, 2, 1056, 1, 0), make_departure(1, 2, 1064, 1, 0),
              make_departure(1, 2, 1072, 1, 0), make_departure(1, 2, 1080, 1, 0)};
    expect_sequence(tracker, "stream 1 disabled by a write between 1030 and 1040", words);
    if (tracker.stream_active(0, 1))
      errors++;
    tracker = new(0, 2);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(0, 1, 0);
    tracker.write_begin(1, 2, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(1, 2, 0);
    tracker.arm_end(35'd1000, 0, 0);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 0), 1030);
    tracker.write_end(0, 1, 1040);
    words = '{make_departure(0, 1, 1008, 1, 0), make_departure(1, 2, 1008, 1, 0),
              make_departure(0, 1, 1016, 1, 0), make_departure(1, 2, 1016, 1, 0),
              make_departure(0, 1, 1024, 1, 0), make_departure(1, 2, 1024, 1, 0),
              make_departure(0, 1, 1032, 1, 0), make_departure(1, 2, 1032, 1, 0),
              make_departure(0, 1, 1040, 1, 0), make_departure(1, 2, 1040, 1, 0),
              make_departure(0, 1, 1048, 1, 0), make_departure(1, 2, 1048, 1, 0),
              make_departure(0, 1, 1056, 1, 0), make_departure(1, 2, 1056, 1, 0),
              make_departure(0, 1, 1064, 1, 0), make_departure(1, 2, 1064, 1, 0),
              make_departure(0, 1, 1072, 1, 0), make_departure(1, 2, 1072, 1, 0),
              make_departure(0, 1, 1080, 1, 0)};
    feed(tracker, "stream 1 still departing long after the write (must be refused)", words, 0, 0);

    // read during traffic
    tracker = new(0, 2);
    tracker.write_begin(0, 9, make_context(8, 4, 40, 0, 1), 0);
    tracker.write_end(0, 9, 0);
    tracker.arm_end(35'd1000, 0, 0);
    words = '{make_departure(0, 9, 1040, 1, 0), make_departure(0, 9, 1048, 0, 0)};
    expect_sequence(tracker, "burst of 4 before a read", words);
    tracker.read_begin(0, 9, 1050);
    words = '{make_departure(0, 9, 1056, 0, 0), make_departure(0, 9, 1064, 0, 0),
              make_departure(0, 9, 1104, 1, 0), make_departure(0, 9, 1112, 0, 0),
              make_departure(0, 9, 1120, 0, 0)};
    settings = make_context(8, 4, 40, 0, 1);
    settings.frames_sent = 3;
    tracker.read_end(0, 9, 1050, 1060, context_bits(settings));
    expect_sequence(tracker, "read between 1050 and 1060 returning frames sent 3", words);
    if (tracker.problems.size() != 0) begin
      $display("  %s", tracker.problems[0]);
      errors++;
    end
    tracker = new(0, 2);
    tracker.write_begin(0, 9, make_context(8, 4, 40, 0, 1), 0);
    tracker.write_end(0, 9, 0);
    tracker.arm_end(35'd1000, 0, 0);
    tracker.read_begin(0, 9, 1050);
    settings.frames_sent = 1;
    tracker.read_end(0, 9, 1050, 1060, context_bits(settings));
    words = '{make_departure(0, 9, 1040, 1, 0), make_departure(0, 9, 1048, 0, 0),
              make_departure(0, 9, 1056, 0, 0), make_departure(0, 9, 1064, 0, 0),
              make_departure(0, 9, 1104, 1, 0)};
    for (int index = 0; index < words.size(); index++) begin
      departure_t matched;
      void'(tracker.match(departure_word(words[index]), words[index].due - 20, 0, matched));
    end
    $display("read between 1050 and 1060 returning frames sent 1 (must be refused): %s",
             tracker.problems.size() != 0 ? "refused" : "accepted");
    if (tracker.problems.size() == 0)
      errors++;

    // writes and reads of a stream whose first key lies far ahead
    begin
      stream_context_t far_first;
      stream_context_t first_write;
      stream_context_t second_write;
      far_first = make_context(8, 0, 32'hF000_0000, 0, 1);
      first_write = make_context(100, 3, 32'hEFFF_0000, 2, 1);
      second_write = make_context(200, 5, 32'hEFFF_1000, 4, 1);
      first_write.bursts_sent = 7;
      second_write.frames_sent = 2;
      tracker = new(0, 2);
      tracker.write_begin(0, 10, far_first, 0);
      tracker.write_end(0, 10, 0);
      tracker.arm_end(35'd1000, 0, 0);
      judge_read(tracker, "far stream read before any write", 0, 10, 1500, 1600, far_first, 1);
      tracker.write_begin(0, 10, first_write, 2000);
      tracker.write_end(0, 10, 2100);
      judge_read(tracker, "far stream read after a write", 0, 10, 2200, 2300, first_write, 1);
      judge_read(tracker, "far stream read of the old context after a write (must be refused)", 0, 10, 2400,
                 2500, far_first, 0);
      tracker.problems.delete();
      tracker.write_begin(0, 10, second_write, 2600);
      tracker.write_end(0, 10, 2700);
      $display("second write to the far stream after the first completed: %s",
               tracker.problems.size() == 0 ? "accepted" : "refused");
      if (tracker.problems.size() != 0) begin
        $display("  %s", tracker.problems[0]);
        errors++;
      end
      judge_read(tracker, "far stream read after the second write", 0, 10, 2800, 2900, second_write, 1);
      judge_read(tracker, "far stream read of the first write after the second (must be refused)", 0, 10, 3000,
                 3100, first_write, 0);
    end

    // A read after a write completed finds the write even where the pops in the write's window are still
    // open to either context, and never the old context.
    for (int variant = 0; variant < 3; variant++) begin
      stream_context_t written;
      stream_context_t value;
      written = make_context(8, 0, 8, 0, 1);
      written.bursts_sent = 16'h0100;
      value = written;
      if (variant == 1)
        value.bursts_sent = 16'h0102;
      if (variant == 2) begin
        value = make_context(8, 0, 8, 0, 1);
        value.bursts_sent = 8;
      end
      tracker = new(0, 2);
      tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
      tracker.write_end(0, 1, 0);
      tracker.arm_end(35'd1000, 0, 0);
      words = '{make_departure(0, 1, 1008, 1, 0), make_departure(0, 1, 1016, 1, 0),
                make_departure(0, 1, 1024, 1, 0), make_departure(0, 1, 1032, 1, 0)};
      present_on_time(tracker, words);
      tracker.write_begin(0, 1, written, 1040);
      words = '{make_departure(0, 1, 1040, 1, 0), make_departure(0, 1, 1048, 1, 0),
                make_departure(0, 1, 1056, 1, 0)};
      present_on_time(tracker, words);
      tracker.write_end(0, 1, 1060);
      words = '{make_departure(0, 1, 1064, 1, 0)};
      present_on_time(tracker, words);
      tracker.read_begin(0, 1, 1070);
      words = '{make_departure(0, 1, 1072, 1, 0)};
      present_on_time(tracker, words);
      tracker.read_end(0, 1, 1070, 1075, context_bits(value));
      words = '{make_departure(0, 1, 1080, 1, 0), make_departure(0, 1, 1088, 1, 0),
                make_departure(0, 1, 1096, 1, 0), make_departure(0, 1, 1104, 1, 0),
                make_departure(0, 1, 1112, 1, 0)};
      present_on_time(tracker, words);
      $display("read between 1070 and 1075 after a write between 1040 and 1060, bursts sent 0x%04h%s: %s",
               value.bursts_sent, variant == 2 ? " of the old context (must be refused)" : "",
               tracker.problems.size() == 0 ? "accepted" : "refused");
      if ((tracker.problems.size() == 0) != (variant != 2) || tracker.reads_open())
        errors++;
    end

    // A second write begins while a pop in the first one's window is still open. The gap of 16 shows which pop
    // read the second write first, and the read after it takes the counts from there.
    for (int variant = 0; variant < 3; variant++) begin
      stream_context_t first_write;
      stream_context_t second_write;
      stream_context_t value;
      bit accepted;
      first_write = make_context(8, 0, 8, 0, 1);
      first_write.bursts_sent = 16'h0100;
      second_write = make_context(8, 0, 16, 0, 1);
      second_write.bursts_sent = 16'h0200;
      value = second_write;
      value.bursts_sent = (variant == 0) ? 16'h0203 : (variant == 1) ? 16'h0202 : 16'h0104;
      tracker = new(0, 2);
      tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
      tracker.write_end(0, 1, 0);
      tracker.arm_end(35'd1000, 0, 0);
      words = '{make_departure(0, 1, 1008, 1, 0), make_departure(0, 1, 1016, 1, 0),
                make_departure(0, 1, 1024, 1, 0), make_departure(0, 1, 1032, 1, 0)};
      present_on_time(tracker, words);
      tracker.write_begin(0, 1, first_write, 1040);
      words = '{make_departure(0, 1, 1040, 1, 0)};
      present_on_time(tracker, words);
      tracker.write_end(0, 1, 1050);
      tracker.write_begin(0, 1, second_write, 1055);
      tracker.write_end(0, 1, 1070);
      words = '{make_departure(0, 1, 1048, 1, 0), make_departure(0, 1, 1056, 1, 0),
                make_departure(0, 1, 1064, 1, 0), make_departure(0, 1, 1072, 1, 0),
                make_departure(0, 1, 1080, 1, 0), make_departure(0, 1, 1088, 1, 0),
                make_departure(0, 1, 1096, 1, 0), make_departure(0, 1, 1104, 1, 0),
                make_departure(0, 1, 1120, 1, 0), make_departure(0, 1, 1136, 1, 0)};
      present_on_time(tracker, words);
      tracker.read_begin(0, 1, 1140);
      tracker.read_end(0, 1, 1140, 1145, context_bits(value));
      words = '{make_departure(0, 1, 1152, 1, 0), make_departure(0, 1, 1168, 1, 0),
                make_departure(0, 1, 1184, 1, 0)};
      present_on_time(tracker, words);
      accepted = (tracker.problems.size() == 0);
      $display("two writes in a row to a stream of gap 8, the second of gap 16, read with bursts sent 0x%04h%s: %s",
               value.bursts_sent, variant == 0 ? "" : " (must be refused)", accepted ? "accepted" : "refused");
      if (!accepted && variant == 0)
        $display("  %s", tracker.problems[0]);
      if (accepted != (variant == 0) || tracker.reads_open())
        errors++;
    end
    tracker = new(0, 2);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 0);
    tracker.write_end(0, 1, 0);
    tracker.arm_end(35'd1000, 0, 0);
    tracker.write_begin(0, 1, make_context(8, 0, 8, 0, 1), 1040);
    tracker.write_end(0, 1, 1050);
    tracker.write_begin(0, 1, make_context(8, 0, 16, 0, 1), 1055);
    tracker.write_end(0, 1, 1070);
    words = '{make_departure(0, 1, 1008, 1, 0), make_departure(0, 1, 1016, 1, 0),
              make_departure(0, 1, 1024, 1, 0), make_departure(0, 1, 1032, 1, 0),
              make_departure(0, 1, 1040, 1, 0), make_departure(0, 1, 1048, 1, 0),
              make_departure(0, 1, 1056, 1, 0), make_departure(0, 1, 1064, 1, 0),
              make_departure(0, 1, 1072, 1, 0), make_departure(0, 1, 1080, 1, 0),
              make_departure(0, 1, 1088, 1, 0), make_departure(0, 1, 1096, 1, 0),
              make_departure(0, 1, 1104, 1, 0), make_departure(0, 1, 1112, 1, 0)};
    feed(tracker, "gap 8 kept by the pop of 1104, after the second write completed (must be refused)", words, 0, 0);

    // writes while the port arms, with the ARM command's data phase at 100
    for (int variant = 0; variant < 4; variant++) begin
      int stream;
      stream = (variant < 2) ? 400 : 3;
      tracker = new(0, 2);
      tracker.write_begin(1, stream, make_context(8, 1, 70, 0, 1), 0);
      tracker.write_end(1, stream, 0);
      // the write of variant 1 completes before the ARM write begins
      if (variant == 1) begin
        tracker.write_begin(1, stream, make_context(8, 1, 50, 0, 1), 40);
        tracker.write_end(1, stream, 90);
      end
      tracker.arm_end(35'd2000, 0, 0, 100);
      if (variant != 1) begin
        tracker.write_begin(1, stream, make_context(8, 1, 50, 0, 1), 150);
        tracker.write_end(1, stream, 250);
      end
      case (variant)
        0: begin
          words = '{make_departure(1, 400, 2050, 1, 0), make_departure(1, 400, 2100, 1, 0)};
          expect_sequence(tracker, "write during arming, used by the arming pop", words);
        end
        1: begin
          words = '{make_departure(1, 400, 2070, 1, 0)};
          feed(tracker, "arming pop without a write that reached the lane first (must be refused)", words, 0, 0);
        end
        2: begin
          words = '{make_departure(1, 3, 2050, 1, 0), make_departure(1, 3, 2100, 1, 0)};
          expect_sequence(tracker, "write that may precede its stream's arming pop, used", words);
        end
        default: begin
          words = '{make_departure(1, 3, 2070, 1, 0), make_departure(1, 3, 2120, 1, 0)};
          expect_sequence(tracker, "write that may follow its stream's arming pop, used by the next pop", words);
        end
      endcase
    end

    // Enables while the port arms, with the ARM command completing at 160. The second begins more than
    // ARM_LIMIT_CYCLES after the ARM write, so arming has surely completed.
    for (int variant = 0; variant < 2; variant++) begin
      longint begin_at;
      begin_at = variant == 0 ? 200 : 100 + ARM_LIMIT_CYCLES + 1;
      tracker = new(0, 2);
      tracker.write_begin(1, 3, make_context(8, 1, 70, 0, 0), 0);
      tracker.write_end(1, 3, 0);
      tracker.arm_end(35'd2000, 160, 0, 100);
      tracker.write_begin(1, 3, make_context(8, 1, 50, 0, 1), begin_at);
      tracker.write_end(1, 3, begin_at + 100);
      words = '{make_departure(1, 3, 2050, 1, 0)};
      if (variant == 0)
        expect_sequence(tracker, "enable that may precede its stream's arming pop", words);
      else
        feed(tracker, "enable after its stream's arming pop surely issued (must be refused)", words, 0, 0);
    end

    // late rule, and a count that arming keeps and core_rst_n clears
    begin
      longint times [8] = '{1000, 1000, 1000, 64'h8_0000_0002, 64'hFFFF_FFFF_FFFE, 1000, 1000, 1000};
      longint bases [8] = '{1000, 1001, 999, 64'h8_0000_0000, 64'h1_0000_0000_0001, 1000 + 64'h3_FFFF_FFFF,
                            1000 + 64'h4_0000_0000, 1000 + 64'h2_0000_0064};
      bit     late [8] = '{0, 1, 0, 0, 1, 1, 0, 1};
      foreach (times[index])
        if (departure_late(times[index][34:0], bases[index]) != late[index]) begin
          $display("MODEL CHECK FAILED: time 0x%0h at timebase 0x%0h judged %0s", times[index], bases[index],
                   late[index] ? string'("on time") : string'("late"));
          errors++;
        end
      tracker = new(0, 2);
      tracker.transfer_taken(departure_word(make_departure(0, 1, 1000, 1, 0)), 1000, 0, 999);
      tracker.transfer_taken(departure_word(make_departure(0, 1, 1000, 1, 0)), 1003, 0, 1002);
      tracker.arm_end(35'd5000, 2000, 0);
      tracker.transfer_taken(departure_word(make_departure(0, 1, 1008, 1, 0)), 2100, 0, 2099);
      $display("late count %0d after one word on time and two late across ARM", tracker.late_transfers);
      if (tracker.late_transfers != 2)
        errors++;

      // load cycles, judged against the replaced timebase
      tracker.transfer_taken(departure_word(make_departure(0, 1, 2200, 1, 0)), 1200, 1, 2204);
      tracker.transfer_taken(departure_word(make_departure(0, 1, 2300, 1, 0)), 9000, 1, 2298);
      tracker.transfer_taken(departure_word(make_departure(0, 1, 2400, 1, 0)), 2401, 1, 2399);
      $display("late count %0d after three words in load cycles, one late against the replaced timebase",
               tracker.late_transfers);
      if (tracker.late_transfers != 3)
        errors++;
      tracker.core_reset();
      if (tracker.late_transfers != 0)
        errors++;
    end

    // refused gaps
    settings = make_context(4, 1, 100, 0, 1);
    $display("gap 4 enabled allowed %0d, gap 4 disabled allowed %0d, gap 8 enabled allowed %0d",
             context_allowed(settings), context_allowed(make_context(4, 1, 100, 0, 0)),
             context_allowed(make_context(8, 1, 8, 0, 1)));
    if (context_allowed(settings) || !context_allowed(make_context(8, 1, 8, 0, 1)))
      errors++;

    void'(tracker.next_due(due, certain));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d model checks failed", errors);
    $finish;
  end
endmodule
