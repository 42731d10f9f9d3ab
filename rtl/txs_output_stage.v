module txs_output_stage (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         discard,
  input         in_valid,
  input  [47:0] in_data,
  output        stage_credit,
  output        stage_held,
  output        dep_valid,
  output [47:0] dep_data,
  input         dep_ready,
  input  [34:0] local_time,
  output [31:0] count,
  output [31:0] late_count
);

  // pin register and the buffer behind it
  // the launch queue sends a word only into a free place and gets the place back with the
  // word's transfer, which takes six cycles round the loop, so the pin register and five
  // slots move one word every cycle.
  reg        pin_valid;
  reg [47:0] pin_data;
  wire [5*48-1:0] buffer;
  reg [2:0]  write_pointer;
  reg [2:0]  read_pointer;
  reg [2:0]  held;
  reg        flush;

  always @(posedge clk) begin
    if (!rst_n)
      flush <= 1'b0;
    else
      flush <= discard;
  end

  wire buffer_empty = held == 3'd0;
  wire arriving = in_valid && !flush;

  // dep_ready drives only these two terms
  wire pin_load = !pin_valid || dep_ready;
  wire bypass = pin_load && buffer_empty;

  wire push = arriving && !bypass;
  wire pop = pin_load && !buffer_empty;

  always @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else if (pin_load)
      pin_valid <= !flush && (!buffer_empty || in_valid);
  end

  always @(posedge clk) begin
    if (pin_load && !flush)
      pin_data <= buffer_empty ? in_data : buffer[read_pointer*48 +: 48];
  end

  genvar index;

  // the slot is written whenever a word arrives and kept only when pushed
  generate
    for (index = 0; index < 5; index = index + 1) begin : g_slot
      wire       slot_clk;
      reg [47:0] stored;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (arriving && write_pointer == index),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        stored <= in_data;
      end

      assign buffer[index*48 +: 48] = stored;
    end
  endgenerate

  // slot pointers, modulo five
  wire [2:0] write_following = write_pointer == 3'd4 ? 3'd0 : write_pointer + 3'd1;
  wire [2:0] read_following = read_pointer == 3'd4 ? 3'd0 : read_pointer + 3'd1;

  always @(posedge clk) begin
    if (!rst_n || flush)
      write_pointer <= 3'd0;
    else if (push)
      write_pointer <= write_following;
  end

  always @(posedge clk) begin
    if (!rst_n || flush)
      read_pointer <= 3'd0;
    else if (pop)
      read_pointer <= read_following;
  end

  always @(posedge clk) begin
    if (!rst_n || flush)
      held <= 3'd0;
    else
      held <= held + {2'd0, push} - {2'd0, pop};
  end

  assign dep_valid = pin_valid;
  assign dep_data = pin_data;

  // transfers at the pins
  reg        transfer;
  reg [31:0] transfers;

  always @(posedge clk) begin
    if (!rst_n)
      transfer <= 1'b0;
    else
      transfer <= pin_valid && dep_ready;
  end

  always @(posedge clk) begin
    if (!rst_n)
      transfers <= 32'd0;
    else
      transfers <= transfers + {31'd0, transfer};
  end

  assign count = transfers;
  assign stage_credit = transfer;
  assign stage_held = pin_valid;

  // late departures
  // A transfer is judged in the next cycle, when the launch queue's local
  // time runs five ahead of the transfer's timebase, so five is added to the
  // word's time. Its time is taken as the value nearest that timebase, so a
  // word is late by 1 to 2^34 - 1 ticks when the difference is below 2^34.
  // The difference is taken in three parts, the upper two with and without
  // a borrow in, and the parts are joined a cycle later.
  reg [34:0] transfer_time;
  reg        judged;
  reg        low_zero;
  reg        low_borrow;
  reg [1:0]  middle_zero;
  reg [1:0]  middle_borrow;
  reg [1:0]  high_zero;
  reg [1:0]  high_sign;
  reg        late;
  reg [31:0] late_transfers;

  always @(posedge clk) begin
    transfer_time <= pin_data[36:2] + 35'd5;
  end

  // with a borrow in, a - b - 1 is a + ~b
  wire [12:0] low_difference = {1'b0, local_time[11:0]} - {1'b0, transfer_time[11:0]};
  wire [12:0] middle_plain = {1'b0, local_time[23:12]} - {1'b0, transfer_time[23:12]};
  wire [12:0] middle_borrowed = {1'b0, local_time[23:12]} + {1'b1, ~transfer_time[23:12]};
  wire [10:0] high_plain = local_time[34:24] - transfer_time[34:24];
  wire [10:0] high_borrowed = local_time[34:24] + ~transfer_time[34:24];

  always @(posedge clk) begin
    if (!rst_n)
      judged <= 1'b0;
    else
      judged <= transfer;
  end

  always @(posedge clk) begin
    low_zero <= low_difference[11:0] == 12'd0;
    low_borrow <= low_difference[12];
    middle_zero <= {middle_borrowed[11:0] == 12'd0, middle_plain[11:0] == 12'd0};
    middle_borrow <= {middle_borrowed[12], middle_plain[12]};
    high_zero <= {high_borrowed == 11'd0, high_plain == 11'd0};
    high_sign <= {high_borrowed[10], high_plain[10]};
  end

  wire high_borrow = middle_borrow[low_borrow];

  always @(posedge clk) begin
    if (!rst_n)
      late <= 1'b0;
    else
      late <= judged && !(low_zero && middle_zero[low_borrow] && high_zero[high_borrow]) && !high_sign[high_borrow];
  end

  always @(posedge clk) begin
    if (!rst_n)
      late_transfers <= 32'd0;
    else
      late_transfers <= late_transfers + {31'd0, late};
  end

  assign late_count = late_transfers;

endmodule
