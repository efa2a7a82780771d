#!/usr/bin/env python3
"""Writes the integration notes' table of the top's scan chains, in reStructuredText.

Reads the top's stitch listing (scan_stitch.txt of the layout) for each chain's partition chain,
top segment clocks and lockup latches, and the scan shift check's expectations (expect.json of
make scan-shift-top) for its flop counts and inversion.
"""

import argparse
import json
import re
import sys


def read_listing(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            head = re.match(r"chain (\d+) scan_in\[\d+\] (\S+)/scan_in\[(\d+)\]", line)
            if head:
                current = int(head.group(1))
                chains[current] = {"partition": head.group(2), "partition_chain": int(head.group(3)),
                                   "clocks": [], "lockups": 0}
                continue
            if current is None or not line.startswith("  "):
                continue
            words = line.split()
            clock = {"clk": "clk", "hclk": "hclk", "tap_tck": "tck"}.get(words[-1])
            if "lockup" in words:
                chains[current]["lockups"] += 1
            elif clock and clock not in chains[current]["clocks"]:
                chains[current]["clocks"].append(clock)
    if not chains:
        sys.exit(f"chain table: no chain in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("listing")
    parser.add_argument("expect")
    parser.add_argument("--run", required=True, help="run named in the table's title")
    args = parser.parse_args()

    chains = read_listing(args.listing)
    with open(args.expect) as source:
        expected = {chain["port"]: chain for chain in json.load(source)["chains"]}
    if set(expected) != set(chains):
        sys.exit("chain table: the listing and the expectations name different chains")

    print(f".. list-table:: Scan chains (run {args.run})")
    print("   :header-rows: 1")
    print("   :widths: 6 12 12 16 7 9 9 13 8 8")
    print()
    header = ["chain", "scan input", "scan output", "partition chain", "top flops", "partition flops",
              "bits", "top segment clocks", "lockup latches", "output inverted"]
    print("   * - " + "\n     - ".join(header))
    for k in sorted(chains):
        chain = chains[k]
        expect = expected[k]
        cells = [str(k), f"``scan_in[{k}]``", f"``scan_out[{k}]``",
                 f"``{chain['partition']}`` chain {chain['partition_chain']}",
                 str(expect["own"]), f"{expect['flops'] - expect['own']:,}", f"{expect['flops']:,}",
                 ", ".join(chain["clocks"]), str(chain["lockups"]), "yes" if expect["invert"] else "no"]
        print("   * - " + "\n     - ".join(cells))


if __name__ == "__main__":
    main()
