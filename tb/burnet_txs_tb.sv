`timescale 1ns/1ps

module burnet_txs_tb;
  import txs_model_pkg::*;
  import txs_bench_pkg::*;

  txs_bench_if pins ();
  txs_bench    bench;
  real         core_period = 0.8695;
  wire [7:0]   scan_out;

  initial begin
    pins.core_clk = 0;
    pins.hclk = 0;
    pins.core_rst_n = 0;
    pins.hresetn = 0;
    pins.ahb_hsel = 0;
    pins.ahb_haddr = 0;
    pins.ahb_htrans = TRANS_IDLE;
    pins.ahb_hwrite = 0;
    pins.ahb_hsize = SIZE_WORD;
    pins.ahb_hburst = 0;
    pins.ahb_hprot = 0;
    pins.ahb_hwdata = 0;
    pins.tsu_time = 0;
    pins.tsu_start = 0;
    for (int port = 0; port < PORTS; port++)
      pins.dep_ready[port] = 0;
    // The sign-off simulator evaluates logic whose only inputs are pins
    // written through the virtual interface at time zero only, unless a
    // process that sets them can still suspend. No value changes here.
    #0;
  end

  // clocks
  // Edges are placed from the first, not one half period after the last, so
  // the 1 ps rounding does not stretch the period (869.5 ps would run at 870).
  initial begin
    realtime edge_at = 0.2;
    void'($value$plusargs("period_ns=%f", core_period));
    #(edge_at);
    forever begin
      edge_at += core_period / 2.0;
      #(edge_at - $realtime) pins.core_clk = ~pins.core_clk;
    end
  end

  initial begin
    #(0.7);
    forever begin
      #(HCLK_PERIOD / 2.0);
      pins.hclk = ~pins.hclk;
    end
  end

  burnet_txs dut (
    .core_clk      (pins.core_clk),
    .core_rst_n    (pins.core_rst_n),
    .hclk          (pins.hclk),
    .hresetn       (pins.hresetn),
    .ahb_hsel      (pins.ahb_hsel),
    .ahb_haddr     (pins.ahb_haddr),
    .ahb_htrans    (pins.ahb_htrans),
    .ahb_hwrite    (pins.ahb_hwrite),
    .ahb_hsize     (pins.ahb_hsize),
    .ahb_hburst    (pins.ahb_hburst),
    .ahb_hprot     (pins.ahb_hprot),
    .ahb_hwdata    (pins.ahb_hwdata),
    .ahb_hready    (pins.ahb_hreadyout),
    .ahb_hreadyout (pins.ahb_hreadyout),
    .ahb_hrdata    (pins.ahb_hrdata),
    .ahb_hresp     (pins.ahb_hresp),
    .tsu_time      (pins.tsu_time),
    .tsu_start     (pins.tsu_start),
    .dep0_valid    (pins.dep_valid[0]),
    .dep0_data     (pins.dep_data[0]),
    .dep0_ready    (pins.dep_ready[0]),
    .dep1_valid    (pins.dep_valid[1]),
    .dep1_data     (pins.dep_data[1]),
    .dep1_ready    (pins.dep_ready[1]),
    .dep2_valid    (pins.dep_valid[2]),
    .dep2_data     (pins.dep_data[2]),
    .dep2_ready    (pins.dep_ready[2]),
    .dep3_valid    (pins.dep_valid[3]),
    .dep3_data     (pins.dep_data[3]),
    .dep3_ready    (pins.dep_ready[3]),
    .dep4_valid    (pins.dep_valid[4]),
    .dep4_data     (pins.dep_data[4]),
    .dep4_ready    (pins.dep_ready[4]),
    .dep5_valid    (pins.dep_valid[5]),
    .dep5_data     (pins.dep_data[5]),
    .dep5_ready    (pins.dep_ready[5]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'b0),
    .scan_out      (scan_out)
  );

  // Judge outputs at the rising edge and change inputs at the falling edge, because a process resumed
  // at a rising edge can reach the design in that same edge in this simulator.
  always @(posedge pins.hclk)
    if (bench != null)
      bench.hclk_edge();

  always @(posedge pins.core_clk)
    if (bench != null)
      bench.core_edge();

  always @(negedge pins.core_clk)
    if (bench != null)
      bench.drive_ready();

  initial begin
    bench = new(pins);
    bench.core_period = core_period;
    bench.run();
  end

endmodule
