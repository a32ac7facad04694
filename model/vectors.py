#!/usr/bin/env python3
# Vector files of the bench runs

import argparse
import importlib.util
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from crosscheck import crosscheck  # noqa: E402
from stimulus import Scenario, write_vectors  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Bench runs in the order that they are run
RUNS = ["workload", "reset_clk", "reset_apb", "bursts", "masks", "converge", "freeze", "history", "apb"]


def load_case(name):
    path = CASES / f"{name}.py"
    spec = importlib.util.spec_from_file_location(f"case_{name}", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def package_taps():
    text = (ROOT / "rtl" / "common" / "dcg_pkg.sv").read_text()
    for line in text.splitlines():
        words = line.replace("=", " = ").replace(";", " ").split()
        if words[:3] == ["parameter", "int", "TAPS"]:
            return int(words[4])
    raise SystemExit("TAPS not found in dcg_pkg")


def main():
    parser = argparse.ArgumentParser(description="Run the scenarios on the reference model and write the bench's vectors.")
    parser.add_argument("--taps", type=int, help="taps per segment; default: the value in dcg_pkg")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the vector files; without it nothing is written")
    parser.add_argument("runs", nargs="*", default=RUNS, help="runs to build")
    args = parser.parse_args()

    taps = args.taps or package_taps()
    command = "python3 model/vectors.py " + " ".join(sys.argv[1:])
    if args.out:
        args.out.mkdir(parents=True, exist_ok=True)

    print(f"TAPS {taps}, runs: {' '.join(args.runs)}", flush=True)
    for name in args.runs:
        case = load_case(name)
        began = time.time()
        title = (CASES / f"{name}.py").read_text().splitlines()[0].lstrip("# ")
        print(f"{name}: {title}", flush=True)
        scenario = Scenario(name, taps, case.SEED)
        case.build(scenario)
        scenario.finish()
        checked = crosscheck(scenario)
        print(f"{name}: model agrees with the interface rules on {checked} codes, every accumulator, table and transfer",
              flush=True)
        transfers = len(scenario.sim.transfers)
        if args.out:
            write_vectors(scenario, args.out, command)
        print(f"{name}: {scenario.cycle} clk cycles, {scenario.model.pclk_edge + 1} pclk cycles, {transfers} transfers,"
              f" {time.time() - began:.1f} s", flush=True)
    print("model runs done", flush=True)


if __name__ == "__main__":
    main()
