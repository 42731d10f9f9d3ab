module txs_port #(
  parameter LANES = 3
) (
  input         core_clk,
  input         core_rst_n,
  input         cfg_req,
  input         cfg_write,
  input  [15:0] cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  input  [34:0] now,
  output        dep_valid,
  output [47:0] dep_data,
  input         dep_ready,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // input boundary registers
  reg        reset_n;
  reg        request;
  reg        request_write;
  reg [15:0] request_address;
  reg [31:0] request_data;
  reg [34:0] now_reg;
  reg        ready_reg;

  always @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always @(posedge core_clk) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= cfg_req;
  end

  // the request fields stay in their boundary registers until the next request
  always @(posedge core_clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  always @(posedge core_clk) begin
    now_reg <= now;
  end

  always @(posedge core_clk) begin
    if (!reset_n)
      ready_reg <= 1'b0;
    else
      ready_reg <= dep_ready;
  end

  // issue phase
  reg phase;

  always @(posedge core_clk) begin
    if (!reset_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // lanes
  wire [LANES-1:0]     lane_arming;
  wire [LANES-1:0]     lane_clearing;
  wire [LANES-1:0]     ctx_req;
  wire                 ctx_write;
  wire [8:0]           ctx_stream;
  wire [127:0]         ctx_wdata;
  wire [LANES-1:0]     ctx_ack;
  wire [LANES*128-1:0] ctx_rdata;
  wire [LANES-1:0]     out_valid;
  wire [LANES*46-1:0]  out_word;
  wire [LANES-1:0]     out_take;
  wire [LANES-1:0]     lane_hold;
  wire [LANES-1:0]     lane_floor_valid;
  wire [LANES*44-1:0]  lane_floor;
  wire                 arm;
  wire [34:0]          start_time;

  genvar i;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : g_lane
      localparam ODD = i % 2;

      txs_lane #(.LANE_INDEX(i)) u_lane (
        .clk         (core_clk),
        .rst_n       (reset_n),
        .scan_en     (scan_en),
        .now         (now_reg),
        .issue_phase (ODD == 1 ? !phase : phase),
        .arm         (arm),
        .start_time  (start_time),
        .arming      (lane_arming[i]),
        .clearing    (lane_clearing[i]),
        .ctx_req     (ctx_req[i]),
        .ctx_write   (ctx_write),
        .ctx_stream  (ctx_stream),
        .ctx_wdata   (ctx_wdata),
        .ctx_ack     (ctx_ack[i]),
        .ctx_rdata   (ctx_rdata[i*128 +: 128]),
        .out_valid   (out_valid[i]),
        .out_word    (out_word[i*46 +: 46]),
        .out_take    (out_take[i]),
        .hold        (lane_hold[i]),
        .floor_valid (lane_floor_valid[i]),
        .floor       (lane_floor[i*44 +: 44])
      );
    end
  endgenerate

  // configuration
  txs_port_config #(.LANES(LANES)) u_config (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .request       (request),
    .write         (request_write),
    .address       (request_address),
    .write_data    (request_data),
    .ack           (cfg_ack),
    .read_data     (cfg_rdata),
    .lane_clearing (lane_clearing),
    .lane_arming   (lane_arming),
    .ctx_req       (ctx_req),
    .ctx_write     (ctx_write),
    .ctx_stream    (ctx_stream),
    .ctx_wdata     (ctx_wdata),
    .ctx_ack       (ctx_ack),
    .ctx_rdata     (ctx_rdata),
    .arm           (arm),
    .start_time    (start_time)
  );

  // port merge
  // the lane field is as wide as the lane count needs, so that no register holds a constant
  localparam LANE_BITS = LANES > 2 ? 2 : 1;

  wire                  merge_valid;
  wire [45+LANE_BITS:0] merge_word;

  // entries free in the launch queue
  // the launch queue returns one entry a pulse on dep_ready as it releases a word. After
  // arming the queue is empty, and a pulse from before the arm finds the count full.
  reg  [4:0] credits;
  wire       advance = credits != 5'd0;
  wire       launch = merge_valid && advance;
  wire       returned = ready_reg && credits != 5'd16;

  always @(posedge core_clk) begin
    if (!reset_n || arm)
      credits <= 5'd16;
    else
      credits <= credits + {4'd0, returned} - {4'd0, launch};
  end

  txs_port_merge #(.LANES(LANES), .LANE_BITS(LANE_BITS)) u_merge (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .flush            (arm),
    .lane_valid       (out_valid),
    .lane_word        (out_word),
    .lane_hold        (lane_hold),
    .lane_floor_valid (lane_floor_valid),
    .lane_floor       (lane_floor),
    .lane_take        (out_take),
    .advance          (advance),
    .merge_valid      (merge_valid),
    .merge_word       (merge_word)
  );

  // output boundary registers
  reg                  launch_valid;
  reg [45+LANE_BITS:0] launch_word;

  always @(posedge core_clk) begin
    if (!reset_n || arm)
      launch_valid <= 1'b0;
    else
      launch_valid <= launch;
  end

  always @(posedge core_clk) begin
    if (launch)
      launch_word <= merge_word;
  end

  assign dep_valid = launch_valid;

  generate
    if (LANE_BITS == 1) begin : g_two_lanes
      assign dep_data = {1'b0, launch_word};
    end else begin : g_more_lanes
      assign dep_data = launch_word;
    end
  endgenerate

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
