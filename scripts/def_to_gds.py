# Streams a routed level to GDS: the DEF's wires and vias, with the kit's cell
# layouts and any partition's GDS merged in by cell name.
#   klayout -zz -r scripts/def_to_gds.py -rd def=DEF -rd out=GDS -rd lefs="..." -rd gds="..."
# The register files have no layout of their own (abstract only) and stay empty.
import os
import re

import pya

# Every LEF must be there, and every macro that the DEF places must be in one:
# the reader would otherwise place an empty dummy of no size, and a mirrored
# instance of it would land a cell height away from its place.
lef_macros = set()
for name in lefs.split():
    if not os.path.isfile(name):
        raise RuntimeError("LEF not found: " + name)
    with open(name) as lef:
        lef_macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = set()
with open(globals()["def"]) as def_file:
    in_components = False
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                placed.add(match.group(1))
missing = sorted(placed - lef_macros)
if missing:
    raise RuntimeError("placed macros in no LEF: " + " ".join(missing[:10]))

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Placed cells become empty cells of their own name (no LEF geometry), filled from the GDS below
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
design = layout.top_cell().name

# The DEF's own vias become cells named by the router, and a partition's GDS
# holds vias of the same names drawn otherwise: the level's own take its name
# as a prefix, so that every partition keeps its drawing.
merged_names = set()
for name in gds.split():
    other = pya.Layout()
    other.read(name)
    merged_names.update(cell.name for cell in other.each_cell())
for cell in list(layout.each_cell()):
    if cell.name != design and not cell.is_empty() and cell.name in merged_names:
        layout.rename_cell(cell.cell_index(), design + "_" + cell.name)

# Cells already filled by an earlier file (the kit's, inside a partition's
# GDS too) are not read twice
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for name in gds.split():
    layout.read(name, merge)

# The kit's files bring every cell of the library; only the used ones stay
for cell in layout.top_cells():
    if cell.name != design:
        cell.prune_cell()

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeregfile")]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:10]))
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError("expected one top cell, found " + " ".join(cell.name for cell in tops))
layout.write(out)
print("gds: %s, top %s, %d cells" % (out, tops[0].name, layout.cells()))
