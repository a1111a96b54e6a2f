"""Flip-flop census and its ceiling on LUT-fed sync resets."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CENSUS = os.path.join(ROOT, "flow", "ff_census.py")


def netlist(reset_from_lut):
    """A LUT and a flip-flop fed by it, the flip-flop with a sync reset or none."""
    lut = {"type": "LUT4", "parameters": {}, "port_directions": {"A": "input", "Z": "output"},
           "connections": {"A": [2], "Z": [3]}}
    flop = {"type": "TRELLIS_FF", "parameters": {"SRMODE": "LSR_OVER_CE"},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [4], "DI": [3], "LSR": [5] if reset_from_lut else ["0"], "Q": [6]}}
    return {"modules": {"top": {"cells": {"lut": lut, "flop": flop}}}}


def census(design, *options):
    folder = tempfile.mkdtemp(prefix="census-")
    path = os.path.join(folder, "top.json")
    with open(path, "w") as handle:
        json.dump(design, handle)
    return subprocess.run([sys.executable, CENSUS, path, "--top", "top", *options],
                          capture_output=True, text=True)


class CensusTest(unittest.TestCase):
    def test_folded_reset_passes(self):
        result = census(netlist(False), "--max-logic-resets", "0")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS", result.stdout)

    def test_lut_fed_reset_over_ceiling_fails(self):
        result = census(netlist(True), "--max-logic-resets", "0")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL", result.stdout)

    def test_missing_netlist_fails(self):
        result = subprocess.run([sys.executable, CENSUS, "/nonexistent.json", "--max-logic-resets", "0"],
                                capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
