# Abstract without its power pin

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# remove the VDD pin and its straps
pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.S | re.M)
if not pin:
    raise SystemExit("fault: no pin VDD")
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:pin.start()] + text[pin.end():])
print(f"fault: VDD removed with {pin.group(0).count('RECT')} shapes")
