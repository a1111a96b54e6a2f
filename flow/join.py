#!/usr/bin/env python3
"""Joins the glue netlist of the top level with the netlists of blocks synthesized alone.

Usage: flow/join.py OUT.json GLUE.json [BLOCK.json ...]
"""

import json
import sys


def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", "0")
    return int(str(value), 2) != 0 if isinstance(value, str) else bool(value)


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module.get("ports", {}).items()}


def join(glue, blocks):
    errors = []
    modules = glue["modules"]
    used = {}
    for name, module in modules.items():
        if is_blackbox(module):
            continue
        for cell_name, cell in module.get("cells", {}).items():
            used.setdefault(cell["type"], []).append((name, cell_name, cell.get("parameters", {})))

    joined = set()
    for path, netlist in blocks:
        designs = {name: module for name, module in netlist["modules"].items() if not is_blackbox(module)}
        if len(designs) != 1:
            errors.append(f"{path}: holds {len(designs)} synthesized modules, one is expected")
            continue
        name, module = next(iter(designs.items()))
        if name not in modules:
            errors.append(f"{path}: module {name} is not in the glue netlist")
            continue
        if not is_blackbox(modules[name]):
            errors.append(f"{path}: module {name} was synthesized in the glue netlist too")
            continue
        if name not in used:
            errors.append(f"{path}: no cell of the glue netlist uses {name}")
            continue
        if ports(modules[name]) != ports(module):
            errors.append(f"{path}: ports of {name} differ from its black box in the glue netlist")
            continue
        for parent, cell_name, parameters in used[name]:
            # a block is synthesized with its defaults, so an override would be lost
            if parameters:
                errors.append(f"{parent}.{cell_name}: sets parameters {sorted(parameters)} of {name}")
        module.get("attributes", {}).pop("top", None)
        modules[name] = module
        joined.add(name)

    for name, module in modules.items():
        source = module.get("attributes", {}).get("src", "")
        if is_blackbox(module) and name in used and name not in joined and source.startswith("rtl/"):
            errors.append(f"black box {name} is used but no block netlist was given for it")
    return errors


def main(argv):
    if len(argv) < 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    out, glue_path, block_paths = argv[0], argv[1], argv[2:]
    try:
        with open(glue_path) as handle:
            glue = json.load(handle)
        blocks = []
        for path in block_paths:
            with open(path) as handle:
                blocks.append((path, json.load(handle)))
    except (OSError, ValueError) as error:
        print(f"join: {error}")
        return 1
    errors = join(glue, blocks)
    for error in errors:
        print(f"join: {error}")
    if errors:
        return 1
    with open(out, "w") as handle:
        json.dump(glue, handle)
    print(f"join: {len(block_paths)} blocks joined into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
