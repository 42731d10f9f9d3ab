module burnet_txs (
  input         core_clk,
  input         core_rst_n,
  input         hclk,
  input         hresetn,
  input         ahb_hsel,
  input  [15:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [2:0]  ahb_hburst,
  input  [3:0]  ahb_hprot,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output [31:0] ahb_hrdata,
  output        ahb_hresp,
  input  [47:0] tsu_time,
  input         tsu_start,
  output        dep0_valid,
  output [47:0] dep0_data,
  input         dep0_ready,
  output        dep1_valid,
  output [47:0] dep1_data,
  input         dep1_ready,
  output        dep2_valid,
  output [47:0] dep2_data,
  input         dep2_ready,
  output        dep3_valid,
  output [47:0] dep3_data,
  input         dep3_ready,
  output        dep4_valid,
  output [47:0] dep4_data,
  input         dep4_ready,
  output        dep5_valid,
  output [47:0] dep5_data,
  input         dep5_ready,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  // must equal the LANES default of txs_port
  localparam LANES = 3;

  // resets
  wire fabric_reset_n;
  wire core_reset_n;

  reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reg top_reset_n;

  always @(posedge core_clk) begin
    top_reset_n <= core_reset_n;
  end

  // fabric side
  wire         bridge_start;
  wire [2:0]   bridge_op;
  wire [2:0]   bridge_port;
  wire [1:0]   bridge_lane;
  wire [8:0]   bridge_stream;
  wire [120:0] bridge_payload;
  wire         bridge_done;
  wire         bridge_error;
  wire         fabric_core_ready;
  wire         request;
  wire [2:0]   request_op;
  wire [2:0]   request_port;
  wire [1:0]   request_lane;
  wire [8:0]   request_stream;
  wire [120:0] request_payload;
  wire         core_ack;
  wire         core_busy;
  wire         core_ready;
  wire [127:0] core_response;

  txs_ahb_slave #(.LANES(LANES)) u_ahb_slave (
    .clk             (hclk),
    .rst_n           (fabric_reset_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_ready      (fabric_core_ready),
    .bridge_start    (bridge_start),
    .bridge_op       (bridge_op),
    .bridge_port     (bridge_port),
    .bridge_lane     (bridge_lane),
    .bridge_stream   (bridge_stream),
    .bridge_payload  (bridge_payload),
    .bridge_done     (bridge_done),
    .bridge_error    (bridge_error),
    .bridge_response (core_response)
  );

  txs_bridge_fabric u_bridge_fabric (
    .clk              (hclk),
    .rst_n            (fabric_reset_n),
    .start            (bridge_start),
    .op               (bridge_op),
    .port             (bridge_port),
    .lane             (bridge_lane),
    .stream           (bridge_stream),
    .payload          (bridge_payload),
    .done             (bridge_done),
    .error            (bridge_error),
    .core_ready       (fabric_core_ready),
    .request          (request),
    .request_op       (request_op),
    .request_port     (request_port),
    .request_lane     (request_lane),
    .request_stream   (request_stream),
    .request_payload  (request_payload),
    .core_ack         (core_ack),
    .core_busy        (core_busy),
    .core_ready_level (core_ready)
  );

  // core side
  wire [5:0]   cfg_valid;
  wire         cfg_write;
  wire [3:0]   cfg_word;
  wire [31:0]  cfg_wdata;
  wire [5:0]   return_select;
  wire         return_count;
  wire         return_late;
  wire         return_status;
  wire         local_read;
  wire [5:0]   armed;
  wire [5:0]   return_ack;
  wire [191:0] return_data;
  wire [5:0]   overrun;
  wire [191:0] count;
  wire [191:0] late_count;
  wire [5:0]   discard;

  txs_bridge_core u_bridge_core (
    .clk             (core_clk),
    .rst_n           (top_reset_n),
    .request         (request),
    .request_op      (request_op),
    .request_port    (request_port),
    .request_lane    (request_lane),
    .request_stream  (request_stream),
    .request_payload (request_payload),
    .ack             (core_ack),
    .busy            (core_busy),
    .core_ready      (core_ready),
    .response        (core_response),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_word        (cfg_word),
    .cfg_wdata       (cfg_wdata),
    .return_select   (return_select),
    .return_count    (return_count),
    .return_late     (return_late),
    .return_status   (return_status),
    .local_read      (local_read),
    .armed           (armed),
    .return_ack      (return_ack),
    .return_data     (return_data),
    .discard         (discard)
  );

  // timebase
  wire [47:0] time_lead;
  wire [34:0] now_lead;

  txs_timebase u_timebase (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .tsu_start (tsu_start),
    .tsu_time  (tsu_time),
    .time_lead (time_lead),
    .now_lead  (now_lead)
  );

  // departure pins
  wire [5:0]   pin_valid;
  wire [287:0] pin_data;
  wire [5:0]   pin_ready = {dep5_ready, dep4_ready, dep3_ready, dep2_ready, dep1_ready, dep0_ready};

  assign dep0_valid = pin_valid[0];
  assign dep1_valid = pin_valid[1];
  assign dep2_valid = pin_valid[2];
  assign dep3_valid = pin_valid[3];
  assign dep4_valid = pin_valid[4];
  assign dep5_valid = pin_valid[5];
  assign dep0_data = pin_data[0*48 +: 48];
  assign dep1_data = pin_data[1*48 +: 48];
  assign dep2_data = pin_data[2*48 +: 48];
  assign dep3_data = pin_data[3*48 +: 48];
  assign dep4_data = pin_data[4*48 +: 48];
  assign dep5_data = pin_data[5*48 +: 48];

  // partition links
  wire [5:0]   part_reset_n;
  wire [5:0]   part_cfg_req;
  wire [5:0]   part_cfg_write;
  wire [23:0]  part_cfg_word;
  wire [191:0] part_cfg_wdata;
  wire [209:0] part_now;
  wire [5:0]   part_cfg_ack;
  wire [191:0] part_cfg_rdata;
  wire [5:0]   part_dep_valid;
  wire [287:0] part_dep_data;
  wire [5:0]   part_dep_ready;

  genvar k;

  generate
    for (k = 0; k < 6; k = k + 1) begin : g_port
      // pipeline registers toward the partition
      reg        port_reset_n;
      reg        port_cfg_req;
      reg        port_cfg_write;
      reg [3:0]  port_cfg_word;
      reg [31:0] port_cfg_wdata;
      reg [34:0] port_now;
      reg        port_cfg_ack;
      reg [31:0] port_cfg_rdata;
      reg        output_reset_n;

      always @(posedge core_clk) begin
        port_reset_n <= core_reset_n;
        output_reset_n <= core_reset_n;
        port_now <= now_lead;
      end

      always @(posedge core_clk) begin
        if (!top_reset_n)
          port_cfg_req <= 1'b0;
        else
          port_cfg_req <= cfg_valid[k];
      end

      always @(posedge core_clk) begin
        if (cfg_valid[k]) begin
          port_cfg_write <= cfg_write;
          port_cfg_word <= cfg_word;
          port_cfg_wdata <= cfg_wdata;
        end
      end

      assign part_reset_n[k] = port_reset_n;
      assign part_cfg_req[k] = port_cfg_req;
      assign part_cfg_write[k] = port_cfg_write;
      assign part_cfg_word[k*4 +: 4] = port_cfg_word;
      assign part_cfg_wdata[k*32 +: 32] = port_cfg_wdata;
      assign part_now[k*35 +: 35] = port_now;

      // pipeline registers from the partition
      always @(posedge core_clk) begin
        if (!top_reset_n)
          port_cfg_ack <= 1'b0;
        else
          port_cfg_ack <= part_cfg_ack[k];
      end

      always @(posedge core_clk) begin
        port_cfg_rdata <= part_cfg_rdata[k*32 +: 32];
      end

      // read return, registered near the port and merged in the bridge
      // the bridge's select, read kind and armed flags hold through an access, so they are
      // copied here a cycle late and the local read is delayed with them
      reg        return_selected;
      reg        return_counter;
      reg        return_late_count;
      reg        return_state;
      reg        return_armed;
      reg        return_local;
      reg        return_ack_reg;
      reg [31:0] return_data_reg;

      always @(posedge core_clk) begin
        if (!top_reset_n) begin
          return_selected <= 1'b0;
          return_local <= 1'b0;
        end else begin
          return_selected <= return_select[k];
          return_local <= local_read;
        end
      end

      always @(posedge core_clk) begin
        return_counter <= return_count;
        return_late_count <= return_late;
        return_state <= return_status;
        return_armed <= armed[k];
      end

      always @(posedge core_clk) begin
        if (!top_reset_n)
          return_ack_reg <= 1'b0;
        else
          return_ack_reg <= return_selected && (port_cfg_ack || return_local);
      end

      always @(posedge core_clk) begin
        if (!return_selected)
          return_data_reg <= 32'd0;
        // late-departure count
        else if (return_counter && return_late_count)
          return_data_reg <= late_count[k*32 +: 32];
        else if (return_counter)
          return_data_reg <= count[k*32 +: 32];
        else if (return_state)
          return_data_reg <= {29'd0, return_armed, overrun[k], port_cfg_rdata[0]};
        else
          return_data_reg <= port_cfg_rdata;
      end

      assign return_ack[k] = return_ack_reg;
      assign return_data[k*32 +: 32] = return_data_reg;

      // launch queue
      wire        link_valid;
      wire [47:0] link_data;
      wire        stage_credit;
      wire        stage_held;
      wire [34:0] local_now;

      txs_launch_queue u_launch_queue (
        .clk         (core_clk),
        .rst_n       (top_reset_n),
        .scan_en     (scan_en),
        .time_lead   (time_lead),
        .discard     (discard[k]),
        .port_valid  (part_dep_valid[k]),
        .port_data   (part_dep_data[k*48 +: 48]),
        .port_credit  (part_dep_ready[k]),
        .stage_credit (stage_credit),
        .stage_held   (stage_held),
        .link_valid  (link_valid),
        .link_data   (link_data),
        .overrun     (overrun[k]),
        .local_now   (local_now)
      );

      // second link register
      reg        channel_valid;
      reg [47:0] channel_data;

      always @(posedge core_clk) begin
        if (!top_reset_n)
          channel_valid <= 1'b0;
        else
          channel_valid <= link_valid;
      end

      always @(posedge core_clk) begin
        channel_data <= link_data;
      end

      // output stage
      txs_output_stage u_output_stage (
        .clk         (core_clk),
        .rst_n       (output_reset_n),
        .scan_en     (scan_en),
        .discard     (discard[k]),
        .in_valid    (channel_valid),
        .in_data     (channel_data),
        .stage_credit (stage_credit),
        .stage_held   (stage_held),
        .dep_valid   (pin_valid[k]),
        .dep_data    (pin_data[k*48 +: 48]),
        .dep_ready   (pin_ready[k]),
        .local_time  (local_now),
        .count       (count[k*32 +: 32]),
        .late_count  (late_count[k*32 +: 32])
      );
    end
  endgenerate

  // partitions, chained in port order
  wire [7:0] port0_scan_out;

  txs_port u_port0 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[0]),
    .cfg_req    (part_cfg_req[0]),
    .cfg_write  (part_cfg_write[0]),
    .cfg_addr   ({10'd0, part_cfg_word[3:0], 2'd0}),
    .cfg_wdata  (part_cfg_wdata[31:0]),
    .cfg_ack    (part_cfg_ack[0]),
    .cfg_rdata  (part_cfg_rdata[31:0]),
    .now        (part_now[34:0]),
    .dep_valid  (part_dep_valid[0]),
    .dep_data   (part_dep_data[47:0]),
    .dep_ready  (part_dep_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (port0_scan_out)
  );

  wire [7:0] port1_scan_out;

  txs_port u_port1 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[1]),
    .cfg_req    (part_cfg_req[1]),
    .cfg_write  (part_cfg_write[1]),
    .cfg_addr   ({10'd0, part_cfg_word[7:4], 2'd0}),
    .cfg_wdata  (part_cfg_wdata[63:32]),
    .cfg_ack    (part_cfg_ack[1]),
    .cfg_rdata  (part_cfg_rdata[63:32]),
    .now        (part_now[69:35]),
    .dep_valid  (part_dep_valid[1]),
    .dep_data   (part_dep_data[95:48]),
    .dep_ready  (part_dep_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (port0_scan_out),
    .scan_out   (port1_scan_out)
  );

  wire [7:0] port2_scan_out;

  txs_port u_port2 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[2]),
    .cfg_req    (part_cfg_req[2]),
    .cfg_write  (part_cfg_write[2]),
    .cfg_addr   ({10'd0, part_cfg_word[11:8], 2'd0}),
    .cfg_wdata  (part_cfg_wdata[95:64]),
    .cfg_ack    (part_cfg_ack[2]),
    .cfg_rdata  (part_cfg_rdata[95:64]),
    .now        (part_now[104:70]),
    .dep_valid  (part_dep_valid[2]),
    .dep_data   (part_dep_data[143:96]),
    .dep_ready  (part_dep_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (port1_scan_out),
    .scan_out   (port2_scan_out)
  );

  wire [7:0] port3_scan_out;

  txs_port u_port3 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[3]),
    .cfg_req    (part_cfg_req[3]),
    .cfg_write  (part_cfg_write[3]),
    .cfg_addr   ({10'd0, part_cfg_word[15:12], 2'd0}),
    .cfg_wdata  (part_cfg_wdata[127:96]),
    .cfg_ack    (part_cfg_ack[3]),
    .cfg_rdata  (part_cfg_rdata[127:96]),
    .now        (part_now[139:105]),
    .dep_valid  (part_dep_valid[3]),
    .dep_data   (part_dep_data[191:144]),
    .dep_ready  (part_dep_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (port2_scan_out),
    .scan_out   (port3_scan_out)
  );

  wire [7:0] port4_scan_out;

  txs_port u_port4 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[4]),
    .cfg_req    (part_cfg_req[4]),
    .cfg_write  (part_cfg_write[4]),
    .cfg_addr   ({10'd0, part_cfg_word[19:16], 2'd0}),
    .cfg_wdata  (part_cfg_wdata[159:128]),
    .cfg_ack    (part_cfg_ack[4]),
    .cfg_rdata  (part_cfg_rdata[159:128]),
    .now        (part_now[174:140]),
    .dep_valid  (part_dep_valid[4]),
    .dep_data   (part_dep_data[239:192]),
    .dep_ready  (part_dep_ready[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (port3_scan_out),
    .scan_out   (port4_scan_out)
  );

  wire [7:0] port5_scan_out;

  txs_port u_port5 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n[5]),
    .cfg_req    (part_cfg_req[5]),
    .cfg_write  (part_cfg_write[5]),
    .cfg_addr   ({10'd0, part_cfg_word[23:20], 2'd0}),
    .cfg_wdata  (part_cfg_wdata[191:160]),
    .cfg_ack    (part_cfg_ack[5]),
    .cfg_rdata  (part_cfg_rdata[191:160]),
    .now        (part_now[209:175]),
    .dep_valid  (part_dep_valid[5]),
    .dep_data   (part_dep_data[287:240]),
    .dep_ready  (part_dep_ready[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (port4_scan_out),
    .scan_out   (port5_scan_out)
  );

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
