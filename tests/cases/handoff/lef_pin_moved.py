# Abstract pin moved along its edge

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# shift the first shape of code[5] up by two M4 tracks
pin = re.search(r"^  PIN code\[5\]\n.*?^  END code\[5\]$", text, re.S | re.M)
if not pin:
    raise SystemExit("fault: no pin code[5]")
rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
x1, y1, x2, y2 = (float(value) for value in rect.groups())
moved = f"RECT  {x1:g} {y1 + 0.096:g} {x2:g} {y2 + 0.096:g} ;"
block = pin.group(0).replace(rect.group(0), moved, 1)
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:pin.start()] + block + text[pin.end():])
print(f"fault: code[5] moved from y {y1:g} to {y1 + 0.096:g}")
