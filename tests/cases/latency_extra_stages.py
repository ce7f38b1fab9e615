#!/usr/bin/env python3
"""usage: latency_extra_stages.py TOP.v OUT.v

The top's netlist with four more register stages on every host_rsp_* output,
so that the first beat of a host read reaches the pins in cycle 12. The
latency measurement must fail on it.
"""

import re
import sys

STAGES = 4

if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[0])
with open(sys.argv[1]) as handle:
    text = handle.read()

header = re.search(r"^module xbar \(.*?\);", text, re.M | re.S)
if not header:
    sys.exit(f"latency_extra_stages: no module xbar in {sys.argv[1]}")
ports = {}
for width, name in re.findall(r"^\s*output\s+(?:\[(\d+):0\]\s+)?(host_rsp_\w+);", text, re.M):
    ports[name] = int(width) + 1 if width else 1
if set(ports) != {"host_rsp_valid", "host_rsp_data", "host_rsp_tag", "host_rsp_write", "host_rsp_last"}:
    sys.exit(f"latency_extra_stages: host_rsp outputs found: {sorted(ports)}")

# every connection to a port's net moves to the stages' input; the stages drive the port
count = 0


def rename(match):
    global count
    count += 1
    return f"({'case_' + match.group(1)}{match.group(2) or ''})"


body = re.sub(r"\((host_rsp_(?:valid|data|tag|write|last))(\[\d+\])?\)", rename, text[header.end():])
if count == 0:
    sys.exit("latency_extra_stages: no connection to a host_rsp output")

names = sorted(ports)
width = sum(ports.values())
declarations = "".join(
    f" wire {'[' + str(ports[name] - 1) + ':0] ' if ports[name] > 1 else ''}case_{name};\n" for name in names)
instance = (f" latency_case_stages #(.WIDTH({width}), .DEPTH({STAGES})) case_stages (.clk(clk),\n"
            f"    .d({{{', '.join('case_' + name for name in names)}}}),\n"
            f"    .q({{{', '.join(names)}}}));\n")
body = body.replace("\nendmodule", "\n" + instance + "endmodule", 1)

stages = f"""module latency_case_stages #(parameter WIDTH = 1, parameter DEPTH = 1) (
  input clk,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);
  reg [WIDTH-1:0] stage [DEPTH];
  always @(posedge clk) begin
    stage[0] <= d;
    for (int index = 1; index < DEPTH; index++) stage[index] <= stage[index - 1];
  end
  assign q = stage[DEPTH-1];
endmodule
"""

with open(sys.argv[2], "w") as handle:
    handle.write(text[:header.end()] + "\n" + declarations + body + "\n" + stages)
print(f"latency_extra_stages: {count} connections moved behind {STAGES} stages of {width} bits")
