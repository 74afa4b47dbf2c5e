# -----------------------------------------------------------------------------
# image.py : KLayout picture of a placed or routed DEF
# -----------------------------------------------------------------------------

import glob
import os

import klayout.db as kdb
import klayout.lay as lay

kit = "build/kit/lef"
lefs = [kit + "/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(kit + "/asap7sc7p5t_28_*.lef"))
lefs += sorted(glob.glob(kit + "/fake*.lef"))

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.special_routing_suffix = ".SPECIAL"
options.lefdef_config.special_routing_datatype = 50
source = kdb.Layout()
source.read(os.environ["DEF"], options)
top = source.top_cell()

# Picture layers: die, cells, banks, M5 straps, M6 pins, signal pins, and
# routed wires
picture = kdb.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
layers = {name: picture.layer(number, 0) for number, name in enumerate(
    ["die", "cells", "banks", "straps", "pins", "ports", "wires"], start=1)}

# Bank abstracts carry no outline shape, so their boxes come from the LEF size
sizes = {}
for lef in lefs:
    if os.path.basename(lef).startswith("fake"):
        with open(lef) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                if words[:1] == ["SIZE"]:
                    sizes[macro] = kdb.Box(0, 0, round(float(words[1]) / source.dbu), round(float(words[3]) / source.dbu))

cell.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        cell.shapes(layers["banks"]).insert(sizes[name].transformed(instance.trans))
    else:
        cell.shapes(layers["cells"]).insert(instance.bbox())

drawn = [("M2", "wires"), ("M3", "wires"), ("M4", "wires"), ("M5", "wires"), ("M6", "wires"),
         ("M5.SPECIAL", "straps"), ("M6.SPECIAL", "pins"), ("M4.PIN", "ports"), ("M5.PIN", "ports")]
for layer, kind in drawn:
    for index in source.layer_indexes():
        if source.get_info(index).name == layer:
            cell.shapes(layers[kind]).insert(top.shapes(index))

path = os.environ["PNG"] + ".oas"
picture.write(path)

# Layer, fill, frame, dither
styles = [
    ("1/0", 0xffffff, 0x000000, 1),
    ("2/0", 0xb0b0b0, 0xb0b0b0, 0),
    ("3/0", 0x3050b0, 0x203080, 0),
    ("4/0", 0xe0a040, 0xe0a040, 0),
    ("5/0", 0x30a030, 0x30a030, 0),
    ("6/0", 0xd02020, 0xd02020, 0),
    ("7/0", 0x7090c0, 0x7090c0, 0),
]
view = lay.LayoutView()
view.load_layout(path, True)
view.clear_layers()
for layer, fill, frame, dither in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = layer
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PNG"], 640, 1000)
os.remove(path)
