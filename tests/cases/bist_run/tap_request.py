#!/usr/bin/env python3
"""Copies the top netlist with D of the TAP's BIST request flop tied low, so Update-DR of
BIST_CTRL requests nothing."""

import re
import sys

REQUEST_FLOP = re.compile(r"(\\u_tap\.request_q\S*\s+\([^;]*?\.D\()([^()]*)(\))")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tap_request.py NETLIST OUTPUT")
    with open(sys.argv[1]) as source:
        text = source.read()

    # Exactly one flop must change, or the case would test another netlist than it says.
    broken, count = REQUEST_FLOP.subn(r"\g<1>1'b0\g<3>", text)
    if count != 1:
        sys.exit(f"tap_request.py: {count} flops named u_tap.request_q in {sys.argv[1]}, expected 1")

    with open(sys.argv[2], "w") as output:
        output.write(broken)
    print(f"tap_request.py: D of u_tap.request_q tied low in {sys.argv[2]}")


if __name__ == "__main__":
    main()
