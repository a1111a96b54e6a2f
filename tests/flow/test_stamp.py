import os
import subprocess
import sys
import tempfile
import time
import unittest

from tests.flow.common import ROOT

STAMP = os.path.join(ROOT, "flow", "stamp.py")


def stamp(*arguments):
    return subprocess.run([sys.executable, STAMP, *arguments], capture_output=True, text=True).returncode


class Stamp(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="flowtest-")
        self.source = os.path.join(self.folder, "source.v")
        self.stamp = os.path.join(self.folder, "stage", "inputs.sha256")
        with open(self.source, "w") as handle:
            handle.write("module a; endmodule\n")

    def test_same_content_keeps_the_date(self):
        self.assertEqual(stamp(self.stamp, self.source), 0)
        before = os.stat(self.stamp).st_mtime_ns
        time.sleep(0.02)
        os.utime(self.source)
        self.assertEqual(stamp(self.stamp, self.source), 0)
        self.assertEqual(os.stat(self.stamp).st_mtime_ns, before)

    def test_changed_content_rewrites(self):
        self.assertEqual(stamp(self.stamp, self.source), 0)
        before = open(self.stamp).read()
        with open(self.source, "w") as handle:
            handle.write("module b; endmodule\n")
        self.assertEqual(stamp(self.stamp, self.source), 0)
        self.assertNotEqual(open(self.stamp).read(), before)

    def test_changed_setting_rewrites(self):
        self.assertEqual(stamp(self.stamp, self.source, "--text", "seed 1"), 0)
        before = open(self.stamp).read()
        self.assertEqual(stamp(self.stamp, self.source, "--text", "seed 2"), 0)
        self.assertNotEqual(open(self.stamp).read(), before)

    def test_missing_input_fails(self):
        self.assertNotEqual(stamp(self.stamp, os.path.join(self.folder, "absent.v")), 0)

    def test_broken_tool_fails(self):
        self.assertNotEqual(stamp(self.stamp, self.source, "--tool", "false"), 0)
