import os
import subprocess
import sys
import tempfile
import unittest

from tests.flow.common import CASES, ROOT, work

CLOCKS = os.path.join(CASES, "pair-clocks.tsv")


def check(lpf_text):
    lpf = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "pair.lpf")
    with open(lpf, "w") as handle:
        handle.write(lpf_text)
    return subprocess.run([sys.executable, os.path.join(ROOT, "flow", "pins.py"), "--lpf", lpf,
                           "--netlist", os.path.join(work(), "pair.json"), "--top", "pair",
                           "--banks", os.path.join(ROOT, "flow", "banks.tsv"), "--clocks", CLOCKS],
                          capture_output=True, text=True)


def original():
    with open(os.path.join(CASES, "pair.lpf")) as handle:
        return handle.read()


class Pins(unittest.TestCase):
    def test_clean_constraints_pass(self):
        result = check(original())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertTrue(result.stdout.strip().endswith("0 failed"))

    def test_wrong_bank_voltage_fails(self):
        result = check(original().replace('"seen[0]" IO_TYPE=LVCMOS25', '"seen[0]" IO_TYPE=LVCMOS33'))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("needs 3.3 V, bank 6 is at 2.5 V", result.stdout)

    def test_missing_locate_fails(self):
        result = check(original().replace('LOCATE COMP "reset" SITE "A7";', ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no LOCATE", result.stdout)

    def test_frequency_off_the_table_fails(self):
        result = check(original().replace('"clk_slow" 50 MHZ', '"clk_slow" 40 MHZ'))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the clock table says 50", result.stdout)

    def test_shared_site_fails(self):
        result = check(original().replace('"value[3]" SITE "A11"', '"value[3]" SITE "A10"'))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("also holds", result.stdout)

    def test_unknown_statement_fails(self):
        result = check(original() + "MAXDELAY NET \"seen[0]\" 5 ns;\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("not understood", result.stdout)
