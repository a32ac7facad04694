# Early model with an output arc moved later

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()
port = os.environ["FAULT_PORT"]

# add 200 ps to each clock-to-output table of the port
pin = re.search(rf'^    pin\("{re.escape(port)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
if not pin:
    raise SystemExit(f"fault: no pin {port}")
moved = 0


def later(table):
    global moved
    moved += 1
    return re.sub(r'values\("([^"]*)"\)',
                  lambda values: 'values("' + ",".join(f"{float(value) + 200:.5f}" for value in values.group(1).split(","))
                  + '")', table.group(0))


block = re.sub(r"cell_(rise|fall)\(\w+\) \{.*?\}", later, pin.group(0), flags=re.S)
if not moved:
    raise SystemExit(f"fault: {port} has no clock-to-output table")
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:pin.start()] + block + text[pin.end():])
print(f"fault: {moved} clock-to-output tables of {port} 200 ps later in the early model")
