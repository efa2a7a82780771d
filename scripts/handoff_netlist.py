#!/usr/bin/env python3
"""Joins a top's final netlist and its partition's into one hierarchical netlist.

The partition's module comes first, then the top's. No module may stand in both files, the
top must hold the given number of partition instances, and each instance must connect every
input of the partition, to ports the partition has, at their widths.
"""

import argparse
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S",
                   re.S)
DIRECTIONS = ("input", "output", "inout")


def tokens(path):
    return [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def range_width(words, index):
    """Width of a [msb:lsb] range at words[index], and the index after it."""
    if index < len(words) and words[index] == "[":
        end = words.index("]", index)
        inside = words[index + 1:end]
        if ":" in inside:
            colon = inside.index(":")
            msb, lsb = int("".join(inside[:colon])), int("".join(inside[colon + 1:]))
            return abs(msb - lsb) + 1, end + 1
        return 1, end + 1
    return 1, index


def expression_width(words, widths):
    """Bits of a port connection: a net, a bit or part of one, a constant or a concatenation."""
    bits = 0
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
        elif "'" in word:
            bits += int(word.split("'")[0] or 32)
            index += 1
        elif index + 1 < len(words) and words[index + 1] == "[":
            width, index = range_width(words, index + 1)
            bits += width
        else:
            bits += widths.get(name_of(word), 1)
            index += 1
    return bits


def modules(path):
    """{module: {"ports": [names], "directions": {name: dir}, "widths": {name: bits}, "instances": [...]}}"""
    words = tokens(path)
    found = {}
    index = 0
    while index < len(words):
        if words[index] != "module":
            index += 1
            continue
        name = name_of(words[index + 1])
        end = words.index(";", index)
        module = {"ports": [name_of(word) for word in words[index + 2:end] if word not in "(),"],
                  "directions": {}, "widths": {}, "instances": []}
        found[name] = module
        index = end + 1
        while words[index] != "endmodule":
            end = words.index(";", index)
            statement = words[index:end]
            head = statement[0]
            if head in DIRECTIONS or head in ("wire", "reg", "tri", "supply0", "supply1"):
                start = 1
                if len(statement) > 1 and statement[1] in ("wire", "reg", "signed"):
                    start = 2
                width, start = range_width(statement, start)
                for word in statement[start:]:
                    if word != ",":
                        module["widths"][name_of(word)] = width
                        if head in DIRECTIONS:
                            module["directions"][name_of(word)] = head
            elif head not in ("assign", "defparam", "specify", "parameter", "localparam"):
                position = 1
                if statement[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[position], 0)
                        position += 1
                        if depth == 0:
                            break
                instance = {"cell": name_of(head), "name": name_of(statement[position]), "pins": {}}
                position += 2
                while position < len(statement):
                    if statement[position] == ".":
                        pin = name_of(statement[position + 1])
                        depth = 0
                        start = position + 3
                        position += 2
                        while True:
                            depth += {"(": 1, ")": -1}.get(statement[position], 0)
                            position += 1
                            if depth == 0:
                                break
                        instance["pins"][pin] = statement[start:position - 1]
                    else:
                        position += 1
                module["instances"].append(instance)
            index = end + 1
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--partition", required=True, help="the partition's final netlist")
    parser.add_argument("--top-name", required=True)
    parser.add_argument("--partition-name", required=True)
    parser.add_argument("--instances", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_modules = modules(args.top)
    partition_modules = modules(args.partition)
    failures = []
    for name in sorted(set(top_modules) & set(partition_modules)):
        failures.append("module %s is in both netlists" % name)
    if args.top_name not in top_modules:
        failures.append("%s has no module %s" % (args.top, args.top_name))
    if args.partition_name not in partition_modules:
        failures.append("%s has no module %s" % (args.partition, args.partition_name))
    if failures:
        for failure in failures:
            print("netlist: FAIL %s" % failure)
        return 1

    partition = partition_modules[args.partition_name]
    top = top_modules[args.top_name]
    copies = [instance for instance in top["instances"] if instance["cell"] == args.partition_name]
    if len(copies) != args.instances:
        failures.append("%s holds %d instances of %s, not %d" % (
            args.top_name, len(copies), args.partition_name, args.instances))
    inputs = [port for port in partition["ports"] if partition["directions"].get(port) == "input"]
    unconnected = 0
    for instance in copies:
        for pin, words in instance["pins"].items():
            if pin not in partition["directions"]:
                failures.append("%s connects %s, which %s lacks" % (instance["name"], pin, args.partition_name))
            elif words and expression_width(words, top["widths"]) != partition["widths"][pin]:
                failures.append("%s connects %d bits to %s of %d" % (
                    instance["name"], expression_width(words, top["widths"]), pin, partition["widths"][pin]))
        for port in inputs:
            if not instance["pins"].get(port):
                failures.append("%s leaves input %s open" % (instance["name"], port))
        unconnected += sum(1 for port in partition["ports"] if not instance["pins"].get(port))

    if failures:
        for failure in failures[:40]:
            print("netlist: FAIL %s" % failure)
        print("netlist: FAIL %d faults" % len(failures))
        return 1

    with open(args.out, "w") as out:
        out.write("// %s with its partition %s: generated by scripts/handoff_netlist.py from %s and %s\n\n" % (
            args.top_name, args.partition_name, args.partition, args.top))
        for path in (args.partition, args.top):
            text = open(path).read()
            out.write(text if text.endswith("\n") else text + "\n")
            out.write("\n")
    print("netlist: %s with %d instances of %s (%d ports, %d of them left open in all), modules %s" % (
        args.top_name, len(copies), args.partition_name, len(partition["ports"]), unconnected,
        ", ".join(sorted(set(top_modules) | set(partition_modules)))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
