`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam int  PORTS = 6;
  localparam int  LANES = 3;
  localparam int  DEPARTURES_SEEN = 8;

  logic        core_clk = 0;
  logic        hclk = 0;
  logic        core_rst_n = 1;
  logic        hresetn = 1;
  logic        ahb_hsel = 0;
  logic [15:0] ahb_haddr = 0;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = 0;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  logic [47:0] tsu_time = 0;
  logic        tsu_start = 0;
  logic [5:0]  dep_ready = 0;
  wire  [5:0]  dep_valid;
  wire  [47:0] dep_data [6];
  wire  [7:0]  scan_out;
  int          errors = 0;
  bit          judging = 0;
  bit          core_in_reset = 1;
  bit          fabric_in_reset = 1;
  int          core_edges_in_reset = 0;
  int          hclk_edges_in_reset = 0;
  bit          core_powered_up = 0;
  bit          powered_up = 0;
  longint      core_time = 0;
  int          departures [PORTS];
  int          seed = 1;
  real         core_period = 0.8695;
  string       fault = "";

  // Edges are placed from time zero, not one half period after the last, so
  // the 1 ps rounding does not stretch the period (869.5 ps would run at 870).
  initial begin
    realtime edge_at = 0;
    void'($value$plusargs("period_ns=%f", core_period));
    $display("core_clk period %0.4f ns", core_period);
    forever begin
      edge_at += core_period / 2.0;
      #(edge_at - $realtime) core_clk = ~core_clk;
    end
  end

  initial begin
    #(0.9);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  burnet_txs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .tsu_time      (tsu_time),
    .tsu_start     (tsu_start),
    .dep0_valid    (dep_valid[0]),
    .dep0_data     (dep_data[0]),
    .dep0_ready    (dep_ready[0]),
    .dep1_valid    (dep_valid[1]),
    .dep1_data     (dep_data[1]),
    .dep1_ready    (dep_ready[1]),
    .dep2_valid    (dep_valid[2]),
    .dep2_data     (dep_data[2]),
    .dep2_ready    (dep_ready[2]),
    .dep3_valid    (dep_valid[3]),
    .dep3_data     (dep_data[3]),
    .dep3_ready    (dep_ready[3]),
    .dep4_valid    (dep_valid[4]),
    .dep4_data     (dep_data[4]),
    .dep4_ready    (dep_ready[4]),
    .dep5_valid    (dep_valid[5]),
    .dep5_data     (dep_data[5]),
    .dep5_ready    (dep_ready[5]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // departure outputs, judged before each edge is counted
  // The power-up reset reaches the output stage's flops only at its second edge, so the first two
  // edges of that reset alone show the values that the flops started with.
  always @(posedge core_clk) begin
    if (judging && (core_powered_up || !core_in_reset || core_edges_in_reset >= 2)) begin
      for (int port = 0; port < PORTS; port++) begin
        if (dep_valid[port] !== 1'b0 && dep_valid[port] !== 1'b1)
          fail($sformatf("dep%0d_valid is %b%s", port, dep_valid[port], core_edge_text()));
        else if (dep_valid[port] && $isunknown(dep_data[port]))
          fail($sformatf("dep%0d_data is %h with dep%0d_valid at 1%s", port, dep_data[port], port,
                         core_edge_text()));
        else if (dep_valid[port] && dep_ready[port])
          departures[port]++;
      end
      if (!core_rst_n && core_edges_in_reset >= 2 && dep_valid !== 6'b0)
        fail($sformatf("dep_valid is %b at edge %0d of core_rst_n", dep_valid, core_edges_in_reset + 1));
    end
    if (!core_rst_n) begin
      core_edges_in_reset++;
      core_time = 0;
    end else begin
      core_edges_in_reset = 0;
      core_powered_up = 1;
      core_time++;
    end
  end

  function automatic string core_edge_text();
    if (!core_rst_n)
      return $sformatf(" at edge %0d of core_rst_n", core_edges_in_reset + 1);
    return "";
  endfunction

  // The address-phase capture has no reset, so from an unknown start it may hold a transfer, which keeps
  // ahb_hreadyout low for one more cycle, as after a reset within two cycles of a release.
  always @(posedge hclk) begin
    if (judging && (powered_up || !fabric_in_reset || hclk_edges_in_reset >= 2)) begin
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b%s", ahb_hreadyout, fabric_edge_text()));
      else if (!hresetn && hclk_edges_in_reset >= (powered_up ? 1 : 2) && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b at edge %0d of hresetn", ahb_hreadyout, hclk_edges_in_reset + 1));
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
        fail($sformatf("ahb_hresp is %b%s", ahb_hresp, fabric_edge_text()));
    end
    if (!hresetn)
      hclk_edges_in_reset++;
    else begin
      hclk_edges_in_reset = 0;
      powered_up = 1;
    end
  end

  function automatic string fabric_edge_text();
    if (!hresetn)
      return $sformatf(" at edge %0d of hresetn", hclk_edges_in_reset + 1);
    return "";
  endfunction

  // frame builders
  always @(negedge core_clk) begin
    dep_ready <= 6'($urandom);
    tsu_time <= {$urandom, 16'($urandom)};
  end

  // fabric registers as written
  logic [31:0] staged_context [4];
  logic [31:0] selected_stream;
  logic [31:0] start_low [PORTS];
  logic [31:0] start_high [PORTS];
  bit          core_cleared [PORTS];

  function automatic void clear_fabric_registers();
    for (int word = 0; word < 4; word++)
      staged_context[word] = 0;
    selected_stream = 0;
    for (int port = 0; port < PORTS; port++) begin
      start_low[port] = 0;
      start_high[port] = 0;
    end
  endfunction

  task automatic resets(bit core, bit fabric);
    int core_needed = core ? 16 : 4;
    // Each pin falls between edges of its clock once the clocks run, because a fall at an edge may
    // or may not reach the synchronizer's flops before they sample.
    if (core) begin
      if (core_powered_up)
        @(negedge core_clk);
      core_rst_n = 0;
      core_in_reset = 1;
      for (int port = 0; port < PORTS; port++)
        core_cleared[port] = 1;
    end
    if (fabric) begin
      if (powered_up)
        @(negedge hclk);
      hresetn = 0;
      fabric_in_reset = 1;
      clear_fabric_registers();
    end
    fork
      repeat (core_needed) @(posedge core_clk);
      repeat (4) @(posedge hclk);
    join
    #(0.05);
    if (core)
      core_rst_n = 1;
    if (fabric)
      hresetn = 1;
    core_in_reset = 0;
    fabric_in_reset = 0;
  endtask

  // sampled bus outputs
  logic        sampled_hreadyout;
  logic        sampled_hresp;
  logic [31:0] sampled_hrdata;

  always @(posedge hclk) begin
    sampled_hreadyout <= ahb_hreadyout;
    sampled_hresp <= ahb_hresp;
    sampled_hrdata <= ahb_hrdata;
  end

  // single transfer
  task automatic bus_access(logic [15:0] address, bit write, logic [31:0] wdata, output logic [31:0] value,
                            output bit error);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do begin
      @(negedge hclk);
      waits++;
    end while (sampled_hreadyout !== 1'b1 && waits < 400);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (sampled_hreadyout !== 1'b1 && waits < 400);
    value = sampled_hrdata;
    error = (sampled_hresp === 1'b1);
    if (sampled_hresp !== 1'b0 && sampled_hresp !== 1'b1)
      fail($sformatf("ahb_hresp is %b at the end of a %s", sampled_hresp, write ? "write" : "read"));
    if (waits >= 400)
      fail($sformatf("%s of 0x%04h never completed", write ? "write" : "read", address));
  endtask

  task automatic bus_read(logic [15:0] address, output logic [31:0] value, output bit error);
    bus_access(address, 0, 32'd0, value, error);
  endtask

  task automatic bus_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bus_access(address, 1, value, ignored, error);
    if (error)
      fail($sformatf("write of 0x%08h to %s answered ERROR", value, register_name(address)));
    else if (address >= 16'h0010 && address <= 16'h001C)
      staged_context[address[3:2]] = value;
    else if (address == 16'h0020)
      selected_stream = value & 32'h0703_01FF;
    else if (address >= 16'h0100 && address[4:0] == 5'h00)
      start_low[(address - 16'h0100) >> 5] = value;
    else if (address >= 16'h0100 && address[4:0] == 5'h04)
      start_high[(address - 16'h0100) >> 5] = value & 32'h0000_FFFF;
  endtask

  // register map
  logic [15:0] register_addresses [$];

  function automatic void list_registers();
    register_addresses = '{16'h0000, 16'h0004, 16'h0008, 16'h0010, 16'h0014, 16'h0018, 16'h001C, 16'h0020,
                           16'h0024};
    for (int port = 0; port < PORTS; port++)
      for (int offset = 0; offset < 24; offset += 4)
        register_addresses.push_back(16'(16'h0100 + 32 * port + offset));
  endfunction

  function automatic string register_name(logic [15:0] address);
    string port_registers [6] = '{"START_LO", "START_HI", "CMD", "STATUS", "COUNT", "LATE"};
    case (address)
      16'h0000: return "ID";
      16'h0004: return "CONFIG";
      16'h0008: return "BRIDGE_STATUS";
      16'h0010, 16'h0014, 16'h0018, 16'h001C: return $sformatf("CTX_DATA%0d", address[3:2]);
      16'h0020: return "CTX_SEL";
      16'h0024: return "CTX_CMD";
    endcase
    return $sformatf("PORT%0d_%s", (address - 16'h0100) >> 5, port_registers[address[4:0] >> 2]);
  endfunction

  // the value that a read must return, on the bits that care marks
  function automatic void expected_read(logic [15:0] address, output logic [31:0] value,
                                        output logic [31:0] care);
    int port = (address - 16'h0100) >> 5;
    care = 32'hFFFF_FFFF;
    case (address)
      16'h0000: value = 32'h5458_5301;
      16'h0004: value = {20'd0, 4'(LANES), 4'd0, 4'(PORTS)};
      16'h0008: value = 32'd1;
      16'h0010, 16'h0014, 16'h0018, 16'h001C: value = staged_context[address[3:2]];
      16'h0020: value = selected_stream;
      16'h0024: value = 32'd0;
      default: begin
        case (address[4:0])
          5'h00: value = start_low[port];
          5'h04: value = start_high[port];
          5'h08: value = 32'd0;
          5'h0C: begin
            value = 32'd0;
            care = core_cleared[port] ? 32'hFFFF_FFFF : 32'hFFFF_FFF8;
          end
          default: begin
            value = 32'd0;
            care = core_cleared[port] ? 32'hFFFF_FFFF : 32'h0;
          end
        endcase
      end
    endcase
  endfunction

  // every listed register, known and at its value where one is set
  task automatic check_registers(string moment);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] care;
    bit error;
    foreach (register_addresses[index]) begin
      bus_read(register_addresses[index], value, error);
      expected_read(register_addresses[index], expected, care);
      if (error)
        fail($sformatf("%s read answered ERROR after %s", register_name(register_addresses[index]), moment));
      else if ($isunknown(value) || (value & care) !== (expected & care))
        fail($sformatf("%s reads 0x%08h after %s, expected 0x%08h on bits 0x%08h",
                       register_name(register_addresses[index]), value, moment, expected, care));
    end
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    bit error;
    int polls = 0;
    do begin
      bus_read(16'h0008, value, error);
      polls++;
    end while (value !== 32'd1 && !error && polls < 400);
    if (value !== 32'd1 || error)
      fail($sformatf("BRIDGE_STATUS reads 0x%08h%s after %0d polls", value, error ? " with ERROR" : "", polls));
  endtask

  // streams on every lane of every port, then every port armed
  // Bursts of two frames 8 ticks apart, 24 ticks between bursts, enabled and without a loop limit.
  task automatic start_departures();
    bus_write(16'h0010, 32'h0200_0008);
    bus_write(16'h0014, 32'h0000_1800);
    bus_write(16'h0018, 32'h0000_0000);
    bus_write(16'h001C, 32'h0100_0000);
    for (int port = 0; port < PORTS; port++)
      for (int lane = 0; lane < LANES; lane++) begin
        bus_write(16'h0020, {5'd0, 3'(port), 6'd0, 2'(lane), 7'd0, 9'(37 * port + 101 * lane + 3)});
        bus_write(16'h0024, 32'd1);
      end
    for (int port = 0; port < PORTS; port++) begin
      logic [47:0] start = 48'(core_time + 2000);
      bus_write(16'(16'h0100 + 32 * port), start[31:0]);
      bus_write(16'(16'h0104 + 32 * port), {16'd0, start[47:32]});
      bus_write(16'(16'h0108 + 32 * port), 32'd1);
      core_cleared[port] = 0;
    end
  endtask

  task automatic wait_departures(string moment);
    int first [PORTS];
    int cycles = 0;
    bit seen;
    foreach (first[port])
      first[port] = departures[port];
    do begin
      @(posedge core_clk);
      cycles++;
      seen = 1;
      foreach (first[port])
        if (departures[port] - first[port] < DEPARTURES_SEEN)
          seen = 0;
    end while (!seen && cycles < 6000);
    foreach (first[port])
      if (departures[port] - first[port] < DEPARTURES_SEEN)
        fail($sformatf("port %0d transferred %0d departures after %s", port, departures[port] - first[port],
                       moment));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    list_registers();
    clear_fabric_registers();
    judging = 1;

    // both resets, asserted after time 0 so that the first one is an edge
    #(0.1);
    resets(1, 1);
    wait_core_ready();
    check_registers("power-up");
    start_departures();
    wait_departures("power-up");

    // each alone during traffic, then both
    resets(1, 0);
    wait_core_ready();
    check_registers("core_rst_n");
    start_departures();
    wait_departures("core_rst_n");
    resets(0, 1);
    wait_core_ready();
    check_registers("hresetn");
    wait_departures("hresetn");
    resets(1, 1);
    wait_core_ready();
    check_registers("both resets");
    start_departures();
    wait_departures("both resets");
    check_registers("traffic");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // opt-in faults, each one that a check must find: +fault=dep_data, register, register_value,
  // reset_edge or fabric_edge
  task automatic wait_read(logic [15:0] address);
    @(posedge hclk iff ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == address
                       && ahb_hreadyout === 1'b1);
  endtask

  task automatic wait_read_end();
    @(posedge hclk iff ahb_hreadyout === 1'b1);
    @(negedge hclk);
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "dep_data": begin
        wait (departures[2] >= DEPARTURES_SEEN);
        @(negedge core_clk iff dep_valid[2] === 1'b1);
        force dut.dep2_data[20] = 1'bx;
        @(negedge core_clk);
        release dut.dep2_data[20];
      end
      "register": begin
        wait_read(16'h0164);
        force dut.ahb_hrdata[9] = 1'bx;
        wait_read_end();
        release dut.ahb_hrdata[9];
      end
      "register_value": begin
        wait_read(16'h01B0);
        force dut.ahb_hrdata[0] = 1'b1;
        wait_read_end();
        release dut.ahb_hrdata[0];
      end
      "reset_edge": begin
        wait (core_powered_up);
        @(negedge core_rst_n);
        force dut.dep4_valid = 1'bx;
        @(posedge core_clk);
        @(negedge core_clk);
        release dut.dep4_valid;
      end
      "fabric_edge": begin
        wait (powered_up);
        @(negedge hresetn);
        force dut.ahb_hresp = 1'bx;
        @(posedge hclk);
        @(negedge hclk);
        release dut.ahb_hresp;
      end
      "": ;
      default: fail($sformatf("no fault named %s", fault));
    endcase
  end

  initial begin
    #(100000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
