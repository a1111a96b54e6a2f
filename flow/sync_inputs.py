#!/usr/bin/env python3
"""Check that every synchronizer input is driven straight from a flip-flop."""

import argparse
import json
import sys

# Cells whose output is a register. A latch or any gate in front of a
# two-flop synchronizer can pass a glitch into the capture flop.
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
              "$aldff", "$aldffe", "TRELLIS_FF", "IDDRX1F", "IDDRX2F"}
FLOP_PREFIXES = ("$_DFF_", "$_DFFE_", "$_SDFF_", "$_SDFFE_", "$_SDFFCE_", "$_DFFSR_", "$_DFFSRE_",
                 "$_ALDFF_", "$_ALDFFE_")

# The lock output of a PLL is launched by the PLL itself
SOURCE_PORTS = {("EHXPLLL", "LOCK")}


def is_synchronizer(cell_type):
    return cell_type == "sync_bit" or cell_type.startswith("$paramod\\sync_bit\\")


def is_flop(cell_type):
    return cell_type in FLOP_TYPES or cell_type.startswith(FLOP_PREFIXES)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON of the flattened design, synchronizers kept as cells")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
        cells = module["cells"]
        ports = module.get("ports", {})
        netnames = module.get("netnames", {})
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL sync_inputs: cannot read module {args.top} from {args.netlist}: {error!r}")
        return 1

    # driver of every bit
    drivers = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            if directions.get(port) in ("output", "inout"):
                for bit in bits:
                    drivers.setdefault(bit, (name, cell, port))
    pins = set()
    for name, port in ports.items():
        if port.get("direction") == "input":
            pins.update(port["bits"])
    names_of = {}
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names_of.setdefault(bit, []).append(label)

    synchronizers = 0
    checked = {"flip-flop": 0, "pin": 0, "constant": 0, "PLL lock": 0}
    problems = []
    for name, cell in sorted(cells.items()):
        if not is_synchronizer(cell["type"]):
            continue
        synchronizers += 1
        bits = cell.get("connections", {}).get("data_in")
        if not bits:
            problems.append(f"{name}: no data_in connection")
            continue
        for index, bit in enumerate(bits):
            where = f"{name}.data_in[{index}]"
            if bit in ("0", "1"):
                checked["constant"] += 1
                continue
            if bit in pins:
                checked["pin"] += 1
                continue
            driver = drivers.get(bit)
            if driver is None:
                problems.append(f"{where}: no driver")
                continue
            driver_name, driver_cell, driver_port = driver
            if is_flop(driver_cell["type"]):
                checked["flip-flop"] += 1
                continue
            if (driver_cell["type"], driver_port) in SOURCE_PORTS:
                checked["PLL lock"] += 1
                continue
            nets = sorted(names_of.get(bit, []), key=len)[:4]
            source = driver_cell.get("attributes", {}).get("src", "no source line")
            problems.append(f"{where}: driven by {driver_cell['type']} {driver_name} ({source}), "
                            f"net {', '.join(nets) if nets else 'unnamed'}")

    bits_checked = sum(checked.values())
    summary = ", ".join(f"{count} from a {kind}" for kind, count in checked.items())
    if synchronizers == 0:
        problems.append(f"no sync_bit instance found in {args.top}")
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL sync_inputs: {len(problems)} synchronizer input bits not driven by a flip-flop "
              f"({synchronizers} synchronizers, {bits_checked} bits passed: {summary})")
        return 1
    print(f"PASS sync_inputs: {synchronizers} synchronizers, {bits_checked} input bits: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
