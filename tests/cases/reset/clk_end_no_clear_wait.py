# Clk end of the handshake without its wait for the request toggle's reset
# value, as the RTL stood before that wait was added

import os
import shutil
from pathlib import Path

source = Path(os.environ["FAULT_SOURCE"])
output = Path(os.environ["FAULT_OUTPUT"])

# copy the RTL
shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)

# reset the handshake from rst_n alone
clk_end = output / "top" / "dcg_clk_end.sv"
text = clk_end.read_text()
old = "if (!rst_n || !req_clear) begin"
if text.count(old) != 1:
    raise SystemExit(f"fault: {text.count(old)} lines '{old}' in {clk_end}")
clk_end.write_text(text.replace(old, "if (!rst_n) begin"))
print(f"fault: the handshake of the clk end leaves reset with rst_n alone in {clk_end}")
