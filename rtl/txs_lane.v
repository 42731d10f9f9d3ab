module txs_lane #(parameter LANE_INDEX = 0) (
  input clk,
  input rst_n,
  input scan_en,
  input [34:0] now,
  input issue_phase,
  input arm,
  input [34:0] start_time,
  output arming,
  output clearing,
  input ctx_req,
  input ctx_write,
  input [8:0] ctx_stream,
  input [127:0] ctx_wdata,
  output ctx_ack,
  output [127:0] ctx_rdata,
  output out_valid,
  output [45:0] out_word,
  input out_take,
  output hold,
  output reg floor_valid,
  output reg [43:0] floor
);

  localparam [33:0] ISSUE_WINDOW = 34'd32;
  localparam [33:0] SPARE_LEAD = 34'd24;
  localparam [33:0] WITHHOLD_LEAD = 34'd28;
  localparam [34:0] NEXT_SLOT_WINDOW = 35'd35;
  localparam [1:0] RUNNING = 2'd0;
  localparam [1:0] DRAINING = 2'd1;
  localparam [1:0] REWRITING = 2'd2;
  localparam [1:0] REINSERTING = 2'd3;

  wire [45:0] root;
  wire queue_valid;
  wire [45:0] queue_head;
  wire queue_fresh;
  wire queue_second_valid;
  wire [45:0] queue_second;
  wire queue_second_fresh;
  wire stream_busy;
  wire [1:0] departures_in_flight;
  wire active_in_flight;
  wire bound_valid;
  wire [43:0] bound;
  wire flight_floor_valid;
  wire [43:0] flight_floor;
  wire depart_push;
  wire [45:0] depart_word;
  wire reinsert_valid;
  wire reinsert_arming;
  wire [45:0] reinsert_key;
  wire output_valid;
  wire output_ready;
  wire [3:0] output_waiting;
  wire [3:0] output_count;
  wire returning_next;
  wire [34:0] returning_time;

  // clearing and arming sequence
  reg clear_running;
  reg [1:0] arm_state;
  reg [7:0] sequence_count;
  reg [8:0] arming_reinserted;
  // the last operation issued before arm writes level 8 nine cycles after its pop
  wire drain_done = (arm_state == DRAINING) & (sequence_count == 8'd11);
  wire rewrite_done = (arm_state == REWRITING) & (sequence_count == 8'd127);
  wire rewrite = arm_state == REWRITING;
  wire arming_insert = reinsert_valid & reinsert_arming;

  always @(posedge clk) begin
    if (!rst_n)
      clear_running <= 1'b1;
    else if (sequence_count == 8'd255)
      clear_running <= 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n || arm || drain_done || rewrite_done)
      sequence_count <= 8'd0;
    else if (clear_running || arm_state == DRAINING || rewrite)
      sequence_count <= sequence_count + 8'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      arm_state <= RUNNING;
    else if (arm)
      arm_state <= DRAINING;
    else if (drain_done)
      arm_state <= REWRITING;
    else if (rewrite_done)
      arm_state <= REINSERTING;
    else if (arm_state == REINSERTING && arming_insert && arming_reinserted == 9'd510)
      arm_state <= RUNNING;
  end

  always @(posedge clk) begin
    if (rewrite)
      arming_reinserted <= 9'd0;
    else if (arming_insert)
      arming_reinserted <= arming_reinserted + 9'd1;
  end

  assign arming = arm_state != RUNNING;
  assign clearing = clear_running;

  // smaller of root and queue head
  wire queue_before_root;
  wire queue_first = queue_valid & queue_before_root;
  wire [45:0] candidate = queue_first ? queue_head : root;
  wire candidate_pending = candidate[45:44] == 2'b00;
  wire candidate_active = candidate[45:44] == 2'b01;

  heap_key_less u_queue_root (
    .a(queue_head),
    .b(root),
    .less(queue_before_root)
  );

  // issue window
  wire [34:0] root_lead = root[43:9] - now;
  wire [34:0] queue_lead = queue_head[43:9] - now;
  wire [34:0] queue_second_lead = queue_second[43:9] - now;
  wire queue_second_due = queue_second_lead[34] | (queue_second_lead[33:0] <= ISSUE_WINDOW);
  wire root_due = root_lead[34] | (root_lead[33:0] <= ISSUE_WINDOW);
  wire queue_due = queue_lead[34] | (queue_lead[33:0] <= ISSUE_WINDOW);
  wire candidate_due = queue_first ? queue_due : root_due;

  // order against the oldest active stream in flight
  wire root_before_bound;
  wire queue_before_bound;

  heap_key_less u_root_bound (
    .a({2'b01, root[43:0]}),
    .b({2'b01, bound}),
    .less(root_before_bound)
  );

  heap_key_less u_queue_bound (
    .a({2'b01, queue_head[43:0]}),
    .b({2'b01, bound}),
    .less(queue_before_bound)
  );

  // candidates that can give up a slot
  wire root_spare = ~root_lead[34] & (root_lead[33:0] > SPARE_LEAD);
  wire queue_spare = ~queue_lead[34] & (queue_lead[33:0] > SPARE_LEAD);
  wire root_withhold_lead = ~root_lead[34] & (root_lead[33:0] > WITHHOLD_LEAD);
  wire queue_withhold_lead = ~queue_lead[34] & (queue_lead[33:0] > WITHHOLD_LEAD);

  // a stream that popped in the slot 8 cycles back and is due again pops
  // ahead of an earlier root with lead to spare, and ahead of the next key
  // of a stream in flight, because a stream of gap 8 never wins a lost slot
  // back. its departure is held in the output queue until every earlier one
  // has been pushed. at most three such departures wait, so the queue can
  // always take the earlier ones
  reg [4:1] jump_age;
  wire root_active = root[45:44] == 2'b01;
  wire queue_active = queue_head[45:44] == 2'b01;
  reg jump_room;
  wire [3:0] jumps_waiting = {3'd0, jump_age[1]} + {3'd0, jump_age[2]} + {3'd0, jump_age[3]} + {3'd0, jump_age[4]} + output_waiting;

  // registered in the cycle before the slot, in which no pop or push falls
  always @(posedge clk) begin
    if (!rst_n)
      jump_room <= 1'b0;
    else
      jump_room <= jumps_waiting <= 4'd2;
  end

  wire queue_jump = queue_valid & queue_fresh & queue_active & queue_due & root_active & root_spare & jump_room;
  // the called-back key can also come second in the queue, behind an
  // earlier key that waited there while no root popped
  wire queue_second_active = queue_second[45:44] == 2'b01;
  wire candidate_spare = queue_first ? queue_spare : root_spare;
  wire queue_second_jump = queue_second_valid & queue_second_fresh & queue_second_active & queue_second_due & candidate_active & candidate_spare & jump_room;
  wire queue_chosen = queue_first | queue_jump;
  wire [45:0] chosen = queue_second_jump ? queue_second : queue_chosen ? queue_head : root;
  wire chosen_pending = chosen[45:44] == 2'b00;
  wire chosen_active = chosen[45:44] == 2'b01;
  wire chosen_due = queue_second_jump | (queue_chosen ? queue_due : root_due);
  wire chosen_before_bound = ~queue_second_jump & (queue_chosen ? queue_before_bound : root_before_bound);
  wire chosen_withhold_lead = ~queue_second_jump & (queue_chosen ? queue_withhold_lead : root_withhold_lead);
  wire chosen_spare = ~queue_second_jump & (queue_chosen ? queue_spare : root_spare);
  wire chosen_fresh = queue_second_jump | (queue_chosen & queue_fresh);

  // stream of a waiting access. the stream compares run beside the key
  // compare, off the root path
  reg access_open;
  wire access_waiting = ctx_req & ~access_open;
  wire root_held = access_waiting & (root[8:0] == ctx_stream);
  wire queue_held = access_waiting & (queue_head[8:0] == ctx_stream);
  wire queue_second_held = access_waiting & (queue_second[8:0] == ctx_stream);
  wire chosen_held = queue_second_jump ? queue_second_held : queue_chosen ? queue_held : root_held;

  // a key that comes back before the next slot and is due in it
  reg fresh_next;
  wire [34:0] returning_lead = returning_time - now;

  always @(posedge clk) begin
    if (!rst_n)
      fresh_next <= 1'b0;
    else
      fresh_next <= returning_next & (returning_lead[34] | (returning_lead <= NEXT_SLOT_WINDOW));
  end

  // issue rules
  wire withhold;
  wire [3:0] output_load = output_count + {2'b0, departures_in_flight};
  wire due_rule = chosen_pending | (chosen_active & chosen_due);
  wire order_kept = ~chosen_active | ~bound_valid | chosen_before_bound;
  wire order_rule = order_kept | (chosen_fresh & jump_room);
  wire room_rule = output_load <= 4'd7;
  wire run_rule = ~clear_running & ~arm & ((arm_state == RUNNING) | ((arm_state == REINSERTING) & chosen_pending));
  // an access never holds back a running stream, whose lost lead a stream of
  // gap 8 never wins back. arming pops wait for it, so that they read the new context
  wire access_rule = ~withhold & ~(chosen_held & chosen_pending);
  wire issue = issue_phase & due_rule & order_rule & room_rule & access_rule & run_rule;
  wire root_pop = issue & ~queue_chosen & ~queue_second_jump;
  wire queue_remove = issue & queue_valid & ~queue_second_jump;
  wire queue_second_remove = issue & queue_second_jump;

  always @(posedge clk) begin
    if (!rst_n)
      jump_age <= 4'd0;
    else
      jump_age <= {jump_age[3:1], issue & (queue_second_jump | (~queue_first & queue_chosen) | ~order_kept)};
  end

  // configuration access, joined to a pop of its stream or in a free issue slot
  reg [4:0] access_wait;
  wire stream_running;
  wire access_join = issue_phase & access_waiting & ~clear_running & ((issue & chosen_held & chosen_active) | stream_running);
  wire access_start = issue_phase & ~issue & access_waiting & ~stream_busy & ~clear_running;

  always @(posedge clk) begin
    if (!rst_n || ctx_ack)
      access_open <= 1'b0;
    else if (access_start || access_join)
      access_open <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n || !ctx_req || access_open || access_start || access_join)
      access_wait <= 5'd0;
    else if (access_wait != 5'd18)
      access_wait <= access_wait + 5'd1;
  end

  // a withheld slot delays the pops behind it by one slot. a stream that
  // popped 8 cycles back keeps its slot, and the slot before it, unless the
  // two slots before it went to such streams as well, which no lane of at
  // most 10 departures in 32 ticks has. after 8 cycles only a candidate more
  // than 28 ticks ahead gives up its slot, or 24 in such a run, so that the
  // pops behind it keep lead to spare. after 16 cycles one kept slot is
  // enough, and after 18 cycles any slot is withheld
  reg [1:0] fresh_before;

  always @(posedge clk) begin
    if (!rst_n)
      fresh_before <= 2'b00;
    else if (issue_phase)
      fresh_before <= {fresh_before[0], chosen_fresh};
  end

  wire fresh_run = chosen_fresh & (&fresh_before);
  wire wait_8 = access_wait[3] | access_wait[4];
  wire wait_16 = access_wait[4];
  wire wait_18 = access_wait[4] & access_wait[1];
  assign withhold = wait_18 | (wait_16 & (~chosen_fresh | fresh_before[0])) |
                    (wait_8 & fresh_run & chosen_spare) |
                    (wait_8 & ~chosen_fresh & ~fresh_next & chosen_active & chosen_withhold_lead);

  // floor for the port merge
  // the earliest (time, stream) that the lane can still bring out while its
  // output queue is empty, from the due candidate and the operations in flight.
  // Every term only rises while the lane runs, so a floor two cycles old is
  // still a bound, and the merge takes an earlier head of another lane
  // instead of waiting for this lane.
  wire running = (arm_state == RUNNING) & ~clear_running & ~arm & ~candidate_pending;
  reg candidate_term;
  reg [43:0] candidate_key;
  reg flight_term;
  reg [43:0] flight_key;
  reg [1:0] stopped;
  wire flight_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      candidate_term <= 1'b0;
      flight_term <= 1'b0;
      stopped <= 2'b11;
    end else begin
      candidate_term <= candidate_active & candidate_due;
      flight_term <= flight_floor_valid;
      stopped <= {stopped[0], ~running};
    end
  end

  always @(posedge clk) begin
    candidate_key <= candidate[43:0];
    flight_key <= flight_floor;
  end

  heap_key_less u_flight_candidate (
    .a({2'b01, flight_key}),
    .b({2'b01, candidate_key}),
    .less(flight_first)
  );

  always @(posedge clk) begin
    if (!rst_n)
      floor_valid <= 1'b0;
    else
      floor_valid <= candidate_term | flight_term;
  end

  always @(posedge clk) begin
    floor <= flight_term & (~candidate_term | flight_first) ? flight_key : candidate_key;
  end

  assign hold = ~running | (|stopped);

  txs_lane_heap u_heap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rewrite(rewrite),
    .fill(clear_running | rewrite),
    .fill_address(sequence_count[6:0]),
    .root_pop(root_pop),
    .insert_valid(queue_valid),
    .insert_key(queue_head),
    .root(root)
  );

  txs_lane_reinsert_queue u_reinsert_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(rewrite),
    .insert(reinsert_valid),
    .insert_key(reinsert_key),
    .remove(queue_remove),
    .remove_second(queue_second_remove),
    .head_valid(queue_valid),
    .head(queue_head),
    .head_fresh(queue_fresh),
    .second_valid(queue_second_valid),
    .second(queue_second),
    .second_fresh(queue_second_fresh)
  );

  txs_lane_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clear_running),
    .clear_address(sequence_count),
    .arm(arm),
    .start_time(start_time),
    .issue_slot(issue_phase),
    .pop(issue),
    .pop_key(chosen),
    .access_start(access_start),
    .access_join(access_join),
    .access_write(ctx_write),
    .access_stream(ctx_stream),
    .access_wdata(ctx_wdata),
    .stream_busy(stream_busy),
    .stream_running(stream_running),
    .access_ack(ctx_ack),
    .access_rdata(ctx_rdata),
    .departures_in_flight(departures_in_flight),
    .active_in_flight(active_in_flight),
    .bound_valid(bound_valid),
    .bound(bound),
    .flight_floor_valid(flight_floor_valid),
    .flight_floor(flight_floor),
    .returning_next(returning_next),
    .returning_time(returning_time),
    .depart_push(depart_push),
    .depart_word(depart_word),
    .reinsert_valid(reinsert_valid),
    .reinsert_arming(reinsert_arming),
    .reinsert_key(reinsert_key)
  );

  // a departure leaves the output queue once nothing earlier can still come
  // from the lane, judged against the candidate and flight terms a cycle old
  wire push_after_candidate;
  wire push_after_flight;
  wire head_after_candidate;
  wire head_after_flight;
  wire second_after_candidate;
  wire second_after_flight;
  wire [45:0] second_word;
  wire [43:0] push_key = {depart_word[36:2], depart_word[45:37]};
  wire [43:0] head_key = {out_word[36:2], out_word[45:37]};
  wire [43:0] waiting_second_key = {second_word[36:2], second_word[45:37]};

  heap_key_less u_candidate_push (
    .a({2'b01, candidate_key}),
    .b({2'b01, push_key}),
    .less(push_after_candidate)
  );

  heap_key_less u_flight_push (
    .a({2'b01, flight_key}),
    .b({2'b01, push_key}),
    .less(push_after_flight)
  );

  heap_key_less u_candidate_head (
    .a({2'b01, candidate_key}),
    .b({2'b01, head_key}),
    .less(head_after_candidate)
  );

  heap_key_less u_flight_head (
    .a({2'b01, flight_key}),
    .b({2'b01, head_key}),
    .less(head_after_flight)
  );

  heap_key_less u_candidate_second (
    .a({2'b01, candidate_key}),
    .b({2'b01, waiting_second_key}),
    .less(second_after_candidate)
  );

  heap_key_less u_flight_second (
    .a({2'b01, flight_key}),
    .b({2'b01, waiting_second_key}),
    .less(second_after_flight)
  );

  wire push_clear = ~(candidate_term & push_after_candidate) & ~(flight_term & push_after_flight);
  wire head_clear = ~(candidate_term & head_after_candidate) & ~(flight_term & head_after_flight);
  wire second_clear = ~(candidate_term & second_after_candidate) & ~(flight_term & second_after_flight);

  txs_lane_output_queue u_output_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(arm),
    .push(depart_push),
    .push_word(depart_word),
    .push_clear(push_clear),
    .head_clear(head_clear),
    .second_clear(second_clear),
    .take(out_take),
    .head_valid(output_valid),
    .head(out_word),
    .head_ready(output_ready),
    .second(second_word),
    .waiting(output_waiting),
    .count(output_count)
  );

  assign out_valid = output_valid & output_ready & ~arm;

endmodule
