#!/usr/bin/env python3
"""Picture of the top's static IR drop from the sign-off run's own result files.

The upper panel shows the drop at every instance supply pin (NET.voltage.csv): each partition
filled with its own figure and the spine's cells as dots. The lower panel shows the current
through the M6 to M7 cuts (NET.current.csv), where the partitions' current enters the top's
grid, summed over squares of 5.4 um on a logarithmic scale. Both panels share the die's coordinates, 2 pixels a micron."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib

SCALE = 2


def read_outline(path):
    """Die size and partition boxes (x0, y0, x1, y1, name) in um from the routed DEF."""
    units, die, boxes = None, None, []
    size = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)][:4]
            elif match := component.match(line):
                if match[2] == "dwp_channel":
                    boxes.append((float(match[3]), float(match[4]), match[1]))
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None or not boxes:
        sys.exit(f"{path}: no UNITS, DIEAREA or dwp_channel component")
    return units, die, boxes


def ramp(fraction):
    """Blue through green and yellow to red."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (30, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", required=True, help="the partition's LEF, for its size")
    parser.add_argument("--voltage", required=True, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--current", required=True, help="NET.current.csv of the sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts; 0 for a ground net")
    parser.add_argument("--max-mv", type=float, default=14.0, help="drop at the top of the colour scale")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    units, die, placements = read_outline(arguments.layout)
    with open(arguments.lef) as text:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read())
    if not match:
        sys.exit(f"{arguments.lef}: no SIZE")
    part_width, part_height = float(match[1]), float(match[2])
    width_um, height_um = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    width, height = math.ceil(width_um * SCALE), math.ceil(height_um * SCALE)
    gap = 8
    image = [[40] * (3 * width) for _ in range(2 * height + gap)]

    def put(panel, x, y, colour, size=1):
        column = int(x * SCALE)
        row = panel * (height + gap) + (height - 1 - int(y * SCALE))
        for dy in range(size):
            for dx in range(size):
                r, c = row - dy, column + dx
                if 0 <= r < len(image) and 0 <= c < width:
                    image[r][3 * c:3 * c + 3] = colour

    # drop at each instance pin; partitions as one figure each
    drops, partitions = [], {}
    with open(arguments.voltage) as text:
        for row in csv.DictReader(text):
            drop = abs(arguments.supply - float(row["Voltage"])) * 1e3
            name = row["Instance"]
            if re.fullmatch(r"u_channel_\d+", name):
                partitions[name] = drop
            else:
                drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if len(partitions) != len(placements):
        sys.exit(f"{arguments.voltage}: {len(partitions)} partitions, the layout has {len(placements)}")
    for x, y, name in placements:
        colour = ramp(partitions[name] / arguments.max_mv)
        x0, y0 = x / units, y / units
        for row in range(int(y0 * SCALE), int((y0 + part_height) * SCALE)):
            for column in range(int(x0 * SCALE), int((x0 + part_width) * SCALE)):
                image[height - 1 - row][3 * column:3 * column + 3] = colour
    for x, y, drop in drops:
        put(0, x, y, ramp(drop / arguments.max_mv))

    # current through the M6 to M7 cuts
    cuts = []
    with open(arguments.current) as text:
        reader = csv.reader(text)
        next(reader)
        for row in reader:
            if {row[0], row[3]} == {"M6", "M7"}:
                cuts.append((float(row[1]), float(row[2]), abs(float(row[6]))))
    if not cuts:
        sys.exit(f"{arguments.current}: no M6 to M7 cut")
    bin_um = 5.4
    bins = {}
    for x, y, current in cuts:
        key = (int(x // bin_um), int(y // bin_um))
        bins[key] = bins.get(key, 0.0) + current
    top = max(bins.values())
    floor = top / 1000.0
    for (column, row), current in bins.items():
        colour = ramp(math.log10(max(current, floor) / floor) / 3.0)
        for y in range(int(row * bin_um * SCALE), int((row + 1) * bin_um * SCALE)):
            for x in range(int(column * bin_um * SCALE), int((column + 1) * bin_um * SCALE)):
                put(1, x / SCALE, y / SCALE, colour)

    write_png(arguments.output, width, 2 * height + gap, image)
    worst = max(list(partitions.values()) + [drop for _, _, drop in drops])
    print(f"{arguments.output}: worst drop {worst:.2f} mV, partitions "
          + " ".join(f"{name[len('u_channel_'):]}:{drop:.2f}" for name, drop in sorted(partitions.items()))
          + f" mV; {len(cuts)} M6-M7 cuts, largest {top * 1e3:.2f} mA")


if __name__ == "__main__":
    main()
