#!/usr/bin/env python3
"""Breaks a sign-off power run down by unit and by group, from its per-instance table.

Groups: clock network (clock gates and tree buffers), registers (flops and latches),
combinational cells, SRAMs, and the leakage of all of them as a column of its own. Units are the
first part of an instance's name. Synthesis flattens the logic, so only registers, gates and
macros keep their unit's name: gates without one form "unnamed logic", the channel's own
registers "channel registers", clock gates and tree buffers "clock tree", and repair and port
buffers "buffers". Units that draw nothing in any run (the tied spare cells) are left out.
With two runs the table gives both and the change.
"""

import argparse
import collections
import csv
import re
import sys

GROUPS = ["clock network", "registers", "combinational", "SRAMs"]


def group_of(instance, cell):
    if re.match(r"(fakeram|fakeregfile)", cell):
        return "SRAMs"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|sram_clock)", instance):
        return "clock network"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "combinational"


def unit_of(instance):
    if re.match(r"(clkbuf|clkload|sram_clock|u_gate)", instance):
        return "clock tree"
    if re.match(r"(hold|rebuffer|split|wire|input|output|place|max_length|load_slew|"
                r"gate_clone|clone)\d", instance):
        return "buffers"
    if instance.startswith("spare_"):
        return "spare cells"
    head = re.split(r"[.\[/]", instance, maxsplit=1)[0]
    if head.startswith("u_") and "." in instance:
        return head
    if re.match(r"_\d+_", instance):
        return "unnamed logic"
    return "channel registers"


def read(path):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    rows = 0
    with open(path, newline="") as source:
        reader = csv.DictReader(source, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power breakdown: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                total = float(row["total_w"]) * 1e3
                leakage = float(row["leakage_w"]) * 1e3
            except ValueError:
                sys.exit(f"power breakdown: unreadable row in {path}: {row}")
            unit = unit_of(row["instance"])
            table[unit][group_of(row["instance"], row["cell"])] += total
            table[unit]["leakage"] += leakage
            table[unit]["total"] += total
            rows += 1
    if rows == 0:
        sys.exit(f"power breakdown: {path} holds no instance")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="LABEL=power/instances.tsv, one or two")
    args = parser.parse_args()
    if len(args.runs) > 2:
        sys.exit("power breakdown: one or two runs")
    runs = []
    for item in args.runs:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"power breakdown: give LABEL=PATH, not {item}")
        runs.append((label, read(path)))

    units = sorted({unit for _, table in runs for unit in table
                    if any(abs(t[unit]["total"]) >= 0.005 for _, t in runs)},
                   key=lambda unit: -runs[0][1][unit]["total"])
    columns = GROUPS + ["leakage", "total"]

    def cells(table, unit):
        return [f"{table[unit][column]:.2f}" for column in columns]

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ["unit", "run"] + columns
    print("   * - " + "\n     - ".join(header))
    for unit in units + ["all"]:
        for label, table in runs:
            if unit == "all":
                values = [f"{sum(table[u][column] for u in table):.2f}" for column in columns]
            else:
                values = cells(table, unit)
            print("   * - " + "\n     - ".join([unit, label] + values))
    return 0


if __name__ == "__main__":
    main()
