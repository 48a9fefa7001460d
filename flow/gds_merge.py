# ===========================================================================
# gds_merge.py : final DEF and kit cells into one GDS
# ===========================================================================
# $PYTHON_EXE flow/gds_merge.py FINAL.def OUT.gds

import os
import sys

import klayout.db as db

DEF_FILE, GDS_FILE = sys.argv[1], sys.argv[2]
KIT = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

TECH_LEF = os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(KIT, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]
MACRO_LEFS = [os.path.join(KIT, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32")]
CELL_GDS = [os.path.join(KIT, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in ("L", "SL")]

# The SRAM views are abstracts with no layout, so their cells stay empty.
EMPTY_ALLOWED = ("fakeram",)

# ---------------------------------------------------------------------------
# DEF with the kit's layer map
# ---------------------------------------------------------------------------
# LEF paths are given in full, since the technology file's own paths count
# from the DEF's folder.
technology = db.Technology()
technology.load(os.path.join(KIT, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [TECH_LEF] + CELL_LEFS + MACRO_LEFS
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(DEF_FILE, options)
top = layout.top_cell()

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------
# Each cell that the DEF places is replaced by its layout from the kit.
placed = {cell.name: cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
filled = set()
for gds in CELL_GDS:
    library = db.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = placed.get(source.name)
        if target is None or source.name in filled:
            continue
        target.clear()
        target.copy_tree(source)
        filled.add(source.name)

missing = sorted(name for name in placed
                 if name not in filled and not name.startswith(EMPTY_ALLOWED) and layout.cell(name).is_empty())
if missing:
    print("gds_merge: cells without layout: " + " ".join(missing[:20]))
    sys.exit(1)

layout.write(GDS_FILE)
print(f"gds_merge: {len(filled)} cell layouts, top {top.name}, written {GDS_FILE}")
