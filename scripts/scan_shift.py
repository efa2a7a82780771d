#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist: the bench's inputs, then its verdict."""

import argparse
import json
import math
import random
import re
import sys

EPSILON = 0.001


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, top=None):
    """Masters of every instance and ports of the named module, else of the one no other instantiates."""
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        ports = []
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                                       body, re.M):
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 0
            for port in declaration.group(5).split(","):
                ports.append((declaration.group(1), plain(port), width))
        masters = {}
        for instance in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
            if instance.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                masters[plain(instance.group(2))] = instance.group(1)
        modules[name] = {"ports": ports, "masters": masters}
    if not modules:
        raise Unreadable("no module in %s" % path)
    used = {master for module in modules.values() for master in module["masters"].values()}
    tops = [module for module in modules if module not in used]
    name = top or (tops[0] if len(tops) == 1 else None)
    if name not in modules:
        raise Unreadable("no module %s in %s" % (name or "at the top", path))
    return name, modules[name]


def read_listing(path):
    """Chains of a chain listing. A header 'chain K scan_in[K] [BLOCK/scan_in[J] BLOCK/scan_out[J]]
    scan_out[K] [COUNT]' is followed by one line an element, its name first and 'lockup' second
    for a lockup latch. A block's chain, where the header names one, follows the listed elements."""
    chains = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            port = words[1] if len(words) > 3 else ""
            rest = words[3:]
            count = int(rest.pop()) if rest and rest[-1].isdigit() else None
            passage = None
            if len(rest) == 3:
                entry = re.match(r"(.+)/scan_in\[(\d+)\]$", rest[0])
                leave = re.match(r"(.+)/scan_out\[(\d+)\]$", rest[1])
                if entry and leave and entry.groups() == leave.groups():
                    passage = (plain(entry.group(1)), int(entry.group(2)))
                rest = rest[2:] if passage else rest
            if (not port.isdigit() or words[2] != "scan_in[%s]" % port or rest != ["scan_out[%s]" % port]):
                raise Unreadable("%s:%d: unreadable chain header" % (path, number))
            chains.append({"port": int(port), "count": count, "block": passage, "elements": []})
        elif line[0].isspace() and chains:
            chains[-1]["elements"].append((plain(words[0]), len(words) > 1 and words[1] == "lockup"))
        else:
            raise Unreadable("%s:%d: unreadable line" % (path, number))
    if not chains:
        raise Unreadable("%s holds no chain" % path)
    return chains


def element_kind(master):
    """(edge, inverting) of a chain element from its cell."""
    if re.match(r"SDFH", master):
        return "rise", True
    if re.match(r"SDFL", master):
        return "fall", True
    if re.match(r"DLL", master):
        return "open_low", False
    if re.match(r"DHL", master):
        return "open_high", False
    return None


def next_time(time, kind):
    """When a bit that reaches an element at time (in cycles, edges on whole numbers) leaves it."""
    if kind == "rise":
        return math.floor(time) + 1 + EPSILON
    if kind == "fall":
        return math.floor(time + 0.5) + 0.5 + EPSILON
    phase = time - math.floor(time)
    if kind == "open_low":
        return time if phase >= 0.5 else math.floor(time) + 0.5 + EPSILON
    return time if phase < 0.5 else math.floor(time) + 1 + EPSILON


def expand(level, chain, blocks):
    """The cells along a chain, each hardened block's own chain put in, and the level's own flop count."""
    cells = []
    for name, lockup in chain["elements"]:
        master = level["masters"].get(name)
        if master is None:
            raise Unreadable("listed element %s is not in the netlist" % name)
        kind = element_kind(master)
        if kind is None or lockup != (not kind[1]):
            raise Unreadable("listed element %s is a %s, not a scan flop or lockup latch as listed" % (name, master))
        cells.append(master)
    own = len([master for master in cells if re.match(r"SDF", master)])
    if chain["block"]:
        instance, port = chain["block"]
        module = level["masters"].get(instance)
        if module not in blocks:
            raise Unreadable("chain %d passes %s, which is no listed block" % (chain["port"], instance))
        inner = [c for c in blocks[module]["chains"] if c["port"] == port]
        if len(inner) != 1:
            raise Unreadable("block %s has no chain from scan_in[%d]" % (module, port))
        cells += expand(blocks[module]["netlist"], inner[0], {})[0]
    return cells, own


def balance(lengths):
    mean = sum(lengths) / len(lengths)
    return (max(lengths) - min(lengths)) / mean * 100.0 if mean else 100.0


def prepare(arguments):
    top, level = read_netlist(arguments.netlist)
    chains = read_listing(arguments.chains)
    blocks = {}
    for item in arguments.block:
        name, listing, netlist = item.split(":")
        blocks[name] = {"chains": read_listing(listing), "netlist": read_netlist(netlist, name)[1]}

    faults = []
    summary = []
    for chain in chains:
        cells, own = expand(level, chain, blocks)
        flops = sum(1 for master in cells if re.match(r"SDF", master))
        if chain["count"] not in (None, own, flops):
            faults.append("chain %d lists %d flops under a header of %d" % (chain["port"], own, chain["count"]))
        time = 0.25
        for master in cells:
            time = next_time(time, element_kind(master)[0])
        summary.append({"port": chain["port"], "cells": len(cells), "own": own, "flops": flops,
                        "lag": math.ceil(time - 0.25), "invert": sum(element_kind(m)[1] for m in cells) % 2})

    # every scan flop of the level on exactly one chain
    listed = [name for chain in chains for name, _ in chain["elements"]]
    missing = sorted({name for name, master in level["masters"].items() if re.match(r"SDF", master)} - set(listed))
    if len(set(listed)) != len(listed):
        faults.append("an element is listed twice")
    if missing:
        faults.append("%d scan flops of %s are on no listed chain, such as %s" % (len(missing), top, missing[0]))

    # balance within each level: the level's own segments, and the whole chains
    own_spread = balance([item["own"] for item in summary])
    whole_spread = balance([item["flops"] for item in summary])
    if own_spread > arguments.balance or whole_spread > arguments.balance:
        faults.append("chains differ by %.2f%% (own flops) and %.2f%% (whole), over %.1f%%"
                      % (own_spread, whole_spread, arguments.balance))

    # the bench's wrapper of the netlist in shift mode
    width = max(item["port"] for item in summary) + 1
    connections = []
    for direction, port, port_width in level["ports"]:
        if port in arguments.clock:
            value = "shift_clock"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif direction != "input":
            value = ""
        else:
            held = dict(item.split("=") for item in arguments.hold).get(port, "0")
            value = "{%d{1'b%s}}" % (max(port_width, 1), held)
        connections.append("    .%s(%s)" % (port, value))
    cycles = 2 * max(item["lag"] for item in summary) + 64
    with open(arguments.out + "/dut.sv", "w") as output:
        output.write("// Generated by scripts/scan_shift.py: %s in shift mode\n" % top)
        output.write("package scan_shift_pkg;\n  localparam int CHAINS = %d;\n  localparam int CYCLES = %d;\n"
                     "endpackage\n\n" % (width, cycles))
        output.write("module scan_dut (\n  input logic shift_clock,\n  input logic [%d:0] scan_in,\n"
                     "  output logic [%d:0] scan_out\n);\n\n  %s u_dut (\n%s\n  );\n\nendmodule\n"
                     % (width - 1, width - 1, top, ",\n".join(connections)))

    draw = random.Random(arguments.seed)
    with open(arguments.out + "/pattern.mem", "w") as output:
        for _ in range(cycles):
            output.write("".join(draw.choice("01") for _ in range(width)) + "\n")
    json.dump({"top": top, "chains": summary, "faults": faults, "width": width, "cycles": cycles,
               "own_spread": own_spread, "whole_spread": whole_spread},
              open(arguments.out + "/expect.json", "w"), indent=1)
    print("scan shift: %s, %d chains of %s flops, spread %.2f%% own and %.2f%% whole, %d cycles"
          % (top, len(summary), [item["flops"] for item in summary], own_spread, whole_spread, cycles))
    return 0


def check(arguments):
    expect = json.load(open(arguments.out + "/expect.json"))
    width, cycles = expect["width"], expect["cycles"]
    faults = list(expect["faults"])
    pattern = [line.strip()[::-1] for line in open(arguments.out + "/pattern.mem")]
    rows = {}
    ended = False
    for line in open(arguments.log, errors="replace"):
        match = re.match(r"shift (\d+) ([01xzXZ]+)\s*$", line)
        if match and len(match.group(2)) == width:
            rows[int(match.group(1))] = match.group(2)[::-1]
        elif line.startswith("shift end"):
            ended = True
        elif line.startswith("shift "):
            raise Unreadable("unreadable bench line: %s" % line.strip())
    if arguments.status != 0 or not ended or len(rows) != cycles:
        raise Unreadable("the simulation ended with status %d after %d of %d cycles"
                         % (arguments.status, len(rows), cycles))

    passed = 0
    for chain in expect["chains"]:
        port, lag, invert = chain["port"], chain["lag"], chain["invert"]
        wanted = [str(int(pattern[c][port]) ^ invert) for c in range(cycles - lag)]
        seen = [rows[c + lag][port] for c in range(cycles - lag)]
        if seen == wanted:
            passed += 1
            continue
        found = "nowhere"
        for trial in range(cycles // 2):
            for flip in (0, 1):
                if all(rows[c + trial][port] == str(int(pattern[c][port]) ^ flip) for c in range(cycles - trial)):
                    found = "after %d cycles%s" % (trial, " inverted" if flip else "")
        faults.append("chain %d: expected after %d cycles%s, the pattern comes out %s"
                      % (port, lag, " inverted" if invert else "", found))

    lengths = [chain["flops"] for chain in expect["chains"]]
    figure = "%d of %d chains shift (%s flops, spread %.2f%%)" % (passed, len(lengths), lengths,
                                                                   expect["whole_spread"])
    for fault in faults:
        print("scan shift: " + fault)
    print("scan shift %s: %s %s" % (expect["top"], "FAIL" if faults else "PASS", figure))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("prepare", "check"))
    parser.add_argument("--out", required=True, help="the run's folder")
    parser.add_argument("--netlist")
    parser.add_argument("--chains", help="the level's chain listing")
    parser.add_argument("--block", action="append", default=[], help="MODULE:LISTING:NETLIST of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="a clock port, driven at the shift period")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 for an input held other than 0")
    parser.add_argument("--balance", type=float, default=2.0, help="largest chain spread, in percent")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0, help="the simulator's exit status")
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.step == "prepare" else check(arguments)
    except (Unreadable, OSError, ValueError, KeyError, IndexError) as error:
        print("scan shift: FAIL cannot run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
