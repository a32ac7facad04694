# Model with a relaxed setup check

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()
port = os.environ.get("FAULT_PORT", "sample_valid")

# take 1000 ps off the setup of the port
pin = re.search(rf'^    pin\("{re.escape(port)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
if not pin:
    raise SystemExit(f"fault: no pin {port}")
group = re.search(r"timing_type : setup_rising;.*?^      \}\n", pin.group(0), re.S | re.M)
if not group:
    raise SystemExit(f"fault: {port} has no setup_rising group")
relaxed = re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) - 1000:.5f}")', group.group(0))
block = pin.group(0).replace(group.group(0), relaxed)
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:pin.start()] + block + text[pin.end():])
print(f"fault: setup of {port} 1000 ps smaller")
