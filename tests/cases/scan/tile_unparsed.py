# Tile netlist with a statement that the check cannot read

import os
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# add a parameter before the end of the module
text = text.replace("\nendmodule", "\n parameter WIDTH = 4;\nendmodule", 1)
Path(os.environ["FAULT_OUTPUT"]).write_text(text)
print("fault: parameter statement added")
