#!/usr/bin/env python3
"""Holds a placed partition (DEF) and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys

UPRIGHT = {"N", "S", "FN", "FS"}          # R0, R180, MY, MX
SUPPLY_USES = {"POWER", "GROUND"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    """The '- ... ;' statements of a DEF section, each as one list of words."""
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [item.split() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    layout = {}
    layout["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = [int(value) / layout["units"] for value in die.groups()]
    layout["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        layout["rows"].append((x / layout["units"], y / layout["units"], count * step / layout["units"]))

    layout["cells"] = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / layout["units"], int(words[index + 3]) / layout["units"],
                         words[index + 5], word)
        layout["cells"][name] = (master, place)

    layout["pins"] = {}
    for words in statements(text, "PINS"):
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / layout["units"], int(words[index + 3]) / layout["units"])
        layout["pins"][name] = (use, layer, place)

    layout["nets"] = {}
    for words in statements(text, "NETS"):
        joined = " ".join(words)
        layout["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)

    layout["supply_layers"] = set(re.findall(r"\b(M\d+)\b", text[text.find("SPECIALNETS"):text.find("END SPECIALNETS")]))
    return layout


def metal(layer):
    return int(layer[1:]) if layer and re.match(r"M\d+$", layer) else 0


def trace_chains(layout, count):
    """Follows scan_in[k] from SI to QN, through buffers, inverters and lockup latches, to scan_out[k]."""
    loads = {}
    drives = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            loads.setdefault(net, []).append((owner, pin))
            drives[(owner, pin)] = net
    passing = {"A": "Y", "D": "Q"}
    chains = []
    for k in range(count):
        start = next((n for n, pins in layout["nets"].items() if ("PIN", "scan_in[%d]" % k) in pins), None)
        flops = []
        whole = False
        net = start
        while net is not None and len(flops) <= len(layout["cells"]):
            queue = [net]
            visited = set(queue)
            found = None
            while queue and found is None:
                current = queue.pop(0)
                for owner, pin in loads.get(current, []):
                    master = layout["cells"].get(owner, ("", None))[0]
                    if owner == "PIN" and pin == "scan_out[%d]" % k:
                        found = ("end", None)
                    elif pin == "SI":
                        found = (owner, drives.get((owner, "QN")))
                    elif pin in passing and re.match(r"(BUF|INV|CKINV|HB|DLL)", master):
                        after = drives.get((owner, passing[pin]))
                        if after and after not in visited:
                            visited.add(after)
                            queue.append(after)
                    if found:
                        break
            if found is None:
                break
            if found[0] == "end":
                whole = True
                break
            flops.append(found[0])
            net = found[1]
        chains.append((flops, whole))
    return chains


def scan_enable_tree(layout):
    """The cells whose SE hangs on scan_en through buffers and inverters, and the largest fanout met."""
    drives = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            drives[(owner, pin)] = net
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
            elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (owner, "Y") in drives:
                queue.append(drives[(owner, "Y")])
    return reached, widest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's design settings (make syntax)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--max-utilization", type=float, default=53.0)
    parser.add_argument("--edge", default="north", choices=("north", "south", "east", "west"))
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--min-row", type=float, default=14.0)
    parser.add_argument("--max-fanout", type=int, default=64, help="largest fanout in the scan_en tree")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="share of SLVT cells, in percent")
    parser.add_argument("--spare-prefix", default="spare", help="name prefix of the spare cells")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    sizes = read_sizes(arguments.lef)
    layout = read_def(arguments.def_file)
    faults = []
    notes = []

    # outline: die height an even number of rows
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    row_height = 0.27
    rows = (die_y1 - die_y0) / row_height
    if abs(rows - round(rows)) > 1e-6 or round(rows) % 2:
        faults.append("die height %.3f um is not an even number of %.2f um rows" % (die_y1 - die_y0, row_height))

    # utilization: cells, taps and macros over the core
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    macros = []
    for name, (master, place) in layout["cells"].items():
        if master not in sizes:
            faults.append("no size for %s (%s)" % (name, master))
            continue
        if place is None:
            faults.append("%s is not placed" % name)
            continue
        width, height = sizes[master]
        if re.match(r"(FILLER|DECAP)", master):
            continue
        used += width * height
        if height > 1.0:
            if place[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((name, master, place, width, height))
    utilization = 100.0 * used / core_area
    notes.append("utilization %.1f%% of a %.0f um2 core" % (utilization, core_area))
    if utilization > arguments.max_utilization:
        faults.append("utilization %.1f%% is over %.1f%%" % (utilization, arguments.max_utilization))

    # Vt mix: SLVT cells as a share of all standard cells
    flavours = [master.rsplit("_", 1)[-1] for master, _ in layout["cells"].values() if "_ASAP7_75t_" in master]
    slvt = 100.0 * flavours.count("SL") / max(len(flavours), 1)
    notes.append("%d standard cells, %.1f%% SLVT" % (len(flavours), slvt))
    if slvt > arguments.max_slvt:
        faults.append("SLVT cells are %.1f%% of the cells, over %.0f%%" % (slvt, arguments.max_slvt))

    # macros: upright, and cells kept out of their halos
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    for name, master, place, width, height in macros:
        if place[2] not in UPRIGHT:
            faults.append("macro %s is turned (%s): a FinFET macro may be mirrored, never rotated" % (name, place[2]))
        if place[3] not in ("FIXED", "FIRM", "COVER"):
            faults.append("macro %s is not fixed" % name)
    intruders = 0
    for name, (master, place) in layout["cells"].items():
        if place is None or master not in sizes or sizes[master][1] > 1.0:
            continue
        width, height = sizes[master]
        for _, _, (x, y, _, _), macro_width, macro_height in macros:
            if (place[0] < x + macro_width + halo_x - 1e-6 and place[0] + width > x - halo_x + 1e-6 and
                    place[1] < y + macro_height + halo_y - 1e-6 and place[1] + height > y - halo_y + 1e-6):
                intruders += 1
                if intruders <= 5:
                    faults.append("cell %s lies inside a macro keep-out" % name)
    notes.append("%d macros, keep-outs %.2f x %.2f um" % (len(macros), halo_x, halo_y))

    # rows beside macros: none so short that it would get no tap
    short = [row for row in layout["rows"] if row[2] < arguments.min_row - 1e-6]
    if short:
        faults.append("%d rows under %.0f um, such as one at (%.2f, %.2f) of %.2f um"
                      % (len(short), arguments.min_row, short[0][0], short[0][1], short[0][2]))

    # pins: every signal port on the spine-facing edge
    edge = {"north": (1, die_y1), "south": (1, die_y0), "east": (0, die_x1), "west": (0, die_x0)}[arguments.edge]
    signal_pins = 0
    for name, (use, layer, place) in layout["pins"].items():
        if use in SUPPLY_USES:
            continue
        signal_pins += 1
        if place is None:
            faults.append("pin %s is not placed" % name)
        elif abs(place[edge[0]] - edge[1]) > 0.5:
            faults.append("pin %s is not on the %s edge" % (name, arguments.edge))
        if metal(layer) > metal(arguments.top_layer):
            faults.append("pin %s is on %s, above %s" % (name, layer, arguments.top_layer))
    notes.append("%d signal pins on the %s edge" % (signal_pins, arguments.edge))

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    if metal(top) != metal(arguments.top_layer):
        faults.append("the flow routes up to %s, not %s" % (top, arguments.top_layer))
    above = sorted(layer for layer in layout["supply_layers"] if metal(layer) > metal(arguments.top_layer))
    if above:
        faults.append("supply wires on %s, above %s" % (", ".join(above), arguments.top_layer))

    # scan: every flop on a chain, chains whole and balanced to 2%
    count = int(settings.get("SCAN_CHAINS", "0"))
    # Spare flops stay off the chains: their clock is tied, so they can shift nothing.
    spare = arguments.spare_prefix + "_"
    plain = [name for name, (master, _) in layout["cells"].items()
             if re.match(r"DFF", master) and not re.match(r"DFFASR", master) and not name.startswith(spare)]
    spare_flops = [name for name, (master, _) in layout["cells"].items()
                   if re.match(r"DFF", master) and name.startswith(spare)]
    if spare_flops:
        notes.append("%d spare flops, off the chains" % len(spare_flops))
    scan_cells = {name for name, (master, _) in layout["cells"].items() if re.match(r"SDF", master)}
    if plain:
        faults.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    if count == 0:
        faults.append("the flow sets no scan chains")
    chains = trace_chains(layout, count)
    lengths = [len(flops) for flops, _ in chains]
    for k, (flops, whole) in enumerate(chains):
        if not whole:
            faults.append("chain %d breaks after %d flops" % (k, len(flops)))
    on_chains = [name for flops, _ in chains for name in flops]
    if len(set(on_chains)) != len(on_chains):
        faults.append("a flop sits on a chain twice")
    if set(on_chains) != scan_cells:
        faults.append("%d scan flops are on no chain" % len(scan_cells - set(on_chains)))
    if lengths and max(lengths) - min(lengths) > 0.02 * sum(lengths) / len(lengths):
        faults.append("chains of %s flops differ by more than 2%%" % lengths)
    notes.append("%d scan chains of %s flops" % (len(lengths), lengths))

    # scan_en: a buffer tree to every scan flop's SE
    enable_pins, widest = scan_enable_tree(layout)
    missing = [name for name in scan_cells if name not in enable_pins]
    if missing:
        faults.append("%d scan flops do not hang on scan_en, such as %s" % (len(missing), missing[0]))
    if widest > arguments.max_fanout:
        faults.append("a scan_en net drives %d pins, over %d" % (widest, arguments.max_fanout))
    notes.append("scan_en reaches %d SE pins, at most %d on a net" % (len(enable_pins), widest))

    for note in notes:
        print("floorplan check: " + note)
    for fault in faults:
        print("floorplan check: FAIL " + fault)
    print("floorplan check: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
