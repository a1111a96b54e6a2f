import json
import os
import shutil
import tempfile
import unittest

from tests.flow.common import CASES, copy_run, work

import report

CLOCKS = os.path.join(CASES, "pair-clocks.tsv")
CROSSINGS = os.path.join(CASES, "pair-crossings.tsv")
LPF = os.path.join(CASES, "pair.lpf")


def analyse(directory, clocks=CLOCKS, crossings=CROSSINGS):
    return report.run_directory(directory, report.read_clock_table(clocks, 8), 8, "static", LPF,
                                report.read_crossing_list(crossings, 8))


def crossing_table(*rows):
    path = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "crossings.tsv")
    with open(path, "w") as handle:
        handle.write("from\tto\tside\tpattern\tmethod\tgrade8_ns\tgrade7_ns\thold_ns\n")
        handle.writelines("\t".join(row) + "\n" for row in rows)
    return path


def cut(path, keep):
    with open(path) as handle:
        lines = handle.read().splitlines(True)
    with open(path, "w") as handle:
        handle.writelines(lines[:keep(len(lines))])


class YosysLog(unittest.TestCase):
    def test_complete_log_gives_cells(self):
        cells = report.parse_yosys(os.path.join(work(), "yosys.log"))
        self.assertGreater(cells.get("TRELLIS_FF", 0), 0)
        self.assertGreater(cells.get("LUT4", 0) + cells.get("CCU2C", 0), 0)

    def test_truncated_log_fails(self):
        scratch = tempfile.mkdtemp(prefix="flowtest-")
        path = os.path.join(scratch, "yosys.log")
        shutil.copy(os.path.join(work(), "yosys.log"), path)
        cut(path, lambda count: count - 20)
        with self.assertRaises(report.ReportError):
            report.parse_yosys(path)

    def test_lost_cell_line_fails(self):
        scratch = tempfile.mkdtemp(prefix="flowtest-")
        path = os.path.join(scratch, "yosys.log")
        with open(os.path.join(work(), "yosys.log")) as handle:
            lines = handle.read().splitlines(True)
        last = max(index for index, line in enumerate(lines) if line.strip().endswith("TRELLIS_FF"))
        with open(path, "w") as handle:
            handle.writelines(lines[:last] + lines[last + 1:])
        with self.assertRaises(report.ReportError):
            report.parse_yosys(path)


class NextpnrRun(unittest.TestCase):
    def test_clean_run_passes(self):
        figures, failures = analyse(copy_run("clean"))
        self.assertEqual(failures, [])
        names = [entry[0] for entry in figures["clocks"]]
        self.assertEqual(sorted(names), ["clk_fast", "clk_slow"])
        self.assertTrue(any(start != "<async>" and end != "<async>" for start, end, _ in figures["crossings"]))
        self.assertGreater(len(figures["table"][0]["paths"]), 0)
        for name in ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
            self.assertIn(name, figures["used"])

    def test_truncated_log_fails(self):
        run = copy_run("truncated")
        cut(os.path.join(run, "nextpnr.log"), lambda count: count - 30)
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_log_cut_before_routing_fails(self):
        run = copy_run("unrouted")
        path = os.path.join(run, "nextpnr.log")
        with open(path) as handle:
            lines = handle.read().splitlines(True)
        end = next(index for index, line in enumerate(lines) if line.startswith("Info: Routing"))
        with open(path, "w") as handle:
            handle.writelines(lines[:end])
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_unknown_line_fails(self):
        run = copy_run("unknown")
        path = os.path.join(run, "nextpnr.log")
        with open(path) as handle:
            lines = handle.read().splitlines(True)
        lines.insert(len(lines) - 3, "Info: Min frequency for clock 'clk_fast': 1.00 MHz\n")
        with open(path, "w") as handle:
            handle.writelines(lines)
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_missing_path_report_fails(self):
        run = copy_run("nopath")
        path = os.path.join(run, "nextpnr.log")
        with open(path) as handle:
            lines = handle.read().splitlines(True)
        last = max(index for index, line in enumerate(lines)
                   if line.startswith("Info: Critical path report for clock") and "clk_fast" in line)
        with open(path, "w") as handle:
            handle.writelines(lines[:last] + lines[last + 1:])
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_missing_clock_fails(self):
        clocks = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "clocks.tsv")
        with open(CLOCKS) as handle:
            text = handle.read()
        with open(clocks, "w") as handle:
            handle.write(text + "clk_extra\t75\t75\tyes\n")
        _, failures = analyse(copy_run("missing"), clocks)
        self.assertTrue(any("clk_extra is missing" in failure for failure in failures), failures)

    def test_unlisted_clock_fails(self):
        clocks = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "clocks.tsv")
        with open(CLOCKS) as handle:
            text = "".join(line for line in handle if not line.startswith("clk_slow"))
        with open(clocks, "w") as handle:
            handle.write(text)
        _, failures = analyse(copy_run("unlisted"), clocks)
        self.assertTrue(any("clk_slow is not in the clock table" in failure for failure in failures), failures)

    def test_unlisted_crossing_fails(self):
        _, failures = analyse(copy_run("crossing"), crossings=crossing_table())
        self.assertTrue(any(failure.startswith("unlisted crossing clk_fast -> clk_slow") for failure in failures),
                        failures)

    def test_crossing_over_its_bound_fails(self):
        table = crossing_table(["fast", "slow", "capture", "sync0*", "two_flop", "0.05", "0.05", "-"])
        _, failures = analyse(copy_run("bound"), crossings=table)
        self.assertTrue(any("exceeds its bound" in failure for failure in failures), failures)

    def test_crossing_below_its_least_delay_fails(self):
        table = crossing_table(["fast", "slow", "capture", "sync0*", "two_flop", "19", "19", "50"])
        _, failures = analyse(copy_run("least"), crossings=table)
        self.assertTrue(any("below its least delay" in failure for failure in failures), failures)

    def test_crossing_row_without_paths_fails(self):
        table = crossing_table(["fast", "slow", "capture", "sync0*", "two_flop", "19", "19", "-"],
                               ["slow", "fast", "capture", "nothing*", "two_flop", "19", "19", "-"])
        _, failures = analyse(copy_run("empty"), crossings=table)
        self.assertTrue(any("matches no routed path" in failure for failure in failures), failures)

    def test_report_without_detail_fails(self):
        run = copy_run("nodetail")
        path = os.path.join(run, "report.json")
        with open(path) as handle:
            data = json.load(handle)
        del data["detailed_net_timings"]
        with open(path, "w") as handle:
            json.dump(data, handle)
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_missed_target_fails(self):
        clocks = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "clocks.tsv")
        with open(clocks, "w") as handle:
            handle.write("clock\tgrade8_mhz\tgrade7_mhz\ttimed\nclk_fast\t2000\t2000\tyes\nclk_slow\t50\t50\tyes\n")
        _, failures = analyse(copy_run("missed"), clocks)
        self.assertTrue(any("clk_fast" in failure and "achieved" in failure for failure in failures), failures)

    def test_missing_json_section_fails(self):
        run = copy_run("nosection")
        path = os.path.join(run, "report.json")
        with open(path) as handle:
            data = json.load(handle)
        del data["fmax"]
        with open(path, "w") as handle:
            json.dump(data, handle)
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_missing_json_report_fails(self):
        run = copy_run("nojson")
        os.remove(os.path.join(run, "report.json"))
        with self.assertRaises(report.ReportError):
            analyse(run)

    def test_hold_violation_fails(self):
        run = copy_run("hold")
        path = os.path.join(run, "nextpnr.log")
        with open(path) as handle:
            lines = handle.read().splitlines(True)
        lines[len(lines) - 3:len(lines) - 3] = [
            "\n", "Info: 2 Hold/min time violations (showing 10 worst paths):\n", "\n",
            "ERROR: Hold/min time violation for clock 'clk_fast':\n"]
        with open(path, "w") as handle:
            handle.writelines(lines)
        _, failures = analyse(run)
        self.assertTrue(any("hold" in failure for failure in failures), failures)

    def test_failed_exit_status_fails(self):
        run = copy_run("status")
        with open(os.path.join(run, "exit-status"), "w") as handle:
            handle.write("1\n")
        _, failures = analyse(run)
        self.assertTrue(any("exited with status 1" in failure for failure in failures), failures)

    def test_wrong_speed_grade_fails(self):
        run = copy_run("grade")
        _, failures = report.run_directory(run, report.read_clock_table(CLOCKS, 7), 7, "static", LPF,
                                           report.read_crossing_list(CROSSINGS, 7))
        self.assertTrue(any("arch.speed" in failure for failure in failures), failures)


class StoppedRun(unittest.TestCase):
    def test_run_stopped_in_routing_fails_and_says_how_far_it_got(self):
        run = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), "seed-1")
        os.makedirs(run)
        with open(os.path.join(run, "exit-status"), "w") as handle:
            handle.write("124\n")
        with open(os.path.join(run, "nextpnr.log"), "w") as handle:
            handle.write("Info: Max frequency for clock '$glbnet$clk_core': 42.43 MHz (FAIL at 90.00 MHz)\n"
                         "Info: Routing globals...\n"
                         "Info:     iter=1 wires=1462877 overused=125596 overuse=154492 archfail=NA\n"
                         "Info:     iter=2 wires=1626872 overused=84261 overuse=89466 archfail=NA\n"
                         "Info:     iter=3 wires=1653011 overused=90310 overuse=96118 archfail=NA\n")
        notes = report.unfinished_notes(run)
        self.assertIn("nextpnr stopped at the time limit (exit status 124)", notes)
        self.assertTrue(any("42.43 MHz" in note for note in notes))
        self.assertTrue(notes[-2].startswith("last router line: iter=3"))
        self.assertEqual(notes[-1], "fewest overused wires: 84261 at iteration 2 of 3")
        with self.assertRaises(report.ReportError):
            analyse(run)
