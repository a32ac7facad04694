#!/usr/bin/env python3
# Design metrics beside sign-off

import argparse
import concurrent.futures
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
CONSTRAINTS = ROOT / "flow" / "constraints"
MODES = ["func", "shift"]
PROGRESS = re.compile(r"^(flat|annotation|netlist|flat_timing|clock|slvt|utilization): ")
printing = threading.Lock()


class MetricsError(Exception):
    pass


def say(prefix, text):
    with printing:
        print(f"{prefix}: {text}", flush=True)


def require_tools(names):
    for name in names:
        if shutil.which(name) is None:
            raise MetricsError(f"{name} is not on PATH")


def require_files(files):
    for what, path in files:
        if not pathlib.Path(path).is_file():
            raise MetricsError(f"{what} {path} does not exist")


# Run one tool session under a time limit, keep its log and echo its progress
def run_session(prefix, label, command, log, timeout, settings):
    environment = dict(os.environ, **{name: str(value) for name, value in settings.items()})
    began = time.time()
    lines = []
    with open(log, "w") as stream:
        process = subprocess.Popen(["timeout", str(timeout)] + command, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, env=environment)
        for line in process.stdout:
            stream.write(line)
            lines.append(line.rstrip("\n"))
            if PROGRESS.match(line):
                say(prefix, f"{label}: {line.rstrip().removeprefix(prefix + ': ')}")
        status = process.wait()
    seconds = time.time() - began
    if status == 124:
        raise MetricsError(f"{label} timed out after {timeout} s; see {log}")
    if status < 0 or status > 128:
        signal = -status if status < 0 else status - 128
        raise MetricsError(f"{label} crashed on signal {signal}: {error_message(lines)}; see {log}")
    if status != 0:
        raise MetricsError(f"{label} failed with status {status}: {error_message(lines)}; see {log}")
    say(prefix, f"{label}: done in {seconds:.0f} s")
    return lines


# Take the tool's error and the lines that continue it
def error_message(lines):
    for index, line in enumerate(lines):
        if line.startswith(("Error", "[ERROR")):
            following = []
            for text in lines[index:index + 6]:
                if text.startswith(("Signal", "Stack trace")):
                    break
                following.append(text)
            return " / ".join(following)
    return "no error message; the tool stopped or crashed"


def tool(name, threads, script):
    return [name, "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)]


# Read the 'PREFIX: figures key value ...' lines of a session
def figures(lines, prefix, label):
    found = []
    for line in lines:
        words = line.split()
        if words[:2] != [f"{prefix}:", "figures"]:
            continue
        if len(words) % 2:
            raise MetricsError(f"{label}: cannot parse '{line}'")
        record = {}
        for key, value in zip(words[2::2], words[3::2]):
            try:
                number = float(value)
            except ValueError:
                record[key] = value
                continue
            if not math.isfinite(number):
                raise MetricsError(f"{label}: {key} is {value}")
            record[key] = number
        found.append(record)
    if not found:
        raise MetricsError(f"{label}: no figures in the output")
    return found


def parallel(prefix, jobs, calls):
    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        running = {pool.submit(call): label for label, call in calls}
        for future in concurrent.futures.as_completed(running):
            label = running[future]
            try:
                results[label] = future.result()
            except MetricsError as failure:
                say(prefix, f"FAILED {failure}")
                failures.append(label)
    if failures:
        raise MetricsError(f"{len(failures)} of {len(calls)} sessions could not run: {', '.join(sorted(failures))}")
    return results


# Write both netlists, and the top's estimated parasitics on request
def write_netlists(prefix, options):
    output = pathlib.Path(options.out)
    folder = output / "netlists"
    folder.mkdir(parents=True, exist_ok=True)
    netlists = {"tile": folder / "dcg_tile.v", "top": folder / "dcg.v"}
    calls = []
    for level, database in (("tile", options.tile_db), ("top", options.top_db)):
        settings = {"METRICS_DB": database, "METRICS_NETLIST": netlists[level]}
        if level == "top" and options.estimate_top:
            settings["METRICS_ESTIMATE_SPEF"] = output / "top_estimated.spef"
        log = folder / f"{level}.log"
        calls.append((f"{level} netlist", lambda settings=settings, log=log, level=level: run_session(
            prefix, f"{level} netlist", tool("openroad", 1, SCRIPTS / "metrics_netlist.tcl"), log,
            options.timeout, settings)))
    parallel(prefix, 2, calls)
    top_spef = output / "top_estimated.spef" if options.estimate_top else pathlib.Path(options.top_spef)
    return netlists, top_spef


def common_inputs(options):
    files = [("tile database", options.tile_db), ("tile SPEF", options.tile_spef),
             ("top database", options.top_db)]
    if options.estimate_top:
        return files
    return files + [("top SPEF", options.top_spef)]


def flat_settings(netlists, top_spef, options):
    return {"METRICS_TILE_NETLIST": netlists["tile"], "METRICS_TOP_NETLIST": netlists["top"],
            "METRICS_TILE_SPEF": options.tile_spef, "METRICS_TOP_SPEF": top_spef}


def flat_timing(options):
    prefix = "flat_timing"
    require_tools(["sta", "openroad", "timeout"])
    sdcs = {mode: getattr(options, f"{mode}_sdc") for mode in options.modes}
    require_files(common_inputs(options) + [(f"{mode} SDC", sdc) for mode, sdc in sdcs.items()])
    output = pathlib.Path(options.out)
    reports = output / "flat_timing"
    reports.mkdir(parents=True, exist_ok=True)
    if options.estimate_top:
        say(prefix, "top parasitics ESTIMATED from placement, not extracted")

    # Write the netlists
    netlists, top_spef = write_netlists(prefix, options)

    # Time each mode at each corner, one corner a session
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    jobs = min(options.threads, len(sessions))
    threads = max(1, options.threads // jobs)
    say(prefix, f"{len(sessions)} sessions, {jobs} at a time with {threads} threads each")
    calls = []
    for mode, corner in sessions:
        label = f"{mode} {corner}"
        settings = dict(flat_settings(netlists, top_spef, options), METRICS_MODE=mode, METRICS_CORNER=corner,
                        METRICS_SDC=sdcs[mode], METRICS_REPORTS=reports)
        log = reports / f"flat_{mode}_{corner}.log"
        calls.append((label, lambda label=label, settings=settings, log=log: figures(run_session(
            prefix, label, tool("sta", threads, SCRIPTS / "metrics_flat_timing.tcl"), log, options.timeout,
            settings), prefix, label)[0]))
    results = parallel(prefix, jobs, calls)

    # Print the table and judge setup at SS and hold at FF
    table = ["mode   corner   setup WNS     setup TNS    hold WNS      hold TNS  (ps)"]
    for mode, corner in sessions:
        record = results[f"{mode} {corner}"]
        table.append(f"{mode:<6} {corner:<6} {record['setup_wns_ps']:>11.1f} {record['setup_tns_ps']:>13.1f} "
                     f"{record['hold_wns_ps']:>11.1f} {record['hold_tns_ps']:>13.1f}")
    misses = []
    for mode in options.modes:
        for side, corner in (("setup", "SS"), ("hold", "FF")):
            if corner not in options.corners:
                continue
            slack = results[f"{mode} {corner}"][f"{side}_wns_ps"]
            verdict = "met" if slack >= 0 else "MISSED"
            if slack < 0:
                misses.append(f"{mode} {side}")
            table.append(f"{mode} {side} at {corner}, WNS {slack:.1f} ps, {verdict}")
    for line in table:
        say(prefix, line)
    summary = output / "flat_timing.summary"
    summary.write_text("".join(line + "\n" for line in table))
    say(prefix, f"summary in {summary}, worst paths in {reports}")
    if options.estimate_top:
        say(prefix, "top parasitics ESTIMATED from placement; these figures are not sign-off figures")
    return finish(prefix, misses, options.require_met, "negative slack")


def finish(prefix, misses, require_met, what):
    if misses and require_met:
        say(prefix, f"FAILED, {what} with --require-met: {', '.join(misses)}")
        return 1
    if misses:
        say(prefix, f"done, {what}: {', '.join(misses)}")
    else:
        say(prefix, "done, all met")
    return 0


def clock(options):
    prefix = "clock"
    require_tools(["sta", "openroad", "timeout"])
    views = pathlib.Path(options.views)
    libraries = {corner: views / f"dcg_tile_{corner.lower()}.lib" for corner in options.corners}
    require_files(common_inputs(options) + [("tile SDC", options.tile_sdc), ("top SDC", options.func_sdc)]
                  + [(f"{corner} tile view", library) for corner, library in libraries.items()])
    output = pathlib.Path(options.out)
    reports = output / "clock"
    reports.mkdir(parents=True, exist_ok=True)
    if options.estimate_top:
        say(prefix, "top parasitics ESTIMATED from placement, not extracted")

    # Write the netlists
    netlists, top_spef = write_netlists(prefix, options)
    settings = dict(flat_settings(netlists, top_spef, options), METRICS_REPORTS=reports,
                    METRICS_TILE_SDC=options.tile_sdc, METRICS_TOP_SDC=options.func_sdc)

    # Measure each level alone, then flat
    # The level sessions name the port registers that the flat ones pair up.
    results = {}
    for levels in (["tile", "top"], ["flat"]):
        sessions = [(level, corner) for level in levels for corner in options.corners]
        jobs = min(options.threads, len(sessions))
        threads = max(1, options.threads // jobs)
        calls = []
        for level, corner in sessions:
            label = f"{level} {corner}"
            session = dict(settings, METRICS_LEVEL=level, METRICS_CORNER=corner,
                           METRICS_TILE_VIEW=libraries[corner])
            log = reports / f"clock_{level}_{corner}.log"
            calls.append((label, lambda label=label, session=session, log=log: figures(run_session(
                prefix, label, tool("sta", threads, SCRIPTS / "metrics_clock.tcl"), log, options.timeout,
                session), prefix, label)))
        results.update(parallel(prefix, jobs, calls))

    # Print the table
    table = ["level  corner  group                  count      min     mean      max     skew  (ps)"]
    for level in ("tile", "top", "flat"):
        for corner in options.corners:
            for record in results[f"{level} {corner}"]:
                if "group" not in record:
                    continue
                table.append(f"{level:<6} {corner:<7} {record['group']:<22} {record['registers']:>5.0f} "
                             f"{record['min_ps']:>8.1f} {record['mean_ps']:>8.1f} {record['max_ps']:>8.1f} "
                             f"{record['max_ps'] - record['min_ps']:>8.1f}")
    for corner in options.corners:
        for record in results[f"flat {corner}"]:
            if "pair" in record:
                table.append(f"flat   {corner:<7} {record['pair']} skew {record['skew_ps']:.1f} ps at most, "
                             f"tile mean {record['offset_ps']:+.1f} ps from the top's")
    for line in table:
        say(prefix, line)
    summary = output / "clock.summary"
    summary.write_text("".join(line + "\n" for line in table))
    say(prefix, f"summary in {summary}")
    if options.estimate_top:
        say(prefix, "top parasitics ESTIMATED from placement; these figures are not sign-off figures")
    return 0


# Run the script on the tile's database and on the top's, and judge the figures
def cell_metric(options, prefix, script, judge):
    require_tools(["openroad", "timeout"])
    require_files([("tile database", options.tile_db), ("top database", options.top_db)])
    output = pathlib.Path(options.out)
    output.mkdir(parents=True, exist_ok=True)
    calls = []
    for level, database in (("tile", options.tile_db), ("top", options.top_db)):
        settings = {"METRICS_LEVEL": level, "METRICS_DB": database}
        log = output / f"{prefix}_{level}.log"
        calls.append((level, lambda level=level, settings=settings, log=log: figures(run_session(
            prefix, level, tool("openroad", 1, SCRIPTS / script), log, options.timeout, settings),
            prefix, level)[0]))
    records = parallel(prefix, 2, calls)
    table, misses = judge(records["tile"], records["top"])
    for line in table:
        say(prefix, line)
    summary = output / f"{prefix}.summary"
    summary.write_text("".join(line + "\n" for line in table))
    say(prefix, f"summary in {summary}")
    return misses


def slvt(options):
    def judge(tile, top):
        flat = {"level": f"flat ({top['tiles']:.0f} tiles)", "cells": top["cells"] + top["tiles"] * tile["cells"],
                "slvt": top["slvt"] + top["tiles"] * tile["slvt"]}
        top = dict(top, level="top's own")
        table = ["level             cells    SLVT  share  limit"]
        misses = []
        for record in (tile, top, flat):
            share = 100.0 * record["slvt"] / record["cells"]
            verdict = "met" if share <= options.limit else "OVER"
            if share > options.limit:
                misses.append(record["level"])
            table.append(f"{record['level']:<15} {record['cells']:>7.0f} {record['slvt']:>7.0f} {share:>5.1f}% "
                         f"{options.limit:>5.0f}%  {verdict}")
        return table, misses

    misses = cell_metric(options, "slvt", "metrics_slvt.tcl", judge)
    return finish("slvt", misses, options.require_met, f"SLVT share over {options.limit:.0f}%")


def utilization(options):
    def judge(tile, top):
        table = ["level         cell um2    area um2  utilization  target  deviation"]
        # The target is the tile's; the top's own area is mostly channels and the hub, sized by wires.
        for name, record in (("tile", tile), ("top's own", top)):
            share = 100.0 * record["cell_um2"] / record["area_um2"]
            target = f"{options.target:>6.0f}% {share - options.target:>+9.1f}" if name == "tile" else f"{'-':>7} {'-':>9}"
            table.append(f"{name:<10} {record['cell_um2']:>11.1f} {record['area_um2']:>11.1f} "
                         f"{share:>11.1f}% {target}")
        return table, []

    cell_metric(options, "utilization", "metrics_utilization.tcl", judge)
    say("utilization", "done")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Measure what sign-off does not: flat timing, clock arrival, "
                                                 "SLVT share and utilization.")
    parser.add_argument("metric", choices=["flat-timing", "clock", "slvt", "utilization"])
    parser.add_argument("--tile-db", default="build/tile/6_final.odb")
    parser.add_argument("--tile-spef", default="build/tile/6_final.spef")
    parser.add_argument("--top-db", default="build/top/6_final.odb")
    parser.add_argument("--top-spef", default="build/top/6_final.spef")
    parser.add_argument("--estimate-top", action=argparse.BooleanOptionalAction, default=False,
                        help="estimate the top's parasitics from its placement instead of reading --top-spef")
    parser.add_argument("--views", default="build/tile/views", help="folder of the tile's Liberty views")
    parser.add_argument("--func-sdc", default=str(CONSTRAINTS / "dcg.func.sdc"))
    parser.add_argument("--shift-sdc", default=str(CONSTRAINTS / "dcg.shift.sdc"))
    parser.add_argument("--tile-sdc", default=str(CONSTRAINTS / "dcg_tile.func.sdc"))
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default=None, help="SS,TT,FF for flat-timing, SS,FF for clock")
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT share limit in percent")
    parser.add_argument("--target", type=float, default=58.0, help="utilization target in percent")
    parser.add_argument("--require-met", action="store_true", help="fail on negative slack or a share over its limit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool session")
    parser.add_argument("--out", default="build/metrics")
    options = parser.parse_args()
    options.modes = options.modes.split(",")
    default_corners = "SS,TT,FF" if options.metric == "flat-timing" else "SS,FF"
    options.corners = (options.corners or default_corners).split(",")
    unknown = [mode for mode in options.modes if mode not in MODES]
    unknown += [corner for corner in options.corners if corner not in ("SS", "TT", "FF")]
    if unknown or options.threads < 1:
        parser.error(f"unknown modes or corners {unknown}, or no threads")
    prefix = options.metric.replace("-", "_")
    metric = {"flat-timing": flat_timing, "clock": clock, "slvt": slvt, "utilization": utilization}[options.metric]
    began = time.time()
    try:
        status = metric(options)
    except MetricsError as failure:
        say(prefix, f"FAILED, {failure}")
        return 1
    except KeyError as missing:
        say(prefix, f"FAILED, figure {missing} missing from the tool's output")
        return 1
    say(prefix, f"finished in {time.time() - began:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
