#!/usr/bin/env python3
"""Holds a level's abstract LEF to its final layout (DEF) and to the edges and layers of its pins."""

import argparse
import fnmatch
import re
import sys

# DEF pin orientations as maps of a shape's offset from the pin's place
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_lef(path, units):
    macros = {}
    macro = pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = {"use": "SIGNAL", "shapes": set()}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            box = tuple(round(float(value) * units) for value in words[1:5])
            pin["shapes"].add((layer,) + box)
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] != "PORT":
            pin = None
        elif words[0] == "OBS":
            pin = None
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not match:
        sys.exit("lef check: FAIL no PINS section in %s" % path)
    pins = {}
    for item in re.split(r";\s*\n", match.group(1)):
        words = item.split()
        if not words or words[0] != "-":
            continue
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = pins.setdefault(words[1], {"use": use, "shapes": set()})
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            continue
        x, y, orient = place
        for found in re.finditer(
                r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
            layer = found.group(1)
            corners = [ORIENT[orient](int(found.group(2)), int(found.group(3))),
                       ORIENT[orient](int(found.group(4)), int(found.group(5)))]
            xs = sorted(x + dx - die[0] for dx, dy in corners)
            ys = sorted(y + dy - die[1] for dx, dy in corners)
            pin["shapes"].add((layer, xs[0], ys[0], xs[1], ys[1]))
    return design, units, (die[2] - die[0], die[3] - die[1]), pins


def edges(shape, size):
    _, x1, y1, x2, y2 = shape
    found = set()
    if x1 <= 0:
        found.add("W")
    if x2 >= size[0]:
        found.add("E")
    if y1 <= 0:
        found.add("S")
    if y2 >= size[1]:
        found.add("N")
    return found


def rule_for(name, rules):
    for patterns, edge, layers in rules:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge, layers
    return None, None


def read_rules(texts):
    rules = []
    for text in texts:
        match = re.match(r"^([^=]+)=([NSEW]):(\S+)$", text)
        if not match:
            sys.exit("lef check: FAIL unread rule %r (PATTERNS=EDGE:LAYERS)" % text)
        rules.append((match.group(1).split(","), match.group(2), set(match.group(3).split(","))))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--pins", action="append", default=[],
                        help="PATTERNS=EDGE:LAYERS, e.g. 'axi_*=W:M4,M6'; the first match binds")
    args = parser.parse_args()
    rules = read_rules(args.pins)
    if not rules:
        sys.exit("lef check: FAIL no pin rules given")

    design, units, size, layout_pins = read_def(args.layout)
    macros = read_lef(args.lef, units)
    failures = []
    if list(macros) != [design]:
        sys.exit("lef check: FAIL %s holds macros %s, not %s alone" % (args.lef, list(macros), design))
    macro = macros[design]
    if macro["size"] != size:
        failures.append("size %s against the die's %s" % (macro["size"], size))

    signal = {name for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    abstract = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal - abstract):
        failures.append("pin %s of the layout is not in the abstract" % name)
    for name in sorted(abstract - signal):
        failures.append("pin %s of the abstract is not in the layout" % name)
    for name, pin in layout_pins.items():
        if name not in signal and (name not in macro["pins"] or not macro["pins"][name]["shapes"]):
            failures.append("supply pin %s has no shape in the abstract" % name)

    counts = {}
    for name in sorted(signal & abstract):
        shapes = macro["pins"][name]["shapes"]
        if not shapes:
            failures.append("pin %s has no shape" % name)
            continue
        if shapes != layout_pins[name]["shapes"]:
            failures.append("pin %s: abstract %s, layout %s" % (
                name, sorted(shapes), sorted(layout_pins[name]["shapes"])))
        edge, layers = rule_for(name, rules)
        if edge is None:
            failures.append("pin %s matches no rule" % name)
            continue
        for shape in shapes:
            if shape[0] not in layers or edge not in edges(shape, size):
                failures.append("pin %s on %s at the %s edge, not on %s at the %s edge" % (
                    name, shape[0], "/".join(sorted(edges(shape, size))) or "no", "/".join(sorted(layers)), edge))
        key = (edge, min(shape[0] for shape in shapes))
        counts[key] = counts.get(key, 0) + 1

    for failure in failures[:40]:
        print("lef check: FAIL %s" % failure)
    if failures:
        print("lef check: FAIL %s: %d faults" % (design, len(failures)))
        return 1
    placed = ", ".join("%d on %s at %s" % (count, layer, edge)
                       for (edge, layer), count in sorted(counts.items()))
    print("lef check: %s %.3f x %.3f um, %d signal pins as laid out (%s)" % (
        design, size[0] / units, size[1] / units, len(signal), placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
