#!/usr/bin/env python3
"""Runs make steps for the test and release targets and prints one verdict.

Usage: flow/steps.py --logs DIR [--jobs N] [--set NAME=VALUE ...] GROUP [GROUP ...] [--then STEP ...]

Each GROUP is a quoted list of make targets that run one after another, the
groups run side by side, and the --then steps run alone at the end. Every
step's output is printed in the order given, and the last line is
'N passed, N failed'.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_step(step, logs, settings):
    log = os.path.join(logs, step + ".log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["make", "--no-print-directory"] + settings + [step], stdout=handle,
                                    stderr=subprocess.STDOUT).returncode
        except OSError as error:
            handle.write(f"steps: make could not be started: {error}\n")
            status = 127
    return step, status, time.monotonic() - start, log


def run_group(steps, logs, settings):
    return [run_step(step, logs, settings) for step in steps]


def main(argv):
    parser = argparse.ArgumentParser(description="run make steps and count the verdicts")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--set", action="append", default=[], help="variable passed to every make")
    parser.add_argument("groups", nargs="*")
    parser.add_argument("--then", nargs="*", default=[])
    args = parser.parse_args(argv)
    groups = [group.split() for group in args.groups if group.split()]
    if not groups and not args.then:
        print("steps: no step was given")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.logs, exist_ok=True)

    # MAKEFLAGS of the calling make would turn the children into its jobs
    for name in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS"):
        os.environ.pop(name, None)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for finished in pool.map(lambda group: run_group(group, args.logs, args.set), groups):
            for step, status, seconds, log in finished:
                results[step] = (status, seconds, log)
    for step in args.then:
        _, status, seconds, log = run_step(step, args.logs, args.set)
        results[step] = (status, seconds, log)

    order = [step for group in groups for step in group] + list(args.then)
    failures = []
    for step in order:
        status, seconds, log = results[step]
        print(f"=== {step}")
        with open(log, errors="replace") as handle:
            sys.stdout.write(handle.read())
        print(f"=== {step}: {'passed' if status == 0 else 'FAILED'} in {seconds:.0f} s")
        if status != 0:
            failures.append(step)
    print(f"=== failed: {' '.join(failures) if failures else 'none'}")
    print(f"{len(order) - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
