module txs_lane_context (
  input clk,
  input rst_n,
  input scan_en,
  input clearing,
  input [7:0] clear_address,
  input arm,
  input [34:0] start_time,
  input issue_slot,
  input pop,
  input [45:0] pop_key,
  input access_start,
  input access_join,
  input access_write,
  input [8:0] access_stream,
  input [127:0] access_wdata,
  output stream_busy,
  output stream_running,
  output access_ack,
  output [127:0] access_rdata,
  output [1:0] departures_in_flight,
  output active_in_flight,
  output reg bound_valid,
  output reg [43:0] bound,
  output flight_floor_valid,
  output [43:0] flight_floor,
  output returning_next,
  output [34:0] returning_time,
  output depart_push,
  output [45:0] depart_word,
  output reinsert_valid,
  output reinsert_arming,
  output [45:0] reinsert_key
);

  // age of the operations in the pipeline
  reg [7:1] pop_age;
  reg [3:1] access_age;

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_age <= 7'd0;
      access_age <= 3'd0;
    end else begin
      pop_age <= {pop_age[6:1], pop};
      access_age <= {access_age[2:1], access_start};
    end
  end

  // popped entry, read address at age 1
  reg [43:0] popped_key;
  reg popped_arming;
  reg popped_active;
  wire popped_clk;

  clock_gate u_popped_gate (
    .clk(clk),
    .enable(issue_slot),
    .scan_en(scan_en),
    .gated_clk(popped_clk)
  );

  always @(posedge popped_clk) begin
    popped_key <= pop_key[43:0];
    popped_arming <= pop_key[45:44] == 2'b00;
  end

  // departures of operations in flight are dropped on arm
  always @(posedge clk) begin
    if (!rst_n || arm)
      popped_active <= 1'b0;
    else if (issue_slot)
      popped_active <= pop_key[45:44] == 2'b01;
  end

  // context read data, registered at age 2
  reg [43:0] read_key;
  reg read_arming;
  reg read_active;
  reg [127:0] stored_context;
  wire read_key_clk;
  wire context_clk;
  wire [63:0] bank0_low_data;
  wire [63:0] bank0_high_data;
  wire [63:0] bank1_low_data;
  wire [63:0] bank1_high_data;

  clock_gate u_read_key_gate (
    .clk(clk),
    .enable(pop_age[2]),
    .scan_en(scan_en),
    .gated_clk(read_key_clk)
  );

  clock_gate u_context_gate (
    .clk(clk),
    .enable(pop_age[2] | access_age[2]),
    .scan_en(scan_en),
    .gated_clk(context_clk)
  );

  always @(posedge read_key_clk) begin
    read_key <= popped_key;
    read_arming <= popped_arming;
  end

  // the access stream is held on its input until the acknowledge
  wire read_bank = access_age[2] ? access_stream[0] : popped_key[0];

  always @(posedge context_clk)
    stored_context <= read_bank ? {bank1_high_data, bank1_low_data} : {bank0_high_data, bank0_low_data};

  always @(posedge clk) begin
    if (!rst_n || arm)
      read_active <= 1'b0;
    else if (pop_age[2])
      read_active <= popped_active;
  end

  // context fields
  wire [23:0] frame_gap = stored_context[23:0];
  wire [15:0] burst_size = stored_context[39:24];
  wire [31:0] burst_gap = stored_context[71:40];
  wire [15:0] loop_limit = stored_context[87:72];
  wire [15:0] frames_sent = stored_context[103:88];
  wire [15:0] bursts_sent = stored_context[119:104];
  wire stream_enable = stored_context[120];

  // burst and loop decisions at age 3
  wire [16:0] frames_after = {1'b0, frames_sent} + 17'd1;
  wire [16:0] burst_length = burst_size == 16'd0 ? 17'd1 : {1'b0, burst_size};
  wire [15:0] bursts_after = bursts_sent + 16'd1;
  wire within_burst = frames_after < burst_length;
  wire loop_done = (loop_limit != 16'd0) & (bursts_after >= loop_limit);
  reg decided_within;
  reg decided_first;
  reg decided_last;
  reg decided_idle;
  reg decided_enable;
  reg [31:0] decided_gap;
  wire decided_clk;

  clock_gate u_decided_gate (
    .clk(clk),
    .enable(pop_age[3]),
    .scan_en(scan_en),
    .gated_clk(decided_clk)
  );

  always @(posedge decided_clk) begin
    decided_within <= within_burst;
    decided_first <= frames_sent == 16'd0;
    decided_last <= ~within_burst & loop_done;
    decided_idle <= ~stream_enable | (~read_arming & ~within_burst & loop_done);
    decided_enable <= stream_enable;
    decided_gap <= within_burst & ~read_arming ? {8'd0, frame_gap} : burst_gap;
  end

  // next key and write-back data at age 4
  wire [34:0] base_time = read_arming ? start_time : read_key[43:9];
  wire [34:0] next_time = base_time + {3'd0, decided_gap};
  wire [31:0] burst_counts = decided_within ? {bursts_sent, frames_after[15:0]} : {bursts_after, 16'd0};
  wire [31:0] next_counts = read_arming ? 32'd0 : decided_enable ? burst_counts : stored_context[119:88];
  reg [45:0] next_key;
  reg [34:0] next_popped_time;
  reg [127:0] next_context;
  reg next_arming;
  reg next_active;
  wire next_clk;

  clock_gate u_next_gate (
    .clk(clk),
    .enable(pop_age[4]),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always @(posedge next_clk) begin
    next_key <= decided_idle ? {2'b10, 35'd0, read_key[8:0]} : {2'b01, next_time, read_key[8:0]};
    next_popped_time <= read_key[43:9];
    next_context <= {stored_context[127:120], next_counts, stored_context[87:0]};
    next_arming <= read_arming;
    next_active <= read_active;
  end

  assign depart_push = pop_age[4] & read_active & decided_enable & ~arm;
  assign depart_word = {read_key[8:0], read_key[43:9], decided_first, decided_last};

  // key held for the reinsert at age 7
  reg [45:0] returning_key;
  reg returning_arming;
  reg returning_active;
  wire returning_clk;

  clock_gate u_returning_gate (
    .clk(clk),
    .enable(pop_age[6]),
    .scan_en(scan_en),
    .gated_clk(returning_clk)
  );

  always @(posedge returning_clk) begin
    returning_key <= next_key;
    returning_arming <= next_arming;
    returning_active <= next_active;
  end

  assign reinsert_valid = pop_age[7];
  assign reinsert_key = returning_key;
  assign reinsert_arming = returning_arming;

  // access joined to a pop of its stream, performed at its write-back
  reg join_pending;
  reg join_write_back;

  always @(posedge clk) begin
    if (!rst_n || join_write_back)
      join_pending <= 1'b0;
    else if (access_join)
      join_pending <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      join_write_back <= 1'b0;
    else
      join_write_back <= join_pending & pop_age[5] & (next_key[8:0] == access_stream);
  end

  // context memories, read at age 1 and written back at age 6
  wire write_back = pop_age[6];
  wire [127:0] written_back = join_write_back & access_write ? {7'd0, access_wdata[120:0]} : next_context;
  wire read_cycle = pop_age[1] | access_age[1];
  wire access_store = access_age[1] & access_write;
  wire [8:0] read_stream = access_age[1] ? access_stream : popped_key[8:0];
  wire bank_select = write_back ? next_key[0] : read_stream[0];
  wire [7:0] word_address = clearing ? clear_address : write_back ? next_key[8:1] : read_stream[8:1];
  wire [127:0] store_data = clearing ? 128'd0 : write_back ? written_back : {7'd0, access_wdata[120:0]};
  wire bank0_enable = clearing | ((write_back | read_cycle) & ~bank_select);
  wire bank1_enable = clearing | ((write_back | read_cycle) & bank_select);
  wire bank0_write = clearing | ((write_back | access_store) & ~bank_select);
  wire bank1_write = clearing | ((write_back | access_store) & bank_select);

  sram_256x64 u_context_bank0_low (
    .clk(clk),
    .enable(bank0_enable),
    .write_enable(bank0_write),
    .address(word_address),
    .write_data(store_data[63:0]),
    .read_data(bank0_low_data)
  );

  sram_256x64 u_context_bank0_high (
    .clk(clk),
    .enable(bank0_enable),
    .write_enable(bank0_write),
    .address(word_address),
    .write_data(store_data[127:64]),
    .read_data(bank0_high_data)
  );

  sram_256x64 u_context_bank1_low (
    .clk(clk),
    .enable(bank1_enable),
    .write_enable(bank1_write),
    .address(word_address),
    .write_data(store_data[63:0]),
    .read_data(bank1_low_data)
  );

  sram_256x64 u_context_bank1_high (
    .clk(clk),
    .enable(bank1_enable),
    .write_enable(bank1_write),
    .address(word_address),
    .write_data(store_data[127:64]),
    .read_data(bank1_high_data)
  );

  // configuration access
  assign access_ack = access_age[3] | join_write_back;
  assign access_rdata = join_write_back ? next_context : stored_context;
  wire popped_busy = pop_age[2] & (popped_key[8:0] == access_stream);
  wire read_busy = pop_age[4] & (read_key[8:0] == access_stream);
  assign stream_busy = popped_busy | read_busy;
  assign stream_running = (popped_busy & popped_active) | (read_busy & read_active);

  // streams in flight. a stream can pop ahead of an earlier root, so the
  // earliest of them is not always the oldest
  wire popped_before_read;
  wire popped_before_next;
  wire read_before_next;

  heap_key_less u_popped_read (
    .a({2'b01, popped_key}),
    .b({2'b01, read_key}),
    .less(popped_before_read)
  );

  heap_key_less u_popped_next (
    .a({2'b01, popped_key}),
    .b({2'b01, next_popped_time, next_key[8:0]}),
    .less(popped_before_next)
  );

  heap_key_less u_read_next (
    .a({2'b01, read_key}),
    .b({2'b01, next_popped_time, next_key[8:0]}),
    .less(read_before_next)
  );

  wire earliest_next = pop_age[5] & next_active;
  wire earliest_read = pop_age[3] & read_active;
  wire earliest_popped = pop_age[1] & popped_active;
  wire take_popped = earliest_popped & (~earliest_read | popped_before_read) & (~earliest_next | popped_before_next);
  wire take_read = earliest_read & ~take_popped & (~earliest_next | read_before_next);
  wire [34:0] earliest_time = take_popped ? popped_key[43:9] : take_read ? read_key[43:9] : next_popped_time;
  wire [8:0] earliest_stream = take_popped ? popped_key[8:0] : take_read ? read_key[8:0] : next_key[8:0];

  // bound for the next issue slot, set in the cycle before it
  always @(posedge clk) begin
    bound_valid <= earliest_next | earliest_read | earliest_popped;
    bound <= {earliest_time + 35'd8, earliest_stream};
  end

  // next key back before the next slot
  assign returning_next = pop_age[5] & next_active & (next_key[45:44] == 2'b01);
  assign returning_time = next_key[43:9];

  // earliest key that the operations in flight can still bring out: the
  // departure of the oldest pop whose word is not yet queued, and the next
  // keys already computed, each exact
  wire popped_term = |pop_age[2:1] & popped_active;
  wire read_term = |pop_age[4:3] & read_active;
  wire next_term = |pop_age[6:5] & next_active & (next_key[45:44] == 2'b01);
  wire returning_term = pop_age[7] & returning_active & (returning_key[45:44] == 2'b01);
  wire departure_term = read_term | popped_term;
  wire [43:0] departure_key = popped_term & (~read_term | popped_before_read) ? popped_key : read_key;
  wire returning_first;
  wire next_first;

  heap_key_less u_returning_next (
    .a({2'b01, returning_key[43:0]}),
    .b({2'b01, next_key[43:0]}),
    .less(returning_first)
  );

  wire key_term = next_term | returning_term;
  wire [43:0] later_key = returning_term & (~next_term | returning_first) ? returning_key[43:0] : next_key[43:0];

  heap_key_less u_next_departure (
    .a({2'b01, later_key}),
    .b({2'b01, departure_key}),
    .less(next_first)
  );

  assign flight_floor_valid = departure_term | key_term;
  assign flight_floor = key_term & (~departure_term | next_first) ? later_key : departure_key;

  assign departures_in_flight = {1'b0, pop_age[2] & popped_active} + {1'b0, pop_age[4] & read_active};
  wire popped_in_flight = |pop_age[2:1] & popped_active;
  wire read_in_flight = |pop_age[4:3] & read_active;
  wire next_in_flight = |pop_age[6:5] & next_active;
  wire returning_in_flight = pop_age[7] & returning_active;
  assign active_in_flight = popped_in_flight | read_in_flight | next_in_flight | returning_in_flight;

endmodule
