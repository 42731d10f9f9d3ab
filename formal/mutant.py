#!/usr/bin/env python3
import sys

CHANGES = {
    # the default word's decode compares read_index with 0 where the case label has 1
    "bridge_word1": (
        """      case (read_index)
        2'd0: response_reg[31:0] <= step_rdata;
        2'd1: response_reg[63:32] <= step_rdata;
        2'd2: response_reg[95:64] <= step_rdata;
        default: response_reg[127:96] <= step_rdata;
      endcase""",
        """      if (read_index == 2'd0)
        response_reg[31:0] <= step_rdata;
      if (read_index == 2'd1)
        response_reg[63:32] <= step_rdata;
      if (read_index == 2'd2)
        response_reg[95:64] <= step_rdata;
      if (!(read_index == 2'd0 || read_index == 2'd0 || read_index == 2'd2))
        response_reg[127:96] <= step_rdata;""",
    ),
    # the port field loads in every cycle but the start cycle
    "bridge_port": (
        """    if (start) begin
      op <= request_op;
      port <= request_port;
""",
        """    if (!start)
      port <= request_port;
    if (start) begin
      op <= request_op;
""",
    ),
}

name, source, target = sys.argv[1:]
text = open(source).read()
old, new = CHANGES[name]
if text.count(old) != 1:
    sys.exit(f"{name}: the text to change is not in {source} exactly once")
text = text.replace(old, new).replace("module txs_bridge_core (", "module txs_bridge_core_mutant (")
open(target, "w").write(text)
