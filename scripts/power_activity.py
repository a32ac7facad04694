# Activity windows for the power measurement

import argparse
import re
import sys

WINDOW_FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T[ZXB] \d+\))* \(TC (\d+)\)\)")


def fail(message):
    print(f"power_activity: FAIL {message}")
    sys.exit(1)


# Read the window bounds from the FIGURE lines of a bench log
def windows(arguments):
    try:
        text = open(arguments.log).read()
    except OSError as error:
        fail(f"cannot read the bench log {arguments.log}: {error.strerror}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"the bench log {arguments.log} has no BENCH PASS")
    figures = {}
    for name in WINDOW_FIGURES:
        found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
        if len(found) != 1:
            fail(f"the bench log {arguments.log} has {len(found)} lines FIGURE {name}, expected one")
        figures[name] = int(found[0])
    full = (figures["full_start_ns"], figures["full_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not (0 <= full[0] < full[1] and 0 <= idle[0] < idle[1]):
        fail(f"the windows {full} and {idle} of {arguments.log} are empty or reversed")
    print(*full, *idle)


# Read a Verilator SAIF into {path: (high time, toggles)} with its duration and time unit
def read_saif(path):
    nets = {}
    duration = None
    unit = None
    scopes = []
    kinds = []
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                scopes.append(text[len("(INSTANCE "):])
                kinds.append("instance")
            elif text == "(NET":
                kinds.append("net")
            elif text == ")":
                if kinds and kinds.pop() == "instance":
                    scopes.pop()
            elif text.startswith("(DURATION "):
                duration = int(text[len("(DURATION "):-1])
            elif text.startswith("(TIMESCALE "):
                unit = text[len("(TIMESCALE "):-1]
            else:
                match = SAIF_NET.fullmatch(text)
                if match and kinds and kinds[-1] == "net":
                    name, _, high, toggles = match.groups()
                    nets[(tuple(scopes), name)] = (int(high), int(toggles))
    if duration is None or unit is None or not nets:
        fail(f"{path} is not a complete SAIF file")
    return nets, duration, unit


def sta_name(name):
    escaped = "".join("\\" + ch if ch in "[]/\\" else ch for ch in name)
    return escaped.replace("\\", "\\\\")


# Subtract two cumulative SAIF files under one scope, and write the window rooted at the design
def difference(arguments):
    start, start_time, unit = read_saif(arguments.start)
    end, end_time, end_unit = read_saif(arguments.end)
    if unit != end_unit:
        fail(f"{arguments.start} counts in {unit} and {arguments.end} in {end_unit}")
    duration = end_time - start_time
    if duration <= 0:
        fail(f"the window from {arguments.start} to {arguments.end} lasts {duration} {unit}")

    prefix = tuple(arguments.scope.split("/"))
    tree = {}
    toggles = 0
    kept = 0
    for (scope, name), (high, count) in end.items():
        if scope[:len(prefix)] != prefix:
            continue
        if (scope, name) not in start:
            fail(f"{'/'.join(scope)}/{name} is in {arguments.end} and not in {arguments.start}")
        if not SAIF_NAME.match(name):
            continue
        start_high, start_count = start[(scope, name)]
        path = scope[len(prefix):]
        tree.setdefault(path, []).append((name, high - start_high, count - start_count))
        toggles += count - start_count
        kept += 1
    if not kept:
        fail(f"no net under scope {arguments.scope} in {arguments.end}")
    if toggles == 0:
        fail(f"no toggle under {arguments.scope} between {arguments.start} and {arguments.end}")

    # Write the scopes in order, with each level opened once
    with open(arguments.out, "w") as stream:
        stream.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(PROGRAM_NAME "power_activity")\n'
                     f"(DIVIDER / )\n(TIMESCALE {unit})\n(DURATION {duration})\n")
        stream.write(f"(INSTANCE {arguments.root}\n")
        opened = []
        for path in sorted(tree):
            while opened and opened != list(path[:len(opened)]):
                opened.pop()
                stream.write(")\n")
            for name in path[len(opened):]:
                stream.write(f'(INSTANCE "{sta_name(name)}" cell\n')
                opened.append(name)
            stream.write("(NET\n")
            for name, high, count in tree[path]:
                stream.write(f"({name} (T0 {duration - high}) (T1 {high}) (TC {count}))\n")
            stream.write(")\n")
        stream.write(")\n" * (len(opened) + 2))
    print(f"power_activity: {arguments.out}: {kept} nets under {arguments.scope}, "
          f"{toggles} toggles in {duration} {unit}")


# Count the toggles of a window's SAIF file
def check(arguments):
    nets, duration, unit = read_saif(arguments.saif)
    toggles = sum(count for _, count in nets.values())
    if toggles == 0:
        fail(f"no toggle in {arguments.saif}")
    print(f"power_activity: {arguments.saif}: {len(nets)} nets, {toggles} toggles in {duration} {unit}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reading = commands.add_parser("windows")
    reading.add_argument("log")
    subtracting = commands.add_parser("difference")
    subtracting.add_argument("--start", required=True)
    subtracting.add_argument("--end", required=True)
    subtracting.add_argument("--scope", required=True)
    subtracting.add_argument("--root", required=True)
    subtracting.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("saif")
    arguments = parser.parse_args()
    if arguments.command == "windows":
        windows(arguments)
    elif arguments.command == "check":
        check(arguments)
    else:
        difference(arguments)


if __name__ == "__main__":
    main()
