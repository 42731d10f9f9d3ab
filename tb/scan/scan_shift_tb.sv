`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;

  reg shift_clock = 1'b0;
  reg [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  reg [7:0] next_bits;
  integer pattern_file;
  integer cycle = 0;
  reg pattern_done;
  string pattern_name;

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

`ifdef SCAN_TOP_LEVEL
  burnet_txs dut (
    .core_clk(shift_clock),
    .hclk(shift_clock),
    .core_rst_n(1'b1),
    .hresetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  txs_port dut (
    .core_clk(shift_clock),
    .core_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // scan_out is sampled just ahead of the rising edge, because a lockup latch
  // in front of it opens only on the falling edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_name)) begin
      $display("scan_shift_tb: no +pattern file given");
      $fatal(1);
    end
    pattern_file = $fopen(pattern_name, "r");
    if (pattern_file == 0) begin
      $display("scan_shift_tb: cannot open %0s", pattern_name);
      $fatal(1);
    end
    forever begin
      @(negedge shift_clock);
      pattern_done = $fscanf(pattern_file, "%b\n", next_bits) != 1;
      if (!pattern_done)
        scan_in = next_bits;
      #(HALF_PERIOD - 1.0);
      $display("scan_out %0d %b", cycle, scan_out);
      if (pattern_done) begin
        $display("scan_shift_tb: end of pattern after %0d cycles", cycle);
        $fclose(pattern_file);
        $finish;
      end
      cycle = cycle + 1;
    end
  end

endmodule
