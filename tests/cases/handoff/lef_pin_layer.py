# Abstract pin on the wrong layer

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# move code[7] from its layer to M6 at the same place
pin = re.search(r"^  PIN code\[7\]\n.*?^  END code\[7\]$", text, re.S | re.M)
if not pin:
    raise SystemExit("fault: no pin code[7]")
layer = re.search(r"LAYER (\S+) ;", pin.group(0))
block = pin.group(0).replace(layer.group(0), "LAYER M6 ;")
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:pin.start()] + block + text[pin.end():])
print(f"fault: code[7] moved from {layer.group(1)} to M6")
