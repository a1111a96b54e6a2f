#!/usr/bin/env python3
"""Planted-fault check: draw faults into flow/mutations.tsv and show that CI catches each."""

import argparse
import concurrent.futures
import fnmatch
import json
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "flow/mutations.tsv"
COLUMNS = ["id", "file", "line", "operator", "check", "status", "original", "mutated"]
LPF = "constraints/msckf_top.lpf"
MAKEFILE = "Makefile"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
DEFAULT_CHECK = {"rtl": "testbenches", "constraints": "pack", "flow": "pack"}
STAGES_TO_SEED = ["lint", "synth", "pack"]
RESET = re.compile(r"\b\w*(reset|rst)\w*\b", re.I)


# Table text escaping, since recipe lines start with a tab

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda match: "\t" if match.group(1) == "t" else match.group(1), text)


def read_table(path=TABLE):
    if not os.path.isfile(path):
        return []
    rows = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("#") and line.strip()]
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit(f"mutate: {path} must start with the header {' '.join(COLUMNS)}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"mutate: {path}: row '{line[:60]}' has {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        row["line"] = int(row["line"])
        row["original"] = unescape(row["original"])
        row["mutated"] = unescape(row["mutated"])
        rows.append(row)
    return rows


def append_rows(rows, path=TABLE):
    fresh = not os.path.isfile(path)
    with open(path, "a") as handle:
        if fresh:
            handle.write("# Planted faults, drawn by flow/mutate.py draw. Rows are only added.\n")
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            values = dict(row, line=str(row["line"]), original=escape(row["original"]),
                          mutated=escape(row["mutated"]))
            handle.write("\t".join(values[column] for column in COLUMNS) + "\n")


def rtl_lines(root="."):
    path = os.path.join(root, "rtl/files.f")
    if not os.path.isfile(path):
        return []
    with open(path) as handle:
        return [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]


def rtl_files(root="."):
    return [line for line in rtl_lines(root) if not line.startswith("+incdir+")]


def rtl_includes(root="."):
    return ["-I" + line[len("+incdir+"):] for line in rtl_lines(root) if line.startswith("+incdir+")]


# Fault operators

def split_comment(line):
    index = line.find("//")
    return (line, "") if index < 0 else (line[:index], line[index:])


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def invert_condition(line, context):
    code, comment = split_comment(line)
    match = re.search(r"\bif\s*\(", code)
    if not match:
        return None
    close = matching_paren(code, match.end() - 1)
    if close is None:
        return None
    condition = code[match.end():close]
    return code[:match.end()] + "!(" + condition + ")" + code[close:] + comment


def swap_equality(line, context):
    code, comment = split_comment(line)
    match = re.search(r"(?<![=!<>])(==|!=)(?!=)", code)
    if not match:
        return None
    swapped = "!=" if match.group(1) == "==" else "=="
    return code[:match.start()] + swapped + code[match.end():] + comment


def off_by_one(line, context):
    code, comment = split_comment(line)
    if re.match(r"^\s*(input|output|inout|reg|wire)\b", code) and "=" not in code:
        return None
    match = re.search(r"\b(\d+)'([dDhHbB])([0-9a-fA-F_]+)\b", code)
    if not match:
        return None
    width, base = int(match.group(1)), match.group(2).lower()
    radix = {"d": 10, "h": 16, "b": 2}[base]
    try:
        value = int(match.group(3).replace("_", ""), radix)
    except ValueError:
        return None
    value = value + 1 if value + 1 < (1 << width) else value - 1
    digits = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base]
    return code[:match.start()] + f"{width}'{base}{digits}" + code[match.end():] + comment


def drop_reset(line, context):
    code, comment = split_comment(line)

    # A reset term joined to others in a condition
    match = re.search(r"\bif\s*\(", code)
    if match:
        close = matching_paren(code, match.end() - 1)
        if close is None:
            return None
        condition = code[match.end():close]
        terms = re.split(r"\s*(\|\||&&)\s*", condition)
        if len(terms) >= 3 and "(" not in condition:
            for index in range(0, len(terms), 2):
                if RESET.search(terms[index]):
                    kept = terms[:max(index - 1, 0)] + terms[index + 1:] if index else terms[2:]
                    return code[:match.end()] + " ".join(kept) + code[close:] + comment
        return None

    # A register assignment inside a reset branch
    if not re.match(r"^\s*[\w\[\]:.]+\s*<=\s*[^;]+;\s*$", code):
        return None
    lines, number = context
    indent = len(line) - len(line.lstrip())
    for previous in reversed(lines[:number - 1]):
        if not previous.strip():
            continue
        if len(previous) - len(previous.lstrip()) < indent:
            if re.match(r"^\s*if\s*\(.*\)\s*begin\s*$", previous) and RESET.search(previous) \
                    and "else" not in previous:
                return line[:indent] + ";"
            return None
    return None


def lpf_frequency(line, context):
    match = re.search(r'(FREQUENCY\s+(PORT|NET)\s+"[^"]+"\s+)([\d.]+)(\s*MHZ)', line, re.I)
    if not match:
        return None
    value = float(match.group(3)) * 0.8
    return line[:match.start(3)] + f"{value:g}" + line[match.end(3):]


# Every swap changes the supply the standard needs, so a bank check can see it.
IO_SWAP = {"LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS33", "LVCMOS18D": "LVCMOS33D",
           "LVDS": "LVCMOS33", "SSTL18_I": "LVCMOS33", "SSTL18_II": "LVCMOS33", "LVCMOS33D": "LVCMOS25D",
           "SSTL18D_I": "LVCMOS33D"}


def lpf_io_type(line, context):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in IO_SWAP:
        return None
    return line[:match.start(1)] + IO_SWAP[match.group(1)] + line[match.end(1):]


def lpf_locate(line, context):
    match = re.search(r'(LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+\d+)(")', line)
    if not match:
        return None
    with open(IODB) as handle:
        database = json.load(handle)
    banks = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in database["pio_metadata"]}
    pins = {pin: banks.get((site["row"], site["col"], site["pio"]))
            for pin, site in database["packages"]["CABGA381"].items()}
    lines, _ = context
    used = set(re.findall(r'SITE\s+"([A-Z]+\d+)"', "\n".join(lines)))
    bank = pins.get(match.group(2))
    choices = sorted(pin for pin, other in pins.items()
                     if other not in (bank, None, 8) and pin not in used)
    return [line[:match.start(2)] + pin + line[match.end(2):] for pin in choices]


FLOW_SWAP = [
    ("--speed $(GRADE)", "--speed 6"),
    ("--85k", "--45k"),
    ("--package CABGA381", "--package CABGA256"),
    ("--lpf $(LPF)", "--lpf-allow-unconstrained"),
    ("GRADE := 8", "GRADE := 6"),
]


def flow_option(line, context):
    lines, number = context
    if not line.startswith("GRADE :="):
        # Only recipes whose result CI checks
        rule = next((previous for previous in reversed(lines[:number - 1])
                     if previous and not previous[0].isspace() and ":" in previous), "")
        if not re.search(r"/(pack|synth)/\$\(TOP\)\.json:", rule):
            return None
    for old, new in FLOW_SWAP:
        if old in line:
            return [line.replace(old, new, 1)]
    return None


OPERATORS = {
    "rtl": {"invert-condition": invert_condition, "swap-equality": swap_equality,
            "off-by-one": off_by_one, "drop-reset": drop_reset},
    "constraints": {"lpf-frequency": lpf_frequency, "lpf-io-type": lpf_io_type, "lpf-locate": lpf_locate},
    "flow": {"flow-option": flow_option},
}


def kind_of(path):
    if path == LPF:
        return "constraints"
    if path == MAKEFILE:
        return "flow"
    return "rtl"


def builds(path, mutated_text, number, scratch=os.path.join("build", "mutants", "draw")):
    """RTL faults must still parse and elaborate, else they prove nothing."""
    if kind_of(path) != "rtl":
        return True
    os.makedirs(scratch, exist_ok=True)
    with open(path) as handle:
        lines = handle.read().split("\n")
    lines[number - 1] = mutated_text
    copy = os.path.join(scratch, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    files = [copy if name == path else name for name in rtl_files()]
    result = subprocess.run(["yosys", "-q", "-p", f"read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v; read_verilog {' '.join(rtl_includes() + files)}; "
                             "hierarchy -check -auto-top; proc"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp", TERM="xterm"))
    return result.returncode == 0


def candidates(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        for name, operator in OPERATORS[kind_of(path)].items():
            result = operator(line, (lines, number))
            if isinstance(result, str):
                result = [result]
            result = [text for text in (result or []) if text != line]
            if result:
                found.append((number, line, name, result))
    return found


def command_draw(args):
    rows = read_table()
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}
    if args.kind == "rtl":
        files = rtl_files()
    elif args.kind == "constraints":
        files = [LPF]
    else:
        files = [MAKEFILE]
    if args.files:
        files = [path for path in files if fnmatch.fnmatch(path, args.files)]
    files = [path for path in files if os.path.isfile(path)]
    if not files:
        print(f"mutate: no {args.kind} file to draw from")
        return 1
    rng = random.Random(args.seed)
    pool = [(path, entry) for path in files for entry in candidates(path)
            if (path, entry[0], entry[2]) not in taken]
    pool.sort(key=lambda item: (item[0], item[1][0], item[1][2]))
    numbers = [int(row["id"].lstrip("M")) for row in rows] or [0]
    added = []
    while pool and len(added) < args.count:
        path, (number, line, operator, results) = pool.pop(rng.randrange(len(pool)))
        mutated = rng.choice(results)
        if not builds(path, mutated, number):
            print(f"skipped {path}:{number} {operator}: the fault does not build")
            continue
        numbers.append(max(numbers) + 1)
        added.append({"id": f"M{numbers[-1]:03d}", "file": path, "line": number, "operator": operator,
                      "check": args.check or DEFAULT_CHECK[args.kind], "status": "open",
                      "original": line, "mutated": mutated})
    if len(added) < args.count:
        print(f"mutate: only {len(added)} of {args.count} faults could be drawn")
    append_rows(added)
    for row in added:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']} -> {row['check']}")
        print(f"    - {row['original'].strip()}")
        print(f"    + {row['mutated'].strip()}")
    return 0 if len(added) == args.count else 1


def locate(row, root="."):
    """Line number of the row's original text, or None if the line is gone."""
    path = os.path.join(root, row["file"])
    if not os.path.isfile(path):
        return None, None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if 0 < row["line"] <= len(lines) and lines[row["line"] - 1] == row["original"]:
        return row["line"], lines
    # A moved line that occurs several times is taken at the place nearest to
    # its recorded number, unless two places are equally near.
    places = sorted((abs(index + 1 - row["line"]), index + 1) for index, line in enumerate(lines)
                    if line == row["original"])
    if not places or (len(places) > 1 and places[0][0] == places[1][0]):
        return None, lines
    return places[0][1], lines


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    shutil.copytree(".", destination, symlinks=True,
                    ignore=lambda directory, names: [name for name in names
                                                     if directory == "." and name in (".git", "build")])
    # Unchanged stages are reused through their content stamps.
    for stage in STAGES_TO_SEED:
        source = os.path.join("build", stage)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(destination, "build", stage))
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def child_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS", "MAKEOVERRIDES"):
        environment.pop(name, None)
    return environment


def run_check(directory, check, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["make", "-C", directory, check], stdout=handle, stderr=subprocess.STDOUT,
                                    env=child_environment(), timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def run_row(row, timeout):
    number, lines = locate(row)
    if number is None:
        return row, "STALE", f"line {row['line']} of {row['file']} is gone, or moved and equally near two copies; remove the row and draw another"
    if not builds(row["file"], row["mutated"], number, os.path.join("build", "mutants", row["id"] + "-build")):
        return row, "NO-BUILD", "the fault does not build; remove the row and draw another"

    directory = os.path.join("build", "mutants", row["id"])
    copy_tree(directory)
    lines[number - 1] = row["mutated"]
    with open(os.path.join(directory, row["file"]), "w") as handle:
        handle.write("\n".join(lines))

    log = os.path.join(directory, "check.log")
    status = run_check(directory, row["check"], log, timeout)
    moved = "" if number == row["line"] else f" (line moved to {number})"
    if status is None:
        return row, "TIMEOUT", f"make {row['check']} ran past {timeout} s, see {log}"
    if status == 0:
        return row, "SURVIVED", f"make {row['check']} passed on the fault{moved}, see {log}"
    return row, "CAUGHT", f"make {row['check']} failed as it should{moved}"


def table_committed():
    if not os.path.isdir(".git"):
        print(f"note: not a git checkout, so the commit state of {TABLE} is not checked")
        return True
    tracked = subprocess.run(["git", "ls-files", "--error-unmatch", TABLE], capture_output=True)
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", TABLE], capture_output=True)
    return tracked.returncode == 0 and changed.returncode == 0


def command_run(args):
    rows = read_table()
    failures = []
    if not table_committed():
        failures.append(f"{TABLE} must be committed before it is run")
    live = [row for row in rows if row["status"] != "equivalent"]
    if len(live) < 3:
        failures.append(f"the table holds {len(live)} faults that are not equivalent, at least 3 are needed")
    if not any(kind_of(row["file"]) != "rtl" for row in live):
        failures.append("no fault sits in the constraints or the flow settings")
    for row in rows:
        if row["status"] not in ("open", "equivalent"):
            failures.append(f"{row['id']}: unknown status '{row['status']}'")

    # Each check must pass on the unchanged tree, else a caught fault means nothing.
    baseline = {}
    for check in sorted({row["check"] for row in live}):
        os.makedirs(os.path.join("build", "mutants"), exist_ok=True)
        log = os.path.join("build", "mutants", f"baseline-{check}.log")
        status = run_check(".", check, log, args.timeout)
        baseline[check] = status == 0
        print(f"baseline make {check}: {'passes' if status == 0 else 'FAILS, see ' + log}")

    passed = 0
    judged = [row for row in live if baseline.get(row["check"])]
    for row in live:
        if not baseline.get(row["check"]):
            failures.append(f"{row['id']}: make {row['check']} fails on the unchanged tree, so the fault is not judged")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, detail in pool.map(lambda row: run_row(row, args.timeout), judged):
            print(f"{row['id']} {verdict:<8} {row['file']}:{row['line']} {row['operator']}: {detail}")
            if verdict == "CAUGHT":
                passed += 1
            else:
                failures.append(f"{row['id']}: {verdict.lower()}")
    for row in rows:
        if row["status"] == "equivalent":
            print(f"{row['id']} EQUIVALENT {row['file']}:{row['line']} {row['operator']}: listed, not run")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


def command_prune(args):
    rows = read_table()
    kept, removed = [], []
    for row in rows:
        number, _ = locate(row)
        if number is None:
            removed.append((row, "line gone"))
        elif not builds(row["file"], row["mutated"], number):
            removed.append((row, "does not build"))
        else:
            kept.append(row)
    if removed:
        os.replace(TABLE, TABLE + ".old")
        append_rows(kept)
        os.remove(TABLE + ".old")
    for row, reason in removed:
        print(f"removed {row['id']} {row['file']}:{row['line']} ({reason})")
    print(f"{len(kept)} rows kept, {len(removed)} removed")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw = commands.add_parser("draw")
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--count", type=int, default=1)
    draw.add_argument("--kind", choices=["rtl", "constraints", "flow"], required=True)
    draw.add_argument("--check", help="make target expected to catch the faults")
    draw.add_argument("--files", help="draw only from files matching this pattern, such as 'rtl/link/*.v'")
    run = commands.add_parser("run")
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--timeout", type=int, default=1500)
    commands.add_parser("prune")
    args = parser.parse_args()
    return {"draw": command_draw, "run": command_run, "prune": command_prune}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
