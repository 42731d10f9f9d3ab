module bridge_core_miter #(parameter RESPONSE_WITH_ACK = 1) (
  input          clk,
  input          rst_n,
  input          request,
  input  [2:0]   request_op,
  input  [2:0]   request_port,
  input  [1:0]   request_lane,
  input  [8:0]   request_stream,
  input  [120:0] request_payload,
  input  [5:0]   return_ack,
  input  [191:0] return_data
);

  wire [127:0] gold_response;
  wire [127:0] mutant_response;
  wire [67:0]  gold_other;
  wire [67:0]  mutant_other;

  txs_bridge_core u_gold (
    .clk (clk), .rst_n (rst_n), .request (request), .request_op (request_op),
    .request_port (request_port), .request_lane (request_lane), .request_stream (request_stream),
    .request_payload (request_payload), .return_ack (return_ack), .return_data (return_data),
    .response (gold_response), .ack (gold_other[0]), .busy (gold_other[1]), .core_ready (gold_other[2]),
    .cfg_valid (gold_other[8:3]), .cfg_write (gold_other[9]), .cfg_word (gold_other[13:10]),
    .cfg_wdata (gold_other[45:14]), .return_select (gold_other[51:46]), .return_count (gold_other[52]),
    .return_late (gold_other[53]), .return_status (gold_other[54]), .local_read (gold_other[55]),
    .armed (gold_other[61:56]), .discard (gold_other[67:62])
  );

  txs_bridge_core_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .request (request), .request_op (request_op),
    .request_port (request_port), .request_lane (request_lane), .request_stream (request_stream),
    .request_payload (request_payload), .return_ack (return_ack), .return_data (return_data),
    .response (mutant_response), .ack (mutant_other[0]), .busy (mutant_other[1]), .core_ready (mutant_other[2]),
    .cfg_valid (mutant_other[8:3]), .cfg_write (mutant_other[9]), .cfg_word (mutant_other[13:10]),
    .cfg_wdata (mutant_other[45:14]), .return_select (mutant_other[51:46]), .return_count (mutant_other[52]),
    .return_late (mutant_other[53]), .return_status (mutant_other[54]), .local_read (mutant_other[55]),
    .armed (mutant_other[61:56]), .discard (mutant_other[67:62])
  );

  // fabric side as the core clock sees it
  // the fields change only with a rising request, and the request holds each level for at least
  // two core cycles, since hclk is the slower clock. The request rises only once the core side has
  // dropped its acknowledge and busy
  reg         started = 1'b0;
  reg [1:0]   request_history;
  reg [137:0] fields_before;
  wire [137:0] fields = {request_op, request_port, request_lane, request_stream, request_payload};

  always @(posedge clk) begin
    started <= 1'b1;
    request_history <= {request_history[0], request};
    fields_before <= fields;
  end

  always @(*) begin
    if (!started)
      assume (!rst_n);
    assume (request_op <= 3'd5);
    if (started && fields != fields_before)
      assume (request && !request_history[0]);
    if (started && request_history == 2'b10)
      assume (!request);
    if (started && request_history == 2'b01)
      assume (request);
    if (request && !request_history[0])
      assume (!gold_other[0] && !gold_other[1]);
  end

  // outputs, with the response as the fabric side takes it
  // a context read takes all four words at the acknowledge and a status or count read takes word 0.
  // Other operations leave the response as it was, and the fabric side does not take it
  wire context_read = gold_other[0] && request_op == 3'd1;
  wire word_read = gold_other[0] && request_op >= 3'd3;

  always @(*) begin
    if (started) begin
      assert (gold_other == mutant_other);
      if (!RESPONSE_WITH_ACK || context_read)
        assert (gold_response == mutant_response);
      if (word_read)
        assert (gold_response[31:0] == mutant_response[31:0]);
    end
  end

endmodule
