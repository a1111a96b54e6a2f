#!/usr/bin/env python3
"""Verdict of a testbench log against the listed known misses of tb/known_misses.tsv."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("target", help="make target, as named in the first column of the list")
parser.add_argument("log", help="simulation log with one PASS or FAIL line per case")
parser.add_argument("--list", default="tb/known_misses.tsv")
args = parser.parse_args()

listed = {}
with open(args.list) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4 or not fields[2].isdigit():
            print(f"{args.list}: unparsed line '{line.strip()}'")
            print("0 passed, 1 failed")
            sys.exit(1)
        if fields[0] == args.target:
            listed[fields[1]] = (int(fields[2]), fields[3])

try:
    lines = open(args.log).read().splitlines()
except OSError as error:
    print(f"cannot read {args.log}: {error}")
    print("0 passed, 1 failed")
    sys.exit(1)

# A listed miss stays a known miss only while its worst figure is within the
# ceiling of the list, so a case that gets worse fails.
passed, failed, known, over = [], [], [], []
figures = {}
for line in lines:
    match = re.match(r"^(PASS|FAIL) (.+?)(:.*)?$", line)
    if not match:
        continue
    verdict, case = match.group(1), match.group(2).strip()
    if verdict == "PASS":
        passed.append(case)
    elif case in listed:
        worst = re.search(r"\bworst (\d+)\b", match.group(3) or "")
        if not worst:
            over.append(f"listed miss gives no worst figure: {case}")
            continue
        figures[case] = int(worst.group(1))
        if figures[case] > listed[case][0]:
            over.append(f"listed miss over its ceiling: {case}, worst {figures[case]} against {listed[case][0]}")
        else:
            known.append(case)
    else:
        failed.append(case)

problems = [f"unlisted failure: {case}" for case in failed] + over
problems += [f"listed miss now passes, remove it from the list: {case}" for case in listed if case in passed]
problems += [f"listed miss did not run: {case}" for case in listed
             if case not in passed and case not in known and case not in figures]
if not passed and not known:
    problems.append("no case ran")

for case in known:
    print(f"KNOWN MISS {case}: worst {figures[case]}, ceiling {listed[case][0]}, {listed[case][1]}")
for problem in problems:
    print(f"FAIL {problem}")
print(f"{len(known)} known misses, listed in {args.list} and the README")
print(f"{len(passed)} passed, {len(problems)} failed")
sys.exit(1 if problems else 0)
