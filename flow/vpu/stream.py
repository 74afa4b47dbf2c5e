# -----------------------------------------------------------------------------
# stream.py : vpu GDS with the slice's layout merged in
# -----------------------------------------------------------------------------

import glob
import os
import re
import sys

import klayout.db as kdb

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
definition = os.path.abspath(os.environ["DEF"])
output = os.environ["GDS"]
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])

kit = os.path.abspath("build/kit/lef")
lefs = [kit + "/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(kit + "/asap7sc7p5t_28_*.lef"))
lefs += sorted(glob.glob(kit + "/fake*.lef"))
lefs += [os.path.abspath("build/vpu/slice_views/vpu_slice.lef")]
layouts = [platform + "/gds/asap7sc7p5t_28_%s_220121a.gds" % vt for vt in ("L", "R", "SL")]
slice_layout = os.environ["SLICE_GDS"]

# ------------------------------------------------------------- technology ----

# KLayout finds a technology's LEFs from the DEF's folder. A path that does
# not resolve from there drops the signal vias with a warning only, so the
# platform's layer map is copied with the LEF paths made relative to it.
folder = os.path.dirname(definition)
with open(platform + "/KLayout/asap7.lyt") as source:
    text = source.read()
paths = "".join("<lef-files>%s</lef-files>" % os.path.relpath(lef, folder) for lef in lefs)
text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: paths, text)
technology_file = os.path.join(folder, "klayout.lyt")
with open(technology_file, "w") as target:
    target.write(text)

technology = kdb.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# ------------------------------------------------------------------ merge ----

layout = kdb.Layout()
layout.read(definition, options)
top = layout.cell(design)

# The DEF reader draws each cell from its LEF. Those drawings are emptied
# and filled again from the kit's GDS, while the vias that it made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

# The slice's GDS holds the kit's cells again, with the same drawings, and
# the generated vias under names that give their size. Each cell it brings
# replaces the one of that name, so that none is drawn twice.
slice_options = kdb.LoadLayoutOptions()
slice_options.cell_conflict_resolution = kdb.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(slice_layout, slice_options)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# ------------------------------------------------------------------ check ----

errors = 0
for cell in final.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print("stream: orphan cell %s" % cell.name)
        errors += 1
    if not cell.is_empty():
        continue
    if allow_empty.match(cell.name):
        print("stream: %s has no layout in the kit and stays empty" % cell.name)
    else:
        print("stream: %s has no layout" % cell.name)
        errors += 1

if errors:
    sys.exit(1)
final.write(output)
print("stream: %s, %d cells" % (output, final.cells()))
