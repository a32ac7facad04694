#!/usr/bin/env python3
# Handoff manifest

import argparse
import csv
import hashlib
import os
import pathlib
import re
import subprocess
import sys

LEVELS = {"dcg_tile": "tile", "dcg": "top"}
CHECKOUT_INPUTS = ["mk/handoff.mk", "flow/handoff", "flow/common", "flow/constraints", "flow/top/dcg.flow.sdc",
                   "scripts/handoff_manifest.py", "scripts/handoff_check_model.py", "scripts/handoff_check_pins.py",
                   "scripts/handoff_port_timing.tcl", "scripts/metrics_common.tcl"]
MODES = {"func": "func", "shift": "shift", "clocks": "func and shift"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Name what made a file, from its name
def describe(design, name, build, rules):
    database = f"{build}/6_final.odb"
    if name == f"{design}.gds":
        return "gds", "-", f"{build}/6_final.gds", "copy"
    if name == f"{design}.lef":
        return "abstract", "-", database, "write_abstract_lef -bloat_occupied_layers"
    if name == f"{design}.v":
        return "netlist", "-", database, "write_verilog without fill, decap and taps"
    if name == f"{design}_lvs.v":
        return "lvs netlist", "-", database, "write_verilog -include_pwr_gnd"
    match = re.fullmatch(rf"{re.escape(design)}_(ss|tt|ff)_(late|early)\.lib", name)
    if match:
        corner, side = match.groups()
        source = f"{database} {build}/6_final.spef"
        if design == "dcg":
            source += f" dcg_tile/dcg_tile_{corner}_late.lib dcg_tile/dcg_tile_{corner}_early.lib"
        return (f"liberty, {side}", corner.upper(), source,
                "write_timing_model, checks and output arrivals moved by the OCV derates (handoff_view_ocv.py)")
    if name == f"{design}.notes":
        return "notes", "SS TT FF", f"{database} {build}/6_final.spef", "port checks that the models leave out"
    match = re.fullmatch(rf"{re.escape(design)}_rc(\d+)\.spef", name)
    if match:
        source = f"{build}/6_final.spef" if match.group(1) == "0" else database
        return "spef", f"extraction model {match.group(1)}", source, f"{rules}"
    match = re.fullmatch(rf"{re.escape(design)}\.(func|shift|clocks)\.sdc", name)
    if match:
        if match.group(1) == "clocks":
            made = "copy; sourced by dcg.func.sdc and dcg.shift.sdc"
        elif design == "dcg":
            made = "copy; sources dcg.clocks.sdc and /opt/signoff/sdc.tcl"
        else:
            made = "copy; sources /opt/signoff/sdc.tcl"
        return "sdc", MODES[match.group(1)], f"flow/constraints/{name}", made
    return None


def main():
    parser = argparse.ArgumentParser(description="List every handoff file with its run, commit, corner or mode, and hash.")
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--rules", required=True)
    options = parser.parse_args()
    handoff = pathlib.Path(options.handoff)
    builds = {"dcg_tile": os.path.abspath(options.tile_build), "dcg": os.path.abspath(options.top_build)}
    if not re.fullmatch(r"[0-9a-f]{40}", options.commit):
        print(f"manifest: FAILED, '{options.commit}' is no commit")
        return 1

    # Mark the commit when the checkout's inputs differ from it
    changed = subprocess.run(["git", "status", "--porcelain", "--", *CHECKOUT_INPUTS], capture_output=True,
                             text=True, check=True).stdout.splitlines()
    commit = options.commit
    if changed:
        commit += "-modified"
        print(f"manifest: {len(changed)} inputs in the checkout differ from {options.commit[:12]}, "
              f"such as {changed[0][3:]}; the commit is marked modified")

    # Hash every file of both levels
    rows = []
    for design, level in LEVELS.items():
        folder = handoff / design
        files = sorted(path for path in folder.glob("*") if path.is_file())
        if not files:
            print(f"manifest: FAILED, {folder} holds no files")
            return 1
        for path in files:
            described = describe(design, path.name, builds[design], options.rules)
            if described is None:
                print(f"manifest: FAILED, {path} is no handoff file")
                return 1
            kind, corner, source, made = described
            rows.append([f"{design}/{path.name}", level, kind, corner, options.run, commit,
                         source, made, sha256(path)])
        print(f"manifest: {level}: {len(files)} files")

    # Write the manifest
    manifest = handoff / "manifest.csv"
    with open(manifest, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "level", "kind", "corner_or_mode", "run", "commit", "source", "made_by", "sha256"])
        writer.writerows(rows)
    print(f"manifest: {manifest}, {len(rows)} files, run {options.run}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
