#!/usr/bin/env python3
"""Holds the top's layout (DEF) and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

PARTITION = "dwp_channel"
SOUTH_ROW = {"N"}        # R0
NORTH_ROW = {"FS"}       # MX
LOCKUP = re.compile(r"DLL")
PASSING = re.compile(r"(BUF|INV|CKINV|HB)")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_size(paths, name):
    for path in paths:
        inside = False
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                inside = words[1] == name
            elif inside and len(words) >= 4 and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    return None


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = layout["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = [int(value) / units for value in die.groups()]

    layout["cells"] = {}
    for words in section(text, "COMPONENTS"):
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units, words[index + 5], word)
        layout["cells"][words[1]] = (words[2], place)

    layout["pins"] = {}
    for words in section(text, "PINS"):
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        layout["pins"][words[1]] = (use, layer, place)

    # connections, and the layers that signal wires use
    layout["nets"] = {}
    layout["wire_layers"] = set()
    for words in section(text, "NETS"):
        joined = " ".join(words)
        head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD|USE|SHAPE|SOURCE|WEIGHT|PROPERTY)\b", joined)[0]
        layout["nets"][words[1]] = [pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                    if not re.match(r"[-\d*]", pair[0])]
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", joined))
    return layout


def metal(layer):
    return int(layer[1:]) if layer and re.match(r"M\d+$", layer) else 0


def connections(layout):
    loads = {}
    drives = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            loads.setdefault(net, []).append((owner, pin))
            drives[(owner, pin)] = net
    return loads, drives


def trace_chains(layout, count):
    """Each chain from scan_in[k]: its elements as (kind, instance, pin), and whether it reaches scan_out[k]."""
    loads, drives = connections(layout)
    chains = []
    for k in range(count):
        net = next((n for n, pins in layout["nets"].items() if ("PIN", "scan_in[%d]" % k) in pins), None)
        elements = []
        whole = False
        while net is not None and len(elements) <= len(layout["cells"]):
            queue = [net]
            seen = {net}
            found = None
            while queue and found is None:
                for owner, pin in loads.get(queue.pop(0), []):
                    master = layout["cells"].get(owner, ("", None))[0]
                    if owner == "PIN" and pin == "scan_out[%d]" % k:
                        found = ("end", None, None, None)
                    elif pin == "SI":
                        found = ("flop", owner, pin, drives.get((owner, "QN")))
                    elif pin == "D" and LOCKUP.match(master):
                        found = ("lockup", owner, pin, drives.get((owner, "Q")))
                    elif master == PARTITION and pin.startswith("scan_in["):
                        found = ("partition", owner, pin, drives.get((owner, pin.replace("scan_in", "scan_out"))))
                    elif pin == "A" and PASSING.match(master):
                        after = drives.get((owner, "Y"))
                        if after and after not in seen:
                            seen.add(after)
                            queue.append(after)
                    if found:
                        break
            if found is None:
                break
            if found[0] == "end":
                whole = True
                break
            elements.append(found[:3])
            net = found[3]
        chains.append((elements, whole))
    return chains


def scan_enable_tree(layout):
    loads, drives = connections(layout)
    start = next((n for n, pins in layout["nets"].items() if ("PIN", "scan_en") in pins), None)
    reached = set()
    widest = 0
    queue = [start] if start else []
    while queue:
        net = queue.pop()
        widest = max(widest, len(layout["nets"][net]) - 1)
        for owner, pin in layout["nets"][net]:
            master = layout["cells"].get(owner, ("", None))[0]
            if pin == "SE":
                reached.add(owner)
            elif pin == "A" and PASSING.match(master) and (owner, "Y") in drives:
                queue.append(drives[(owner, "Y")])
    return reached, widest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's design settings (make syntax)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, the partition's among them")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--max-channel", type=float, default=12.0, help="widest gap between partitions, um")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--axi-layers", default="M4,M6")
    parser.add_argument("--max-fanout", type=int, default=64, help="largest fanout in the scan_en tree")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    layout = read_def(arguments.def_file)
    faults = []
    notes = []

    # outline: twice as wide as tall
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    notes.append("die %.3f x %.3f um" % (width, height))
    if abs(width - 2 * height) > 0.01:
        faults.append("the outline is %.3f x %.3f um, not 2:1" % (width, height))

    # partitions: two rows of four, the north row mirrored, neighbours at most 12 um apart
    size = read_size(arguments.lef, PARTITION)
    partitions = {name: place for name, (master, place) in layout["cells"].items() if master == PARTITION}
    if size is None:
        faults.append("no LEF gives the size of %s" % PARTITION)
    if len(partitions) != arguments.partitions:
        faults.append("%d partitions placed, not %d" % (len(partitions), arguments.partitions))
    row_size = arguments.partitions // 2
    rows = {"south": [], "north": []}
    for name, place in sorted(partitions.items()):
        match = re.match(r"u_channel_(\d+)$", name)
        if not match or place is None:
            faults.append("partition %s is unnamed or not placed" % name)
            continue
        number = int(match.group(1))
        row = "south" if number < row_size else "north"
        expected = SOUTH_ROW if row == "south" else NORTH_ROW
        if place[2] not in expected:
            faults.append("%s in the %s row is placed %s, not %s" % (name, row, place[2], "/".join(sorted(expected))))
        if place[3] not in ("FIXED", "FIRM"):
            faults.append("%s is not fixed" % name)
        rows[row].append((number, place))
    spine = None
    if size and all(len(row) == row_size for row in rows.values()):
        widest = 0.0
        for row, members in rows.items():
            members.sort()
            if [place[0] for _, place in members] != sorted(place[0] for _, place in members):
                faults.append("the %s row does not run from west to east in channel order" % row)
            for (_, left), (_, right) in zip(members, members[1:]):
                gap = right[0] - (left[0] + size[0])
                widest = max(widest, gap)
                if gap < 0 or gap > arguments.max_channel:
                    faults.append("partitions in the %s row are %.3f um apart" % (row, gap))
        south_top = max(place[1] for _, place in rows["south"]) + size[1]
        north_bottom = min(place[1] for _, place in rows["north"])
        spine = (south_top, north_bottom)
        notes.append("partitions at most %.3f um apart, spine %.2f um tall" % (widest, north_bottom - south_top))
        if north_bottom <= south_top:
            faults.append("the rows overlap")

    # pins: AXI on the west edge on M4/M6, AHB, TAP and test on the east edge, all within the
    # spine; clk and rst_n on the north edge over the channel between partitions 5 and 6
    axi_layers = set(arguments.axi_layers.split(","))
    east_pattern = re.compile(r"(ahb_|hclk$|hresetn$|irq$|tap_|test_mode$|scan_en$|scan_in\[|scan_out\[)")
    counts = {"west": 0, "east": 0}
    for name, (use, layer, place) in sorted(layout["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        if place is None:
            faults.append("pin %s is not placed" % name)
            continue
        if metal(layer) > metal(arguments.top_layer):
            faults.append("pin %s is on %s, above %s" % (name, layer, arguments.top_layer))
        if name in ("clk", "rst_n"):
            if abs(place[1] - die_y1) > 0.5:
                faults.append("pin %s is not on the north edge" % name)
            if size and len(rows["north"]) == row_size:
                left = rows["north"][1][1][0] + size[0]
                right = rows["north"][2][1][0]
                if not left <= place[0] <= right:
                    faults.append("pin %s at x = %.2f um is not over the channel between partitions 5 and 6 "
                                  "(%.2f to %.2f um)" % (name, place[0], left, right))
            continue
        side = "west" if name.startswith("axi_") else "east" if east_pattern.match(name) else None
        if side is None:
            faults.append("pin %s belongs to no interface" % name)
            continue
        counts[side] += 1
        edge = die_x0 if side == "west" else die_x1
        if abs(place[0] - edge) > 0.5:
            faults.append("pin %s is not on the %s edge" % (name, side))
        if side == "west" and layer not in axi_layers:
            faults.append("AXI pin %s is on %s, not %s" % (name, layer, "/".join(sorted(axi_layers))))
        if spine and not spine[0] <= place[1] <= spine[1]:
            faults.append("pin %s at y = %.2f um lies outside the spine" % (name, place[1]))
    notes.append("%d AXI pins on the west edge, %d AHB, TAP and test pins on the east edge" % (counts["west"], counts["east"]))

    # routing layers: signals up to M7, the flow's setting and the wires alike
    top = settings.get("MAX_ROUTING_LAYER")
    if metal(top) != metal(arguments.top_layer):
        faults.append("the flow routes signals up to %s, not %s" % (top, arguments.top_layer))
    above = sorted(layer for layer in layout["wire_layers"] if metal(layer) > metal(arguments.top_layer))
    if above:
        faults.append("signal wires on %s, above %s" % (", ".join(above), arguments.top_layer))
    notes.append("signal wires on %s" % (", ".join(sorted(layout["wire_layers"], key=metal)) or "no layer yet"))

    # scan: every top scan flop on one chain; each chain a segment, a lockup latch, one partition chain
    chains = trace_chains(layout, arguments.chains)
    scan_cells = {name for name, (master, _) in layout["cells"].items() if re.match(r"SDF", master)}
    on_chains = []
    lengths = []
    used_partition_chains = set()
    for k, (elements, whole) in enumerate(chains):
        flops = [name for kind, name, _ in elements if kind == "flop"]
        crossings = [(index, name, pin) for index, (kind, name, pin) in enumerate(elements) if kind == "partition"]
        on_chains += flops
        lengths.append(len(flops))
        if not whole:
            faults.append("chain %d breaks after %d elements" % (k, len(elements)))
            continue
        if len(crossings) != 1:
            faults.append("chain %d passes %d partition chains, not one" % (k, len(crossings)))
            continue
        index, name, pin = crossings[0]
        used_partition_chains.add((name, pin))
        if index == 0 or elements[index - 1][0] != "lockup":
            faults.append("chain %d enters %s/%s without a lockup latch" % (k, name, pin))
        if any(kind == "flop" for kind, _, _ in elements[index + 1:]):
            faults.append("chain %d has top flops after its partition chain" % k)
    if len(used_partition_chains) != len([c for c in chains if c[1]]):
        faults.append("a partition chain is used twice")
    if len(set(on_chains)) != len(on_chains):
        faults.append("a flop sits on a chain twice")
    if set(on_chains) != scan_cells:
        faults.append("%d scan flops are on no chain" % len(scan_cells - set(on_chains)))
    if lengths and max(lengths) - min(lengths) > 0.02 * sum(lengths) / len(lengths):
        faults.append("top segments of %d to %d flops differ by more than 2%%" % (min(lengths), max(lengths)))
    if lengths:
        notes.append("%d scan chains, top segments of %d to %d flops" % (len(lengths), min(lengths), max(lengths)))

    # scan_en: a buffer tree to every scan flop's SE
    enable_pins, widest = scan_enable_tree(layout)
    missing = sorted(scan_cells - enable_pins)
    if missing:
        faults.append("%d scan flops do not hang on scan_en, such as %s" % (len(missing), missing[0]))
    if widest > arguments.max_fanout:
        faults.append("a scan_en net drives %d pins, over %d" % (widest, arguments.max_fanout))
    notes.append("scan_en reaches %d SE pins, at most %d on a net" % (len(enable_pins), widest))

    for note in notes:
        print("top floorplan check: " + note)
    for fault in faults:
        print("top floorplan check: FAIL " + fault)
    print("top floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
