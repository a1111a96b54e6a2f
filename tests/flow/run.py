"""Flow tests, run as python3 -m tests.flow.run from the repository root."""

import os
import sys
import unittest


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(os.path.dirname(here))
    os.chdir(root)
    sys.path.insert(0, root)
    names = sorted(f"tests.flow.{name[:-3]}" for name in os.listdir(here)
                   if name.startswith("test_") and name.endswith(".py"))
    suite = unittest.defaultTestLoader.loadTestsFromNames(names)
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.unexpectedSuccesses)
    passed = result.testsRun - failed - len(result.skipped)
    if result.testsRun == 0:
        print("no flow test was found")
        failed = 1
    if result.skipped:
        # A skipped check counts against the suite.
        failed += len(result.skipped)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
