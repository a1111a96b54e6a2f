"""Wire length of a placement by unit."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEMAND = os.path.join(ROOT, "flow", "wire_demand.py")


def design():
    """Two LUTs of unit a feeding a flip-flop of unit b, and a clock."""
    def lut(inputs, output):
        return {"type": "LUT4", "port_directions": {"A": "input", "Z": "output"},
                "connections": {"A": inputs, "Z": [output]}}
    flop = {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [9], "DI": [4], "Q": [2]}}
    cells = {"a.first": lut([2], 3), "a.second": lut([3], 4), "b.flop": flop}
    return {"modules": {"top": {"attributes": {"top": 1}, "cells": cells}}}


PLACEMENT = "a.first\tTRELLIS_COMB\t10\t10\na.second\tTRELLIS_COMB\t13\t14\nb.flop\tTRELLIS_FF\t13\t20\n"


def run(placement, netlist=None):
    folder = tempfile.mkdtemp(prefix="demand-")
    netlist_path = os.path.join(folder, "top.json")
    with open(netlist_path, "w") as handle:
        json.dump(netlist or design(), handle)
    placement_path = os.path.join(folder, "placement.tsv")
    with open(placement_path, "w") as handle:
        handle.write(placement)
    return subprocess.run([sys.executable, DEMAND, netlist_path, placement_path, "--depth", "1"],
                          capture_output=True, text=True)


class WireDemandTest(unittest.TestCase):
    def test_lengths_by_driver_unit(self):
        result = run(PLACEMENT)
        self.assertEqual(result.returncode, 0, result.stdout)
        # a.first to a.second 7, a.second to b.flop 6, b.flop back to a.first 13, clock left out
        self.assertIn("(clocks left out): 26 tiles", result.stdout)
        rows = {line.split()[0]: line.split() for line in result.stdout.splitlines() if line.startswith(("a ", "b "))}
        self.assertEqual(rows["a"][1], "13")
        self.assertEqual(rows["b"][1], "13")
        self.assertEqual(rows["a"][-1], "6")

    def test_malformed_placement_line_fails(self):
        result = run(PLACEMENT + "b.flop\tTRELLIS_FF\tx\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("not a placement line", result.stdout)

    def test_placement_of_another_design_fails(self):
        result = run("other.cell\tTRELLIS_COMB\t1\t1\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("does not match the netlist", result.stdout)

    def test_missing_placement_fails(self):
        folder = tempfile.mkdtemp(prefix="demand-")
        netlist_path = os.path.join(folder, "top.json")
        with open(netlist_path, "w") as handle:
            json.dump(design(), handle)
        result = subprocess.run([sys.executable, DEMAND, netlist_path, os.path.join(folder, "none.tsv")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
