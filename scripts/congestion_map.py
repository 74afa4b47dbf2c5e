# -----------------------------------------------------------------------------
# congestion_map.py : picture and worst bins of a band's congestion
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import sys

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--data", required=True, help="output folder of flow/vpu/congestion_map.tcl")
parser.add_argument("--band", default="south", choices=["south", "north"])
parser.add_argument("--png", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--worst", type=int, default=10)
arguments = parser.parse_args()

layers = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(text):
    print(f"congestion_map: FAIL {text}")
    sys.exit(1)


def read_csv(name, columns):
    path = os.path.join(arguments.data, name)
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        fail(f"{path} cannot be read ({error})")
    if not rows:
        fail(f"{path} holds no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def number(row, column, kind=float):
    try:
        return kind(row[column])
    except (TypeError, ValueError):
        fail(f"unparsed {column} in bin {row.get('band')} {row.get('row')} {row.get('column')}: {row[column]!r}")


# ------------------------------------------------------------------- data ----

bins = read_csv("bins.csv", ["band", "row", "column", "x0", "y0", "x1", "y1", "layer", "capacity",
                             "blockage", "wire", "overflow_gcells", "peak", "row_area", "cell_area", "density"])
trunk = read_csv("trunk.csv", ["net", "layer", "x0", "y0", "x1", "y1", "run", "pin"])

for row in bins:
    for column in ("x0", "y0", "x1", "y1", "peak", "row_area", "cell_area", "density"):
        row[column] = number(row, column)
    for column in ("capacity", "blockage", "wire", "overflow_gcells"):
        row[column] = number(row, column, int)
    row["demand"] = row["blockage"] + row["wire"]
    row["ratio"] = row["demand"] / row["capacity"] if row["capacity"] else 0.0

# Every band must cover its whole grid of bins on every layer, so that a
# cut-short file cannot pass for a clear band
for name in ("south", "north"):
    grid = {(row["row"], row["column"], row["layer"]) for row in bins if row["band"] == name}
    rows = {entry[0] for entry in grid}
    columns = {entry[1] for entry in grid}
    if not grid:
        fail(f"no bin of the {name} band in {arguments.data}")
    if len(grid) != len(rows) * len(columns) * len(layers):
        fail(f"the {name} band has {len(grid)} bins, not {len(rows)} rows x {len(columns)} columns x {len(layers)} layers")
band = [row for row in bins if row["band"] == arguments.band]

band_low = min(row["y0"] for row in band)
band_high = max(row["y1"] for row in band)
band_west = min(row["x0"] for row in band)
band_east = max(row["x1"] for row in band)

# ---------------------------------------------------------------- picture ----

# One panel a layer and one of cell density, stacked from M2 at the top.
# Ten colour steps of 10% each, and a step of its own for bins over capacity.
picture = kdb.Layout()
picture.dbu = 0.001
cell = picture.create_cell(f"{arguments.band}_band")
steps = [picture.layer(10 + step, 0) for step in range(11)]
frame = picture.layer(1, 0)
runs = picture.layer(2, 0)
labels = picture.layer(3, 0)

# The band is drawn twice its height, so that its bin rows read clearly
stretch = 2.0
height = stretch * (band_high - band_low)
gap = 0.4 * height
panels = layers + ["cells"]


def box(x0, y0, x1, y1):
    return kdb.DBox(x0, y0, x1, y1)


def panel_box(x0, y0, x1, y1, offset):
    return box(x0, offset + stretch * (y0 - band_low), x1, offset + stretch * (y1 - band_low))


def label(text, x, y, size):
    shape = kdb.DText(text, kdb.DTrans(kdb.DVector(x, y)))
    shape.size = size
    cell.shapes(labels).insert(shape)


for index, panel in enumerate(panels):
    offset = -index * (height + gap)
    for row in band:
        if row["layer"] != ("M2" if panel == "cells" else panel):
            continue
        value = row["density"] if panel == "cells" else row["ratio"]
        step = 10 if value > 1.0 else min(9, int(value * 10))
        cell.shapes(steps[step]).insert(panel_box(row["x0"], row["y0"], row["x1"], row["y1"], offset))
    cell.shapes(frame).insert(panel_box(band_west, band_low, band_east, band_high, offset))
    label("cell density" if panel == "cells" else f"{panel} demand / capacity", band_west, offset + height + 1, 3.0)
    for guide in trunk:
        if guide["layer"] != panel or guide["run"] != "1":
            continue
        x0, y0, x1, y1 = (number(guide, column) for column in ("x0", "y0", "x1", "y1"))
        if y1 <= band_low or y0 >= band_high:
            continue
        y0, y1 = max(y0, band_low), min(y1, band_high)
        # A run is drawn on the middle of its gcells, at least 1 um wide
        x_middle, y_middle = (x0 + x1) / 2, (y0 + y1) / 2
        x_half = max(0.5, (x1 - x0) / 2 - 0.2)
        y_half = max(0.25, (y1 - y0) / 2 - 0.1)
        cell.shapes(runs).insert(panel_box(x_middle - x_half, y_middle - y_half, x_middle + x_half,
                                           y_middle + y_half, offset))

# Scale along x and the colour key
bottom = -(len(panels) - 1) * (height + gap) - gap
for x in range(0, int(band_east) + 1, 50):
    cell.shapes(frame).insert(box(x - 0.15, bottom + 0.5 * gap, x + 0.15, bottom + gap))
    label(f"{x} um", x - 4, bottom - 4, 3.0)
for step in range(11):
    x = band_west + 20 + 30 * step
    cell.shapes(steps[step]).insert(box(x, bottom - 14, x + 28, bottom - 10))
    label("over 100%" if step == 10 else f"{10 * step} to {10 * step + 10}%", x, bottom - 20, 3.0)
label("black: clock-trunk guide runs", band_west + 360, bottom - 14, 3.0)

path = arguments.png + ".oas"
picture.write(path)
palette = [0x2c3e8c, 0x2a6fbb, 0x3a9bd0, 0x66c2a5, 0xa6d96a, 0xe6f08a, 0xfee08b, 0xfdae61, 0xf46d43, 0xd73027,
           0x7f0020]
view = lay.LayoutView()
view.load_layout(path, True)
view.clear_layers()
# KLayout draws the last layer of the list on top
styles = [(f"{10 + step}/0", palette[step], palette[step]) for step in range(11)]
styles += [("1/0", None, 0x000000), ("3/0", None, 0x000000), ("2/0", 0x000000, 0x000000)]
for source, fill, outline in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = outline
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "3.0")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(arguments.png, 2000, 1100)
os.remove(path)

# ------------------------------------------------------------------ table ----

def layer_totals(name):
    lines = []
    for layer in layers:
        rows = [row for row in bins if row["band"] == name and row["layer"] == layer]
        capacity = sum(row["capacity"] for row in rows)
        blockage = sum(row["blockage"] for row in rows)
        wire = sum(row["wire"] for row in rows)
        over = sum(row["overflow_gcells"] for row in rows)
        lines.append(f"{name:6} {layer:6} {capacity:9d} {100.0 * blockage / capacity:9.1f} "
                     f"{100.0 * wire / capacity:6.1f} {100.0 * (blockage + wire) / capacity:7.1f} {over:10d}")
    return lines


cells = {}
for row in band:
    cells[(row["row"], row["column"])] = row
area = sum(row["row_area"] for row in cells.values())
used = sum(row["cell_area"] for row in cells.values())

lines = [f"Band totals, demand = blockage + guide wire, in % of the gcell capacity"]
lines.append(f"{'band':6} {'layer':6} {'capacity':>9} {'blockage':>9} {'wire':>6} {'demand':>7} {'gcells>cap':>10}")
for name in ("south", "north"):
    if any(row["band"] == name for row in bins):
        lines += layer_totals(name)
lines.append("")
lines.append(f"{arguments.band} band cell density {100.0 * used / area:.1f}% ({used:.0f} of {area:.0f} um2 of rows)")
lines.append("")
lines.append(f"Worst {arguments.worst} bins of the {arguments.band} band by demand over capacity, M2 to M7")
lines.append(f"{'x um':>15} {'y um':>12} {'layer':5} {'demand/cap':>12} {'%':>6} {'gcells>cap':>10} "
             f"{'peak gcell':>10} {'cells':>6}")
for row in sorted(band, key=lambda row: row["ratio"], reverse=True)[:arguments.worst]:
    lines.append(f"{row['x0']:7.1f}-{row['x1']:<7.1f} {row['y0']:5.1f}-{row['y1']:<6.1f} {row['layer']:5} "
                 f"{row['demand']:5d}/{row['capacity']:<6d} {100.0 * row['ratio']:6.1f} {row['overflow_gcells']:10d} "
                 f"{100.0 * row['peak']:9.0f}% {100.0 * row['density']:5.1f}%")
text = "\n".join(lines) + "\n"
with open(arguments.table, "w") as stream:
    stream.write(text)
print(text, end="")
print(f"congestion_map: {arguments.png} and {arguments.table} written")
