#!/usr/bin/env python3
"""Pin, bank and clock-constraint check of the LPF against the synthesized top level."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import ReportError, read_clock_table  # noqa: E402

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# Bank supply each standard needs. LVDS inputs with on-chip termination
# and LVDS outputs both need a 2.5 V bank, so LVDS is held to 2.5 V here.
STANDARD_VCCIO = [
    (r"^LVCMOS33D?$|^LVTTL33$|^LVPECL33$", 3.3),
    (r"^LVCMOS25D?$|^LVDS(25)?(E)?$|^MLVDS25E?$|^BLVDS25E?$|^SLVS$", 2.5),
    (r"^LVCMOS18D?$|^SSTL18D?_(I|II)$", 1.8),
    (r"^LVCMOS15$|^SSTL15D?_(I|II)$", 1.5),
    (r"^SSTL135D?_(I|II)$", 1.35),
    (r"^LVCMOS12$|^HSUL12D?$", 1.2),
]
STATEMENT = [
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"$', re.I)),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.+)$', re.I)),
    ("frequency", re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*(MHZ|KHZ|HZ)$', re.I)),
    ("sysconfig", re.compile(r"^SYSCONFIG\s+.+$", re.I)),
    ("block", re.compile(r"^BLOCK\s+.+$", re.I)),
]


def parse_lpf(path):
    if not os.path.isfile(path):
        raise ReportError(f"constraint file '{path}' is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*|//[^\n]*", "", text)
    locate, iobuf, frequency, errors = {}, {}, {}, []
    for statement in (part.strip() for part in text.split(";")):
        statement = " ".join(statement.split())
        if not statement:
            continue
        for kind, pattern in STATEMENT:
            match = pattern.match(statement)
            if match:
                break
        else:
            errors.append(f"statement not understood: {statement}")
            continue
        if kind == "locate":
            if match.group(1) in locate:
                errors.append(f"port {match.group(1)} is located twice")
            locate[match.group(1)] = match.group(2)
        elif kind == "iobuf":
            attributes = dict(item.split("=", 1) for item in match.group(2).split() if "=" in item)
            iobuf.setdefault(match.group(1), {}).update(attributes)
        elif kind == "frequency":
            scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}[match.group(4).upper()]
            frequency[match.group(2)] = float(match.group(3)) * scale
    return locate, iobuf, frequency, errors


def top_ports(netlist_path, top):
    if not os.path.isfile(netlist_path):
        raise ReportError(f"netlist '{netlist_path}' is missing")
    with open(netlist_path) as handle:
        modules = json.load(handle).get("modules", {})
    if top not in modules:
        raise ReportError(f"netlist '{netlist_path}' has no module {top}")
    ports = {}
    for name, port in modules[top]["ports"].items():
        width = len(port["bits"])
        bits = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        for bit in bits:
            ports[bit] = port["direction"]
    return ports


def package_pins():
    with open(IODB) as handle:
        database = json.load(handle)
    banks = {(entry["row"], entry["col"], entry["pio"]): entry["bank"] for entry in database["pio_metadata"]}
    return {pin: banks.get((site["row"], site["col"], site["pio"]))
            for pin, site in database["packages"][PACKAGE].items()}


def read_banks(path):
    if not os.path.isfile(path):
        raise ReportError(f"bank table '{path}' is missing")
    banks = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:2] != ["bank", "vccio"]:
        raise ReportError(f"bank table '{path}' needs the columns bank and vccio")
    for row in rows[1:]:
        banks[int(row[0])] = float(row[1])
    return banks


def standard_vccio(standard):
    for pattern, vccio in STANDARD_VCCIO:
        if re.match(pattern, standard):
            return vccio
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/msckf_top.lpf")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="msckf_top")
    parser.add_argument("--banks", default="flow/banks.tsv")
    parser.add_argument("--clocks", default="flow/clocks.tsv")
    parser.add_argument("--grade", type=int, default=8)
    args = parser.parse_args()

    try:
        locate, iobuf, frequency, failures = parse_lpf(args.lpf)
        ports = top_ports(args.netlist, args.top)
        pins = package_pins()
        banks = read_banks(args.banks)
        clocks = read_clock_table(args.clocks, args.grade, timed_only=False)
    except (ReportError, OSError, json.JSONDecodeError) as error:
        print(f"pins: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    sites = {}
    print(f"{'Port':<20}{'Dir':<8}{'Site':<6}{'Bank':>5}{'VCCIO':>7}  {'Standard':<12}Result")
    for port in sorted(ports):
        problems = []
        site = locate.get(port)
        standard = iobuf.get(port, {}).get("IO_TYPE")
        bank = pins.get(site)
        if site is None:
            problems.append("no LOCATE")
        elif site not in pins:
            problems.append(f"site {site} is not a {PACKAGE} pin")
        elif site in sites:
            problems.append(f"site {site} also holds {sites[site]}")
        else:
            sites[site] = port
        if standard is None:
            problems.append("no IO_TYPE")
        elif standard_vccio(standard) is None:
            problems.append(f"standard {standard} is not known to the check")
        if bank is not None and bank not in banks:
            problems.append(f"bank {bank} has no supply in the bank table")
        elif bank is not None and standard and standard_vccio(standard) not in (None, banks[bank]):
            problems.append(f"{standard} needs {standard_vccio(standard)} V, bank {bank} is at {banks[bank]} V")
        vccio = "-" if bank not in banks else f"{banks[bank]:.2f}"
        print(f"{port:<20}{ports[port]:<8}{site or '-':<6}{'-' if bank is None else bank:>5}{vccio:>7}  "
              f"{standard or '-':<12}{'PASS' if not problems else 'FAIL ' + ', '.join(problems)}")
        if problems:
            failures.append(f"port {port}: {', '.join(problems)}")
        else:
            passed += 1

    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            failures.append(f"constraint names {name}, which is not a port of {args.top}")

    for name, target in sorted(clocks.items()):
        if name in ports and name not in frequency:
            failures.append(f"clock port {name} has no FREQUENCY constraint")
    for name, value in sorted(frequency.items()):
        if name not in clocks:
            failures.append(f"FREQUENCY on {name}, which is not in the clock table")
        elif abs(value - clocks[name]) > 1e-3 * clocks[name]:
            failures.append(f"FREQUENCY on {name} is {value:g} MHz, the clock table says {clocks[name]:g} MHz")
        else:
            print(f"clock {name}: {value:g} MHz PASS")
            passed += 1

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
