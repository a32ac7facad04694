# Cell models for the power simulation

import argparse
import gzip
import re
import sys


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


# Read the cells, their pins and flops, by brace depth
def read_cells(path):
    cells = {}
    cell = None
    pin = None
    flop = None
    depth = 0
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            opened = re.match(r'(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{', text)
            if opened:
                kind, name = opened.groups()
                if kind == "cell" and depth == 1:
                    cell = {"name": name, "inputs": [], "outputs": {}, "flop": None}
                    cells[name] = cell
                    cell_depth = depth + 1
                elif kind == "pin" and cell is not None and depth == cell_depth:
                    pin = {"name": name, "direction": None, "function": None}
                    pin_depth = depth + 1
                elif kind == "ff" and cell is not None and depth == cell_depth:
                    flop = {"states": [part.strip() for part in name.split(",")]}
                    cell["flop"] = flop
                    flop_depth = depth + 1
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
            if attribute:
                key, value = attribute.groups()
                if pin is not None and depth == pin_depth and key in ("direction", "function"):
                    pin[key] = value.strip()
                elif flop is not None and depth == flop_depth and key in ("clocked_on", "next_state"):
                    flop[key] = value.strip()
            depth += text.count("{") - text.count("}")
            if pin is not None and depth < pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] == "output":
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if flop is not None and depth < flop_depth:
                flop = None
            if cell is not None and depth < cell_depth:
                cell = None
    return cells


def write_model(cell, stream):
    ports = cell["inputs"] + list(cell["outputs"])
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in cell["inputs"]]
    lines += [f"  output {name};" for name in cell["outputs"]]
    flop = cell["flop"]
    if flop:
        state = flop["states"][0]
        clock = flop["clocked_on"]
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines.append(f"  reg {state} = 1'b0;")
        lines.append(f"  always @({edge}) {state} <= {verilog_expression(flop['next_state'])};")
        functions = " ".join(cell["outputs"].values())
        if len(flop["states"]) > 1 and re.search(rf"\b{flop['states'][1]}\b", functions):
            lines.append(f"  wire {flop['states'][1]} = ~{state};")
    for name, function in cell["outputs"].items():
        lines.append(f"  assign {name} = {verilog_expression(function)};")
    lines.append("endmodule")
    stream.write("\n".join(lines) + "\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    # Keep the cells whose outputs all have a function. The clock gate's model is the bench's own.
    models = {}
    skipped = set()
    for path in arguments.libraries:
        for name, cell in read_cells(path).items():
            flop = cell["flop"]
            complete = all(cell["outputs"].values()) and cell["outputs"]
            if flop and not (flop.get("clocked_on") and flop.get("next_state")):
                complete = False
            if complete:
                models[name] = cell
            else:
                skipped.add(name)

    if not models:
        sys.exit("power_cells: no cell models read")
    with open(arguments.out, "w") as stream:
        stream.write("// ASAP7 cell models from the Liberty functions\n\n")
        for name in sorted(models):
            write_model(models[name], stream)
    print(f"power_cells: {len(models)} models written to {arguments.out}, "
          f"{len(skipped - set(models))} cells without a function left out")


if __name__ == "__main__":
    main()
