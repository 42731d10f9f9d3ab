`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real HCLK_PERIOD = 2.5;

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
  bit          powered_up = 0;
  int          seed = 1;
  real         core_period = 0.8695;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    $display("core_clk period %0.4f ns", core_period);
    forever #(core_period / 2.0) core_clk = ~core_clk;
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

  // control outputs, judged before each edge is counted
  always @(posedge core_clk) begin
    if (judging && (!core_in_reset || core_edges_in_reset >= 2)) begin
      for (int port = 0; port < 6; port++)
        if (dep_valid[port] !== 1'b0 && dep_valid[port] !== 1'b1)
          fail($sformatf("dep%0d_valid is %b", port, dep_valid[port]));
      if (!core_rst_n && dep_valid !== 6'b0)
        fail($sformatf("dep_valid is %b at edge %0d of core_rst_n", dep_valid, core_edges_in_reset + 1));
    end
    if (!core_rst_n)
      core_edges_in_reset++;
    else
      core_edges_in_reset = 0;
  end

  // The address-phase capture has no reset, so from an unknown start it may hold a transfer, which keeps
  // ahb_hreadyout low for one more cycle, as after a reset within two cycles of a release.
  always @(posedge hclk) begin
    if (judging && (!fabric_in_reset || hclk_edges_in_reset >= (powered_up ? 1 : 2))) begin
      if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
        fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if (!hresetn && ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout is %b at edge %0d of hresetn", ahb_hreadyout, hclk_edges_in_reset + 1));
    end
    if (!hresetn)
      hclk_edges_in_reset++;
    else begin
      hclk_edges_in_reset = 0;
      powered_up = 1;
    end
  end

  // frame builders
  always @(negedge core_clk) begin
    dep_ready <= 6'($urandom);
    tsu_time <= {$urandom, 16'($urandom)};
  end

  task automatic resets(bit core, bit fabric);
    int core_needed = core ? 16 : 4;
    if (core) begin
      core_rst_n = 0;
      core_in_reset = 1;
    end
    if (fabric) begin
      hresetn = 0;
      fabric_in_reset = 1;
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

  // single read
  task automatic bus_read(logic [15:0] address, output logic [31:0] value, output bit error);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (sampled_hreadyout !== 1'b1 && waits < 400);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(negedge hclk);
      waits++;
    end while (sampled_hreadyout !== 1'b1 && waits < 400);
    value = sampled_hrdata;
    error = (sampled_hresp === 1'b1);
    if (sampled_hresp !== 1'b0 && sampled_hresp !== 1'b1)
      fail($sformatf("ahb_hresp is %b at the end of a read", sampled_hresp));
    if (waits >= 400)
      fail($sformatf("read of 0x%04h never completed", address));
  endtask

  initial begin
    logic [31:0] value;
    bit error;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    judging = 1;

    // both resets, asserted after time 0 so that the first one is an edge
    #(0.1);
    resets(1, 1);
    repeat (40) @(posedge hclk);
    bus_read(16'h0000, value, error);
    if (error || value !== 32'h5458_5301)
      fail($sformatf("ID reads 0x%08h after reset", value));
    bus_read(16'h010C, value, error);
    if ($isunknown(value) && !error)
      fail($sformatf("PORT0_STATUS reads 0x%08h", value));
    repeat (200) @(posedge core_clk);

    // each alone, then both
    resets(1, 0);
    repeat (300) @(posedge core_clk);
    resets(0, 1);
    repeat (60) @(posedge hclk);
    bus_read(16'h0008, value, error);
    if (error || value[0] !== 1'b1)
      fail($sformatf("BRIDGE_STATUS reads 0x%08h", value));
    resets(1, 1);
    repeat (400) @(posedge core_clk);
    bus_read(16'h0110, value, error);
    if (error || value !== 32'h0)
      fail($sformatf("PORT0_COUNT reads 0x%08h after reset", value));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(20000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
