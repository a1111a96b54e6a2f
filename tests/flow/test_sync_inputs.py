"""Synchronizer input check on small designs, through the make target."""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "flow", "sync_inputs.py")
SOURCES = "rtl/common/sync_bit.v tests/cases/flow/sync_inputs.v"


def sync_inputs(top, sources=SOURCES):
    build = tempfile.mkdtemp(prefix="sync-inputs-")
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    return subprocess.run(["make", "--no-print-directory", "-C", ROOT, "sync-inputs", f"BUILD={build}",
                           f"TOP={top}", f"RTL_FILES={sources}", "RTL_INCLUDES=", "RTL_HEADERS="],
                          capture_output=True, text=True, env=environment)


class SyncInputsTest(unittest.TestCase):
    def test_flops_pins_and_constants_pass(self):
        result = sync_inputs("sync_from_flops")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS sync_inputs: 3 synchronizers, 4 input bits", result.stdout)

    def test_gate_fails_naming_the_net(self):
        result = sync_inputs("sync_from_gate")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("status_sync.data_in[1]: driven by $logic_or", result.stdout)
        self.assertIn("either_high", result.stdout)
        self.assertIn("FAIL sync_inputs: 1 synchronizer input bits", result.stdout)

    def test_no_synchronizer_fails(self):
        result = sync_inputs("sync_none")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("no sync_bit instance found", result.stdout)

    def test_unparsed_source_fails(self):
        broken = os.path.join(tempfile.mkdtemp(prefix="sync-inputs-"), "broken.v")
        with open(broken, "w") as handle:
            handle.write("module sync_from_flops (input clk_a\n")
        result = sync_inputs("sync_from_flops", f"rtl/common/sync_bit.v {broken}")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertNotIn("PASS", result.stdout)

    def test_unreadable_netlist_fails(self):
        folder = tempfile.mkdtemp(prefix="sync-inputs-")
        path = os.path.join(folder, "top.json")
        with open(path, "w") as handle:
            handle.write('{"modules": {')
        result = subprocess.run([sys.executable, CHECK, path, "--top", "top"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL sync_inputs: cannot read module top", result.stdout)


if __name__ == "__main__":
    unittest.main()
