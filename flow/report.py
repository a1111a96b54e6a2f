#!/usr/bin/env python3
"""Utilisation and timing summaries from Yosys and nextpnr-ecp5 runs."""

import argparse
import fnmatch
import json
import os
import re
import sys

DEVICE_TYPE = "lfe5u_85f"
PACKAGE = "CABGA381"
LPF = "constraints/msckf_top.lpf"
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]


class ReportError(Exception):
    pass


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise ReportError(f"{what} '{path}' is missing")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def read_json(path, what):
    if not path or not os.path.isfile(path):
        raise ReportError(f"{what} '{path}' is missing")
    try:
        with open(path) as handle:
            return json.load(handle)
    except json.JSONDecodeError as error:
        raise ReportError(f"{what} '{path}' is not valid JSON ({error})")


def clock_name(raw):
    # Global promotion and IO buffering rename the clock nets.
    name = raw.strip().strip("'")
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    if name.endswith("$TRELLIS_IO_IN"):
        name = name[: -len("$TRELLIS_IO_IN")]
    return name


def clock_event(raw):
    raw = raw.strip().strip("'")
    if raw == "<async>":
        return raw
    edge, _, net = raw.partition(" ")
    if edge not in ("posedge", "negedge") or not net:
        raise ReportError(f"unexpected clock event '{raw}'")
    return f"{edge} {clock_name(net)}"


def read_clock_table(path, grade, timed_only=True):
    """Clock targets for one grade, with None for untimed clocks unless timed_only is false."""
    column = f"grade{grade}_mhz"
    rows = [line.split("\t") for line in read_text(path, "clock table")
            if line.strip() and not line.startswith("#")]
    if not rows or column not in rows[0] or "timed" not in rows[0]:
        raise ReportError(f"clock table '{path}' needs the columns {column} and timed")
    header = rows[0]
    targets = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise ReportError(f"clock table '{path}': row {row} does not match the header")
        value = row[header.index(column)].strip()
        timed = row[header.index("timed")].strip()
        if timed not in ("yes", "no"):
            raise ReportError(f"clock table '{path}': timed must be yes or no, not '{timed}'")
        try:
            frequency = float(value)
        except ValueError:
            raise ReportError(f"clock table '{path}': '{value}' is not a frequency")
        targets[row[0].strip()] = frequency if timed == "yes" or not timed_only else None
    if not targets:
        raise ReportError(f"clock table '{path}' lists no clock")
    return targets


CROSSING_COLUMNS = ["from", "to", "side", "pattern", "method"]


def domain_clock(name):
    return "<async>" if name == "async" else f"clk_{name}"


def read_crossing_list(path, grade):
    """Rows of the crossing table with their bound for one grade."""
    rows = [line.rstrip("\n").split("\t") for line in read_text(path, "crossing list")
            if line.strip() and not line.startswith("#")]
    bound_column = f"grade{grade}_ns"
    needed = CROSSING_COLUMNS + [bound_column, "hold_ns"]
    if not rows or any(column not in rows[0] for column in needed):
        raise ReportError(f"crossing list '{path}' needs the columns {', '.join(needed)}")
    header = rows[0]
    crossings = []
    for row in rows[1:]:
        if len(row) != len(header):
            raise ReportError(f"crossing list '{path}': row {row} does not match the header")
        entry = dict(zip(header, (field.strip() for field in row)))
        if entry["side"] not in ("capture", "launch") or not entry["pattern"] or not entry["method"]:
            raise ReportError(f"crossing list '{path}': row {row} needs a side, a pattern and a method")
        try:
            bound = float(entry[bound_column])
            hold = None if entry["hold_ns"] == "-" else float(entry["hold_ns"])
        except ValueError:
            raise ReportError(f"crossing list '{path}': row {row} has a bound that is not a number")
        crossings.append({"source": domain_clock(entry["from"]), "destination": domain_clock(entry["to"]),
                          "side": entry["side"], "pattern": entry["pattern"], "method": entry["method"],
                          "bound": bound, "hold": hold, "paths": []})
    return crossings


def crossing_paths(report):
    """Every routed arc whose launch and capture clocks differ, from the detailed JSON report."""
    if "detailed_net_timings" not in report:
        raise ReportError("the JSON report has no detailed_net_timings (nextpnr needs --detailed-timing-report)")
    paths = []
    for net in report["detailed_net_timings"]:
        source = clock_event(net["event"]).split(" ")[-1]
        for endpoint in net["endpoints"]:
            destination = clock_event(endpoint["event"]).split(" ")[-1]
            if source != destination:
                low, high = endpoint["delay"]
                paths.append({"source": source, "destination": destination, "driver": net["driver"],
                              "sink": endpoint["cell"], "port": endpoint["port"], "min": low, "max": high})
    return paths


# Yosys

def parse_yosys(path):
    lines = read_text(path, "Yosys log")
    if not any(line.startswith("End of script.") for line in lines[-5:]):
        raise ReportError(f"Yosys log '{path}' does not end with 'End of script.' (truncated or failed)")
    starts = [index for index, line in enumerate(lines) if line.endswith("Printing statistics.")]
    if not starts:
        raise ReportError(f"Yosys log '{path}' has no statistics section")
    section = lines[starts[-1] + 1:]

    # Each block counts cells and, in newer Yosys, library cells as submodules.
    # Every group total must match the sum of its entries.
    blocks = {}
    current = None
    group = None
    for line in section:
        heading = re.match(r"^=== (.+) ===$", line.strip())
        if heading:
            current = blocks.setdefault(heading.group(1), {"groups": {}, "cells": {}})
            group = None
            continue
        if current is None:
            continue
        if re.match(r"^\d+\.\d+\. ", line) or line.startswith("End of script."):
            break
        header = re.match(r"^\s*(\d+|-) (cells|submodules)$", line)
        if header:
            group = header.group(2)
            current["groups"][group] = [0 if header.group(1) == "-" else int(header.group(1)), 0]
            continue
        entry = re.match(r"^\s*(\d+)\s{3}(\S+)$", line)
        if entry and group:
            current["groups"][group][1] += int(entry.group(1))
            current["cells"][entry.group(2)] = current["cells"].get(entry.group(2), 0) + int(entry.group(1))
            continue
        if not re.match(r"^\s*(\d+|-) [\w ]+$", line):
            group = None

    if "design hierarchy" in blocks:
        name = "design hierarchy"
    elif len(blocks) == 1:
        name = next(iter(blocks))
    else:
        raise ReportError(f"Yosys log '{path}': {len(blocks)} modules and no hierarchy total")
    block = blocks[name]
    if not block["groups"]:
        raise ReportError(f"Yosys log '{path}': no cell total for '{name}'")
    for group, (total, listed) in block["groups"].items():
        if total != listed:
            raise ReportError(f"Yosys log '{path}': {group} lines add up to {listed}, total says {total}")
    cells = block["cells"]
    return cells


def command_synth(args):
    cells = parse_yosys(args.log)
    print(f"{'Cell':<20}{'Count':>8}")
    for cell in ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4",
                 "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL"]:
        print(f"{cell:<20}{cells.get(cell, 0):>8}")
    others = sorted(set(cells) - {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4",
                                  "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL"})
    for cell in others:
        print(f"{cell:<20}{cells[cell]:>8}")
    return 0


# nextpnr

def check_settings(netlist, grade, out_of_context, placer, lpf=LPF):
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise ReportError("nextpnr netlist should hold exactly one module")
    settings = next(iter(modules.values())).get("settings", {})
    errors = []
    wanted = {"arch.type": DEVICE_TYPE, "arch.package": PACKAGE, "arch.speed": str(grade)}
    if placer:
        wanted["placer"] = placer
    if not out_of_context:
        wanted["input/lpf"] = lpf
    for key, value in wanted.items():
        if settings.get(key) != value:
            errors.append(f"setting {key} is '{settings.get(key)}', the flow needs '{value}'")
    if "timing/allowFail" in settings:
        errors.append("nextpnr ran with --timing-allow-fail")
    ooc = settings.get("arch.ooc")
    if out_of_context and not ooc:
        errors.append("unit run is not out-of-context")
    if not out_of_context and ooc:
        errors.append("top-level run is out-of-context")
    return errors


def parse_utilisation(lines, path):
    starts = [index for index, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        raise ReportError(f"nextpnr log '{path}' has no device utilisation section")
    used = {}
    for line in lines[starts[-1] + 1:]:
        match = re.match(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$", line)
        if not match:
            break
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in RESOURCES if name not in used and name != "TRELLIS_IO"]
    if missing:
        raise ReportError(f"nextpnr log '{path}': utilisation lacks {', '.join(missing)}")
    lut = [re.match(r"^Info:\s+Total LUT4s:\s+(\d+)/\s*(\d+)", line) for line in lines]
    lut = [match for match in lut if match]
    if not lut:
        raise ReportError(f"nextpnr log '{path}' has no LUT4 count")
    used["LUT4"] = (int(lut[-1].group(1)), int(lut[-1].group(2)))
    return used


PATH_ROW = re.compile(r"^Info:\s+(clk-to-q|routing|logic|setup|hold|clk-skew|source|sink)\s+-?[\d.]+\s+-?[\d.]+\s")
IGNORED = [
    re.compile(r"^$"),
    re.compile(r"^Info: Checksum: 0x[0-9a-f]+$"),
    re.compile(r"^Info: Router\d time [\d.]+s$"),
    re.compile(r"^Info:\s+type curr\s+total name$"),
    re.compile(r"^Info:\s+Sink \S+"),
    re.compile(r"^Info:\s+Defined in:$"),
    re.compile(r"^Info:\s+\S+:\d+\.\d+-\d+\.\d+$"),
    re.compile(r"^Info: -?[\d.]+ ns logic, -?[\d.]+ ns routing$"),
    re.compile(r"^Info: Slack histogram:$"),
    re.compile(r"^Info:\s+legend: \* represents .*$"),
    re.compile(r"^Info:\s+\+ represents .*$"),
    re.compile(r"^Info: \[\s*-?\d+,\s*-?\d+\) \|[*+ ]*$"),
    re.compile(r"^\d+ warnings?, \d+ errors?$"),
    re.compile(r"^Info: Program finished normally\.$"),
]
FMAX = re.compile(r"^(Info|ERROR|Warning): Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
DELAY = re.compile(r"^Info: Max delay (.+?)\s+-> (.+?)\s*: (-?[\d.]+) ns$")
CLOCK_PATH = re.compile(r"^Info: Critical path report for clock '(.+)' \((\w+) -> (\w+)\):$")
CROSS_PATH = re.compile(r"^Info: Critical path report for cross-domain path '(.+)' -> '(.+)':$")
NO_PATHS = re.compile(r"^Info: Clock '(.+)' has no interior paths$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(ERROR|Warning|Info): Hold/min time violation for (clock|path) .*$")


def parse_timing(lines, path):
    """Parse the timing report that follows routing."""
    ends = [index for index, line in enumerate(lines)
            if line.startswith("Info: Routing complete") or re.match(r"^Info: Router\d time", line)]
    if not ends:
        raise ReportError(f"nextpnr log '{path}' has no routed timing section (routing did not finish)")
    if not any(line.strip() == "Info: Program finished normally." for line in lines[-3:]):
        raise ReportError(f"nextpnr log '{path}' does not end normally (truncated or aborted)")

    fmax = {}
    empty = set()
    delays = []
    paths = {}
    current = {"rows": 0}
    unparsed = []
    hold = 0
    errors = []
    for number, line in enumerate(lines[ends[-1] + 1:], start=ends[-1] + 2):
        line = line.rstrip()
        match = FMAX.match(line)
        if match:
            fmax[clock_name(match.group(2))] = {"achieved": float(match.group(3)),
                                                "constraint": float(match.group(5)),
                                                "verdict": match.group(4)}
            continue
        match = NO_PATHS.match(line)
        if match:
            empty.add(clock_name(match.group(1)))
            continue
        match = DELAY.match(line)
        if match:
            delays.append((clock_event(match.group(1)), clock_event(match.group(2)), float(match.group(3))))
            continue
        match = HOLD_COUNT.match(line)
        if match:
            hold = int(match.group(1))
            continue
        if HOLD_PATH.match(line):
            continue
        match = CLOCK_PATH.match(line)
        if match:
            current = paths.setdefault(("clock", clock_name(match.group(1))), {"rows": 0})
            continue
        match = CROSS_PATH.match(line)
        if match:
            current = paths.setdefault(("cross", clock_event(match.group(1)), clock_event(match.group(2))),
                                       {"rows": 0})
            continue
        if PATH_ROW.match(line):
            current["rows"] += 1
            continue
        if line.startswith("ERROR:"):
            errors.append(line)
            continue
        if any(pattern.match(line) for pattern in IGNORED):
            continue
        unparsed.append(f"line {number}: {line}")
    if unparsed:
        raise ReportError(f"nextpnr log '{path}' has lines the parser does not know: " + "; ".join(unparsed[:5]))
    if not fmax:
        raise ReportError(f"nextpnr log '{path}' reports no clock frequency after routing")

    # Every figure needs its path report
    for name in fmax:
        if paths.get(("clock", name), {"rows": 0})["rows"] == 0:
            raise ReportError(f"nextpnr log '{path}' has no critical path report for clock {name}")
    for start, end, _ in delays:
        if paths.get(("cross", start, end), {"rows": 0})["rows"] == 0:
            raise ReportError(f"nextpnr log '{path}' has no path report for the crossing {start} -> {end}")
    return {"fmax": fmax, "empty": empty, "delays": delays, "hold": hold, "errors": errors}


def worst_paths(report):
    worst = []
    for entry in report.get("critical_paths", []):
        steps = entry.get("path", [])
        if not steps:
            continue
        total = sum(step.get("delay", 0.0) for step in steps)
        start = steps[0].get("from", {}).get("cell", "?")
        end = steps[-1].get("to", {}).get("cell", "?")
        worst.append((clock_event(entry["from"]), clock_event(entry["to"]), total, start, end))
    return worst


def analyse_run(log, report_path, netlist_path, status_path, targets, grade, out_of_context, placer, lpf=LPF,
                crossing_list=None):
    """Figures and failures of one nextpnr run."""
    failures = []
    lines = read_text(log, "nextpnr log")
    used = parse_utilisation(lines, log)
    timing = parse_timing(lines, log)
    report = read_json(report_path, "nextpnr JSON report")
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise ReportError(f"nextpnr JSON report '{report_path}' has no '{key}' section")
    failures += check_settings(read_json(netlist_path, "routed netlist"), grade, out_of_context, placer, lpf)

    if status_path is not None:
        status = read_text(status_path, "nextpnr exit status")
        if status != ["0"]:
            failures.append(f"nextpnr exited with status {' '.join(status) or '(none)'}")
    failures += [f"nextpnr: {line}" for line in timing["errors"]]

    # Log against JSON report
    json_fmax = {clock_name(name): value for name, value in report["fmax"].items()}
    if set(json_fmax) != set(timing["fmax"]):
        failures.append(f"clocks differ between log {sorted(timing['fmax'])} and JSON report {sorted(json_fmax)}")
    for name in set(json_fmax) & set(timing["fmax"]):
        if abs(json_fmax[name]["achieved"] - timing["fmax"][name]["achieved"]) > 0.01 + 1e-3 * json_fmax[name]["achieved"]:
            failures.append(f"clock {name}: log and JSON report disagree on the achieved frequency")
    for name in ("DP16KD", "MULT18X18D", "TRELLIS_FF", "TRELLIS_COMB"):
        if report["utilization"].get(name, {}).get("used") != used[name][0]:
            failures.append(f"{name}: log and JSON report disagree on the count")

    # Clock targets
    clocks = []
    for name, target in sorted(targets.items()):
        seen = timing["fmax"].get(name)
        if target is None:
            if seen:
                failures.append(f"clock {name} is listed as untimed but has register-to-register paths")
            continue
        if name in timing["empty"]:
            failures.append(f"clock {name} is listed as timed but has no interior paths")
            clocks.append((name, target, None, None, "NO PATHS"))
            continue
        if not seen:
            failures.append(f"clock {name} is missing from the timing report")
            clocks.append((name, target, None, None, "MISSING"))
            continue
        verdict = "PASS"
        if seen["verdict"] != "PASS":
            verdict = "FAIL"
            failures.append(f"clock {name}: nextpnr reports FAIL at {seen['constraint']:.2f} MHz")
        if seen["achieved"] < target:
            verdict = "FAIL"
            failures.append(f"clock {name}: {seen['achieved']:.2f} MHz achieved, target {target:.2f} MHz")
        if seen["constraint"] < target * 0.999:
            verdict = "FAIL"
            failures.append(f"clock {name}: constrained at {seen['constraint']:.2f} MHz, below its target {target:.2f} MHz")
        clocks.append((name, target, seen["constraint"], seen["achieved"], verdict))
    for name in sorted(timing["empty"] - set(targets)):
        failures.append(f"clock {name} is not in the clock table")
    for name in sorted(set(timing["fmax"]) - set(targets)):
        failures.append(f"clock {name} is not in the clock table")
        clocks.append((name, None, timing["fmax"][name]["constraint"], timing["fmax"][name]["achieved"], "UNLISTED"))

    if timing["hold"]:
        failures.append(f"{timing['hold']} hold violations")

    # Crossing paths against the crossing table
    crossings = [(start, end, delay) for start, end, delay in timing["delays"]]
    unlisted = []
    if crossing_list is not None:
        for path in crossing_paths(report):
            matched = False
            for row in crossing_list:
                name = path["sink"] if row["side"] == "capture" else path["driver"]
                if row["source"] == path["source"] and row["destination"] == path["destination"] \
                        and any(fnmatch.fnmatchcase(name, pattern) for pattern in row["pattern"].split("|")):
                    row["paths"].append(path)
                    matched = True
            if not matched and "<async>" not in (path["source"], path["destination"]):
                unlisted.append(path)
        for path in unlisted[:10]:
            failures.append(f"unlisted crossing {path['source']} -> {path['destination']}: "
                            f"{path['driver']} -> {path['sink']}.{path['port']}")
        if len(unlisted) > 10:
            failures.append(f"{len(unlisted) - 10} more unlisted crossing paths")
        for row in crossing_list:
            label = f"crossing {row['source']} -> {row['destination']} ({row['pattern']})"
            if not row["paths"]:
                failures.append(f"{label} matches no routed path")
                continue
            worst = max(path["max"] for path in row["paths"])
            least = min(path["min"] for path in row["paths"])
            if worst > row["bound"]:
                failures.append(f"{label}: {worst:.2f} ns exceeds its bound of {row['bound']:.2f} ns")
            if row["hold"] is not None and least < row["hold"]:
                failures.append(f"{label}: {least:.2f} ns is below its least delay of {row['hold']:.2f} ns")

    figures = {"used": used, "clocks": clocks, "hold": timing["hold"], "crossings": crossings,
               "table": crossing_list or [], "unlisted": len(unlisted), "worst": worst_paths(report)}
    return figures, failures


def format_run(title, figures, failures):
    out = [title, ""]
    out.append(f"{'Resource':<14}{'Used':>8}{'Available':>11}")
    for name in ["LUT4", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL"]:
        used, available = figures["used"][name]
        out.append(f"{name:<14}{used:>8}{available:>11}")
    out.append("")
    out.append(f"{'Clock':<24}{'Target':>9}{'Constr.':>9}{'Achieved':>10}  Verdict")
    for name, target, constraint, achieved, verdict in figures["clocks"]:
        show = lambda value: "-" if value is None else f"{value:.2f}"
        out.append(f"{name:<24}{show(target):>9}{show(constraint):>9}{show(achieved):>10}  {verdict}")
    out.append(f"Hold violations: {figures['hold']}")
    out.append("")
    out.append("Cross-domain paths, worst routed delay of each clock pair (ns)")
    for start, end, delay in figures["crossings"]:
        out.append(f"  {start} -> {end}: {delay:.2f}")
    if figures["table"]:
        out.append("")
        out.append("Crossing table (ns)")
        out.append(f"  {'From':<14}{'To':<14}{'Paths':>6}{'Max':>8}{'Bound':>8}{'Min':>8}{'Hold':>8}  Pattern")
        for row in figures["table"]:
            worst = max((path["max"] for path in row["paths"]), default=None)
            least = min((path["min"] for path in row["paths"]), default=None)
            show = lambda value: "-" if value is None else f"{value:.2f}"
            out.append(f"  {row['source']:<14}{row['destination']:<14}{len(row['paths']):>6}{show(worst):>8}"
                       f"{row['bound']:>8.2f}{show(least):>8}{show(row['hold']):>8}  {row['pattern']}")
        out.append(f"  Unlisted clock-to-clock paths: {figures['unlisted']}")
    out.append("")
    out.append("Worst paths (ns)")
    for start, end, delay, first, last in figures["worst"]:
        out.append(f"  {start} -> {end}: {delay:.2f}  {first} -> {last}")
    out.append("")
    out.append("Result: " + ("PASS" if not failures else "FAIL"))
    out += [f"  {failure}" for failure in failures]
    return "\n".join(out)


def run_directory(directory, targets, grade, placer, lpf=LPF, crossing_list=None):
    return analyse_run(os.path.join(directory, "nextpnr.log"), os.path.join(directory, "report.json"),
                       os.path.join(directory, "routed.json"), os.path.join(directory, "exit-status"),
                       targets, grade, False, placer, lpf, crossing_list)


def command_pnr(args):
    targets = read_clock_table(args.clocks, args.grade)
    listed = read_crossing_list(args.crossings, args.grade)
    figures, failures = run_directory(args.directory, targets, args.grade, args.placer, args.lpf, listed)
    print(format_run(f"Place and route, {args.directory}", figures, failures))
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


def unfinished_notes(directory):
    """What a run that did not finish routing got to: exit status, placement estimate, last router line."""
    notes = []
    status_path = os.path.join(directory, "exit-status")
    if os.path.isfile(status_path):
        with open(status_path) as handle:
            status = handle.read().strip()
        notes.append("nextpnr stopped at the time limit (exit status 124)" if status == "124"
                     else f"nextpnr exit status {status or '(none)'}")
    log = os.path.join(directory, "nextpnr.log")
    if not os.path.isfile(log):
        return notes + ["no nextpnr log"]
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    routing = next((index for index, line in enumerate(lines) if line.startswith("Info: Routing globals")), None)
    if routing is None:
        return notes + ["routing did not start"]
    estimates = [line for line in lines[:routing] if FMAX.match(line)]
    notes += ["placement estimate: " + line.split(": ", 1)[1] for line in estimates]
    router = [line for line in lines[routing:] if "iter=" in line or re.match(r"^Info:\s+\d+ \|", line)]
    notes.append("last router line: " + (router[-1].split(": ", 1)[-1].strip() if router else "none"))
    overuse = [(int(match.group(2)), int(match.group(1))) for match in
               (re.search(r"iter=(\d+) .*overused=(\d+)", line) for line in router) if match]
    if overuse:
        fewest, iteration = min(overuse)
        notes.append(f"fewest overused wires: {fewest} at iteration {iteration} of {len(overuse)}")
    return notes


def command_seeds(args):
    targets = read_clock_table(args.clocks, args.grade)
    results = {}
    for directory in args.directories:
        seed = os.path.basename(os.path.normpath(directory)).replace("seed-", "")
        try:
            listed = read_crossing_list(args.crossings, args.grade)
            figures, failures = run_directory(directory, targets, args.grade, args.placer, args.lpf, listed)
            text = format_run(f"Place and route, seed {seed}", figures, failures)
        except ReportError as error:
            figures, failures = None, [str(error)]
            text = f"Place and route, seed {seed}\n\nResult: FAIL\n  {error}"
            text += "".join(f"\n  {note}" for note in unfinished_notes(directory))
        with open(os.path.join(directory, "summary.txt"), "w") as handle:
            handle.write(text + "\n")
        results[seed] = (figures, failures)

    seeds = list(results)
    print(f"{'Clock':<24}" + "".join(f"{'seed ' + seed:>12}" for seed in seeds) + f"{'target':>9}")
    for name, target in sorted(targets.items()):
        if target is None:
            continue
        row = f"{name:<24}"
        for seed in seeds:
            figures = results[seed][0]
            achieved = None
            if figures:
                achieved = next((entry[3] for entry in figures["clocks"] if entry[0] == name), None)
            row += f"{'-' if achieved is None else format(achieved, '.2f'):>12}"
        print(row + f"{target:>9.2f}")
    print(f"{'hold violations':<24}" + "".join(
        f"{'-' if results[seed][0] is None else results[seed][0]['hold']:>12}" for seed in seeds))
    print(f"{'result':<24}" + "".join(f"{'FAIL' if results[seed][1] else 'PASS':>12}" for seed in seeds))
    print()
    for seed in seeds:
        for failure in results[seed][1]:
            print(f"seed {seed}: {failure}")

    committed = str(args.committed)
    if committed not in results:
        print(f"committed seed {committed} was not run")
        print("0 passed, 2 failed")
        return 1
    checks = {
        f"committed seed {committed} meets every clock and hold": not results[committed][1],
        "at least one other seed meets every clock and hold": any(
            not failures for seed, (_, failures) in results.items() if seed != committed),
    }
    for name, passed in checks.items():
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    passed = sum(checks.values())
    print(f"{passed} passed, {len(checks) - passed} failed")
    return 0 if passed == len(checks) else 1


def command_pack(args):
    lines = read_text(args.log, "nextpnr log")
    if not any(line.strip() == "Info: Program finished normally." for line in lines[-3:]):
        raise ReportError(f"nextpnr log '{args.log}' does not end normally (truncated or aborted)")
    used = parse_utilisation(lines, args.log)
    failures = check_settings(read_json(args.netlist, "packed netlist"), args.grade, False, None, args.lpf)
    print(f"{'Resource':<14}{'Used':>8}{'Available':>11}")
    for name in ["LUT4", "TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]:
        if name in used:
            print(f"{name:<14}{used[name][0]:>8}{used[name][1]:>11}")
    known = read_known_misses(args.known_misses) if args.known_misses else {}
    for name, (count, available) in sorted(used.items()):
        if count <= available:
            continue
        if name in known and count <= known[name][0]:
            print(f"KNOWN MISS  {name}: {count} used of {available}, accepted up to {known[name][0]} "
                  f"({known[name][1]})")
        else:
            failures.append(f"{name}: {count} used of {available}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


def read_known_misses(path):
    """Resources listed as over the device: name -> (largest use accepted, reason)."""
    known = {}
    for number, line in enumerate(read_text(path, "known misses"), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "resource":
            continue
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].strip():
            raise ReportError(f"{path}:{number}: expected resource, ceiling and reason separated by tabs")
        known[fields[0]] = (int(fields[1]), fields[2].strip())
    return known


def command_ooc(args):
    targets = {args.clock: args.target}
    figures, failures = analyse_run(os.path.join(args.directory, "nextpnr.log"),
                                    os.path.join(args.directory, "report.json"),
                                    os.path.join(args.directory, "routed.json"),
                                    os.path.join(args.directory, "exit-status"),
                                    targets, args.grade, True, args.placer)
    print(format_run(f"Out-of-context unit {args.unit}", figures, failures))
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    synth = commands.add_parser("synth")
    synth.add_argument("log")

    pack = commands.add_parser("pack")
    pack.add_argument("log")
    pack.add_argument("netlist")
    pack.add_argument("--known-misses", help="resources known to exceed the device, with a ceiling each")
    pack.add_argument("--grade", type=int, default=8)

    pnr = commands.add_parser("pnr")
    pnr.add_argument("directory")

    seeds = commands.add_parser("seeds")
    seeds.add_argument("directories", nargs="+")
    seeds.add_argument("--committed", required=True)

    ooc = commands.add_parser("ooc")
    ooc.add_argument("directory")
    ooc.add_argument("--unit", required=True)
    ooc.add_argument("--clock", required=True)
    ooc.add_argument("--target", type=float, required=True)

    for command in (pnr, seeds, ooc):
        command.add_argument("--grade", type=int, default=8)
        command.add_argument("--placer", default="static")
    for command in (pnr, seeds):
        command.add_argument("--clocks", default="flow/clocks.tsv")
        command.add_argument("--crossings", default="flow/crossings.tsv")
    for command in (pnr, seeds, pack):
        command.add_argument("--lpf", default=LPF)

    args = parser.parse_args()
    try:
        return {"synth": command_synth, "pack": command_pack, "pnr": command_pnr,
                "seeds": command_seeds, "ooc": command_ooc}[args.command](args)
    except ReportError as error:
        print(f"report: {error}", file=sys.stderr)
        print("0 passed, 1 failed", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
