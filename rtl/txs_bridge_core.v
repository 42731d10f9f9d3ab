module txs_bridge_core (
  input          clk,
  input          rst_n,
  input          request,
  input  [2:0]   request_op,
  input  [2:0]   request_port,
  input  [1:0]   request_lane,
  input  [8:0]   request_stream,
  input  [120:0] request_payload,
  output         ack,
  output         busy,
  output         core_ready,
  output [127:0] response,
  output [5:0]   cfg_valid,
  output         cfg_write,
  output [3:0]   cfg_word,
  output [31:0]  cfg_wdata,
  output [5:0]   return_select,
  output         return_count,
  output         return_late,
  output         return_status,
  output         local_read,
  output [5:0]   armed,
  input  [5:0]   return_ack,
  input  [191:0] return_data,
  output [5:0]   discard
);

  localparam OP_CTX_WRITE = 3'd0;
  localparam OP_CTX_READ  = 3'd1;
  localparam OP_ARM       = 3'd2;
  localparam OP_STATUS    = 3'd3;
  localparam OP_COUNT     = 3'd4;
  // late-departure count read
  localparam OP_LATE      = 3'd5;

  localparam STATE_IDLE   = 3'd0;
  localparam STATE_DECODE = 3'd1;
  localparam STATE_SEND   = 3'd2;
  localparam STATE_WAIT   = 3'd3;
  localparam STATE_DONE   = 3'd4;

  // request synchronizer
  wire request_seen;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // after a reset of this side a request is served only once it has been seen low,
  // because the fabric side may still hold up a request from before the reset
  reg seen_low;

  always @(posedge clk) begin
    if (!rst_n)
      seen_low <= 1'b0;
    else if (!request_seen)
      seen_low <= 1'b1;
  end

  reg ready_reg;

  always @(posedge clk) begin
    if (!rst_n)
      ready_reg <= 1'b0;
    else
      ready_reg <= 1'b1;
  end

  // captured request
  // the held fields are only captured here and decoded a cycle later, so every crossing path
  // ends at its first register
  reg [2:0]   state;
  reg [2:0]   op;
  reg [2:0]   port;
  reg [1:0]   lane;
  reg [8:0]   stream;
  reg [120:0] payload;
  reg [2:0]   step;

  wire start = state == STATE_IDLE && seen_low && request_seen;

  always @(posedge clk) begin
    if (start) begin
      op <= request_op;
      port <= request_port;
      lane <= request_lane;
      stream <= request_stream;
      payload <= request_payload;
    end
  end

  // decoded request
  reg [5:0] port_select;
  reg       count_op;
  reg       late_op;
  reg       status_op;

  always @(posedge clk) begin
    if (state == STATE_DECODE) begin
      port_select <= 6'd1 << port;
      count_op <= op == OP_COUNT || op == OP_LATE;
      late_op <= op == OP_LATE;
      status_op <= op == OP_STATUS;
    end
  end

  // partition transfer of the current step, addressed by word
  reg        step_write;
  reg [3:0]  step_word;
  reg [31:0] step_data;
  reg [2:0]  last_step;

  wire [1:0]   read_index = step[1:0] - 2'd1;
  wire [127:0] context_word = {7'd0, payload};
  wire [31:0]  command_word = {7'd0, op == OP_CTX_WRITE, 6'd0, lane, 7'd0, stream};

  always @(*) begin
    step_write = 1'b1;
    step_word = 4'h0;
    step_data = 32'd0;
    last_step = 3'd0;
    case (op)
      OP_CTX_WRITE: begin
        last_step = 3'd4;
        if (step == 3'd4) begin
          step_word = 4'h4;
          step_data = command_word;
        end else begin
          step_word = {2'd0, step[1:0]};
          step_data = context_word[step[1:0]*32 +: 32];
        end
      end
      OP_CTX_READ: begin
        last_step = 3'd4;
        if (step == 3'd0) begin
          step_word = 4'h4;
          step_data = command_word;
        end else begin
          step_write = 1'b0;
          step_word = {2'd0, read_index};
        end
      end
      OP_ARM: begin
        last_step = 3'd2;
        if (step == 3'd0) begin
          step_word = 4'h5;
          step_data = payload[31:0];
        end else if (step == 3'd1) begin
          step_word = 4'h6;
          step_data = {29'd0, payload[34:32]};
        end else begin
          step_word = 4'h7;
          step_data = 32'd1;
        end
      end
      default: begin
        step_write = 1'b0;
        step_word = 4'h8;
      end
    endcase
  end

  // answers, registered at each port and merged here
  reg        step_ack;
  reg [31:0] step_rdata;
  reg [31:0] merged_data;
  integer    index;

  always @(posedge clk) begin
    if (!rst_n)
      step_ack <= 1'b0;
    else
      step_ack <= |return_ack;
  end

  always @(*) begin
    merged_data = 32'd0;
    for (index = 0; index < 6; index = index + 1)
      merged_data = merged_data | return_data[index*32 +: 32];
  end

  always @(posedge clk) begin
    step_rdata <= merged_data;
  end

  wire arm_step = op == OP_ARM && step == 3'd2;
  wire step_last = step == last_step;
  wire answered = state == STATE_WAIT && step_ack;

  // sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start)
            state <= STATE_DECODE;
        end
        STATE_DECODE: begin
          state <= STATE_SEND;
        end
        STATE_SEND: begin
          state <= STATE_WAIT;
        end
        STATE_WAIT: begin
          if (step_ack)
            state <= step_last ? STATE_DONE : STATE_SEND;
        end
        default: begin
          if (!request_seen)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (start)
      step <= 3'd0;
    else if (answered)
      step <= step + 3'd1;
  end

  // transfer registers toward the partitions
  // a counter read goes to no partition, and its port answers the local read instead
  reg [5:0]  valid_reg;
  reg        local_reg;
  reg        write_reg;
  reg [3:0]  word_reg;
  reg [31:0] data_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_reg <= 6'd0;
      local_reg <= 1'b0;
    end else begin
      valid_reg <= state == STATE_SEND && !count_op ? port_select : 6'd0;
      local_reg <= state == STATE_SEND && count_op;
    end
  end

  always @(posedge clk) begin
    if (state == STATE_SEND) begin
      write_reg <= step_write;
      word_reg <= step_word;
      data_reg <= step_data;
    end
  end

  // response
  reg [127:0] response_reg;

  always @(posedge clk) begin
    if (answered && (count_op || status_op))
      response_reg <= {96'd0, step_rdata};
    else if (answered && op == OP_CTX_READ && step != 3'd0) begin
      case (read_index)
        2'd0: response_reg[31:0] <= step_rdata;
        2'd1: response_reg[63:32] <= step_rdata;
        2'd2: response_reg[95:64] <= step_rdata;
        default: response_reg[127:96] <= step_rdata;
      endcase
    end
  end

  reg ack_reg;
  reg busy_reg;

  always @(posedge clk) begin
    if (!rst_n)
      ack_reg <= 1'b0;
    else if (state == STATE_DONE && !request_seen)
      ack_reg <= 1'b0;
    else if (answered && step_last)
      ack_reg <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      busy_reg <= 1'b0;
    else if (start)
      busy_reg <= 1'b1;
    else if (state == STATE_DONE && !request_seen)
      busy_reg <= 1'b0;
  end

  // arming
  // from the ARM transfer until its acknowledge the port's queue and output stage are flushed
  // and words from the partition are dropped. The last old word leaves the partition no later
  // than the acknowledge, which takes the longer way back, so the word is always dropped.
  reg [5:0] discard_reg;
  reg [5:0] armed_reg;

  always @(posedge clk) begin
    if (!rst_n)
      discard_reg <= 6'd0;
    else if (state == STATE_SEND && arm_step)
      discard_reg <= port_select;
    else if (answered && arm_step)
      discard_reg <= 6'd0;
  end

  always @(posedge clk) begin
    if (!rst_n)
      armed_reg <= 6'd0;
    else if (answered && arm_step)
      armed_reg <= armed_reg | port_select;
  end

  assign ack = ack_reg;
  assign busy = busy_reg;
  assign core_ready = ready_reg;
  assign response = response_reg;
  assign cfg_valid = valid_reg;
  assign cfg_write = write_reg;
  assign cfg_word = word_reg;
  assign cfg_wdata = data_reg;
  assign return_select = port_select;
  assign return_count = count_op;
  assign return_late = late_op;
  assign return_status = status_op;
  assign local_read = local_reg;
  assign armed = armed_reg;
  assign discard = discard_reg;

endmodule
