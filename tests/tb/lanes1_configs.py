#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lanes1_configs.py : sign-off configurations of both levels at LANES = 1
# -----------------------------------------------------------------------------
# Writes, under the folder given, copies of design.json, designs/vpu_slice.json,
# signoff/vpu.toml and signoff/vpu_slice.toml for the one-lane design:
# VPU_LANES=1 defined for the design and the bench, +lanes=1 added to every run,
# and the workload's sustained floor halved, as the specification's section 5
# sets it (3 or more against 6). These files are generated and not committed;
# make function-lanes1 runs the sign-off command's function checks on them.
import json
import re
import sys
from pathlib import Path


def one_lane(design):
    design["defines"] = design.get("defines") or []
    design["defines"].append("VPU_LANES=1")
    bench = design["bench"]
    bench["defines"] = (bench.get("defines") or []) + ["VPU_LANES=1"]
    runs = []
    for plusargs in bench["plusargs"]:
        words = []
        for word in plusargs.split():
            match = re.fullmatch(r"\+min_fma_per_cycle=([0-9.]+)", word)
            if match:
                word = "+min_fma_per_cycle=%.1f" % (float(match.group(1)) / 2)
            words.append(word)
        runs.append(" ".join(words + ["+lanes=1"]))
    bench["plusargs"] = runs
    return design


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lanes1_configs.py FOLDER")
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for design_file, toml_file, name in (("design.json", "signoff/vpu.toml", "vpu"),
                                         ("designs/vpu_slice.json", "signoff/vpu_slice.toml", "vpu_slice")):
        design = one_lane(json.loads(Path(design_file).read_text()))
        if not any("min_fma_per_cycle" in run for run in design["bench"]["plusargs"]):
            sys.exit(f"{design_file}: no run sets min_fma_per_cycle")
        (out / f"{name}_lanes1.json").write_text(json.dumps(design, indent=2) + "\n")
        text = Path(toml_file).read_text()
        text, count = re.subn(r'(?m)^design\s*=\s*"[^"]*"', f'design  = "{out}/{name}_lanes1.json"', text)
        if count != 1:
            sys.exit(f"{toml_file}: {count} design lines, one is needed")
        (out / f"{name}_lanes1.toml").write_text(text)
        print(f"{out}/{name}_lanes1.toml")


main()
