import os
import shutil
import struct
import subprocess
import sys
import tempfile
import unittest
import zlib

from tests.flow.common import ROOT, copy_run

RECORD = os.path.join(ROOT, "flow", "record.py")


def record(pnr, destination):
    return subprocess.run([sys.executable, RECORD, pnr, destination, "--committed", "1"],
                          capture_output=True, text=True)


class Record(unittest.TestCase):
    def setUp(self):
        self.pnr = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "pnr")
        os.makedirs(self.pnr)
        shutil.move(copy_run("seed-1"), os.path.join(self.pnr, "seed-1"))
        with open(os.path.join(self.pnr, "summary.txt"), "w") as handle:
            handle.write("seed table\n")
        self.destination = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "runs", "pair")

    def test_picture_is_a_small_valid_png(self):
        result = record(self.pnr, self.destination)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(os.path.join(self.destination, "placement.png"), "rb") as handle:
            data = handle.read()
        self.assertLess(len(data), 100_000)
        self.assertEqual(data[:8], b"\x89PNG\r\n\x1a\n")
        offset = 8
        kinds = []
        while offset < len(data):
            length, kind = struct.unpack(">I4s", data[offset:offset + 8])
            body = data[offset + 4:offset + 8 + length]
            crc = struct.unpack(">I", data[offset + 8 + length:offset + 12 + length])[0]
            self.assertEqual(zlib.crc32(body) & 0xFFFFFFFF, crc)
            kinds.append(kind)
            offset += 12 + length
        self.assertEqual(kinds, [b"IHDR", b"PLTE", b"IDAT", b"IEND"])
        with open(os.path.join(self.destination, "summary.txt")) as handle:
            self.assertIn("seed table", handle.read())

    def test_missing_run_fails(self):
        shutil.rmtree(os.path.join(self.pnr, "seed-1"))
        self.assertNotEqual(record(self.pnr, self.destination).returncode, 0)

    def test_stopped_run_is_drawn_from_its_placement_dump(self):
        run = os.path.join(self.pnr, "seed-1")
        os.remove(os.path.join(run, "routed.json"))
        with open(os.path.join(run, "placement.tsv"), "w") as handle:
            handle.write("core.qr.lane[0].x\tTRELLIS_FF\t12\t30\ncore.cov.y\tTRELLIS_COMB\t40\t8\n")
        result = record(self.pnr, self.destination)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        with open(os.path.join(self.destination, "summary.txt")) as handle:
            text = handle.read()
        self.assertIn("core.qr", text)
        self.assertIn("core.cov", text)

    def test_unreadable_placement_dump_fails(self):
        run = os.path.join(self.pnr, "seed-1")
        os.remove(os.path.join(run, "routed.json"))
        with open(os.path.join(run, "placement.tsv"), "w") as handle:
            handle.write("core.qr.lane[0].x\tTRELLIS_FF\ttwelve\t30\n")
        self.assertNotEqual(record(self.pnr, self.destination).returncode, 0)
