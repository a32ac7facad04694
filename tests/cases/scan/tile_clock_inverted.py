# Tile scan flop on the falling clock edge

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# clock the 400th scan flop through a new inverter
# A falling-edge flop between two rising-edge ones passes its bit on in the
# same cycle, so the chain shifts as if it were one flop short.
flops = list(re.finditer(r"^ SDF\w+ (\S+)\s*\((.*?)\);", text, re.M | re.S))
if len(flops) < 400:
    raise SystemExit(f"fault: only {len(flops)} scan flops")
flop = flops[399]
clock = re.search(r"\.CLK\(([^()]*)\)", flop.group(2))
pins = flop.group(2).replace(clock.group(0), ".CLK(fault_clock)")
inverter = f" INVx1_ASAP7_75t_L fault_inverter (.A({clock.group(1)}),\n    .Y(fault_clock));\n"
text = text[:flop.start(2)] + pins + text[flop.end(2):]
text = text.replace("\nendmodule", "\n wire fault_clock;\n" + inverter + "endmodule", 1)
Path(os.environ["FAULT_OUTPUT"]).write_text(text)
print(f"fault: {flop.group(1)} clocked by the inverse of {clock.group(1).strip()}")
