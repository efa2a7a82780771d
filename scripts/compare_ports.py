#!/usr/bin/env python3
"""Runs every bench run of a design on two copies of its RTL and compares the port traces and
FIGURE lines cycle for cycle.

Each run is simulated once on the reference RTL and once on the RTL under test, with a port
trace bound to the design. The traces must be equal line for line, both runs must end with
BENCH PASS, and their FIGURE lines must be equal. Any run that could not be simulated, or that
left no trace or no verdict, fails the comparison. A run that the reference's bench does not have
is simulated with the candidate's bench on both RTLs.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_32x46.sv", "tb/models/icg_cell.sv"]


def simulate(command, root, bench_root, design, trace, test, seed, out):
    files = [os.path.join(root, name) for name in design["files"]]
    bench = [os.path.join(bench_root, name) for name in design["bench"]["files"] + MODELS]
    trace_file = out + ".trace"
    args = shlex.split(command) + files + bench + [trace, "--top", design["bench"]["top"],
                                                   test, f"+seed={seed}", f"+port_trace={trace_file}"]
    with open(out + ".log", "w") as log:
        result = subprocess.run(args, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    return result.returncode, trace_file, out + ".log"


def outcome(log_name):
    figures = []
    verdict = None
    with open(log_name, errors="replace") as log:
        for line in log:
            if line.startswith("FIGURE "):
                figures.append(line.strip())
            elif line.startswith("BENCH "):
                verdict = line.strip()
    return verdict, figures


def first_difference(left, right):
    with open(left) as a, open(right) as b:
        number = 0
        while True:
            line_a = a.readline()
            line_b = b.readline()
            number += 1
            if line_a != line_b:
                return number, line_a.strip()[:160], line_b.strip()[:160]
            if not line_a:
                return None


def count_lines(name):
    with open(name) as trace:
        return sum(1 for _ in trace)


# A bench names each run as a case label of its test string.
def bench_has_run(root, design, run):
    label = re.compile(r'"' + re.escape(run) + r'"\s*:')
    for name in design["bench"]["files"]:
        with open(os.path.join(root, name), errors="replace") as source:
            if label.search(source.read()):
                return True
    return False


def compare(job):
    command, reference, candidate, design, trace, test, seed, out = job
    run = test.split('=')[-1]
    name = f"{run} seed {seed}"
    base = os.path.join(out, f"{run}_{seed}")
    reference_bench = reference if bench_has_run(reference, design, run) else candidate
    results = {}
    for label, root, bench_root in (("reference", reference, reference_bench),
                                    ("candidate", candidate, candidate)):
        try:
            status, trace_file, log_name = simulate(command, root, bench_root, design, trace, test,
                                                    seed, f"{base}.{label}")
        except subprocess.TimeoutExpired:
            return False, f"FAIL {name}: the {label} run timed out"
        if status != 0:
            return False, f"FAIL {name}: the {label} run exited with {status} ({log_name})"
        if not os.path.exists(trace_file) or count_lines(trace_file) == 0:
            return False, f"FAIL {name}: the {label} run wrote no port trace"
        verdict, figures = outcome(log_name)
        if verdict != "BENCH PASS":
            return False, f"FAIL {name}: the {label} run ended with {verdict or 'no verdict'}"
        results[label] = (trace_file, figures)

    difference = first_difference(results["reference"][0], results["candidate"][0])
    if difference:
        number, line_a, line_b = difference
        return False, (f"FAIL {name}: traces differ at line {number}\n"
                       f"  reference: {line_a}\n  candidate: {line_b}")
    if results["reference"][1] != results["candidate"][1]:
        return False, (f"FAIL {name}: FIGURE lines differ: {results['reference'][1]} "
                       f"against {results['candidate'][1]}")
    lines = count_lines(results["candidate"][0])
    figures = "; ".join(results["candidate"][1]) or "no FIGURE line"
    bench = "" if reference_bench == reference else ", the candidate's bench on both RTLs"
    return True, f"same {name}: {lines} trace lines, {figures}{bench}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command line, files follow")
    parser.add_argument("--reference", required=True, help="root holding the reference rtl/ and tb/")
    parser.add_argument("--candidate", required=True, help="root holding the rtl/ and tb/ under test")
    parser.add_argument("--design", required=True, help="design description with the bench runs")
    parser.add_argument("--trace", required=True, help="port trace module bound to the design")
    parser.add_argument("--seeds", default="1", help="comma-separated seeds")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as source:
        design = json.load(source)
    tests = design["bench"]["plusargs"]
    if not tests:
        sys.exit("compare ports: the design lists no bench runs")
    os.makedirs(args.out, exist_ok=True)
    trace = os.path.abspath(args.trace)
    jobs = [(args.simulate, args.reference, args.candidate, design, trace, test, int(seed), args.out)
            for test in tests for seed in args.seeds.split(",")]

    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for passed, message in pool.map(compare, jobs):
            print(message, flush=True)
            failures += 0 if passed else 1
    print(f"compare ports: {len(jobs) - failures} of {len(jobs)} runs equal")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
