#!/usr/bin/env python3
"""Table of a level's spare-cell clusters from its final DEF, in reStructuredText."""
import argparse
import re
import sys


def read_clusters(path, prefix):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        sys.exit("spare table: %s has no units or no COMPONENTS section" % path)
    dbu = float(units.group(1))
    clusters = {}
    pattern = re.compile(r"-\s+(%s_(\d+)_\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         % re.escape(prefix), re.S)
    for record in text[start:end].split(";"):
        found = pattern.search(record)
        if found:
            _, cluster, master, x, y = found.groups()
            clusters.setdefault(int(cluster), []).append((master, int(x) / dbu, int(y) / dbu))
    if not clusters:
        sys.exit("spare table: no cells named %s_* in %s" % (prefix, path))
    return clusters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--title", required=True)
    parser.add_argument("--columns", type=int, default=3, help="clusters side by side in one table row")
    arguments = parser.parse_args()

    clusters = read_clusters(arguments.def_file, arguments.prefix)
    entries = []
    for cluster in sorted(clusters):
        cells = clusters[cluster]
        x = sum(c[1] for c in cells) / len(cells)
        y = sum(c[2] for c in cells) / len(cells)
        entries.append(("``%s_%02d_*``" % (arguments.prefix, cluster), "%.1f, %.1f" % (x, y), str(len(cells))))

    columns = arguments.columns
    print(".. list-table:: %s" % arguments.title)
    print("   :header-rows: 1")
    print()
    header = ["cluster", "x, y (um)", "cells"] * columns
    for index, name in enumerate(header):
        print("   %s %s" % ("* -" if index == 0 else "  -", name))
    rows = (len(entries) + columns - 1) // columns
    for row in range(rows):
        cells = []
        for column in range(columns):
            index = column * rows + row
            cells += list(entries[index]) if index < len(entries) else ["", "", ""]
        for index, value in enumerate(cells):
            print("   %s %s" % ("* -" if index == 0 else "  -", value))


if __name__ == "__main__":
    main()
