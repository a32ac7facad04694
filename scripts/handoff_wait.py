#!/usr/bin/env python3
# Wait for room for a top session

import argparse
import re
import subprocess
import sys
import time

ROUTES = r"[d]route\.tcl|[e]co\.tcl"


def available_gb():
    with open("/proc/meminfo") as stream:
        for line in stream:
            match = re.match(r"MemAvailable:\s+(\d+) kB", line)
            if match:
                return int(match.group(1)) / 1048576
    raise RuntimeError("no MemAvailable in /proc/meminfo")


def route_running():
    return subprocess.run(["pgrep", "-f", ROUTES], stdout=subprocess.DEVNULL).returncode == 0


# Sleep while a route or ECO runs or memory is short
# The top's detailed route peaks near 30 GB and was killed once for memory
# with other runs beside it, so a top session never starts beside one.
def wait_for_room(label, memory_gb, poll=60):
    while True:
        free = available_gb()
        if not route_running() and free >= memory_gb:
            return
        reason = "a route or ECO runs" if route_running() else f"{free:.1f} GB free of {memory_gb:.0f} needed"
        print(f"{label}: waiting, {reason}", flush=True)
        time.sleep(poll)


def main():
    parser = argparse.ArgumentParser(description="Wait until no route runs and enough memory is free.")
    parser.add_argument("--label", default="handoff")
    parser.add_argument("--memory-gb", type=float, default=20.0)
    options = parser.parse_args()
    wait_for_room(options.label, options.memory_gb)
    return 0


if __name__ == "__main__":
    sys.exit(main())
