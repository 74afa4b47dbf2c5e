#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_cut.py : clear the supply pins of an abstract's obstruction
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract written by write_abstract_lef, rewritten in place")
parser.add_argument("--layer", required=True, help="layer of the supply pins")
parser.add_argument("--spacing", type=float, required=True, help="clearance to each pin, um")
arguments = parser.parse_args()


def fail(text):
    print(f"abstract_cut: FAIL {arguments.lef}, {text}")
    sys.exit(1)


with open(arguments.lef) as stream:
    lines = stream.read().split("\n")

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")

# ------------------------------------------------------------ supply pins ----

pins = []
supply = False
layer = None
for line in lines:
    if re.match(r"^\s*PIN\s+\S+\s*$", line):
        supply = False
        layer = None
    if re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line):
        supply = True
    match = LAYER.match(line)
    if match:
        layer = match.group(1)
    match = RECT.match(line)
    if supply and layer == arguments.layer and match:
        pins.append(tuple(float(value) for value in match.groups()))
    if re.match(r"^\s*OBS\s*$", line):
        break
if not pins:
    fail(f"no supply pin on {arguments.layer}")

# Straps run along y when they share their y extent, along x when they
# share their x extent. Along the straps' direction the obstruction stays
# whole beyond their ends; across it, strips are kept between the straps.
if len({(pin[1], pin[3]) for pin in pins}) == 1:
    along, across = 1, 0
elif len({(pin[0], pin[2]) for pin in pins}) == 1:
    along, across = 0, 1
else:
    fail(f"the supply pins on {arguments.layer} do not share one extent")
start = pins[0][along]
end = pins[0][along + 2]
spans = sorted((pin[across], pin[across + 2]) for pin in pins)


def rect(low_across, low_along, high_across, high_along):
    corners = [0.0] * 4
    corners[across], corners[along] = low_across, low_along
    corners[across + 2], corners[along + 2] = high_across, high_along
    return "     RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*corners)


# ------------------------------------------------------------ obstruction ----

output = []
in_obstruction = False
layer = None
cut = 0
for line in lines:
    if re.match(r"^\s*OBS\s*$", line):
        in_obstruction = True
    match = LAYER.match(line)
    if match:
        layer = match.group(1)
    match = RECT.match(line)
    if not (in_obstruction and layer == arguments.layer and match):
        output.append(line)
        continue
    box = [float(value) for value in match.groups()]
    cut += 1
    output.append(rect(box[across], box[along], box[across + 2], start))
    output.append(rect(box[across], end, box[across + 2], box[along + 2]))
    low = box[across]
    for pin_low, pin_high in spans:
        if pin_low - arguments.spacing > low:
            output.append(rect(low, start, pin_low - arguments.spacing, end))
        low = max(low, pin_high + arguments.spacing)
    if box[across + 2] > low:
        output.append(rect(low, start, box[across + 2], end))
if cut != 1:
    fail(f"{cut} obstruction rectangles on {arguments.layer}, expected one")

with open(arguments.lef, "w") as stream:
    stream.write("\n".join(output))
print(f"abstract_cut: {arguments.layer} obstruction of {arguments.lef} cut around {len(pins)} supply pins")
