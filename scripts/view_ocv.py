#!/usr/bin/env python3
"""Timing view OCV correction"""

import re
import sys

GROUPS = {
    "hold_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "setup_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "rising_edge": {"cell_rise": "rise", "cell_fall": "fall"},
}


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"view_ocv: unbalanced braces after offset {start}")


def shift_values(group, delta):
    match = re.search(r'values\("([^"]*)"\)', group)
    if not match:
        sys.exit("view_ocv: a table without values")
    numbers = [float(value) + delta for value in match.group(1).split(",")]
    shifted = ",".join(f"{value:.5f}" for value in numbers)
    return group[:match.start(1)] + shifted + group[match.end(1):]


# Move every load of a table up by the load that the model counted twice
def shift_loads(group, load):
    match = re.search(r'index_1\("([^"]*)"\)', group)
    if not match:
        sys.exit("view_ocv: a clock-to-output table without loads")
    moved = ",  ".join(f"{float(value) + load:.5f}" for value in match.group(1).split(","))
    return group[:match.start(1)] + moved + group[match.end(1):]


def correct_timing(timing, pin, corrections, loads, used):
    kind = re.search(r"timing_type : (\w+);", timing)
    if not kind or kind.group(1) not in GROUPS:
        return timing
    check = kind.group(1)
    # write_timing_model adds the SDC's load on each output to every load of
    # the output's delay tables, so that a view read at the top's own wire
    # load gave the output's delay at the two loads together. Its transition
    # tables are right as written: on tile-final-5's code[0] at FF the model
    # gave 195.4 ps at 2.88 fF, flat timing 193.3 ps at 40 fF, and the
    # transition 66.7 ps at 46.08 fF, flat 64.6 ps at 40 fF.
    if check == "rising_edge":
        if pin not in loads:
            sys.exit(f"view_ocv: no load for output {pin}")
        for table in ("cell_rise", "cell_fall"):
            start = timing.find(f"{table}(")
            if start >= 0:
                end = block_end(timing, start)
                timing = timing[:start] + shift_loads(timing[start:end], loads[pin]) + timing[end:]
    for table, rf in GROUPS[check].items():
        start = timing.find(f"{table}(")
        if start < 0:
            continue
        end = block_end(timing, start)
        key = (pin, check, rf)
        if key not in corrections:
            if check == "rising_edge" and not any(k[1] == "rising_edge" for k in corrections):
                continue
            sys.exit(f"view_ocv: no correction for {pin} {check} {rf}")
        used.add(key)
        delta = corrections[key]
        # Checks only grow and outputs only get earlier, so that the view
        # never reads a path better than the netlist does.
        delta = max(delta, 0.0) if check != "rising_edge" else min(delta, 0.0)
        timing = timing[:start] + shift_values(timing[start:end], delta) + timing[end:]
    return timing


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: view_ocv.py MODEL.lib CORRECTIONS OUT.lib")
    model_path, corrections_path, out_path = sys.argv[1:]

    # Read the corrections
    corrections = {}
    loads = {}
    with open(corrections_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "load":
                try:
                    loads[fields[1]] = float(fields[2])
                except ValueError:
                    sys.exit(f"view_ocv: {corrections_path}:{number}: cannot parse '{line.rstrip()}'")
                continue
            if len(fields) != 4 or fields[1] not in GROUPS or fields[2] not in ("rise", "fall"):
                sys.exit(f"view_ocv: {corrections_path}:{number}: cannot parse '{line.rstrip()}'")
            corrections[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not corrections:
        sys.exit(f"view_ocv: no corrections in {corrections_path}")

    # Correct each pin's arcs
    text = open(model_path).read()
    used = set()
    pieces = []
    position = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        pin_text = text[match.start():end]
        corrected = []
        cursor = 0
        for timing in re.finditer(r"timing\(\)\s*\{", pin_text):
            timing_end = block_end(pin_text, timing.start())
            corrected.append(pin_text[cursor:timing.start()])
            corrected.append(correct_timing(pin_text[timing.start():timing_end], match.group(1),
                                            corrections, loads, used))
            cursor = timing_end
        corrected.append(pin_text[cursor:])
        pieces.append(text[position:match.start()])
        pieces.append("".join(corrected))
        position = end
    pieces.append(text[position:])

    # Refuse corrections for arcs that the model lacks
    unused = sorted(set(corrections) - used)
    if unused:
        sys.exit(f"view_ocv: {len(unused)} corrections match no arc, first {unused[0]}")

    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    grown = sum(1 for key in used if key[1] != "rising_edge" and corrections[key] > 0)
    earlier = sum(1 for key in used if key[1] == "rising_edge" and corrections[key] < 0)
    largest = max((abs(corrections[key]) for key in used), default=0.0)
    print(f"view_ocv: {len(used)} arcs corrected in {out_path}, {grown} checks grown, "
          f"{earlier} outputs earlier, largest change {largest:.1f} ps, loads of {len(loads)} outputs moved up")


if __name__ == "__main__":
    main()
