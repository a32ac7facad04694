# Model without the setup check of one input
# The check goes from both views of the pair, late and early, as from a model
# written without it; taken from the late view alone, read_liberty's own
# warning on the unmatched pair stopped the check before its comparison.

import os
import re
from pathlib import Path

port = os.environ.get("FAULT_PORT", "sample_valid")
source = Path(os.environ["FAULT_SOURCE"])
output = Path(os.environ["FAULT_OUTPUT"])
if not source.name.endswith("_late.lib") or not output.name.endswith("_late.lib"):
    raise SystemExit(f"fault: {source} and {output} must be late views")


# drop the setup_rising group of the port
def removed(text):
    pin = re.search(rf'^    pin\("{re.escape(port)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
    if not pin:
        raise SystemExit(f"fault: no pin {port}")
    block = re.sub(r"      timing\(\) \{\n(?:(?!      \}\n).)*?timing_type : setup_rising;.*?^      \}\n", "",
                   pin.group(0), count=1, flags=re.S | re.M)
    if block == pin.group(0):
        raise SystemExit(f"fault: {port} has no setup_rising group")
    return text[:pin.start()] + block + text[pin.end():]


for side in ("late", "early"):
    name = lambda path: path.with_name(path.name[:-len("_late.lib")] + f"_{side}.lib")
    name(output).write_text(removed(name(source).read_text()))
print(f"fault: setup check of {port} removed from the late and early views")
