import os
import subprocess
import sys
import tempfile
import unittest

from tests.flow.common import ROOT

VERDICT = os.path.join(ROOT, "flow", "tb_verdict.py")

LIST = """# target, case, ceiling, reason
tb-x\tlatency slow_case\t817\tthe slow path
"""


def verdict(log_text, list_text=LIST):
    folder = tempfile.mkdtemp(prefix="flowtest-")
    log = os.path.join(folder, "sim.log")
    listing = os.path.join(folder, "misses.tsv")
    with open(log, "w") as handle:
        handle.write(log_text)
    with open(listing, "w") as handle:
        handle.write(list_text)
    result = subprocess.run([sys.executable, VERDICT, "tb-x", log, "--list", listing],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


class TestbenchVerdict(unittest.TestCase):
    def test_miss_within_its_ceiling_is_known(self):
        status, output = verdict("PASS other\nFAIL latency slow_case: 1 of 4 poses over 400 cycles, worst 817\n")
        self.assertEqual(status, 0, output)
        self.assertIn("KNOWN MISS latency slow_case: worst 817", output)

    def test_miss_over_its_ceiling_fails(self):
        status, output = verdict("PASS other\nFAIL latency slow_case: 1 of 4 poses over 400 cycles, worst 50000\n")
        self.assertEqual(status, 1, output)
        self.assertIn("over its ceiling", output)

    def test_miss_without_a_figure_fails(self):
        status, output = verdict("PASS other\nFAIL latency slow_case: watchdog\n")
        self.assertEqual(status, 1, output)

    def test_listed_miss_that_did_not_run_fails(self):
        status, output = verdict("PASS other\n")
        self.assertEqual(status, 1, output)
        self.assertIn("did not run", output)

    def test_list_without_a_ceiling_fails(self):
        status, output = verdict("PASS other\n", "tb-x\tlatency slow_case\tthe slow path\n")
        self.assertEqual(status, 1, output)
        self.assertIn("unparsed line", output)

    def test_unlisted_failure_fails(self):
        status, output = verdict("FAIL latency fast_case: 1 of 4 poses over 400 cycles, worst 401\n"
                                 "FAIL latency slow_case: 1 of 4 poses over 400 cycles, worst 800\n")
        self.assertEqual(status, 1, output)
        self.assertIn("unlisted failure: latency fast_case", output)


if __name__ == "__main__":
    unittest.main()
