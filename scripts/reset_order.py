# Reset order of the APB handshake: a one-edge presetn pulse after an
# accumulator write, with the two crossings into clk delayed

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def say(message):
    print(f"reset_order: {message}", flush=True)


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
    parser.add_argument("--cases", type=int, default=8)
    parser.add_argument("--pclk-ns", type=int, default=10)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # Compile the RTL as it stands, with the bench that reaches the two
    # synchronizers' first stages
    sources = arguments.sources + [arguments.bench]
    for source in sources:
        if not Path(source).is_file():
            fail(f"cannot read {source}")
    say(f"compiling {len(sources)} files with Icarus")
    log = out / "compile.log"
    status = run(["iverilog", "-g2012", "-o", str(out / "order.vvp"), "-s", "dcg_reset_order_tb"] + sources, log,
                 arguments.timeout)
    errors = [line for line in log.read_text().splitlines()
              if "error" in line.lower() or ("sorry" in line and "constant selects" not in line)]
    if status != 0 or errors:
        for line in errors[:5]:
            say(line)
        fail(f"Icarus could not compile the bench; see {log}")

    # Run every case; the bench prints one FAIL line per broken rule
    say(f"running the cases at a pclk period of {arguments.pclk_ns} ns")
    log = out / "order.log"
    status = run(["vvp", "-n", str(out / "order.vvp"), f"+pclk_ns={arguments.pclk_ns}"], log, arguments.timeout)
    lines = log.read_text().splitlines()
    if f"PCLK {arguments.pclk_ns:.1f} ns" not in lines:
        fail(f"the bench did not take the pclk period of {arguments.pclk_ns} ns; see {log}")
    for line in lines:
        if line.startswith("FAIL "):
            say(line)
    errors = [line for line in lines if line.startswith("ERROR") or "assert" in line.lower()]
    for line in errors[:5]:
        say(f"simulator: {line}")
    summary = [line for line in lines if line.startswith("CASES ")]
    verdict = [line for line in lines if line.startswith("RESET ORDER ")]
    if status != 0 or len(summary) != 1 or len(verdict) != 1:
        fail(f"the simulation stopped early or gave no summary; see {log}")
    cases, failures = map(int, re.fullmatch(r"CASES (\d+) FAILURES (\d+)", summary[0]).groups())
    if cases != arguments.cases:
        fail(f"{cases} cases ran, expected {arguments.cases}")
    if failures or errors or verdict[0] != "RESET ORDER PASS":
        fail(f"{failures} broken rules and {len(errors)} simulator errors over {cases} cases")
    say(f"PASS no action without a request and every accumulator kept over {cases} cases at pclk "
        f"{arguments.pclk_ns} ns, "
        f"in {time.time() - began:.0f} s")


if __name__ == "__main__":
    main()
