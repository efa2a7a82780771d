#!/usr/bin/env python3
"""Compares two value-change dumps of one bench run signal by signal, at every time step.

Every signal under the given scope that both dumps hold must have the same value in both after
each time step, except clock nets (--clock, matched against a signal's own name) and the clock
gates' own signals (--gate, matched against each scope above a signal), which gating changes on
purpose. A signal
that only one dump holds (a new enable, say) is counted and left out. The comparison fails at the
first difference, and when either dump is missing, empty or holds nothing under the scope.
"""

import argparse
import fnmatch
import sys


def read_header(dump, scope):
    """Returns {identifier: [names]} for the variables under scope, and the first line after the header."""
    path = []
    names = {}
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            full = ".".join(path + [words[4]])
            if full.startswith(scope + "."):
                names.setdefault(words[3], []).append(full[len(scope) + 1:])
        elif words[0] == "$enddefinitions":
            return names
    raise ValueError("no end of definitions")


def steps(dump, names):
    """Yields (time, {name: value}) for each time step, with the changes of the variables in names."""
    time = 0
    changes = {}
    for line in dump:
        line = line.strip()
        if not line or line[0] == "$":
            continue
        if line[0] == "#":
            if changes:
                yield time, changes
            time = int(line[1:])
            changes = {}
            continue
        if line[0] in "bBrR":
            value, identifier = line[1:].split()
        else:
            value, identifier = line[0], line[1:]
        for name in names.get(identifier, ()):
            changes[name] = value.lower()
    if changes:
        yield time, changes


def normal(value, width_hint=None):
    """Strips leading zeros so that 'b0011' and 'b11' compare equal."""
    stripped = value.lstrip("0")
    return stripped if stripped else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--scope", required=True, help="hierarchical scope, such as channel_tb.dut")
    parser.add_argument("--clock", action="append", default=[],
                        help="pattern of a clock net's own name, left out")
    parser.add_argument("--gate", action="append", default=[],
                        help="pattern of a clock gate instance's name, whose signals are left out")
    args = parser.parse_args()

    try:
        reference = open(args.reference)
        candidate = open(args.candidate)
        names_a = read_header(reference, args.scope)
        names_b = read_header(candidate, args.scope)
    except (OSError, ValueError) as error:
        sys.exit(f"compare registers: {error}")

    def left_out(name):
        parts = name.split(".")
        return (any(fnmatch.fnmatchcase(parts[-1], pattern) for pattern in args.clock) or
                any(fnmatch.fnmatchcase(part, pattern) for part in parts[:-1] for pattern in args.gate))

    def kept(table):
        return {name for names in table.values() for name in names if not left_out(name)}

    common = kept(names_a) & kept(names_b)
    if not common:
        sys.exit(f"compare registers: no signal under {args.scope} in both dumps")
    only = (kept(names_a) | kept(names_b)) - common

    def restrict(table):
        return {identifier: [name for name in names if name in common]
                for identifier, names in table.items()}

    value_a = {}
    value_b = {}
    steps_a = steps(reference, restrict(names_a))
    steps_b = steps(candidate, restrict(names_b))
    next_a = next(steps_a, None)
    next_b = next(steps_b, None)
    compared = 0
    while next_a or next_b:
        time = min(step[0] for step in (next_a, next_b) if step)
        touched = set()
        if next_a and next_a[0] == time:
            value_a.update(next_a[1])
            touched |= next_a[1].keys()
            next_a = next(steps_a, None)
        if next_b and next_b[0] == time:
            value_b.update(next_b[1])
            touched |= next_b[1].keys()
            next_b = next(steps_b, None)
        for name in sorted(touched):
            a = normal(value_a.get(name, "x"))
            b = normal(value_b.get(name, "x"))
            if a != b:
                print(f"compare registers: {name} differs at {time}: {a[:64]} against {b[:64]}")
                sys.exit(1)
        compared += 1

    if compared == 0:
        sys.exit("compare registers: the dumps hold no value changes")
    print(f"compare registers: {len(common)} signals equal over {compared} time steps "
          f"({len(only)} held by one dump only)")


if __name__ == "__main__":
    main()
