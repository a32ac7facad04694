#!/usr/bin/env python3
# Abstract pins against the database

import argparse
import pathlib
import re
import sys


class CheckError(Exception):
    pass


def say(text):
    print(f"check_pins: {text}", flush=True)


# Name the die edge that a shape touches
def side(box, die):
    x1, y1, x2, y2 = box
    left, bottom, right, top = die
    edges = [name for name, touches in (("W", x1 <= left), ("E", x2 >= right), ("S", y1 <= bottom), ("N", y2 >= top))
             if touches]
    return "".join(edges) or "inside"


# Read the database's pin table: {pin: {(layer, box)}}, die box and units
def read_table(path):
    if not path.is_file():
        raise CheckError(f"pin table {path} does not exist")
    die, units, pins = None, None, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 6 and words[0] == "die":
            units = int(words[1])
            die = tuple(int(word) for word in words[2:])
        elif len(words) == 9 and words[0] == "pin" and all(re.fullmatch(r"-?\d+", word) for word in words[5:]):
            pins.setdefault(words[1], set()).add((words[4], tuple(int(word) for word in words[5:])))
        else:
            raise CheckError(f"{path} line {number}: cannot parse '{line}'")
    if die is None or not pins:
        raise CheckError(f"{path} has no die line or no pins")
    return die, units, pins


# Read the abstract's macro: name, size and {pin: {(layer, box)}}
def read_lef(path, units):
    if not path.is_file():
        raise CheckError(f"abstract {path} does not exist")
    text = path.read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path} has no complete MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise CheckError(f"{path} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        layer = None
        shapes = set()
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 6:
                    raise CheckError(f"{path} pin {name}: cannot parse '{line.strip()}'")
                shapes.add((layer, tuple(round(float(word) * units) for word in words[1:5])))
            elif words and words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                raise CheckError(f"{path} pin {name}: cannot parse '{line.strip()}'")
        if not shapes:
            raise CheckError(f"{path} pin {name} has no shapes")
        pins[name] = shapes
    declared = len(re.findall(r"^  PIN ", body, re.M))
    if declared != len(pins):
        raise CheckError(f"{path} declares {declared} pins and {len(pins)} can be read")
    width, height = (round(float(value) * units) for value in size.groups())
    return macro.group(1), (width, height), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the name, layer, side and position of every pin of an "
                                                 "abstract with the database's pin table.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True, help="pin table written by flow/handoff/abstract.tcl")
    options = parser.parse_args()
    lef = pathlib.Path(options.lef)
    try:
        die, units, database = read_table(pathlib.Path(options.pins))
        macro, size, abstract = read_lef(lef, units)
        say(f"{lef}: macro {macro}, {len(abstract)} pins; database {len(database)} pins")

        # Compare the outline and every pin
        misses = []
        if size != (die[2] - die[0], die[3] - die[1]):
            misses.append(f"SIZE {size[0] / units:g} by {size[1] / units:g} differs from the die "
                          f"{(die[2] - die[0]) / units:g} by {(die[3] - die[1]) / units:g}")
        for name in sorted(set(database) | set(abstract)):
            if name not in abstract:
                misses.append(f"{name} is in the database and not in the abstract")
                continue
            if name not in database:
                misses.append(f"{name} is in the abstract and not in the database")
                continue
            for layer, box in sorted(database[name] - abstract[name]):
                misses.append(f"{name} {layer} {side(box, die)} at {tuple(value / units for value in box)} "
                              f"is missing from the abstract")
            for layer, box in sorted(abstract[name] - database[name]):
                misses.append(f"{name} {layer} {side(box, die)} at {tuple(value / units for value in box)} "
                              f"in the abstract is not in the database")
        supplies = [name for name in ("VDD", "VSS") if name in abstract]
        say(f"{lef}: supply pins {' '.join(supplies) or 'none'}, "
            f"{sum(len(abstract[name]) for name in supplies)} strap shapes")
        for name in ("VDD", "VSS"):
            if name not in supplies:
                misses.append(f"the abstract lacks the supply pin {name}")

        # Count the sides
        sides = {}
        for shapes in abstract.values():
            for layer, box in shapes:
                key = f"{layer} {side(box, die)}"
                sides[key] = sides.get(key, 0) + 1
        say(f"{lef}: shapes by layer and side: " + ", ".join(f"{key} {count}" for key, count in sorted(sides.items())))
        if misses:
            for line in misses[:20]:
                say(f"MISMATCH {line}")
            raise CheckError(f"{len(misses)} differences between {lef} and {options.pins}")
    except CheckError as failure:
        say(f"FAILED, {failure}")
        return 1
    except Exception as failure:
        say(f"FAILED, the check crashed: {type(failure).__name__}: {failure}")
        return 1
    say(f"{lef}: PASS, {len(abstract)} pins match the database in name, layer, side and position")
    return 0


if __name__ == "__main__":
    sys.exit(main())
