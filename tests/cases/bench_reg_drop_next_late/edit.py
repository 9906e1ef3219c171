#!/usr/bin/env python3
# Register request held off after a dropped one

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Find the port module's header and the names of its ports.
match = re.search(r"module\s+mcrs_reg_port\s*\((.*?)\);", text, re.S)
if not match or "#(" in text[match.start():match.end()]:
    sys.exit("no mcrs_reg_port header without parameters in " + source)
header = match.group(1)
names = [re.findall(r"\w+", part)[-1] for part in header.split(",") if part.strip()]
for name in ("clk", "reset", "reg_req", "reg_ack"):
    if name not in names:
        sys.exit("mcrs_reg_port has no port " + name + " in " + source)

# Rename the port and wrap it, so that a request raised after a drop reaches it eight edges late.
inner = text[:match.start()] + "module mcrs_reg_port_inner (" + header + ");" + text[match.end():]
connections = ",\n".join(
    "    .{0} ({1})".format(name, "reg_req && (hold == 4'd0)" if name == "reg_req" else name) for name in names)
wrapper = f"""
module mcrs_reg_port ({header});

  logic       request_seen;
  logic [3:0] hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_seen <= 1'b0;
      hold <= 4'd0;
    end else begin
      request_seen <= reg_req;
      if (request_seen && !reg_req && !reg_ack) begin
        hold <= 4'd8;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
    end
  end

  mcrs_reg_port_inner u_inner (
{connections}
  );

endmodule
"""
Path(target).write_text(inner + wrapper)
