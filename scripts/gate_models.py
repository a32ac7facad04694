# Kit cell models for gate simulation

import argparse
import gzip
import json
import re
import subprocess
import sys
from pathlib import Path


def say(message):
    print(f"gate_models: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


# Read pin directions and functions of every cell in a Liberty file
def read_liberty(path, cells):
    cell = pin = None
    with open_text(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                cells[cell] = {"pins": {}, "library": path.name}
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(1)
                cells[cell]["pins"][pin] = {"direction": None, "function": None}
                continue
            found = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if found and cell and pin:
                cells[cell]["pins"][pin][found.group(1)] = found.group(2).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", default=[], help="hand-written models")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the kit's Liberty
    cells = {}
    for name in arguments.liberty:
        path = Path(name)
        if not path.is_file():
            fail(f"cannot read Liberty {path}")
        read_liberty(path, cells)
    if not cells:
        fail("no cells in the Liberty files")
    say(f"{len(cells)} cells in {len(arguments.liberty)} Liberty files")

    # Collect the cells that the netlists use
    texts = []
    for name in arguments.netlists:
        path = Path(name)
        if not path.is_file():
            fail(f"cannot read netlist {path}")
        texts.append(path.read_text())
    modules = set()
    for text in texts:
        modules |= set(re.findall(r"^module\s+(\S+)", text, re.M))
    used = {}
    for text in texts:
        for master, pins in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.M | re.S):
            if master in modules or master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            used.setdefault(master, False)
            if "." in pins:
                used[master] = True
    say(f"{len(used)} kit cells used")

    # Turn the Liberty functions into logic
    # Yosys keeps flops, latches and ties but leaves out the clock gates, whose
    # state is a statetable. Those come from the hand-written models.
    script = "".join(f"read_liberty -ignore_miss_func {name}; " for name in arguments.liberty)
    script += f"write_verilog -noattr {out / 'liberty_cells.v'}"
    log = out / "yosys_models.log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=600).returncode
        except FileNotFoundError:
            fail("yosys is not installed")
        except subprocess.TimeoutExpired:
            fail(f"yosys timed out; see {log}")
    if status != 0:
        fail(f"yosys could not turn the Liberty into models; see {log}")
    modelled = set(re.findall(r"^module\s+(\w+)", (out / "liberty_cells.v").read_text(), re.M))
    say(f"{len(modelled)} models from the Liberty")

    # Take the hand-written models
    hand = {}
    for name in arguments.cells:
        path = Path(name)
        if not path.is_file():
            fail(f"cannot read cell model {path}")
        for module in re.findall(r"^module\s+(\w+)", path.read_text(), re.M):
            hand[module] = path
    files = [str(out / "liberty_cells.v")]
    for module, path in sorted(hand.items()):
        if module in used and module not in modelled and str(path) not in files:
            files.append(str(path))
            say(f"{module} from {path}")

    # Write empty models of the fill, tap and decap cells
    # They have no pins and so no function.
    physical = []
    for master, connected in sorted(used.items()):
        if master in modelled or master in hand:
            continue
        if connected or master in cells and cells[master]["pins"]:
            fail(f"no model for {master}")
        physical.append(master)
    empty = out / "physical_cells.v"
    empty.write_text("".join(f"module {master};\nendmodule\n" for master in physical))
    files.append(str(empty))
    say(f"{len(physical)} fill, tap and decap cells as empty modules")

    # Record the models and the pins of every used cell
    pins = {}
    for master in used:
        if master in cells:
            pins[master] = cells[master]["pins"]
        elif master not in physical:
            fail(f"{master} is in no Liberty file, so its pins are unknown")
    (out / "models.f").write_text("\n".join(files) + "\n")
    (out / "cells.json").write_text(json.dumps(pins, indent=1, sort_keys=True))
    say(f"models listed in {out / 'models.f'}")


if __name__ == "__main__":
    main()
