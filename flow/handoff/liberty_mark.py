#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# liberty_mark.py : header comment on a hand-off Liberty view
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("liberty", help="timing view, marked in place")
parser.add_argument("--netlist", required=True, help="logical netlist of the same level")
parser.add_argument("--macro", nargs="+", default=[], help="Liberty of each macro or block the level may hold")
parser.add_argument("--source", required=True, help="database that the view was written from")
arguments = parser.parse_args()

MARK = "/* hand-off view"


def fail(text):
    print(f"liberty_mark: FAIL {arguments.liberty}, {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")


def conditions(path, text):
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if not match:
            fail(f"no {key} in {path}")
        found[key] = float(match.group(1))
    return found["nom_voltage"], found["nom_temperature"]


def describe(voltage, temperature):
    return f"{voltage:.2f} V, {temperature:g} C"


view = read(arguments.liberty)
if view.startswith(MARK):
    fail("already marked")
library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", view, re.M)
if not library:
    fail("no library group")
own = conditions(arguments.liberty, view)

# Cells that the level instantiates
netlist = read(arguments.netlist)
used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", netlist, re.M))

# --------------------------------------------------------------- macros ----

# A macro whose view was characterised at other conditions than this
# corner, or whose own view is marked as an estimate, makes this view one
rows = []
estimate = False
for path in arguments.macro:
    text = read(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    for cell in cells:
        if cell not in used:
            continue
        voltage, temperature = conditions(path, text)
        if text.startswith(MARK) and "ESTIMATE" in text.split("*/", 1)[0]:
            rows.append(f"{cell:<20} view at {describe(voltage, temperature)}, itself an estimate")
            estimate = True
        elif (voltage, temperature) != own:
            rows.append(f"{cell:<20} typical view only ({describe(voltage, temperature)})")
            estimate = True
        else:
            rows.append(f"{cell:<20} view at this corner ({describe(voltage, temperature)})")

# ----------------------------------------------------------------- header ----

header = [f"{MARK} {library.group(1)}, {describe(*own)}",
          f"   Written by write_timing_model from the routed, extracted {arguments.source}."]
if estimate:
    header += ["   ESTIMATE: paths through the macros below are timed with views of",
               "   another corner, and without derate."]
elif rows:
    header += ["   The macros below are timed with views of this corner."]
header += [f"     {row}" for row in rows]
header[-1] += " */"

with open(arguments.liberty, "w") as stream:
    stream.write("\n".join(header) + "\n" + view)
print(f"liberty_mark: {arguments.liberty} {'ESTIMATE' if estimate else 'corner views'}, {len(rows)} macros")
