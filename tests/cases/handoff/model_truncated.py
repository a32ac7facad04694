# Model cut short

import os
from pathlib import Path

text = Path(os.environ["FAULT_SOURCE"]).read_text()

# keep the first half
Path(os.environ["FAULT_OUTPUT"]).write_text(text[:len(text) // 2])
print(f"fault: {len(text) // 2} of {len(text)} characters kept")
