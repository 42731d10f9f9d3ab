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

    // writes while the port arms, with the ARM command's data phase at 100
    for (int variant = 0; variant < 4; variant++) begin
      int stream;
      stream = (variant < 2) ? 400 : 3;
      tracker = new(0, 2);
      tracker.write_begin(1, stream, make_context(8, 1, 70, 0, 1), 0);
      tracker.write_end(1, stream, 0);
      tracker.arm_end(35'd2000, 0, 0, 100);
      tracker.write_begin(1, stream, make_context(8, 1, 50, 0, 1), 150);
      tracker.write_end(1, stream, 250);
      case (variant)
        0: begin
          words = '{make_departure(1, 400, 2050, 1, 0), make_departure(1, 400, 2100, 1, 0)};
          expect_sequence(tracker, "write ahead of its stream's arming pop", words);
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

    // enables while the port arms, with the ARM command completing at 160
    for (int variant = 0; variant < 2; variant++) begin
      tracker = new(0, 2);
      tracker.write_begin(1, 3, make_context(8, 1, 70, 0, 0), 0);
      tracker.write_end(1, 3, 0);
      tracker.arm_end(35'd2000, 160, 0, 100);
      tracker.write_begin(1, 3, make_context(8, 1, 50, 0, 1), variant == 0 ? 200 : 600);
      tracker.write_end(1, 3, variant == 0 ? 300 : 700);
      words = '{make_departure(1, 3, 2050, 1, 0)};
      if (variant == 0)
        expect_sequence(tracker, "enable that may precede its stream's arming pop", words);
      else
        feed(tracker, "enable after its stream's arming pop surely issued (must be refused)", words, 0, 0);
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
