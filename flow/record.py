#!/usr/bin/env python3
"""Copy the figures of a place-and-route run into runs/NAME/ with a placement picture."""

import argparse
import collections
import json
import os
import re
import struct
import subprocess
import sys
import zlib

SCALE = 4
BACKGROUND = (24, 24, 28)
EMPTY_GROUP = (70, 70, 78)
PALETTE = [(230, 80, 70), (80, 170, 240), (110, 210, 110), (240, 190, 60), (190, 110, 230),
           (70, 210, 200), (240, 130, 190), (170, 170, 90), (240, 150, 90), (130, 140, 240),
           (200, 230, 120), (150, 90, 60)]


def write_png(path, width, height, pixels, colours):
    """Palette PNG with one colour index a pixel, row by row."""
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    palette = b"".join(bytes(colour) for colour in colours)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def group_of(name):
    """Top-level instance of a cell, and inside the core the core's unit."""
    parts = name.lstrip("$").split(".")
    if len(parts) == 1:
        return "(top)"
    if parts[0] == "core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def placed_cells(path):
    """(x, y, group, type) of every placed cell, from a routed netlist or a placement dump."""
    spots = []
    if path.endswith(".tsv"):
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
                    raise SystemExit(f"record: {path} line {number} is not name, type, x, y")
                spots.append((int(fields[2]), int(fields[3]), group_of(fields[0]), fields[1]))
    else:
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        cells = next(iter(modules.values()))["cells"]
        for name, cell in cells.items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            match = re.match(r"^X(\d+)/Y(\d+)/", bel or "")
            if match:
                spots.append((int(match.group(1)), int(match.group(2)), group_of(name), cell["type"]))
    if not spots:
        raise SystemExit(f"record: no placed cell in {path}")
    return spots


def placement(netlist_path, picture_path):
    spots = placed_cells(netlist_path)

    # Colour the biggest hierarchy groups, the rest share one grey.
    sizes = collections.Counter(group for _, _, group, _ in spots)
    named = [group for group, _ in sizes.most_common(len(PALETTE))]
    colours = [BACKGROUND, EMPTY_GROUP] + PALETTE[:len(named)]
    index = {group: position + 2 for position, group in enumerate(named)}

    columns = max(x for x, _, _, _ in spots) + 1
    rows = max(y for _, y, _, _ in spots) + 1
    columns, rows = max(columns, 127), max(rows, 96)
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(width * height)
    for x, y, group, _ in spots:
        colour = index.get(group, 1)
        for row in range(y * SCALE, y * SCALE + SCALE - 1):
            start = row * width + x * SCALE
            pixels[start:start + SCALE - 1] = bytes([colour]) * (SCALE - 1)
    write_png(picture_path, width, height, pixels, colours)

    legend = ["Placement picture: one square a tile, coloured by top-level instance (core by unit)", ""]
    legend.append(f"{'Group':<24}{'Cells':>8}  Colour")
    for group in named:
        red, green, blue = colours[index[group]]
        legend.append(f"{group:<24}{sizes[group]:>8}  #{red:02x}{green:02x}{blue:02x}")
    rest = sum(count for group, count in sizes.items() if group not in index)
    if rest:
        legend.append(f"{'(other groups)':<24}{rest:>8}  #{EMPTY_GROUP[0]:02x}{EMPTY_GROUP[1]:02x}{EMPTY_GROUP[2]:02x}")
    return legend


def commit():
    result = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        return "none (not a git checkout with a commit)"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return result.stdout.strip() + (" with local changes" if dirty.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr", help="pnr build folder holding summary.txt and seed-N/")
    parser.add_argument("destination", help="runs/NAME")
    parser.add_argument("--committed", required=True)
    args = parser.parse_args()

    summary = os.path.join(args.pnr, "summary.txt")
    seeds = sorted(name for name in os.listdir(args.pnr) if name.startswith("seed-")) \
        if os.path.isdir(args.pnr) else []
    if not os.path.isfile(summary) or not seeds:
        print(f"record: {args.pnr} holds no finished pnr run (run make pnr first)")
        return 1
    committed = os.path.join(args.pnr, f"seed-{args.committed}")
    netlist = os.path.join(committed, "routed.json")
    if not os.path.isfile(netlist):
        # A run stopped in routing leaves only the placement dump
        netlist = os.path.join(committed, "placement.tsv")
    if not os.path.isfile(netlist):
        print(f"record: neither routed.json nor placement.tsv is in {committed}, so there is no placement to draw")
        return 1

    os.makedirs(args.destination, exist_ok=True)
    picture = os.path.join(args.destination, "placement.png")
    legend = placement(netlist, picture)
    size = os.path.getsize(picture)
    if size > 100_000:
        print(f"record: {picture} is {size} bytes, over the 100 kB a record may hold")
        return 1

    text = [f"Commit: {commit()}", f"Committed seed: {args.committed}", ""]
    with open(summary) as handle:
        text += [handle.read().rstrip(), ""]
    for seed in seeds:
        path = os.path.join(args.pnr, seed, "summary.txt")
        if os.path.isfile(path):
            with open(path) as handle:
                text += [handle.read().rstrip(), ""]
    text += legend
    with open(os.path.join(args.destination, "summary.txt"), "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"record: wrote {args.destination}/summary.txt and placement.png ({size} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
