#!/usr/bin/env python3
"""Copies a flat gate netlist with one register's data pin cut from its net and driven by a new
input port, so that an equivalence run compares everything but that register's next state."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True, help="instance name up to the first '$'")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--port", default="cut_next_state")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"cut_register_input.py: no module in {args.netlist}")
    if re.search(r"\b%s\b" % re.escape(args.port), text):
        sys.exit(f"cut_register_input.py: {args.port} is already a name in {args.netlist}")

    # the one instance of that name, and its data pin
    instance = re.compile(r"^\s*\w+\s+\\%s\$\S*\s*\((.*?)\);" % re.escape(args.register), re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        sys.exit(f"cut_register_input.py: {len(found)} instances named {args.register} in {args.netlist}")
    body = found[0]
    pins, count = re.subn(r"\.%s\(([^()]*)\)" % re.escape(args.pin), f".{args.pin}({args.port})", body.group(1))
    if count != 1:
        sys.exit(f"cut_register_input.py: {args.register} has no pin {args.pin}")
    text = text[:body.start(1)] + pins + text[body.end(1):]

    # the new input, after the module's header
    text = text[:header.end(1)] + f",\n    {args.port}" + text[header.end(1):header.end()] + \
        f"\n  input {args.port};" + text[header.end():]
    open(args.out, "w").write(text)
    print(f"cut_register_input.py: {args.register}/{args.pin} takes input {args.port} in {args.out}")


if __name__ == "__main__":
    main()
