#!/usr/bin/env python3
"""Group the worst setup endpoints of flat timing by where their paths run.

Reads the list that scripts/metrics_flat_timing.tcl writes
(flat_MODE_CORNER.worst50.tsv) and prints, for each group, the count, the
worst slack and the top-level units at the two ends. Groups: tile to hub,
inside the hub, hub to tile, hub to output port, input port to hub or tile,
inside a tile, and crossings between clocks, which come first.
"""

import argparse
import collections
import sys

HEADER = ["slack_ps", "startpoint", "endpoint", "start_clock", "end_clock"]


def where(name):
    # A port has no hierarchy; a pin inside a tile starts with the tile's
    # instance (g_phase[N].u_tile); any other pin is the top's own, whose
    # first component names its unit (u_reduction, u_accumulators, ...).
    parts = name.split("/")
    if len(parts) == 1:
        return "port", name.split("[")[0]
    if parts[0].endswith("u_tile"):
        return "tile", parts[1].split(".")[0] if len(parts) > 2 else parts[0]
    return "hub", parts[0].split(".")[0]


def group(start, end, start_clock, end_clock):
    if start_clock != end_clock:
        return "crossing"
    kinds = (where(start)[0], where(end)[0])
    return {
        ("tile", "hub"): "tile to hub",
        ("hub", "hub"): "inside the hub",
        ("hub", "tile"): "hub to tile",
        ("hub", "port"): "hub to output port",
        ("tile", "port"): "tile to output port",
        ("port", "hub"): "input port to hub",
        ("port", "tile"): "input port to tile",
        ("tile", "tile"): "inside a tile or tile to tile",
        ("port", "port"): "port to port",
    }[kinds]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv")
    parser.add_argument("--within", type=float, default=30.0, help="slack in ps that marks a group as near the limit")
    options = parser.parse_args()
    try:
        lines = open(options.tsv).read().splitlines()
    except OSError as failure:
        sys.exit(f"setup_groups: FAILED, {failure}")
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"setup_groups: FAILED, {options.tsv} does not start with the header {' '.join(HEADER)}")
    groups = collections.defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"setup_groups: FAILED, {options.tsv}:{number}: cannot parse '{line}'")
        start, end = fields[1], fields[2]
        groups[group(start, end, fields[3], fields[4])].append((slack, where(start)[1], where(end)[1]))
    if not groups:
        sys.exit(f"setup_groups: FAILED, no paths in {options.tsv}")
    print(f"{'group':<30} {'paths':>5} {'worst ps':>9}  near  units (start -> end)")
    for name, paths in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        worst = min(p[0] for p in paths)
        units = collections.Counter(f"{p[1]} -> {p[2]}" for p in paths)
        listed = ", ".join(f"{unit} ({count})" for unit, count in units.most_common(4))
        near = "yes" if worst < options.within else "no"
        print(f"{name:<30} {len(paths):>5} {worst:>9.1f}  {near:<4}  {listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
