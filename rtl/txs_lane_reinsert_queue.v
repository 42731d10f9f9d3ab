module txs_lane_reinsert_queue (
  input clk,
  input rst_n,
  input scan_en,
  input flush,
  input insert,
  input [45:0] insert_key,
  input remove,
  input remove_second,
  output head_valid,
  output [45:0] head,
  output reg head_fresh,
  output second_valid,
  output [45:0] second,
  output reg second_fresh
);

  reg [3:0] valid;
  wire [45:0] entry [0:3];
  wire [3:0] precedes;

  // entry taken on insert, and on removal
  wire [45:0] shifted_in [0:3];
  wire [45:0] shifted_out [0:2];

  assign shifted_in[0] = insert_key;
  assign shifted_in[1] = precedes[0] ? insert_key : entry[0];
  assign shifted_in[2] = precedes[1] ? insert_key : entry[1];
  assign shifted_in[3] = precedes[2] ? insert_key : entry[2];
  assign shifted_out[0] = entry[1];
  assign shifted_out[1] = entry[2];
  assign shifted_out[2] = entry[3];

  genvar index;
  generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
      wire entry_before_key;
      wire gated_clk;
      reg [45:0] stored;

      heap_key_less u_order (
        .a(stored),
        .b(insert_key),
        .less(entry_before_key)
      );

      assign precedes[index] = valid[index] & entry_before_key;

      if (index < 3) begin : g_shift
        clock_gate u_gate (
          .clk(clk),
          .enable((insert & ~precedes[index]) | remove | (remove_second & (index != 0))),
          .scan_en(scan_en),
          .gated_clk(gated_clk)
        );

        always @(posedge gated_clk)
          stored <= insert ? shifted_in[index] : shifted_out[index];
      end else begin : g_last
        clock_gate u_gate (
          .clk(clk),
          .enable(insert & ~precedes[index]),
          .scan_en(scan_en),
          .gated_clk(gated_clk)
        );

        always @(posedge gated_clk)
          stored <= shifted_in[index];
      end

      assign entry[index] = stored;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || flush)
      valid <= 4'd0;
    else if (insert)
      valid <= {valid[2:0], 1'b1};
    else if (remove || remove_second)
      valid <= {1'b0, valid[3:1]};
  end

  // head or second entry inserted in the cycle before
  always @(posedge clk) begin
    if (!rst_n || flush) begin
      head_fresh <= 1'b0;
      second_fresh <= 1'b0;
    end else begin
      head_fresh <= insert & ~precedes[0];
      second_fresh <= insert & precedes[0] & ~precedes[1];
    end
  end

  assign head_valid = valid[0];
  assign head = entry[0];
  assign second_valid = valid[1];
  assign second = entry[1];

endmodule
