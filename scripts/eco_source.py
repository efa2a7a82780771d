#!/usr/bin/env python3
"""Copy the sources, apply an ECO's patches and point the design files at the copy."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "tb", "designs"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.is_absolute():
        sys.exit("eco source: --out must be relative to the project's root")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, out / folder)

    # A patch that does not apply exactly stops the copy.
    for patch in args.patch:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(out),
             "-i", str(pathlib.Path(patch).resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco source: {patch} does not apply exactly to the sources\n{result.stderr}")

    # The design files name sources from the root, so the copy's name them in the copy.
    def moved(path):
        first = pathlib.PurePosixPath(path).parts[0]
        return str(out / path) if first in ("rtl", "tb") else path

    for design_file in sorted((out / "designs").glob("*.json")):
        design = json.loads(design_file.read_text())
        design["files"] = [moved(path) for path in design["files"]]
        design["inc"] = [moved(path) for path in design["inc"]]
        design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
        design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
        if design.get("model"):
            design["model"] = moved(design["model"])
        design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {out} holds the sources with {len(args.patch)} patch(es) applied")


if __name__ == "__main__":
    main()
