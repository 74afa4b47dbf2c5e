#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_total.py : static IR drop of slice and top added per rail
# -----------------------------------------------------------------------------

import argparse
import json
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="sign-off report.json of vpu_slice")
parser.add_argument("--top", required=True, help="sign-off report.json of vpu")
parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, per rail")
arguments = parser.parse_args()


def fail(text):
    print(f"ir_total: FAIL {text}")
    sys.exit(1)


# Drop per supply net, from the items of the ir check. The largest of them
# must agree with the report's ir_drop_pct figure.
def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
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
    return nets


slice_drops = drops(arguments.slice)
top_drops = drops(arguments.top)
if set(slice_drops) != set(top_drops):
    fail(f"the levels report different rails: slice {sorted(slice_drops)}, top {sorted(top_drops)}")

failed = 0
for net in sorted(slice_drops):
    total = slice_drops[net] + top_drops[net]
    state = "PASS" if total <= arguments.limit else "FAIL"
    failed += state == "FAIL"
    print(f"ir_total: {state} {net:6s} slice {slice_drops[net]:.3f}% + top {top_drops[net]:.3f}% = {total:.3f}% "
          f"(limit {arguments.limit:g}%)")

if failed:
    fail(f"{failed} rail(s) above {arguments.limit:g}%")
print(f"ir_total: PASS {len(slice_drops)} rails")
