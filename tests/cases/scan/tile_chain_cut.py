# Tile scan chain cut at one flop

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# open the scan input of the 400th scan flop
flops = list(re.finditer(r"^ SDF\w+ (\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 400:
    raise SystemExit(f"fault: only {len(flops)} scan flops")
flop = flops[399]
pins = re.sub(r"\s*\.SI\([^()]*\),?", "", flop.group(2)).rstrip().rstrip(",")
text = text[:flop.start(2)] + pins + text[flop.end(2):]
Path(os.environ["FAULT_OUTPUT"]).write_text(text)
print(f"fault: SI of {flop.group(1)} opened")
