# Model without the setup check of one input

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()
port = os.environ.get("FAULT_PORT", "sample_valid")

# drop the setup_rising group of the port
pin = re.search(rf'^    pin\("{re.escape(port)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
if not pin:
    raise SystemExit(f"fault: no pin {port}")
block = re.sub(r"      timing\(\) \{\n(?:(?!      \}\n).)*?timing_type : setup_rising;.*?^      \}\n", "",
               pin.group(0), count=1, flags=re.S | re.M)
if block == pin.group(0):
    raise SystemExit(f"fault: {port} has no setup_rising group")
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:pin.start()] + block + text[pin.end():])
print(f"fault: setup check of {port} removed")
