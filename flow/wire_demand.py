"""Half-perimeter wire length of a placement, by unit and by fanout."""

import argparse
import collections
import json
import sys

# Packed cells that nextpnr names after the netlist cell they came from
PACKED_SUFFIXES = ("$CCU2_COMB0", "$CCU2_COMB1", "$CCU2_SLICE", "$DPRAM_COMB0", "$DPRAM_COMB1",
                   "$DPRAM_RAMW")
FANOUT_CLASSES = ((1, "1"), (4, "2-4"), (16, "5-16"), (64, "17-64"), (None, "over 64"))
LOGIC_CELLS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6, "TRELLIS_FF": 1}


class DemandError(Exception):
    pass


def read_placement(path):
    places = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                    raise DemandError(f"{path}:{number}: not a placement line (cell, type, x, y): {line.strip()!r}")
                places[fields[0]] = (int(fields[2]), int(fields[3]))
    except OSError as error:
        raise DemandError(f"cannot read the placement: {error}")
    if not places:
        raise DemandError(f"{path} places no cell")
    return places


def read_top(path, top):
    try:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        raise DemandError(f"cannot read the netlist {path}: {error}")
    if top is None:
        tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise DemandError(f"{path} marks {len(tops)} modules as top; give --top")
        top = tops[0]
    if top not in modules:
        raise DemandError(f"{path} has no module {top}")
    return modules[top]


def unit_of(cell, depth):
    parts = cell.lstrip("\\").split(".")
    return ".".join(parts[:depth]) if len(parts) > 1 else "(top level)"


def fanout_class(fanout):
    for limit, name in FANOUT_CLASSES:
        if limit is None or fanout <= limit:
            return name


def measure(module, places, depth):
    def where(cell):
        if cell in places:
            return places[cell]
        for suffix in PACKED_SUFFIXES:
            if cell + suffix in places:
                return places[cell + suffix]
        return None

    pins = collections.defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            output = cell.get("port_directions", {}).get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append(name)
                    if output:
                        drivers[bit] = name

    # Clocks run on the global network, so their spans are left out
    clocks = set()
    for name, cell in module["cells"].items():
        if cell["type"] in ("DCCA", "DCSC"):
            clocks.update(bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int))
    for name, cell in module["cells"].items():
        clock = cell["connections"].get("CLK")
        if cell["type"] == "TRELLIS_FF" and clock and isinstance(clock[0], int):
            clocks.add(clock[0])

    by_unit = collections.Counter()
    leaving = collections.Counter()
    by_class = collections.Counter()
    nets_by_class = collections.Counter()
    total = placed = 0
    unplaced_cells = set()
    for bit, cells in pins.items():
        if bit in clocks or bit not in drivers or len(cells) < 2:
            continue
        points = []
        for cell in cells:
            point = where(cell)
            if point is None:
                unplaced_cells.add(cell)
            else:
                points.append(point)
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        unit = unit_of(drivers[bit], depth)
        total += length
        placed += 1
        by_unit[unit] += length
        if len({unit_of(cell, depth) for cell in cells}) > 1:
            leaving[unit] += length
        name = fanout_class(len(cells) - 1)
        by_class[name] += length
        nets_by_class[name] += 1
    if placed == 0:
        raise DemandError("no net of the netlist has two placed cells; the placement does not match the netlist")

    cells_by_unit = collections.Counter()
    for name, cell in module["cells"].items():
        cells_by_unit[unit_of(name, depth)] += LOGIC_CELLS.get(cell["type"], 0)
    return total, placed, len(unplaced_cells), by_unit, leaving, by_class, nets_by_class, cells_by_unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized JSON netlist, before packing")
    parser.add_argument("placement", help="placement.tsv written before routing")
    parser.add_argument("--top")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a unit")
    parser.add_argument("--rows", type=int, default=25)
    parser.add_argument("--out", help="file to write instead of standard output")
    args = parser.parse_args()
    try:
        module = read_top(args.netlist, args.top)
        places = read_placement(args.placement)
        total, placed, unplaced, by_unit, leaving, by_class, nets_by_class, cells_by_unit = \
            measure(module, places, args.depth)
    except DemandError as error:
        print(f"wire_demand: {error}")
        return 1

    lines = [f"Half-perimeter wire length of {placed} placed nets (clocks left out): {total} tiles",
             f"Netlist cells with no placed counterpart: {unplaced}",
             "Cells counts LUT4 and flip-flops, two for a CCU2C and six for a TRELLIS_DPR16X4.", "",
             f"{'Fanout':<10}{'Nets':>9}{'Length':>10}{'Share':>8}"]
    for _, name in FANOUT_CLASSES:
        lines.append(f"{name:<10}{nets_by_class[name]:>9}{by_class[name]:>10}{100 * by_class[name] / total:>7.1f}%")
    lines += ["", f"{'Unit (driver)':<36}{'Length':>9}{'Share':>8}{'Cells':>8}{'Per cell':>10}{'Leaving':>9}"]
    for unit, length in by_unit.most_common(args.rows):
        per_cell = f"{length / cells_by_unit[unit]:.2f}" if cells_by_unit[unit] else "-"
        lines.append(f"{unit:<36}{length:>9}{100 * length / total:>7.1f}%{cells_by_unit[unit]:>8}"
                     f"{per_cell:>10}{leaving[unit]:>9}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
