# Register file error flag without its reset

import os
import shutil
from pathlib import Path

source = Path(os.environ["FAULT_SOURCE"])
output = Path(os.environ["FAULT_OUTPUT"])

# copy the RTL
shutil.rmtree(output, ignore_errors=True)
shutil.copytree(source, output)

# drop the reset of the error flag
regfile = output / "top" / "dcg_regfile.sv"
lines = regfile.read_text().splitlines(keepends=True)
target = [i for i, line in enumerate(lines) if line.strip() == "error <= 1'b0;"]
if len(target) != 1:
    raise SystemExit(f"fault: {len(target)} reset lines of the error flag in {regfile}")
del lines[target[0]]
regfile.write_text("".join(lines))
print(f"fault: error flag of the register file left without reset in {regfile}")
