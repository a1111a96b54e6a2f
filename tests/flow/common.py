"""Shared runs of the small two-clock design for the flow tests."""

import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "flow")
sys.path.insert(0, os.path.join(ROOT, "flow"))

_work = None


def work():
    """Synthesize and place the design once per test process."""
    global _work
    if _work:
        return _work
    _work = tempfile.mkdtemp(prefix="flowtest-")
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    subprocess.run(["yosys", "-q", "-l", os.path.join(_work, "yosys.log"), "-p",
                    f"read_verilog {CASES}/pair.v; synth_ecp5 -top pair -json {_work}/pair.json"],
                   check=True, env=environment)
    run = os.path.join(_work, "seed-1")
    os.makedirs(run)
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--lpf", os.path.join(CASES, "pair.lpf"), "--json", f"{_work}/pair.json",
                             "--placer", "static", "--seed", "1", "--write", f"{run}/routed.json",
                             "--report", f"{run}/report.json", "--detailed-timing-report",
                             "--log", f"{run}/nextpnr.log", "--quiet"],
                            env=environment)
    with open(os.path.join(run, "exit-status"), "w") as handle:
        handle.write(f"{result.returncode}\n")
    return _work


def copy_run(name):
    """A scratch copy of the placed run that a test may damage."""
    destination = os.path.join(tempfile.mkdtemp(prefix="flowtest-"), name)
    shutil.copytree(os.path.join(work(), "seed-1"), destination)
    return destination
