#!/usr/bin/env python3
"""Flip-flop census of a flattened Yosys netlist for ECP5 placement."""
import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened JSON netlist from make synth")
    parser.add_argument("--top", default="msckf_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            cells = json.load(handle)["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"ff_census: cannot read {args.top} from {args.netlist}: {error}")

    # Driver cell type of every net bit
    driver = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = cell["type"]

    flops = [cell for cell in cells.values() if cell["type"] == "TRELLIS_FF"]
    if not flops:
        sys.exit(f"ff_census: no TRELLIS_FF in {args.netlist}")

    fed_by = collections.Counter()
    resets = collections.Counter()
    control_sets = collections.Counter()
    for flop in flops:
        pins = flop["connections"]
        data = pins["DI"][0]
        fed_by[driver.get(data, "constant") if not isinstance(data, str) else "constant"] += 1
        reset = tuple(pins.get("LSR", ["0"]))
        if reset != ("0",):
            resets[reset] += 1
        control_sets[(tuple(pins.get("CLK", [])), reset, tuple(pins.get("CE", [])))] += 1

    print(f"flip-flops                  {len(flops)}")
    for kind, count in fed_by.most_common():
        print(f"  data from {kind:<16} {count}")
    print(f"set/reset nets              {len(resets)}")
    print(f"flip-flops on a set/reset   {sum(resets.values())}")
    print(f"control sets                {len(control_sets)}")
    print(f"control sets of one         {sum(1 for count in control_sets.values() if count == 1)}")


if __name__ == "__main__":
    main()
