"""Runner for the arithmetic model checks."""

import importlib
import pkgutil
import sys
import time
import traceback

import tests.arith as package


def main(argv):
    wanted = argv[1:]
    passed = failed = 0
    for info in sorted(pkgutil.iter_modules(package.__path__), key=lambda m: m.name):
        if not info.name.startswith("test_"):
            continue
        if wanted and not any(w in info.name for w in wanted):
            continue
        try:
            module = importlib.import_module(f"tests.arith.{info.name}")
        except Exception:
            traceback.print_exc()
            print(f"FAIL {info.name} (import)")
            failed += 1
            continue
        for name in sorted(dir(module)):
            if not name.startswith("test_"):
                continue
            start = time.time()
            try:
                note = getattr(module, name)()
            except Exception:
                traceback.print_exc()
                print(f"FAIL {info.name}.{name}")
                failed += 1
                continue
            extra = f" {note}" if note else ""
            print(f"ok   {info.name}.{name} ({time.time() - start:.1f} s){extra}")
            passed += 1
    if passed + failed == 0:
        print("no checks found")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
