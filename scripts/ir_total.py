#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_total.py : static IR drop of slice and top added per rail
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="sign-off report.json of vpu_slice")
parser.add_argument("--top", required=True, help="sign-off report.json of vpu")
parser.add_argument("--stand-in", required=True, help="report.txt of check-ir-top")
parser.add_argument("--pending", required=True, help="sign-off's pending list")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
arguments = parser.parse_args()


def fail(text):
    print(f"ir_total: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error})")


# --------------------------------------------------------------- sign-off ----

# Drop per supply net, from the items of the ir check. The largest of them
# must agree with the report's ir_drop_pct figure.
def signoff_drops(path):
    try:
        report = json.loads(read(path))
    except ValueError as error:
        fail(f"{path} cannot be read ({error})")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure):
        fail(f"{path} holds no ir_drop_pct figure")
    nets = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{path}: no drop measured for {net} ({item.get('text', '')})")
        nets[net] = float(match.group(1))
    if not nets:
        fail(f"{path} holds no drop per supply net")
    if not math.isclose(max(nets.values()), figure, rel_tol=1e-3, abs_tol=1e-4):
        fail(f"{path}: worst net drop {max(nets.values()):g}% disagrees with ir_drop_pct {figure:g}%")
    return report, nets


slice_report, slice_drops = signoff_drops(arguments.slice)
top_report, top_drops = signoff_drops(arguments.top)
if set(slice_drops) != set(top_drops):
    fail(f"the levels report different rails: slice {sorted(slice_drops)}, top {sorted(top_drops)}")
rails = sorted(slice_drops)

# --------------------------------------------------------------- stand-in ----

# check-ir-top's drop per rail, from its verdict lines. The percentage is
# taken from the millivolts, which carry one more digit.
path = arguments.stand_in
text = read(path)
if "development run" in text:
    fail(f"{path} comes from a development run, not from sign-off's power")
stand_in_drops = {}
for match in re.finditer(r"^ir_top: (?:PASS|FAIL) (\w+) ([0-9.]+) mV, ([0-9.]+)% of ([0-9.]+) V ", text, re.M):
    net, millivolts, percent, supply = match.group(1), *map(float, match.group(2, 3, 4))
    value = millivolts / supply / 10
    if abs(value - percent) > 0.006:
        fail(f"{path}: {net} {millivolts} mV of {supply} V disagrees with its {percent}%")
    stand_in_drops[net] = value
for net in rails:
    if net not in stand_in_drops:
        fail(f"{path} holds no {net} figure")

# The stand-in must have added the same slice figures and drawn the power
# of the same sign-off run
match = re.search(r"^Slice drop: (\S+), (.*)$", text, re.M)
if not match:
    fail(f"{path} holds no slice drop line")
stand_in_slice = dict(re.findall(r"(\w+) ([0-9.]+)%", match.group(2)))
for net in rails:
    if net not in stand_in_slice or abs(float(stand_in_slice[net]) - slice_drops[net]) > 1e-4:
        fail(f"{path} added a slice {net} drop of {stand_in_slice.get(net, 'none')}%, "
             f"{arguments.slice} gives {slice_drops[net]:g}%")

match = re.search(r"^\s*total per net\s+([0-9.]+) mW", text, re.M)
power = top_report.get("figures", {}).get("power_mw")
if not match:
    fail(f"{path} holds no total power")
if not isinstance(power, (int, float)) or abs(float(match.group(1)) - power) > 0.005 * power:
    fail(f"{path} drew {match.group(1)} mW, {arguments.top} gives power_mw {power}")
if os.path.getmtime(path) < os.path.getmtime(arguments.top):
    fail(f"{path} is older than {arguments.top}, so check-ir-top has not run on this sign-off run")

database = re.search(r"^Database: (\S+)", text, re.M)

# ------------------------------------------------------------------ judge ----

# The stand-in judges only while the top's ir item stands as a tool: row of
# the pending list, under the name that sign-off gives the top
design = top_report.get("name")
if not isinstance(design, str) or not design:
    fail(f"{arguments.top} names no design")
tool_row = False
for number, line in enumerate(read(arguments.pending).splitlines(), 1):
    if not line.strip() or line.lstrip().startswith("#"):
        continue
    fields = line.split(None, 1)
    if len(fields) != 2:
        fail(f"{arguments.pending}:{number}: row without a reason")
    key, reason = fields
    parts = key.split(":")
    if len(parts) == 2 and parts[1] == "ir" and fnmatch.fnmatchcase(design, parts[0]):
        tool_row = tool_row or reason.startswith("tool:")

print(f"ir_total: slice {arguments.slice} (sign-off ir)")
print(f"ir_total: top   {arguments.top} (sign-off ir)")
print(f"ir_total: top   {path} (check-ir-top on {database.group(1) if database else 'an unnamed database'})")
print(f"ir_total: {'rail':<5s} {'slice':>7s} {'top, stand-in':>14s} {'total':>7s} {'top, sign-off':>14s} {'total':>7s}")
totals = {}
for net in rails:
    totals[net] = (slice_drops[net] + stand_in_drops[net], slice_drops[net] + top_drops[net])
    print(f"ir_total: {net:<5s} {slice_drops[net]:6.3f}% {stand_in_drops[net]:13.3f}% {totals[net][0]:6.3f}% "
          f"{top_drops[net]:13.3f}% {totals[net][1]:6.3f}%")

if tool_row:
    judge = 0
    print(f"ir_total: the stand-in's totals judge, since {design}:ir is a 'tool:' row of {arguments.pending} "
          f"and check-ir-top stands in for sign-off's top figure")
else:
    judge = 1
    print(f"ir_total: sign-off's totals judge, since {design}:ir is no 'tool:' row of {arguments.pending}, "
          f"so no stand-in is taken")

failed = 0
for net in rails:
    total = totals[net][judge]
    state = "PASS" if total <= arguments.limit else "FAIL"
    failed += state == "FAIL"
    print(f"ir_total: {state} {net} {total:.3f}% (limit {arguments.limit:g}%)")

label = "the stand-in's" if judge == 0 else "sign-off's"
if failed:
    fail(f"{failed} rail(s) above {arguments.limit:g}% on {label} totals")
print(f"ir_total: PASS {len(rails)} rails on {label} totals")
