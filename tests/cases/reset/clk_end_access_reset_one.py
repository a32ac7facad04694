# Clk end of the handshake whose access flop is set, not cleared, in reset:
# the netlist mutant that sign-off's mutant check draws in the top and that
# survives its bench (the reset value of u_clk_end.access inverted)

import os
import shutil
from pathlib import Path

source = Path(os.environ["FAULT_SOURCE"])
output = Path(os.environ["FAULT_OUTPUT"])

# copy the RTL
shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)

# invert the reset value of access
clk_end = output / "top" / "dcg_clk_end.sv"
text = clk_end.read_text()
old = "      req_seen <= 1'b0;\n      access <= 1'b0;\n"
if text.count(old) != 1:
    raise SystemExit(f"fault: {text.count(old)} reset branches with access <= 1'b0 in {clk_end}")
clk_end.write_text(text.replace(old, "      req_seen <= 1'b0;\n      access <= 1'b1;\n"))
print(f"fault: access is set in the reset of the clk end in {clk_end}")
