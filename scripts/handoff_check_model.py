#!/usr/bin/env python3
# Model against design at the ports

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

from handoff_wait import wait_for_room

SCRIPTS = pathlib.Path(__file__).resolve().parent


class CheckError(Exception):
    pass


def say(text):
    print(f"check_model: {text}", flush=True)


# Write a wrapper with the design's ports around one instance of its model
def write_wrapper(design, netlist, wrapper):
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} does not exist")
    text = netlist.read_text()
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise CheckError(f"{netlist} has no module {design}")
    ports = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", module.group(2), re.M)
    declared = {name for _, _, name in declarations}
    if not ports or set(ports) != declared:
        raise CheckError(f"cannot parse the ports of {design} in {netlist}")
    lines = [f"module {design}_wrapper ({', '.join(ports)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {design} model (\n    {connections});")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")
    say(f"wrapper {wrapper} with {len(ports)} ports")


# Run one sta session under a time limit and keep its log
def run_session(label, settings, log, timeout, threads):
    command = ["timeout", str(timeout), "sta", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               str(SCRIPTS / "handoff_port_timing.tcl")]
    began = time.time()
    environment = dict(os.environ, **{key: str(value) for key, value in settings.items()})
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment).returncode
    if status == 124:
        raise CheckError(f"{label} timed out after {timeout} s; see {log}")
    if status != 0:
        errors = [line for line in log.read_text().splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CheckError(f"{label} failed with status {status}: {errors[0] if errors else 'no error message'}; see {log}")
    say(f"{label}: done in {time.time() - began:.0f} s")


# Read a slack file into {port: (direction, {check: slack or None}) or constant}
def read_slacks(path):
    if not path.is_file():
        raise CheckError(f"slack file {path} does not exist")
    ports = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 5 and words[0] == "port" and words[3] == "constant":
            ports[words[1]] = (words[2], f"constant {words[4]}")
            continue
        if len(words) != 7 or words[0] != "port" or words[3] != "setup" or words[5] != "hold":
            raise CheckError(f"{path} line {number}: cannot parse '{line}'")
        values = {}
        for check, text in (("setup", words[4]), ("hold", words[6])):
            try:
                values[check] = None if text == "none" else float(text)
            except ValueError:
                raise CheckError(f"{path} line {number}: cannot parse slack '{text}'")
        ports[words[1]] = (words[2], values)
    if not ports:
        raise CheckError(f"{path} holds no ports")
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# Read the views' notes into {(port, check): reason}
def read_notes(path):
    if not path.is_file():
        raise CheckError(f"notes {path} do not exist")
    notes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4 or words[0] != "unrepresented" or words[2] not in ("setup", "hold"):
            raise CheckError(f"{path} line {number}: cannot parse '{line}'")
        notes[(words[1], words[2])] = words[3]
    return notes


# Compare one mode at one corner; return table rows, failures and the
# unrepresented port checks
def compare(mode, corner, model, design, tolerance, notes):
    failures = []
    unrepresented = []
    groups = {}
    for port in sorted(set(model) | set(design)):
        if port not in model or port not in design:
            failures.append((float("inf"), f"{mode} {corner}: port {port} only in the {'model' if port in model else 'design'}"))
            continue
        model_direction, model_values = model[port]
        design_direction, design_values = design[port]
        if model_direction != design_direction:
            failures.append((float("inf"), f"{mode} {corner}: port {port} is {model_direction} in the model, "
                                           f"{design_direction} in the design"))
            continue
        if isinstance(model_values, str) or isinstance(design_values, str):
            if model_values != design_values:
                failures.append((float("inf"), f"{mode} {corner}: port {port} is {model_values} in the model "
                                               f"and {design_values} in the design"))
            continue
        for check in ("setup", "hold"):
            record = groups.setdefault((group_of(port), check), {"ports": 0, "model": None, "design": None,
                                                                   "difference": None, "worst": "", "missing": 0})
            ours, theirs = model_values[check], design_values[check]
            if theirs is None:
                continue
            # List a check that the views do not represent, with its difference, apart from the groups
            if (port, check) in notes:
                difference = "-" if ours is None else f"{ours - theirs:+.1f}"
                unrepresented.append(f"{mode} {corner}: {check} of {port} is not represented by the views "
                                     f"({notes[(port, check)]}): design {theirs:.1f}, model-design {difference}")
                continue
            record["ports"] += 1
            record["design"] = theirs if record["design"] is None else min(record["design"], theirs)
            if ours is None:
                record["missing"] += 1
                failures.append((float("inf"), f"{mode} {corner}: {check} of {port} has a path in the design and none in the model"))
                continue
            record["model"] = ours if record["model"] is None else min(record["model"], ours)
            difference = ours - theirs
            if record["difference"] is None or difference > record["difference"]:
                record["difference"] = difference
                record["worst"] = port
            if difference > tolerance:
                failures.append((difference, f"{mode} {corner}: {check} of {port} reads {difference:+.1f} ps more slack "
                                             f"in the model ({ours:.1f}) than in the design ({theirs:.1f})"))
    rows = []
    for (group, check), record in sorted(groups.items()):
        if not record["ports"]:
            continue
        if record["difference"] is None:
            rows.append(f"{mode:<6} {corner:<4} {check:<6} {group:<14} {record['ports']:>5} "
                        f"{record['design']:>10.1f} {'-':>10} {'-':>9}  {record['missing']} without a model path")
            continue
        verdict = "OPTIMISTIC" if record["difference"] > tolerance or record["missing"] else "ok"
        rows.append(f"{mode:<6} {corner:<4} {check:<6} {group:<14} {record['ports']:>5} {record['design']:>10.1f} "
                    f"{record['model']:>10.1f} {record['difference']:>+9.1f}  {verdict} ({record['worst']})")
    if not rows:
        failures.append((float("inf"), f"{mode} {corner}: no port is timed in the design"))
    return rows, failures, unrepresented


def main():
    parser = argparse.ArgumentParser(description="Time the ports through the Liberty model and through the routed "
                                                 "design, and fail where the model reads more slack.")
    parser.add_argument("--design", default="dcg")
    parser.add_argument("--netlist", required=True, help="the design's netlist without physical cells")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--model", required=True, help="the model's views without _late.lib or _early.lib, "
                                                       "with {corner} for ss, tt or ff")
    parser.add_argument("--notes", required=True, help="the views' notes of the port checks that they do not represent")
    parser.add_argument("--tile-view", help="the tiles' views without _late.lib or _early.lib, with {corner}")
    parser.add_argument("--sdc", action="append", required=True, help="MODE=FILE, once a mode")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps of model optimism allowed")
    parser.add_argument("--memory-gb", type=float, default=20.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--small", action="store_true",
                        help="the design is small enough to time beside a route, so no session waits for room")
    parser.add_argument("--design-slacks", help="folder of an earlier run's design slacks, to time the model alone")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    began = time.time()
    try:
        output = pathlib.Path(options.out)
        output.mkdir(parents=True, exist_ok=True)
        sdcs = {}
        for item in options.sdc:
            mode, _, file = item.partition("=")
            if not file or not pathlib.Path(file).is_file():
                raise CheckError(f"SDC of mode {mode}: {file or 'none given'} does not exist")
            sdcs[mode] = file
        if not options.design_slacks and not pathlib.Path(options.spef).is_file():
            raise CheckError(f"SPEF {options.spef} does not exist")

        notes = read_notes(pathlib.Path(options.notes))
        say(f"{len(notes)} port checks not represented by the views, from {options.notes}")

        # Write the wrapper
        wrapper = output / f"{options.design}_wrapper.v"
        write_wrapper(options.design, pathlib.Path(options.netlist), wrapper)

        # Time each mode at each corner, the model and then the design
        rows, failures, unrepresented = [], [], []
        for corner in options.corners.split(","):
            model = options.model.format(corner=corner.lower())
            for side in ("late", "early"):
                if not pathlib.Path(f"{model}_{side}.lib").is_file():
                    raise CheckError(f"{corner} model {model}_{side}.lib does not exist")
            common = {"HANDOFF_DESIGN": options.design, "HANDOFF_CORNER": corner}
            design_settings = {"HANDOFF_NETLIST": options.netlist, "HANDOFF_SPEF": options.spef}
            if options.tile_view:
                design_settings["HANDOFF_TILE_VIEW"] = options.tile_view.format(corner=corner.lower())
            for mode, sdc in sdcs.items():
                slacks = {}
                for side in ("model", "design"):
                    label = f"{side} {mode} {corner}"
                    file = output / f"{side}_{mode}_{corner}.slacks"
                    settings = dict(common, HANDOFF_SIDE=side, HANDOFF_MODE=mode, HANDOFF_SDC=sdc,
                                    HANDOFF_SLACKS=file)
                    if side == "model":
                        settings.update(HANDOFF_WRAPPER=wrapper, HANDOFF_MODEL_VIEW=model)
                    elif options.design_slacks:
                        slacks[side] = read_slacks(pathlib.Path(options.design_slacks) / file.name)
                        say(f"{label}: taken from {options.design_slacks}")
                        continue
                    else:
                        settings.update(design_settings)
                        if not options.small:
                            wait_for_room(f"check_model: {label}", options.memory_gb)
                    say(f"{label}: running")
                    file.unlink(missing_ok=True)
                    run_session(label, settings, output / f"{side}_{mode}_{corner}.log", options.timeout,
                                options.threads)
                    slacks[side] = read_slacks(file)
                found, missed, apart = compare(mode, corner, slacks["model"], slacks["design"], options.tolerance, notes)
                rows += found
                failures += missed
                unrepresented += apart

        # Print the table
        table = [f"worst slack per port group, model against design, in ps; a positive difference is model optimism",
                 f"{'mode':<6} {'corn':<4} {'check':<6} {'group':<14} {'ports':>5} {'design':>10} {'model':>10} "
                 f"{'model-des':>9}  verdict (port)"] + rows
        ports = sorted({line.split(" of ", 1)[1].split(" is not", 1)[0] for line in unrepresented})
        table.append(f"not represented by the views, see {options.notes}: {' '.join(ports) if ports else 'none'}")
        table += unrepresented
        for line in table:
            say(line)
        # List the mismatches, the worst first
        failures = [text for _, text in sorted(failures, key=lambda failure: -failure[0])]
        (output / "check_model.summary").write_text("".join(line + "\n" for line in table + failures))
        if failures:
            for line in failures[:20]:
                say(f"MISMATCH {line}")
            raise CheckError(f"{len(failures)} port checks where the model is optimistic by more than "
                             f"{options.tolerance:g} ps or has no path; see {output / 'check_model.summary'}")
    except CheckError as failure:
        say(f"FAILED, {failure}")
        return 1
    except Exception as failure:
        say(f"FAILED, the check crashed: {type(failure).__name__}: {failure}")
        return 1
    say(f"PASS, the model reads no port better than the design, in {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
