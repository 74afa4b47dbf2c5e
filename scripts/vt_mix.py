#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_mix.py : threshold voltage mix per level and overall
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="slice netlist or database")
parser.add_argument("--top", required=True, help="top netlist or database")
parser.add_argument("--build", required=True)
parser.add_argument("--limit", type=float, default=25.0, help="SLVT share, percent")
parser.add_argument("--stage", required=True, help="what the inputs are, printed with the verdict")
arguments = parser.parse_args()

SLICES = 4
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
BLOCKS = ("fakeram", "fakeregfile", "vpu_slice")


def fail(text):
    print(f"vt_mix: FAIL {text}")
    sys.exit(1)


def netlist(path, name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if not path.endswith(".odb"):
        return path
    os.makedirs(arguments.build, exist_ok=True)
    written = os.path.join(arguments.build, f"{name}.v")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", "scripts/write_netlist.tcl"],
                         env=dict(os.environ, DATABASE=path, NETLIST=written),
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not os.path.isfile(written):
        fail(f"openroad could not write the netlist of {path}")
    return written


# Every statement other than a declaration is an instance, and its first
# word is the master
def count(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)
    mix = {"SL": 0, "L": 0, "R": 0}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|L|R)", words[0])
        if match and match.group(1).startswith(PHYSICAL):
            continue
        if match:
            mix[match.group(2)] += 1
        elif not words[0].startswith(BLOCKS):
            fail(f"unparsed statement in {path}: {' '.join(words[:3])}")
    if sum(mix.values()) == 0:
        fail(f"no standard cells in {path}")
    return mix


# ------------------------------------------------------------------ counts ----

slice_mix = count(netlist(arguments.slice, "vt_slice"))
top_mix = count(netlist(arguments.top, "vt_top"))
overall = {vt: SLICES * slice_mix[vt] + top_mix[vt] for vt in slice_mix}

failed = 0
for name, mix in (("vpu_slice", slice_mix), ("vpu", top_mix), ("overall", overall)):
    total = sum(mix.values())
    share = {vt: 100.0 * mix[vt] / total for vt in mix}
    state = "PASS" if share["SL"] <= arguments.limit else "FAIL"
    failed += state == "FAIL"
    print(f"vt_mix: {state} {name:9s} SLVT {share['SL']:5.1f}%  LVT {share['L']:5.1f}%  RVT {share['R']:5.1f}%  "
          f"of {total} cells (SLVT limit {arguments.limit:g}%)")

if failed:
    fail(f"{arguments.stage}: SLVT above {arguments.limit:g}% at {failed} of 3 levels")
print(f"vt_mix: PASS {arguments.stage}: slice {arguments.slice}, top {arguments.top}")
