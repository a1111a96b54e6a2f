"""Runs every test_* function of the test_*.py modules in tests/engine."""

import importlib
import os
import sys
import time
import traceback

for _variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")


def main(argv):
    folder = os.path.dirname(os.path.abspath(__file__))
    modules = sorted(name[:-3] for name in os.listdir(folder) if name.startswith("test_") and name.endswith(".py"))
    if argv:
        modules = [name for name in modules if any(pattern in name for pattern in argv)]
    passed = failed = 0
    began = time.time()
    for module_name in modules:
        try:
            module = importlib.import_module("tests.engine." + module_name)
        except Exception:
            print("FAIL %s (import)" % module_name)
            traceback.print_exc()
            failed += 1
            continue
        for name in sorted(dir(module)):
            function = getattr(module, name)
            if not (name.startswith("test_") and callable(function)):
                continue
            start = time.time()
            try:
                function()
            except Exception:
                failed += 1
                print("FAIL %s.%s (%.1f s)" % (module_name, name, time.time() - start))
                traceback.print_exc()
            else:
                passed += 1
                print("pass %s.%s (%.1f s)" % (module_name, name, time.time() - start))
    if passed + failed == 0:
        print("no tests found")
        failed = 1
    print("total %.1f s" % (time.time() - began))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
