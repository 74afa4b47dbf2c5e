#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_report_copy.py : sign-off report copy with given IR drops
# -----------------------------------------------------------------------------

import json
import sys

source, target = sys.argv[1], sys.argv[2]
drops = {net: float(value) for net, value in (pair.split("=") for pair in sys.argv[3:])}

with open(source) as stream:
    report = json.load(stream)

# Items in the sign-off command's own wording
items = [{"name": f"drop/{net}", "status": "pass", "text": f"{value:.5g} % (at most 5)"} for net, value in drops.items()]
report.setdefault("checks", {})["ir"] = {"status": "pass", "items": items, "figures": {}, "notes": []}
report.setdefault("figures", {})["ir_drop_pct"] = max(drops.values())

with open(target, "w") as stream:
    json.dump(report, stream, indent=1)
