#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# manifest.py : every expected hand-off file present and not empty
# -----------------------------------------------------------------------------

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="hand-off folder")
parser.add_argument("files", nargs="+", help="expected files, relative to the root")
arguments = parser.parse_args()

rows = []
failures = []
total = 0
for name in arguments.files:
    path = os.path.join(arguments.root, name)
    if not os.path.isfile(path):
        rows.append(f"{'missing':>12}  {name}")
        failures.append(f"{name} is missing")
        continue
    size = os.path.getsize(path)
    total += size
    rows.append(f"{size:>12}  {name}")
    if size == 0:
        failures.append(f"{name} is empty")

if failures:
    verdicts = [f"handoff_manifest: FAIL {failure}" for failure in failures]
else:
    verdicts = [f"handoff_manifest: PASS {len(arguments.files)} files, {total} bytes"]

with open(os.path.join(arguments.root, "manifest.txt"), "w") as stream:
    stream.write(f"Hand-off files under {arguments.root}, size in bytes\n\n")
    stream.write("\n".join(rows) + "\n\n" + "\n".join(verdicts) + "\n")
print("\n".join(rows))
print("\n".join(verdicts))
sys.exit(1 if failures else 0)
