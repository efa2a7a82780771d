#!/usr/bin/env python3
"""Holds a level's timing models at SS, TT and FF to their own corners.

The three models must have the same arcs, the mean of their delays and period limits must fall
from SS to TT to FF, and no delay or period limit at TT or FF may equal the slow one. A model
written in a session with several corners loaded takes some of the slow corner's values (the
period limit, here) and fails. A single arc can be longer at FF where wire delay dominates it,
since pins load more there; such arcs are counted, not failed.
"""

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')
# arcs whose value must fall from slow to fast: delays, and the period limit
ORDERED = {("rising_edge", "cell_rise"), ("rising_edge", "cell_fall"), ("falling_edge", "cell_rise"),
           ("falling_edge", "cell_fall"), ("combinational", "cell_rise"), ("combinational", "cell_fall"),
           ("max_clock_tree_path", "cell_rise"), ("max_clock_tree_path", "cell_fall"),
           ("min_clock_tree_path", "cell_rise"), ("min_clock_tree_path", "cell_fall"),
           ("minimum_period", "rise_constraint"), ("minimum_period", "fall_constraint")}


def parse(path):
    """Liberty as nested groups: (name, arguments, attributes, subgroups)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        subgroups = []
        while True:
            token = tokens[position]
            if token == "}":
                position += 1
                return (name, arguments, attributes, subgroups)
            key = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[key] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    subgroups.append(group(key, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    attributes.setdefault(key, values)
            else:
                raise ValueError("%s: unread token %r after %r" % (path, tokens[position], key))

    if tokens[:2] != ["library", "("]:
        raise ValueError("%s: not a Liberty library" % path)
    position = 2
    arguments = []
    while tokens[position] != ")":
        arguments.append(tokens[position])
        position += 1
    position += 2
    return group("library", arguments)


def first_value(table):
    values = table[2].get("values")
    if not values:
        return None
    return float(values[0].split(",")[0])


def arcs(path):
    """{(pin, related pin, timing type, early or late, table): first table value}, and the nominal voltage."""
    library = parse(path)
    found = {}
    cells = [sub for sub in library[3] if sub[0] == "cell"]
    if len(cells) != 1:
        raise ValueError("%s: %d cells, not one" % (path, len(cells)))
    pins = [sub for sub in cells[0][3] if sub[0] == "pin"]
    pins += [pin for bus in cells[0][3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            side = "early" if "sdf_cond" in attributes else "late"
            for table in timing[3]:
                key = (pin[1][0], attributes.get("related_pin", ""), attributes.get("timing_type", ""), side,
                       table[0])
                value = first_value(table)
                if value is not None:
                    found[key] = value
    return found, float(library[2].get("nom_voltage", "nan"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typical", required=True)
    parser.add_argument("--fast", required=True)
    args = parser.parse_args()

    models = {}
    for corner in ("slow", "typical", "fast"):
        try:
            models[corner] = arcs(getattr(args, corner))
        except (OSError, ValueError, IndexError) as error:
            print("lib check: FAIL cannot read the %s model: %s" % (corner, error))
            return 1

    failures = []
    voltages = [models[corner][1] for corner in ("slow", "typical", "fast")]
    if not voltages[0] < voltages[1] < voltages[2]:
        failures.append("nominal voltages %s are not in the order slow, typical, fast" % voltages)
    keys = set(models["slow"][0])
    for corner in ("typical", "fast"):
        if set(models[corner][0]) != keys:
            failures.append("the %s model has %d arcs that the slow one lacks and lacks %d" % (
                corner, len(set(models[corner][0]) - keys), len(keys - set(models[corner][0]))))
    delays = sorted(key for key in keys & set(models["typical"][0]) & set(models["fast"][0])
                    if (key[2], key[4]) in ORDERED)
    if not delays:
        failures.append("no delay arcs or period limit")
    disordered = 0
    for key in delays:
        slow, typical, fast = (models[corner][0][key] for corner in ("slow", "typical", "fast"))
        if slow and slow in (typical, fast):
            failures.append("%s from %s (%s, %s, %s) is %.2f at SS, %.2f at TT and %.2f at FF" % (
                key[0], key[1] or "its clock tree", *key[2:], slow, typical, fast))
        if not fast < typical < slow:
            disordered += 1
    means = [sum(models[corner][0][key] for key in delays) / max(len(delays), 1)
             for corner in ("slow", "typical", "fast")]
    if not means[2] < means[1] < means[0]:
        failures.append("mean delay and period limit %.1f ps at SS, %.1f at TT, %.1f at FF" % tuple(means))

    for failure in failures[:20]:
        print("lib check: FAIL %s" % failure)
    if failures:
        print("lib check: FAIL %d faults" % len(failures))
        return 1
    print("lib check: %d arcs; %d delays and period limits, mean %.1f ps at SS, %.1f at TT, %.1f at FF, "
          "none at the slow value, %d not shorter from SS to TT to FF; %.2f, %.2f, %.2f V" % (
              len(keys), len(delays), *means, disordered, *voltages))
    return 0


if __name__ == "__main__":
    sys.exit(main())
