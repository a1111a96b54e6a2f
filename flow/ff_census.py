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
    parser.add_argument("--max-logic-resets", type=int,
                        help="fail if more sync set/reset flip-flops than this take D from a LUT")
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
    logic_resets = 0
    resets = collections.Counter()
    control_sets = collections.Counter()
    for flop in flops:
        pins = flop["connections"]
        data = pins["DI"][0]
        fed_by[driver.get(data, "constant") if not isinstance(data, str) else "constant"] += 1
        reset = tuple(pins.get("LSR", ["0"]))
        if reset != ("0",):
            resets[reset] += 1
            synchronous = flop.get("parameters", {}).get("SRMODE", "LSR_OVER_CE").strip() != "ASYNC"
            if synchronous and not isinstance(data, str) and driver.get(data) == "LUT4":
                logic_resets += 1
        control_sets[(tuple(pins.get("CLK", [])), reset, tuple(pins.get("CE", [])))] += 1

    print(f"flip-flops                  {len(flops)}")
    for kind, count in fed_by.most_common():
        print(f"  data from {kind:<16} {count}")
    print(f"set/reset nets              {len(resets)}")
    print(f"flip-flops on a set/reset   {sum(resets.values())}")
    print(f"control sets                {len(control_sets)}")
    print(f"control sets of one         {sum(1 for count in control_sets.values() if count == 1)}")
    print(f"sync resets fed by a LUT    {logic_resets}")
    if args.max_logic_resets is not None:
        if logic_resets > args.max_logic_resets:
            print(f"FAIL  {logic_resets} sync set/reset flip-flops take D from a LUT, more than "
                  f"{args.max_logic_resets}: the reset folding of the synthesis recipe did not run")
            return 1
        print(f"PASS  sync set/reset flip-flops fed by a LUT, {logic_resets} of at most {args.max_logic_resets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
