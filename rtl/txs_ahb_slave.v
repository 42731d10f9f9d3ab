module txs_ahb_slave #(
  parameter LANES = 2
) (
  input          clk,
  input          rst_n,
  input          ahb_hsel,
  input  [15:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output [31:0]  ahb_hrdata,
  output         ahb_hresp,
  input          core_ready,
  output         bridge_start,
  output [2:0]   bridge_op,
  output [2:0]   bridge_port,
  output [1:0]   bridge_lane,
  output [8:0]   bridge_stream,
  output [120:0] bridge_payload,
  input          bridge_done,
  input          bridge_error,
  input  [127:0] bridge_response
);

  localparam OP_CTX_WRITE = 3'd0;
  localparam OP_CTX_READ  = 3'd1;
  localparam OP_ARM       = 3'd2;
  localparam OP_STATUS    = 3'd3;
  localparam OP_COUNT     = 3'd4;
  // PORTk_LATE at 0x114 + 0x20k
  localparam OP_LATE      = 3'd5;

  localparam STATE_IDLE   = 2'd0;
  localparam STATE_ERROR  = 2'd1;
  localparam STATE_DECIDE = 2'd2;
  localparam STATE_WAIT   = 2'd3;

  localparam [31:0] ID_VALUE = 32'h54585301;
  localparam [3:0]  PORTS = 4'd6;
  localparam [3:0]  LANE_COUNT = LANES;

  reg [1:0]  state;
  reg [1:0]  state_next;
  reg        ready_reg;
  reg        response_reg;

  // transfers taken while held in reset
  reg        caught;
  reg        caught_delayed;
  reg [15:0] caught_address;
  reg        caught_write;
  reg [2:0]  caught_size;

  wire held = caught || caught_delayed;
  wire ready_out = ready_reg && !held;
  wire take = ahb_hsel && ahb_htrans[1] && ahb_hready && ready_out;

  // address phase
  wire [15:0] phase_address = held ? caught_address : ahb_haddr;
  wire        phase_write = held ? caught_write : ahb_hwrite;
  wire [2:0]  phase_size = held ? caught_size : ahb_hsize;

  wire accept = take || held;
  wire format_ok = phase_size == 3'b010 && phase_address[1:0] == 2'b00;
  wire in_port_block = phase_address[15:8] == 8'h01 && phase_address[7:5] < 3'd6;
  wire [4:0] in_port_offset = phase_address[4:0];
  wire in_core = phase_address == 16'h0024
               || (in_port_block && (in_port_offset == 5'h08 || in_port_offset == 5'h0C || in_port_offset == 5'h10
                                  || in_port_offset == 5'h14));

  // data phase
  reg [15:0] address;
  reg        read_active;
  reg        fabric_write;
  reg [2:0]  op_reg;
  reg [2:0]  port_reg;

  wire       at_ctx_cmd = address == 16'h0024;
  wire       at_port_block = address[15:8] == 8'h01 && address[7:5] < 3'd6;
  wire [2:0] address_port = address[7:5];
  wire [4:0] port_offset = address[4:0];
  wire       at_start_low = at_port_block && port_offset == 5'h00;
  wire       at_start_high = at_port_block && port_offset == 5'h04;
  wire       at_port_cmd = at_port_block && port_offset == 5'h08;
  wire       at_port_status = at_port_block && port_offset == 5'h0C;
  wire       at_port_count = at_port_block && port_offset == 5'h10;
  wire       at_port_late = at_port_block && port_offset == 5'h14;
  wire       at_ctx_data = address[15:4] == 12'h001;
  wire [1:0] data_index = address[3:2];

  // fabric registers
  reg [31:0] ctx_data [0:3];
  reg [2:0]  select_port;
  reg [1:0]  select_lane;
  reg [8:0]  select_stream;
  reg [31:0] start_low [0:5];
  reg [15:0] start_high [0:5];
  reg [31:0] core_data;

  // context command checks
  wire        enable_bit = ctx_data[3][24];
  wire        frame_gap_short = ctx_data[0][23:3] == 21'd0;
  wire        burst_gap_short = ctx_data[1][31:11] == 21'd0 && ctx_data[2][7:0] == 8'd0;
  wire        command_write = ahb_hwdata == 32'd1;
  wire        command_none = ahb_hwdata == 32'd0;
  wire        refused = select_port >= 3'd6
                      || {2'd0, select_lane} >= LANE_COUNT
                      || select_stream == 9'd511
                      || ahb_hwdata >= 32'd3
                      || (command_write && enable_bit && (frame_gap_short || burst_gap_short));

  wire start_context = state == STATE_DECIDE && core_ready && !read_active && at_ctx_cmd && !refused && !command_none;
  wire start_arm = state == STATE_DECIDE && core_ready && !read_active && at_port_cmd && ahb_hwdata[0];
  wire start_status = state == STATE_DECIDE && core_ready && read_active && at_port_status;
  wire start_count = state == STATE_DECIDE && core_ready && read_active && at_port_count;
  wire start_late = state == STATE_DECIDE && core_ready && read_active && at_port_late;
  wire start = start_context || start_arm || start_status || start_count || start_late;

  always @(*) begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (accept && (!format_ok || (in_core && !core_ready)))
          state_next = STATE_ERROR;
        else if (accept && in_core)
          state_next = STATE_DECIDE;
      end
      STATE_ERROR: begin
        state_next = STATE_IDLE;
      end
      STATE_DECIDE: begin
        if (!core_ready || (!read_active && at_ctx_cmd && refused))
          state_next = STATE_ERROR;
        else if (start)
          state_next = STATE_WAIT;
        else
          state_next = STATE_IDLE;
      end
      default: begin
        if (bridge_done && bridge_error)
          state_next = STATE_ERROR;
        else if (bridge_done)
          state_next = STATE_IDLE;
      end
    endcase
  end

  // an address phase that completes while rst_n is low is kept here and replayed after the
  // release, so these flops have no reset and clear on idle cycles. hreadyout is built from
  // them and not from rst_n, which comes straight from the pin in test mode
  always @(posedge clk) begin
    caught <= take && !rst_n;
    caught_delayed <= caught && !rst_n;
  end

  always @(posedge clk) begin
    if (take && !rst_n) begin
      caught_address <= ahb_haddr;
      caught_write <= ahb_hwrite;
      caught_size <= ahb_hsize;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ready_reg <= 1'b1;
      response_reg <= 1'b0;
    end else begin
      state <= state_next;
      ready_reg <= state_next == STATE_IDLE;
      response_reg <= state_next == STATE_ERROR || state == STATE_ERROR;
    end
  end

  always @(posedge clk) begin
    if (accept)
      address <= phase_address;
  end

  always @(posedge clk) begin
    if (!rst_n)
      read_active <= 1'b0;
    else if (ready_reg)
      read_active <= accept && !phase_write;
  end

  always @(posedge clk) begin
    if (!rst_n)
      fabric_write <= 1'b0;
    else
      fabric_write <= state == STATE_IDLE && accept && phase_write && format_ok && !in_core;
  end

  // operation for the bridge
  always @(posedge clk) begin
    if (start) begin
      if (start_context)
        op_reg <= command_write ? OP_CTX_WRITE : OP_CTX_READ;
      else if (start_arm)
        op_reg <= OP_ARM;
      else if (start_status)
        op_reg <= OP_STATUS;
      else if (start_count)
        op_reg <= OP_COUNT;
      else
        op_reg <= OP_LATE;
    end
  end

  always @(posedge clk) begin
    if (start)
      port_reg <= start_context ? select_port : address_port;
  end

  // register writes
  integer index;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 4; index = index + 1)
        ctx_data[index] <= 32'd0;
    end else if (state == STATE_WAIT && bridge_done && !bridge_error && op_reg == OP_CTX_READ) begin
      for (index = 0; index < 4; index = index + 1)
        ctx_data[index] <= bridge_response[index*32 +: 32];
      ctx_data[3][31:25] <= 7'd0;
    end else if (fabric_write && at_ctx_data) begin
      ctx_data[data_index] <= ahb_hwdata;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      select_port <= 3'd0;
      select_lane <= 2'd0;
      select_stream <= 9'd0;
    end else if (fabric_write && address == 16'h0020) begin
      select_port <= ahb_hwdata[26:24];
      select_lane <= ahb_hwdata[17:16];
      select_stream <= ahb_hwdata[8:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 6; index = index + 1) begin
        start_low[index] <= 32'd0;
        start_high[index] <= 16'd0;
      end
    end else if (fabric_write && at_start_low) begin
      start_low[address_port] <= ahb_hwdata;
    end else if (fabric_write && at_start_high) begin
      start_high[address_port] <= ahb_hwdata[15:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      core_data <= 32'd0;
    else if (state == STATE_WAIT && bridge_done && !bridge_error)
      core_data <= bridge_response[31:0];
  end

  // start registers of the addressed port and of the operation's port
  reg [31:0] address_low;
  reg [15:0] address_high;
  reg [31:0] operation_low;
  reg [15:0] operation_high;
  integer    port_index;

  always @(*) begin
    address_low = 32'd0;
    address_high = 16'd0;
    operation_low = 32'd0;
    operation_high = 16'd0;
    for (port_index = 0; port_index < 6; port_index = port_index + 1) begin
      if ({29'd0, address_port} == port_index) begin
        address_low = start_low[port_index];
        address_high = start_high[port_index];
      end
      if ({29'd0, port_reg} == port_index) begin
        operation_low = start_low[port_index];
        operation_high = start_high[port_index];
      end
    end
  end

  // read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    case (address)
      16'h0000: read_value = ID_VALUE;
      16'h0004: read_value = {20'd0, LANE_COUNT, 4'd0, PORTS};
      16'h0008: read_value = {31'd0, core_ready};
      16'h0010: read_value = ctx_data[0];
      16'h0014: read_value = ctx_data[1];
      16'h0018: read_value = ctx_data[2];
      16'h001C: read_value = ctx_data[3];
      16'h0020: read_value = {5'd0, select_port, 6'd0, select_lane, 7'd0, select_stream};
      default: begin
        if (at_start_low)
          read_value = address_low;
        if (at_start_high)
          read_value = {16'd0, address_high};
        if (at_port_status || at_port_count || at_port_late)
          read_value = core_data;
      end
    endcase
  end

  // bridge operation
  wire [120:0] context_payload = {ctx_data[3][24:0], ctx_data[2], ctx_data[1], ctx_data[0]};
  wire [120:0] start_payload = {73'd0, operation_high, operation_low};

  assign bridge_start = start;
  assign bridge_op = op_reg;
  assign bridge_port = port_reg;
  assign bridge_lane = select_lane;
  assign bridge_stream = select_stream;
  assign bridge_payload = op_reg == OP_ARM ? start_payload : context_payload;

  assign ahb_hreadyout = ready_out;
  assign ahb_hrdata = read_active ? read_value : 32'd0;
  assign ahb_hresp = response_reg;

endmodule
