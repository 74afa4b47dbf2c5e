# -----------------------------------------------------------------------------
# check_cases.py : compares committed vector cases with a fresh run
# -----------------------------------------------------------------------------

import filecmp
import os
import subprocess
import sys
import tempfile

MODEL = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")


def listing(folder):
    names = set()
    for path, _, files in os.walk(folder):
        for name in files:
            names.add(os.path.relpath(os.path.join(path, name), folder))
    return names


def main():
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, os.path.join(MODEL, "gen_cases.py"), "--out", fresh, "--quiet"], check=True)

        expected = listing(fresh)
        committed = listing(CASES)
        differences = []
        for name in sorted(expected - committed):
            differences.append(f"missing   {name}")
        for name in sorted(committed - expected):
            differences.append(f"unexpected {name}")
        for name in sorted(expected & committed):
            if not filecmp.cmp(os.path.join(fresh, name), os.path.join(CASES, name), shallow=False):
                differences.append(f"differs   {name}")

    for line in differences:
        print(line)
    print(f"{len(expected)} files generated, {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
