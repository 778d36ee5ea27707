#!/usr/bin/env python3
"""Bad input for the sequential model comparison: DLLx1 made transparent while its clock is high."""

import sys

source, out = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
start = text.index("module DLLx1_ASAP7_75t_R")
end = text.index("endmodule", start)
body = text[start:end]
if "if (!CLK)" not in body:
    sys.exit("seq_cells_latch_inverted: DLLx1 has no 'if (!CLK)'")
with open(out, "w") as handle:
    handle.write(text[:start] + body.replace("if (!CLK)", "if (CLK)") + text[end:])
print(f"{out}: DLLx1 open while CLK is high")
