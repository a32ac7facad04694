# Four-state reset simulation

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def say(message):
    print(f"reset_x: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s; see {log}")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # Compile the RTL as it stands
    # Icarus takes the RTL directly. It notes that some always_comb blocks
    # wake on whole vectors, which costs time but not correctness.
    sources = arguments.sources + [arguments.bench]
    for source in sources:
        if not Path(source).is_file():
            fail(f"cannot read {source}")
    say(f"compiling {len(sources)} files of RTL directly with Icarus, four-state, every flop starting at X")
    log = out / "compile.log"
    status = run(["iverilog", "-g2012", "-o", str(out / "reset.vvp"), "-s", "dcg_reset_tb"] + sources, log,
                 arguments.timeout)
    errors = [line for line in log.read_text().splitlines()
              if "error" in line.lower() or ("sorry" in line and "constant selects" not in line)]
    if status != 0 or errors:
        for line in errors[:5]:
            say(line)
        fail(f"Icarus could not compile the RTL; see {log}")

    # Reset and idle
    say("running the reset sequence and idle")
    log = out / "reset.log"
    status = run(["vvp", "-n", str(out / "reset.vvp")], log, arguments.timeout)
    lines = log.read_text().splitlines()
    if status != 0 or "DONE" not in lines:
        fail(f"the simulation stopped early; see {log}")
    for line in lines:
        tag, _, rest = line.partition(" ")
        if tag == "RESET":
            say(rest)
        elif tag == "NOTE":
            say(f"note, data output {rest}")
        elif tag == "UNKNOWN":
            say(f"unknown {rest}")

    # Judge
    summary = [line for line in lines if line.startswith("CHECKS ")]
    if len(summary) != 1:
        fail(f"the bench gave no summary; see {log}")
    checks, unknown, clk_edges, pclk_edges = map(int, re.fullmatch(
        r"CHECKS (\d+) UNKNOWN (\d+) CLK (\d+) PCLK (\d+)", summary[0]).groups())
    if checks < 100:
        fail(f"only {checks} checks ran")
    if unknown:
        fail(f"{unknown} control output bits unknown over {checks} checks")
    say(f"PASS code_valid, code, pready, pslverr and scan_out known over {checks} checks, "
        f"{clk_edges} clk and {pclk_edges} pclk edges, in {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
