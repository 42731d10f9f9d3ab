module txs_lane_output_queue (
  input clk,
  input rst_n,
  input scan_en,
  input flush,
  input push,
  input [45:0] push_word,
  input push_clear,
  input head_clear,
  input second_clear,
  input take,
  output head_valid,
  output [45:0] head,
  output head_ready,
  output [45:0] second,
  output [3:0] waiting,
  output reg [3:0] count
);

  // entries in (time, stream) order from the read pointer. a departure that
  // went ahead of an earlier one is held until that one has been pushed, so
  // each entry carries a clear bit, set at the push or later in the first
  // two places. an entry that becomes the head has been judged there
  reg [2:0] read_pointer;
  reg [7:0] clear;
  wire [45:0] entry [0:7];
  wire [7:0] member;
  wire [7:0] ahead;
  wire [7:0] offset_zero;
  wire [7:0] reachable;
  wire [43:0] push_key = {push_word[36:2], push_word[45:37]};

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_position
      localparam [2:0] POSITION = index;
      wire [2:0] offset = POSITION - read_pointer;
      wire entry_before_push;

      heap_key_less u_order (
        .a({2'b01, entry[index][36:2], entry[index][45:37]}),
        .b({2'b01, push_key}),
        .less(entry_before_push)
      );

      assign member[index] = {1'b0, offset} < count;
      assign ahead[index] = member[index] & entry_before_push;
      assign offset_zero[index] = offset == 3'd0;
      assign reachable[index] = {1'b0, offset} <= count;
    end
  endgenerate

  // the pushed word goes after the entries ahead of it, and the rest move up one
  wire [7:0] insert_here;
  wire [7:0] move_up;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      localparam integer PREVIOUS = (index + 7) % 8;
      wire gated_clk;
      reg [45:0] stored;
      wire first_after = offset_zero[index] | ahead[PREVIOUS];

      assign insert_here[index] = push & reachable[index] & ~ahead[index] & first_after;
      assign move_up[index] = push & reachable[index] & ~ahead[index] & ~first_after;

      clock_gate u_gate (
        .clk(clk),
        .enable(insert_here[index] | move_up[index]),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always @(posedge gated_clk)
        stored <= insert_here[index] ? push_word : entry[PREVIOUS];

      assign entry[index] = stored;
    end
  endgenerate

  // clear bits
  wire [2:0] second_pointer = read_pointer + 3'd1;
  wire [7:0] clear_now = clear | ({7'd0, head_clear} << read_pointer) | ({7'd0, second_clear} << second_pointer);

  always @(posedge clk) begin
    if (!rst_n || flush)
      clear <= 8'd0;
    else
      clear <= (insert_here & {8{push_clear}}) | (move_up & {clear_now[6:0], clear_now[7]}) |
               (~insert_here & ~move_up & clear_now);
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'b0, take};
      count <= count + {3'd0, push} - {3'd0, take};
    end
  end

  assign head_valid = count != 4'd0;
  assign head = entry[read_pointer];
  assign head_ready = clear[read_pointer];
  assign second = entry[second_pointer];

  // entries still held
  wire [7:0] held = member & ~clear;

  assign waiting = {3'd0, held[0]} + {3'd0, held[1]} + {3'd0, held[2]} + {3'd0, held[3]} +
                   {3'd0, held[4]} + {3'd0, held[5]} + {3'd0, held[6]} + {3'd0, held[7]};

endmodule
