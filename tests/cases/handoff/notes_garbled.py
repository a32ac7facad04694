# Notes with a line the check cannot read

import os
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# append a note without its reason
Path(os.environ["FAULT_OUTPUT"]).write_text(text + f"unrepresented {os.environ['FAULT_PORT']} hold\n")
print("fault: a note without its reason appended")
