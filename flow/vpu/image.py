# -----------------------------------------------------------------------------
# image.py : KLayout picture of the placed vpu by unit
# -----------------------------------------------------------------------------

import glob
import os
import re

import klayout.db as kdb
import klayout.lay as lay

lefs = sorted(glob.glob("build/kit/lef/*.lef")) + ["build/vpu/slice_views/vpu_slice.lef"]

# Cell sizes from the LEF macros
sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                macro = words[1] if words[0] == "MACRO" else None
            if words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

# Units by register and macro name; unnamed logic is drawn as other cells
units = [
    ("slice", r"^u_slice\d$"),
    ("macro", r"u_queue|u_staging"),
    ("dispatch", r"^(u_dispatch|u_issue|u_scoreboard)\."),
    ("load", r"^u_load_staging\."),
    ("apb", r"^(u_apb|u_status)\."),
    ("store", r"^g_store"),
    ("reduction", r"^(u_reduce|u_store_control)\."),
    ("cells", r""),
]

picture = kdb.Layout()
picture.dbu = 0.001
cell = picture.create_cell("vpu")
layers = {name: picture.layer(number, 0) for number, (name, pattern) in enumerate(units, start=2)}
layers["die"] = picture.layer(1, 0)
layers["pins"] = picture.layer(20, 0)

scale = 1000.0
section = ""
special = False
with open(os.environ["DEF"]) as text:
    for line in text:
        words = line.split()
        if words[:1] == ["UNITS"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            cell.shapes(layers["die"]).insert(kdb.Box(*[round(n * 1000 / scale) for n in numbers[:4]]))
        elif words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
        elif words[:2] == ["END", section]:
            section = ""
        elif section == "COMPONENTS" and words[:1] == ["-"]:
            name = words[1].replace("\\", "")
            master = words[2]
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place or master not in sizes or master.startswith("TAPCELL"):
                continue
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            width, height = sizes[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            for unit, pattern in units:
                if re.search(pattern, name):
                    break
            box = kdb.DBox(x, y, x + width, y + height)
            cell.shapes(layers[unit]).insert(kdb.Box.from_dbox(box.transformed(kdb.DCplxTrans(1 / picture.dbu))))
        elif section == "PINS" and words[:1] == ["-"]:
            special = "SPECIAL" in words
        elif section == "PINS" and ("PLACED" in words or "FIXED" in words) and not special:
            place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
            box = kdb.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0)
            cell.shapes(layers["pins"]).insert(kdb.Box.from_dbox(box.transformed(kdb.DCplxTrans(1 / picture.dbu))))

path = os.environ["PNG"] + ".oas"
picture.write(path)

# Layer, fill, frame, dither
styles = [
    ("1/0", 0xffffff, 0x000000, 1),
    ("2/0", 0xd8e4f0, 0x6080a0, 0),
    ("3/0", 0xe0a040, 0xa07020, 0),
    ("4/0", 0x3050b0, 0x3050b0, 0),
    ("5/0", 0xd08020, 0xd08020, 0),
    ("6/0", 0x8040a0, 0x8040a0, 0),
    ("7/0", 0x30a030, 0x30a030, 0),
    ("8/0", 0xd02020, 0xd02020, 0),
    ("9/0", 0xa0a0a0, 0xa0a0a0, 0),
    ("20/0", 0x000000, 0x000000, 0),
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
view.save_image(os.environ["PNG"], 1400, 720)
os.remove(path)
