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
  localparam [1:0] RUNNING = 2'd0;
  localparam [1:0] DRAINING = 2'd1;
  localparam [1:0] REWRITING = 2'd2;
  localparam [1:0] REINSERTING = 2'd3;

  wire [45:0] root;
  wire queue_valid;
  wire [45:0] queue_head;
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
  wire [2:0] output_count;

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
  wire root_due = root_lead[34] | (root_lead[33:0] <= ISSUE_WINDOW);
  wire queue_due = queue_lead[34] | (queue_lead[33:0] <= ISSUE_WINDOW);
  wire candidate_due = queue_first ? queue_due : root_due;

  // order against the oldest active stream in flight
  wire root_before_bound;
  wire queue_before_bound;
  wire candidate_before_bound = queue_first ? queue_before_bound : root_before_bound;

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

  // stream of a waiting access. the stream compares run beside the key
  // compare, off the root path
  reg access_open;
  wire access_waiting = ctx_req & ~access_open;
  wire root_held = access_waiting & (root[8:0] == ctx_stream);
  wire queue_held = access_waiting & (queue_head[8:0] == ctx_stream);
  wire candidate_held = queue_first ? queue_held : root_held;

  // candidates that can give up a slot
  wire root_spare = ~root_lead[34] & (root_lead[33:0] > SPARE_LEAD);
  wire queue_spare = ~queue_lead[34] & (queue_lead[33:0] > SPARE_LEAD);
  wire candidate_spare = queue_first ? queue_spare : root_spare;

  // issue rules
  wire withhold;
  wire [2:0] output_load = output_count + {1'b0, departures_in_flight};
  wire due_rule = candidate_pending | (candidate_active & candidate_due);
  wire order_rule = ~candidate_active | ~bound_valid | candidate_before_bound;
  wire room_rule = output_load <= 3'd3;
  wire run_rule = ~clear_running & ~arm & ((arm_state == RUNNING) | ((arm_state == REINSERTING) & candidate_pending));
  // an access never holds back a running stream, whose lost lead a stream of
  // gap 8 never wins back. arming pops wait for it, so that they read the new context
  wire access_rule = ~withhold & ~(candidate_held & candidate_pending);
  wire issue = issue_phase & due_rule & order_rule & room_rule & access_rule & run_rule;
  wire root_pop = issue & ~queue_first;
  wire queue_remove = issue & queue_valid;

  // configuration access, joined to a pop of its stream or in a free issue slot
  reg [4:0] access_wait;
  wire stream_running;
  wire access_join = issue_phase & access_waiting & ~clear_running & ((issue & candidate_held & candidate_active) | stream_running);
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
    else if (!access_wait[4])
      access_wait <= access_wait + 5'd1;
  end

  // a withheld slot delays the pops behind it by one slot. after 8 cycles
  // only a candidate more than 24 ticks ahead gives up its slot, so that it
  // still pops more than 22 ticks ahead, and after 16 cycles any candidate does
  assign withhold = access_wait[4] | (access_wait[3] & candidate_active & candidate_spare);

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
    .head_valid(queue_valid),
    .head(queue_head)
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
    .pop_key(candidate),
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
    .depart_push(depart_push),
    .depart_word(depart_word),
    .reinsert_valid(reinsert_valid),
    .reinsert_arming(reinsert_arming),
    .reinsert_key(reinsert_key)
  );

  txs_lane_output_queue u_output_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .flush(arm),
    .push(depart_push),
    .push_word(depart_word),
    .take(out_take),
    .head_valid(output_valid),
    .head(out_word),
    .count(output_count)
  );

  assign out_valid = output_valid & ~arm;

endmodule
