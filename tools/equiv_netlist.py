#!/usr/bin/env python3
"""Copies a flat gate netlist for the equivalence job, with one output port turned into an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: equiv_netlist.py NETLIST PORT OUT")
    source, port, target = sys.argv[1:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header or not re.search(r"\b%s\b" % re.escape(port), header.group(1)):
        sys.exit("equiv_netlist.py: %s is no port of the first module in %s" % (port, source))
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
    if count != 1:
        sys.exit("equiv_netlist.py: no output declaration of %s in %s" % (port, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
