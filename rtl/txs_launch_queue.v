module txs_launch_queue (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [47:0] time_lead,
  input         discard,
  input         port_valid,
  input  [47:0] port_data,
  output        port_credit,
  input         stage_credit,
  input         stage_held,
  output        link_valid,
  output [47:0] link_data,
  output        overrun,
  output [34:0] local_now
);

  // time compares, registered as 12-bit pieces and joined in the next cycle, so that no carry
  // runs the full width in one cycle
  function [4:0] pieces_34;
    input [33:0] a;
    input [33:0] b;
    begin
      pieces_34 = {a[33:24] <= b[33:24], a[33:24] < b[33:24], a[23:12] <= b[23:12], a[23:12] < b[23:12],
                   a[11:0] < b[11:0]};
    end
  endfunction

  function less_34;
    input [4:0] pieces;
    reg borrow;
    begin
      borrow = pieces[0];
      borrow = borrow ? pieces[2] : pieces[1];
      less_34 = borrow ? pieces[4] : pieces[3];
    end
  endfunction

  function [7:0] pieces_48;
    input [47:0] a;
    input [47:0] b;
    begin
      pieces_48 = {a[47] ^ b[47], a[46:36] <= b[46:36], a[46:36] < b[46:36], a[35:24] <= b[35:24],
                   a[35:24] < b[35:24], a[23:12] <= b[23:12], a[23:12] < b[23:12], a[11:0] < b[11:0]};
    end
  endfunction

  function not_before;
    input [7:0] pieces;
    reg borrow;
    begin
      borrow = pieces[0];
      borrow = borrow ? pieces[2] : pieces[1];
      borrow = borrow ? pieces[4] : pieces[3];
      borrow = borrow ? pieces[6] : pieces[5];
      not_before = !(pieces[7] ^ borrow);
    end
  endfunction

  // timebase four cycles ahead, local to this queue
  reg [47:0] local_time;
  reg [12:0] local_high_up;
  reg [12:0] local_high_down;

  always @(posedge clk) begin
    local_time <= time_lead;
    local_high_up <= time_lead[47:35] + 13'd1;
    local_high_down <= time_lead[47:35] - 13'd1;
  end

  // arming discard
  reg discard_local;

  always @(posedge clk) begin
    if (!rst_n)
      discard_local <= 1'b0;
    else
      discard_local <= discard;
  end

  // input register from the partition
  reg        in_valid;
  reg [47:0] in_data;

  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= port_valid;
  end

  always @(posedge clk) begin
    in_data <= port_data;
  end

  // write register
  // the in register's time is compared with the local time, for the 48-bit time nearest the
  // timebase, and with time_lead, which already holds the next cycle's local time, for the
  // release decision of a word that goes from the write register straight to the head
  wire [34:0] in_time = in_data[36:2];
  reg         write_valid;
  reg  [47:0] write_data;
  reg  [4:0]  write_near_pieces;
  reg         write_top_differs;
  reg         write_local_top;
  reg  [12:0] write_high_same;
  reg  [12:0] write_high_up;
  reg  [12:0] write_high_down;
  reg  [4:0]  write_due_pieces;
  reg         write_due_top;

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= in_valid && !discard_local;
  end

  always @(posedge clk) begin
    write_data <= in_data;
    write_near_pieces <= pieces_34(in_time[33:0], local_time[33:0]);
    write_top_differs <= in_time[34] ^ local_time[34];
    write_local_top <= local_time[34];
    write_high_same <= local_time[47:35];
    write_high_up <= local_high_up;
    write_high_down <= local_high_down;
    write_due_pieces <= pieces_34(time_lead[33:0], in_time[33:0]);
    write_due_top <= time_lead[34] ^ in_time[34];
  end

  wire        low_less = less_34(write_near_pieces);
  wire        wrapped = (write_top_differs && write_local_top) || (!write_top_differs && low_less);
  wire        behind = write_top_differs ^ low_less;
  reg  [12:0] write_high;

  always @(*) begin
    if (wrapped && !behind)
      write_high = write_high_up;
    else if (!wrapped && behind)
      write_high = write_high_down;
    else
      write_high = write_high_same;
  end

  wire [60:0] write_entry = {write_high, write_data};
  wire        write_due = !(write_due_top ^ less_34(write_due_pieces));

  // storage
  reg [3:0]  write_pointer;
  reg [15:0] fetch_select;
  reg [4:0]  count;
  reg [60:0] head;
  reg [60:0] second;
  reg  [2:0] stage_credits;

  wire head_due;
  wire write = write_valid && !discard_local;
  wire head_valid = count != 5'd0;
  wire release_head = head_valid && head_due && (stage_credits != 3'd0) && !discard_local;

  wire [16*61-1:0] entries;

  genvar index;

  // entries, each behind its own clock gate
  generate
    for (index = 0; index < 16; index = index + 1) begin : g_entry
      wire       entry_clk;
      reg [60:0] stored;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (write && write_pointer == index),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= write_entry;
      end

      assign entries[index*61 +: 61] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || discard_local)
      write_pointer <= 4'd0;
    else if (write)
      write_pointer <= write_pointer + 4'd1;
  end

  // third oldest entry
  reg [60:0] fetched;
  integer    slot;

  always @(posedge clk) begin
    if (!rst_n || discard_local)
      fetch_select <= 16'd4;
    else if (release_head)
      fetch_select <= {fetch_select[14:0], fetch_select[15]};
  end

  always @(*) begin
    fetched = 61'd0;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (fetch_select[slot])
        fetched = fetched | entries[slot*61 +: 61];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || discard_local)
      count <= 5'd0;
    else
      count <= count + {4'd0, write} - {4'd0, release_head};
  end

  // copies of the two oldest entries
  // a release only moves the second copy into the head, which keeps the store's multiplexer
  // off the path from the release decision
  wire one_left = count == 5'd1;
  wire two_left = count == 5'd2;
  wire head_from_second = release_head && !one_left;
  wire head_from_write = write && (!head_valid || (release_head && one_left));
  wire second_from_store = release_head && count > 5'd2;
  wire second_from_write = write && ((one_left && !release_head) || (two_left && release_head));

  always @(posedge clk) begin
    if (head_from_second)
      head <= second;
    else if (head_from_write)
      head <= write_entry;
  end

  always @(posedge clk) begin
    if (second_from_store)
      second <= fetched;
    else if (second_from_write)
      second <= write_entry;
  end

  // release decision for the next cycle's head
  // a released word reaches the pins three cycles later, so it is due once the local time has
  // reached its time. Both copies are compared every cycle and the choice is made after the
  // registers, which keeps the compares apart.
  reg [7:0] head_pieces;
  reg [7:0] second_pieces;
  reg       write_due_kept;
  reg       due_from_second;
  reg       due_from_write;

  always @(posedge clk) begin
    head_pieces <= pieces_48(local_time, {head[60:48], head[36:2]});
    second_pieces <= pieces_48(local_time, {second[60:48], second[36:2]});
    write_due_kept <= write_due;
    due_from_second <= head_from_second;
    due_from_write <= head_from_write;
  end

  wire head_stays_due = not_before(head_pieces);
  wire second_due = not_before(second_pieces);

  assign head_due = due_from_second ? second_due : due_from_write ? write_due_kept : head_stays_due;

  // entries returned to the partition
  // the partition counts the queue's free entries and takes one back for
  // each pulse, so a word is sent only into an entry that is free
  reg credit_reg;
  reg credit_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_reg <= 1'b0;
      credit_pipe <= 1'b0;
    end else begin
      credit_reg <= release_head;
      credit_pipe <= credit_reg;
    end
  end

  assign port_credit = credit_pipe;

  // places free in the output stage
  // the stage holds six words, its pin register and five slots, and returns
  // a place with each transfer at the pins. An arming discard empties it but
  // for a word held at the pins, whose transfer is still to come.
  reg stage_credit_back;
  reg stage_held_seen;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_credit_back <= 1'b0;
      stage_held_seen <= 1'b0;
    end else begin
      stage_credit_back <= stage_credit;
      stage_held_seen <= stage_held;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      stage_credits <= 3'd6;
    else if (discard_local)
      stage_credits <= 3'd6 - {2'd0, stage_held_seen};
    else
      stage_credits <= stage_credits + {2'd0, stage_credit_back} - {2'd0, release_head};
  end

  // first link register to the output stage
  reg        link_valid_reg;
  reg [47:0] link_data_reg;
  reg [12:0] link_high;

  always @(posedge clk) begin
    if (!rst_n)
      link_valid_reg <= 1'b0;
    else
      link_valid_reg <= release_head;
  end

  always @(posedge clk) begin
    link_data_reg <= head[47:0];
    link_high <= head[60:48];
  end

  assign link_valid = link_valid_reg;
  assign link_data = link_data_reg;

  // overrun, cleared by arming
  // the word in the link register reaches the pins when the timebase is the local time less
  // two, so it is more than 2^33 ticks late when the local time is 2^33 + 3 or more past its
  // time. The lateness is taken in bytes for either borrow, and the bytes are joined over the
  // next cycle, since the status can wait.
  wire [47:0] link_time = {link_high, link_data_reg[36:2]};
  reg  [8:0]  byte_plain [0:5];
  reg  [8:0]  byte_less [0:5];
  integer     part;

  // a + ~b is a - b - 1, with the top bit set when nothing is borrowed
  always @(*) begin
    for (part = 0; part < 6; part = part + 1) begin
      byte_plain[part] = {1'b0, local_time[part*8 +: 8]} - {1'b0, link_time[part*8 +: 8]};
      byte_less[part] = {1'b0, local_time[part*8 +: 8]} + {1'b0, ~link_time[part*8 +: 8]};
    end
  end

  reg       late_valid;
  reg       late_low;
  reg       late_borrow_0;
  reg [1:0] late_borrow_1;
  reg [1:0] late_borrow_2;
  reg [1:0] late_borrow_3;
  reg [1:0] late_borrow_4;
  reg [1:0] late_byte_1;
  reg [1:0] late_byte_2;
  reg [1:0] late_byte_3;
  reg [1:0] late_bit_32;
  reg [1:0] late_bit_33;
  reg [1:0] late_high_4;
  reg [1:0] late_high_5;
  reg [1:0] late_sign;

  always @(posedge clk) begin
    if (!rst_n || discard_local)
      late_valid <= 1'b0;
    else
      late_valid <= link_valid_reg;
  end

  always @(posedge clk) begin
    late_low <= byte_plain[0][7:2] != 6'd0 || byte_plain[0][1:0] == 2'd3;
    late_borrow_0 <= byte_plain[0][8];
    late_borrow_1 <= {!byte_less[1][8], byte_plain[1][8]};
    late_borrow_2 <= {!byte_less[2][8], byte_plain[2][8]};
    late_borrow_3 <= {!byte_less[3][8], byte_plain[3][8]};
    late_borrow_4 <= {!byte_less[4][8], byte_plain[4][8]};
    late_byte_1 <= {byte_less[1][7:0] != 8'd0, byte_plain[1][7:0] != 8'd0};
    late_byte_2 <= {byte_less[2][7:0] != 8'd0, byte_plain[2][7:0] != 8'd0};
    late_byte_3 <= {byte_less[3][7:0] != 8'd0, byte_plain[3][7:0] != 8'd0};
    late_bit_32 <= {byte_less[4][0], byte_plain[4][0]};
    late_bit_33 <= {byte_less[4][1], byte_plain[4][1]};
    late_high_4 <= {byte_less[4][7:2] != 6'd0, byte_plain[4][7:2] != 6'd0};
    late_high_5 <= {byte_less[5][6:0] != 7'd0, byte_plain[5][6:0] != 7'd0};
    late_sign <= {byte_less[5][7], byte_plain[5][7]};
  end

  wire borrow_1 = late_borrow_0;
  wire borrow_2 = late_borrow_1[borrow_1];
  wire borrow_3 = late_borrow_2[borrow_2];
  wire borrow_4 = late_borrow_3[borrow_3];
  wire borrow_5 = late_borrow_4[borrow_4];
  wire past_low = late_low || late_byte_1[borrow_1] || late_byte_2[borrow_2] || late_byte_3[borrow_3]
                || late_bit_32[borrow_4];
  wire past_high = late_high_4[borrow_4] || late_high_5[borrow_5];
  wire overdue = !late_sign[borrow_5] && (past_high || (late_bit_33[borrow_4] && past_low));
  reg  overdue_reg;
  reg  overrun_reg;

  always @(posedge clk) begin
    if (!rst_n || discard_local)
      overdue_reg <= 1'b0;
    else
      overdue_reg <= late_valid && overdue;
  end

  always @(posedge clk) begin
    if (!rst_n || discard_local)
      overrun_reg <= 1'b0;
    else if (overdue_reg)
      overrun_reg <= 1'b1;
  end

  assign overrun = overrun_reg;

  // local time for the late-departure count
  assign local_now = local_time[34:0];

endmodule
