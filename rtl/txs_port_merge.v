module txs_port_merge #(
  parameter LANES = 2,
  parameter LANE_BITS = 1
) (
  input                   clk,
  input                   rst_n,
  input                   flush,
  input  [LANES-1:0]      lane_valid,
  input  [LANES*46-1:0]   lane_word,
  input  [LANES-1:0]      lane_hold,
  input  [LANES-1:0]      lane_floor_valid,
  input  [LANES*44-1:0]   lane_floor,
  output [LANES-1:0]      lane_take,
  input                   advance,
  output                  merge_valid,
  output [45+LANE_BITS:0] merge_word
);

  reg                     held_valid;
  reg [45+LANE_BITS:0]    held_word;

  // pairwise order of the lane heads
  // later_first[i*LANES+j] (i < j) is set when lane j's (time, stream) is strictly before lane i's.
  // The sign of one 44-bit difference of {time, stream} compares the times modulo 2^35.
  wire [LANES*LANES-1:0] later_first;

  genvar i;
  genvar j;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_row
      for (j = 0; j < LANES; j = j + 1) begin : g_col
        if (j > i) begin : g_pair
          wire [43:0] key_low  = {lane_word[i*46+36 -: 35], lane_word[i*46+45 -: 9]};
          wire [43:0] key_high = {lane_word[j*46+36 -: 35], lane_word[j*46+45 -: 9]};
          wire [43:0] difference = key_high - key_low;
          assign later_first[i*LANES+j] = difference[43];
        end else begin : g_none
          assign later_first[i*LANES+j] = 1'b0;
        end
      end
    end
  endgenerate

  // winner of the heads
  wire [LANES-1:0] winner;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_win
      wire [LANES-1:0] beats;
      for (j = 0; j < LANES; j = j + 1) begin : g_beat
        if (j < i) begin : g_lower
          assign beats[j] = !lane_valid[j] || later_first[j*LANES+i];
        end else if (j > i) begin : g_higher
          assign beats[j] = !lane_valid[j] || !later_first[i*LANES+j];
        end else begin : g_self
          assign beats[j] = 1'b1;
        end
      end
      assign winner[i] = lane_valid[i] && (&beats);
    end
  endgenerate

  // heads against the floors of the lanes with empty queues
  // head_clear[i] is set when lane i's head comes before every departure that
  // a lane with an empty queue can still bring out, ties going to the lower lane
  wire [LANES-1:0] head_clear;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_clear
      wire [LANES-1:0] clear_of;
      for (j = 0; j < LANES; j = j + 1) begin : g_floor
        if (j == i) begin : g_self
          assign clear_of[j] = 1'b1;
        end else begin : g_other
          wire [43:0] head_key = {lane_word[i*46+36 -: 35], lane_word[i*46+45 -: 9]};
          wire [43:0] distance = lane_floor[j*44 +: 44] - head_key;
          wire ahead = j > i ? !distance[43] : !distance[43] && (|distance);
          assign clear_of[j] = lane_valid[j] || !lane_floor_valid[j] || ahead;
        end
      end
      assign head_clear[i] = &clear_of;
    end
  endgenerate

  wire stall = |(~lane_valid & lane_hold);
  wire room = !held_valid || advance;
  wire take = !flush && !stall && room && (|(winner & head_clear));

  assign lane_take = winner & {LANES{take}};

  // selected word
  reg [45+LANE_BITS:0] selected;
  integer lane;

  always @(*) begin
    selected = {(46+LANE_BITS){1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (winner[lane])
        selected = selected | {lane[LANE_BITS-1:0], lane_word[lane*46 +: 46]};
    end
  end

  // merge register
  always @(posedge clk) begin
    if (!rst_n || flush)
      held_valid <= 1'b0;
    else if (room)
      held_valid <= take;
  end

  always @(posedge clk) begin
    if (take)
      held_word <= selected;
  end

  assign merge_valid = held_valid;
  assign merge_word = held_word;

endmodule
