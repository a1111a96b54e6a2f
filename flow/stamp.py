#!/usr/bin/env python3
"""Content stamp of a flow stage: rewritten only when an input or tool changes."""

import argparse
import hashlib
import os
import subprocess
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_version(command):
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    text = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode != 0 or not text:
        raise RuntimeError(f"cannot read tool version with '{command}'")
    return text[0].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--tool", action="append", default=[], help="command printing a tool version")
    parser.add_argument("--text", action="append", default=[], help="setting that belongs in the stamp")
    args = parser.parse_args()

    lines = []
    try:
        for command in args.tool:
            lines.append(f"tool {tool_version(command)}")
        for text in args.text:
            lines.append(f"text {text}")
        for path in args.inputs:
            if not os.path.isfile(path):
                raise RuntimeError(f"input '{path}' is missing")
            lines.append(f"file {file_digest(path)} {path}")
    except RuntimeError as error:
        print(f"stamp: {error}", file=sys.stderr)
        return 1
    content = "\n".join(lines) + "\n"

    # Keep the old file, and so its date, when nothing changed, because make
    # compares the stage outputs against this file only.
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            if handle.read() == content:
                return 0
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(content)
    os.replace(temporary, args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
