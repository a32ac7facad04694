#!/usr/bin/env python3
# Which DRC windows each sign-off run drew
#
# Run with a Python that has the klayout module ($PYTHON_EXE). Each argument
# is RUN=FOLDER, FOLDER a sign-off output folder whose drc/ holds the
# windows' clips (windowN.gds). A window is named by the centre of the box of
# its clipped shapes on every layer smaller than 30 um, in um, and by the
# 10 um cell of the die that holds that centre; one window clipped in two
# runs gives the same shapes and so the same centre. Writes a CSV to
# standard output and a summary to standard error; fails on a folder without
# windows or a window without shapes.

import csv
import pathlib
import re
import sys

import klayout.db as db


def centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    union = None
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.width() > 30 or box.height() > 30:
            continue
        union = box if union is None else union + box
    if union is None:
        raise SystemExit(f"drc_windows: {path} has no clipped shapes")
    return round((union.left + union.right) / 2, 1), round((union.bottom + union.top) / 2, 1)


def main():
    runs = {}
    for argument in sys.argv[1:]:
        run, _, folder = argument.partition("=")
        paths = sorted(pathlib.Path(folder, "drc").glob("window*.gds"),
                       key=lambda p: int(re.search(r"window(\d+)", p.name).group(1)))
        if not run or not paths:
            raise SystemExit(f"drc_windows: no windows in '{argument}'")
        runs[run] = {int(re.search(r"window(\d+)", p.name).group(1)): centre(p) for p in paths}
    if not runs:
        raise SystemExit("drc_windows: give RUN=FOLDER")
    writer = csv.writer(sys.stdout)
    writer.writerow(["# written by scripts/drc_windows.py from the sign-off runs' window clips"])
    writer.writerow(["run", "window", "centre_x_um", "centre_y_um", "cell_x", "cell_y"])
    for run, windows in runs.items():
        for window, (x, y) in windows.items():
            writer.writerow([run, window, x, y, int(x // 10), int(y // 10)])
    sets = {run: set(windows.values()) for run, windows in runs.items()}
    union = set().union(*sets.values())
    names = list(sets)
    print(f"drc_windows: {', '.join(f'{n} {len(sets[n])}' for n in names)}; {len(union)} distinct windows",
          file=sys.stderr)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            print(f"drc_windows: {first} and {second} share {len(sets[first] & sets[second])}", file=sys.stderr)
    print(f"drc_windows: {len(set.intersection(*sets.values()))} drawn in every run", file=sys.stderr)


if __name__ == "__main__":
    main()
