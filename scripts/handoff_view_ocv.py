#!/usr/bin/env python3
# Early and late handoff views

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_ocv import block_end, shift_loads, shift_values  # noqa: E402

TABLES = {
    "setup_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "hold_rising": {"rise_constraint": "rise", "fall_constraint": "fall"},
    "rising_edge": {"cell_rise": "rise", "cell_fall": "fall"},
}
# The late view grows the setup checks and moves each output to its latest
# arrival, the early view grows the hold checks and moves each output to its
# earliest; neither changes the rest.
CHANGED = {"late": {"setup_rising", "rising_edge"}, "early": {"hold_rising", "rising_edge"}}
KNOWN = set(TABLES) | {"min_clock_tree_path", "max_clock_tree_path"}


class ViewError(Exception):
    pass


def say(text):
    print(f"view_ocv: {text}", flush=True)


# Read lines SIDE PIN RELATED_PIN TYPE RISE/FALL PS and load PIN FF
def read_corrections(path):
    corrections = {"late": {}, "early": {}}
    loads = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) == 3 and fields[0] == "load":
                loads[fields[1]] = float(fields[2])
                continue
            if len(fields) != 6 or fields[0] not in corrections or fields[3] not in TABLES \
                    or fields[4] not in ("rise", "fall"):
                raise ValueError
            corrections[fields[0]][tuple(fields[1:5])] = float(fields[5])
        except ValueError:
            raise ViewError(f"{path}:{number}: cannot parse '{line}'")
    if not corrections["late"] or not corrections["early"]:
        raise ViewError(f"no corrections in {path}")
    return corrections, loads


# Shift one timing group's tables by its corrections
def correct_timing(timing, pin, side, corrections, loads, used, unmeasured):
    kind = re.search(r"timing_type : (\w+);", timing)
    related = re.search(r'related_pin : "([^"]+)";', timing)
    if not kind:
        raise ViewError(f"a timing group of {pin} has no timing_type")
    check = kind.group(1)
    if check not in KNOWN:
        raise ViewError(f"{pin} has an arc of type {check}, which the views do not correct")
    if check == "rising_edge":
        if pin not in loads:
            raise ViewError(f"no load for output {pin}")
        for table in ("cell_rise", "cell_fall"):
            start = timing.find(f"{table}(")
            if start >= 0:
                end = block_end(timing, start)
                timing = timing[:start] + shift_loads(timing[start:end], loads[pin]) + timing[end:]
    if check not in CHANGED[side]:
        return timing
    if not related:
        raise ViewError(f"the {check} arc of {pin} has no related_pin")
    for table, rf in TABLES[check].items():
        start = timing.find(f"{table}(")
        if start < 0:
            continue
        key = (pin, related.group(1), check, rf)
        if key not in corrections:
            unmeasured.append(" ".join(key))
            continue
        used.add(key)
        # Checks only grow, and outputs only get later in the late view and
        # earlier in the early one, so that no view reads a path better than
        # the design does.
        delta = corrections[key]
        delta = min(delta, 0.0) if check == "rising_edge" and side == "early" else max(delta, 0.0)
        end = block_end(timing, start)
        timing = timing[:start] + shift_values(timing[start:end], delta) + timing[end:]
    return timing


def correct(text, side, corrections, loads):
    used, unmeasured, pieces = set(), [], []
    position = 0
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        end = block_end(text, match.start())
        pin_text = text[match.start():end]
        corrected, cursor = [], 0
        for timing in re.finditer(r"timing\(\)\s*\{", pin_text):
            timing_end = block_end(pin_text, timing.start())
            corrected.append(pin_text[cursor:timing.start()])
            corrected.append(correct_timing(pin_text[timing.start():timing_end], match.group(1), side,
                                            corrections, loads, used, unmeasured))
            cursor = timing_end
        corrected.append(pin_text[cursor:])
        pieces.append(text[position:match.start()])
        pieces.append("".join(corrected))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), used, unmeasured


def main():
    parser = argparse.ArgumentParser(description="Write the late and early views of a timing model.")
    parser.add_argument("--model", required=True, help="write_timing_model's nominal model")
    parser.add_argument("--corrections", required=True, help="lines PIN RELATED_PIN TYPE RISE/FALL PS")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    options = parser.parse_args()
    try:
        text = Path(options.model).read_text()
        library = re.search(r"^library \((\w+)\) \{", text, re.M)
        if not library:
            raise ViewError(f"{options.model} has no library line")
        every, loads = read_corrections(options.corrections)
        for side, out in (("late", options.late), ("early", options.early)):
            corrections = every[side]
            # Name each view's library apart, so that one session can read both
            view, found, unmeasured = correct(text, side, corrections, loads)
            view = view.replace(library.group(0), f"library ({library.group(1)}_{side}) {{", 1)
            Path(out).write_text(view)
            grown = sum(1 for key in found if key[2] != "rising_edge" and corrections[key] > 0)
            moved = sum(1 for key in found if key[2] == "rising_edge" and corrections[key] != 0)
            largest = max((abs(corrections[key]) for key in found), default=0.0)
            say(f"{side} view {out}: {len(found)} tables corrected, {grown} checks grown, {moved} outputs "
                f"moved, largest change {largest:.1f} ps, loads of {len(loads)} outputs moved up")
            if unmeasured:
                say(f"{side} view: {len(unmeasured)} tables kept nominal, with no path in the design to measure, "
                    f"such as {', '.join(unmeasured[:4])}")

            # Refuse corrections for arcs that the model lacks
            unused = sorted(set(corrections) - found)
            if unused:
                raise ViewError(f"{len(unused)} {side} corrections match no arc, first {' '.join(unused[0])}")
    except (ViewError, OSError) as failure:
        say(f"FAILED, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
