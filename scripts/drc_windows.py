#!/usr/bin/env python3
"""Share of a die's DRC windows covered by several sampled sign-off DRC runs.

Each run leaves its windows as clipped GDS files (drc/window*.gds). A window is known by the
centre of its clip: the smallest bounding box among the layers that hold at least 50 shapes
(long supply straps are not clipped). Windows of different runs whose centres lie within
0.5 um are the same window. Run with the Python that has the klayout module."""

import argparse
import glob
import os
import sys

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    best = None
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.count() < 50:
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if best is None or box.area() < best.area():
            best = box
    if best is None:
        sys.exit(f"{path}: no layer with 50 shapes or more")
    return (best.center().x, best.center().y)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc/ folder")
    parser.add_argument("--total", type=int, required=True, help="windows of the die, from the run's note")
    arguments = parser.parse_args()

    seen = []
    for run in arguments.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"{run}: no drc/window*.gds")
        new = 0
        for path in files:
            x, y = window_centre(path)
            if not any(abs(x - a) < 0.5 and abs(y - b) < 0.5 for a, b in seen):
                seen.append((x, y))
                new += 1
        print(f"{run}: {len(files)} windows, {new} not in the runs before it")
    share = 100.0 * len(seen) / arguments.total
    print(f"drc windows: {len(seen)} of {arguments.total} distinct windows checked, {share:.1f}% of the die")


if __name__ == "__main__":
    main()
