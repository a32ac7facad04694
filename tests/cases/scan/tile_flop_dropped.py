# Tile scan flop left out of its chain

import os
import re
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# find a flop from the 400th on whose output feeds the next scan input directly
flops = list(re.finditer(r"^ SDF\w+ (\S+)\s*\((.*?)\);", text, re.M | re.S))
by_input = {}
for flop in flops:
    found = re.search(r"\.SI\(([^()]*)\)", flop.group(2))
    if found:
        by_input.setdefault(found.group(1).strip(), []).append(flop)
for flop in flops[399:]:
    scan_input = re.search(r"\.SI\(([^()]*)\)", flop.group(2))
    output = re.search(r"\.QN\(([^()]*)\)", flop.group(2))
    if scan_input and output and len(by_input.get(output.group(1).strip(), [])) == 1:
        break
else:
    raise SystemExit("fault: no flop with a direct link to the next")

# connect the next flop to this flop's scan input and open this one's
following = by_input[output.group(1).strip()][0]
edits = {
    following: following.group(2).replace(f".SI({output.group(1)})", f".SI({scan_input.group(1)})"),
    flop: re.sub(r"\s*\.SI\([^()]*\),?", "", flop.group(2)).rstrip().rstrip(","),
}
for match in sorted(edits, key=lambda match: match.start(), reverse=True):
    text = text[:match.start(2)] + edits[match] + text[match.end(2):]
Path(os.environ["FAULT_OUTPUT"]).write_text(text)
print(f"fault: {flop.group(1)} bypassed, {following.group(1)} takes its scan input")
