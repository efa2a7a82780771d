#!/usr/bin/env python3
"""Judges the two equivalence runs of an ECO: the whole netlists must differ at exactly the
register's next state, and with that register's data pin cut in both they must be equal."""

import argparse
import json
import pathlib
import sys


def load(folder):
    folder = pathlib.Path(folder)
    status = (folder / "status").read_text().strip()
    report = json.loads((folder / "report.json").read_text())
    return int(status), report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--whole", required=True)
    parser.add_argument("--cut", required=True)
    parser.add_argument("--register", required=True, help="instance name up to the first '$'")
    args = parser.parse_args()
    faults = []

    status, report = load(args.whole)
    comparison = report.get("comparison", {})
    differences = comparison.get("differences", [])
    names = [entry.get("golden", "") for entry in differences]
    expected = lambda name: name.startswith(args.register + "$") and name.endswith(":data")
    if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        faults.append(f"whole netlists: exit {status}, verdict {report.get('verdict')}, not one difference")
    elif comparison.get("differences_found") != 1 or comparison.get("differences_truncated") \
            or len(names) != 1 or not expected(names[0]):
        faults.append(f"whole netlists differ at {names} (found {comparison.get('differences_found')}), "
                      f"not at {args.register} alone")
    else:
        print(f"eco equivalence: the whole netlists differ at {names[0]} alone "
              f"(of {comparison.get('compare_points_compared')} points)")

    status, report = load(args.cut)
    counted = report.get("counted", {})
    if status != 0 or report.get("verdict") != "EQUIVALENT":
        faults.append(f"with {args.register}'s data cut: exit {status}, verdict {report.get('verdict')}: "
                      f"{report.get('why', '')}")
    else:
        print(f"eco equivalence: with {args.register}'s data cut in both, equal: "
              f"{counted.get('outputs_compared')} outputs, {(counted.get('stores') or ['?'])[0]} registers, "
              f"{counted.get('box_pins_compared')} macro inputs")

    if faults:
        for fault in faults:
            print(f"eco equivalence: FAIL {fault}")
        sys.exit(1)
    print("eco equivalence: PASS")


if __name__ == "__main__":
    main()
