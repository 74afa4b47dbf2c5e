#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# notes.py : hand-off notes on the views of each level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True, help="hand-off folder")
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"handoff_notes: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")


def verdict(path, pattern):
    match = re.search(pattern, read(path), re.M)
    if not match:
        fail(f"no verdict in {path}")
    return match.group(0)


lines = ["Paikauhale-VPU hand-off views, one folder a level, each written from",
         "the level's final database (build/LEVEL/6_final.odb).", ""]

for level in arguments.levels:
    folder = os.path.join(arguments.root, level)
    lines += [f"{level}/", ""]
    views = [(f"{level}.gds", "layout with fill, copied from the final GDS"),
             (f"{level}.lef", "abstract with pins, supply pins and obstructions"),
             (f"{level}_logical.v", "netlist without fill, tap or decap cells"),
             (f"{level}_physical.v", "netlist of every cell with its supply pins, for LVS")]
    views += [(f"{level}_{corner}.spef", f"parasitics of the {corner} extraction corner") for corner in arguments.corners]
    views += [(f"{level}_{mode}.sdc", f"constraints of the {mode} mode, self-contained") for mode in arguments.modes]
    lines += [f"  {name:<30} {text}" for name, text in views]

    # Liberty views and their estimate mark
    lines += [""]
    for corner in arguments.corners:
        name = f"{level}_{corner}.lib"
        text = read(os.path.join(folder, name))
        if not text.startswith("/* hand-off view"):
            fail(f"{name} carries no header mark")
        header = text.split("*/", 1)[0]
        state = "ESTIMATE, macros timed with views of another corner" if "ESTIMATE" in header \
            else "macros timed with views of this corner"
        lines.append(f"  {name:<30} {state}")

    # Checks that come with the views
    lines += [""]
    name = f"{level}_rules.rpt"
    lines.append(f"  {name:<30} " + verdict(os.path.join(folder, name), rf"^rules: (PASS|FAIL) {level}, .*$"))
    for mode in arguments.modes:
        name = f"{level}_{mode}_sdc_check.txt"
        lines.append(f"  {name:<30} " + verdict(os.path.join(folder, name), r"^sdc_readback: (PASS|FAIL) .*$"))
    for name in sorted(os.listdir(folder)):
        match = re.match(rf"{re.escape(level)}_pins_(\w+)\.txt$", name)
        if match:
            count = len([row for row in read(os.path.join(folder, name)).splitlines() if row and not row.startswith("#")])
            lines.append(f"  {name:<30} {count} pins of the {match.group(1)} edge in order")
    lines.append("")

lines += ["A failing rule report does not stop the hand-off. It is delivered as it",
          "stands, and its counts are open items of the block."]

with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"handoff_notes: {arguments.output}")
