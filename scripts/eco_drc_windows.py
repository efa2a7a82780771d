#!/usr/bin/env python3
"""Which DRC windows the wires of an ECO's nets cross, and which sampled sign-off DRC runs
checked each of them.

The sign-off DRC cuts the die into square windows from its origin and checks a sample of them
in each run. The nets' routed segments and vias are read from the DEF; a window counts as
crossed when a segment or via lies in it. The runs' windows are known by the centres of their
clips (drc_windows.py). Fails when a crossed window is in no run. Run with the Python that has
the klayout module."""

import argparse
import glob
import math
import os
import re
import sys

from drc_windows import window_centre


def net_points(def_path, nets):
    """Segments of each net's routing, as pairs of points in microns."""
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    die = [int(value) / units for value in die.groups()]
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = {}
    for net in nets:
        match = re.search(r"^\s*- %s\b(.*?);\s*$" % re.escape(net), section, re.M | re.S)
        if not match or "ROUTED" not in match.group(1):
            sys.exit(f"eco drc windows: net {net} has no routing in {def_path}")
        for statement in re.split(r"\+ ROUTED|\bNEW\b", match.group(1))[1:]:
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", statement.split("RECT")[0])
            resolved = []
            for x, y in points:
                last = resolved[-1] if resolved else (None, None)
                resolved.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if len(resolved) == 1:
                resolved.append(resolved[0])
            for start, end in zip(resolved, resolved[1:]):
                segments.setdefault(net, []).append((start, end))
    return die, segments


def crossed(segment, size):
    """Windows (column, row) that an axis-parallel segment touches."""
    (x1, y1), (x2, y2) = segment
    columns = range(math.floor(min(x1, x2) / size), math.floor(max(x1, x2) / size) + 1)
    rows = range(math.floor(min(y1, y2) / size), math.floor(max(y1, y2) / size) + 1)
    return {(column, row) for column in columns for row in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--window", type=float, default=10.0, help="window edge in um")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc/ folder")
    args = parser.parse_args()

    die, segments = net_points(args.def_path, args.nets)
    wanted = {}
    for net, pieces in segments.items():
        for segment in pieces:
            for window in crossed(segment, args.window):
                wanted.setdefault(window, set()).add(net)

    checked = {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            sys.exit(f"eco drc windows: {run} has no drc/window*.gds")
        for path in files:
            x, y = window_centre(path)
            window = (math.floor((x - die[0]) / args.window), math.floor((y - die[1]) / args.window))
            checked.setdefault(window, []).append(os.path.basename(run.rstrip("/")))

    missing = 0
    for window in sorted(wanted):
        column, row = window
        span = f"x {column * args.window:.0f}-{(column + 1) * args.window:.0f}, y {row * args.window:.0f}-{(row + 1) * args.window:.0f} um"
        runs = checked.get(window, [])
        nets = ", ".join(sorted(wanted[window]))
        if runs:
            print(f"eco drc windows: window {span} checked in {', '.join(runs)} (nets {nets})")
        else:
            missing += 1
            print(f"eco drc windows: window {span} NOT checked (nets {nets})")
    print(f"eco drc windows: {len(wanted) - missing} of {len(wanted)} windows that the nets' wires cross were checked "
          f"in {len(args.runs)} runs")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
