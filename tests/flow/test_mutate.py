import os
import tempfile
import unittest

from tests.flow.common import ROOT  # noqa: F401

import mutate


class Operators(unittest.TestCase):
    def apply(self, operator, line, lines=None, number=1):
        lines = lines or [line]
        return mutate.OPERATORS[mutate.kind_of(self.path)][operator](line, (lines, number))

    def setUp(self):
        self.path = "rtl/unit.v"

    def test_invert_condition(self):
        self.assertEqual(self.apply("invert-condition", "    if (a && (b || c)) x <= 1;"),
                         "    if (!(a && (b || c))) x <= 1;")
        self.assertIsNone(self.apply("invert-condition", "    x <= y;"))

    def test_swap_equality(self):
        self.assertEqual(self.apply("swap-equality", "assign e = (a == b);"), "assign e = (a != b);")
        self.assertIsNone(self.apply("swap-equality", "assign e = (a === b);"))

    def test_off_by_one(self):
        self.assertEqual(self.apply("off-by-one", "count <= 4'd15;"), "count <= 4'd14;")
        self.assertEqual(self.apply("off-by-one", "mask <= 8'h0f;"), "mask <= 8'h10;")
        self.assertIsNone(self.apply("off-by-one", "reg [3:0] count;"))

    def test_drop_reset_term(self):
        self.assertEqual(self.apply("drop-reset", "if (reset || flush) begin"), "if (flush) begin")
        self.assertEqual(self.apply("drop-reset", "if (flush || reset) begin"), "if (flush) begin")

    def test_drop_reset_assignment(self):
        lines = ["always @(posedge clk)", "    if (reset) begin", "        count <= 4'd0;", "    end"]
        self.assertEqual(self.apply("drop-reset", lines[2], lines, 3), "        ;")
        lines[1] = "    if (enable) begin"
        self.assertIsNone(self.apply("drop-reset", lines[2], lines, 3))

    def test_lpf_operators(self):
        self.path = mutate.LPF
        self.assertEqual(self.apply("lpf-frequency", 'FREQUENCY PORT "clk" 25 MHZ;'), 'FREQUENCY PORT "clk" 20 MHZ;')
        self.assertEqual(self.apply("lpf-io-type", 'IOBUF PORT "a" IO_TYPE=LVCMOS33;'), 'IOBUF PORT "a" IO_TYPE=LVCMOS25;')
        moved = self.apply("lpf-locate", 'LOCATE COMP "a" SITE "B11";')
        self.assertTrue(moved and all('SITE "B11"' not in line for line in moved))

    def test_flow_option_only_in_checked_recipes(self):
        self.path = mutate.MAKEFILE
        lines = ["$(BUILD)/pack/$(TOP).json: $(BUILD)/pack/inputs.sha256",
                 "\tnextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --lpf $(LPF) --pack-only"]
        self.assertEqual(self.apply("flow-option", lines[1], lines, 2),
                         ["\tnextpnr-ecp5 --85k --package CABGA381 --speed 6 --lpf $(LPF) --pack-only"])
        lines[0] = "$(BUILD)/pnr/seed-%/exit-status: $(BUILD)/pnr/inputs.sha256"
        self.assertIsNone(self.apply("flow-option", lines[1], lines, 2))


class Table(unittest.TestCase):
    def test_escape_round_trip(self):
        text = "\tnextpnr-ecp5 --lpf a\\b"
        self.assertEqual(mutate.unescape(mutate.escape(text)), text)
        self.assertNotIn("\t", mutate.escape(text))

    def test_stale_line_is_found(self):
        folder = tempfile.mkdtemp(prefix="flowtest-")
        os.makedirs(os.path.join(folder, "rtl"))
        with open(os.path.join(folder, "rtl", "unit.v"), "w") as handle:
            handle.write("a\nif (x == y) b;\nc\n")
        row = {"file": "rtl/unit.v", "line": 2, "original": "if (x == y) b;"}
        self.assertEqual(mutate.locate(row, folder)[0], 2)
        row["line"] = 3
        self.assertEqual(mutate.locate(row, folder)[0], 2)
        row["original"] = "if (x != y) b;"
        self.assertIsNone(mutate.locate(row, folder)[0])

    def test_repeated_line_is_taken_nearest_its_number(self):
        folder = tempfile.mkdtemp(prefix="flowtest-")
        os.makedirs(os.path.join(folder, "rtl"))
        with open(os.path.join(folder, "rtl", "unit.v"), "w") as handle:
            handle.write("a\nb;\nnew\nnew\nif (r) b;\nc\nd\ne\nif (r) b;\n")
        row = {"file": "rtl/unit.v", "line": 3, "original": "if (r) b;"}
        self.assertEqual(mutate.locate(row, folder)[0], 5)
        row["line"] = 8
        self.assertEqual(mutate.locate(row, folder)[0], 9)
        row["line"] = 7
        self.assertIsNone(mutate.locate(row, folder)[0])
