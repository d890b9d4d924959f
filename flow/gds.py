"""Merge the final DEF with the cell layouts of the ASAP7 kit into one GDS.

Usage: python3 flow/gds.py FINAL.def OUT.gds
Needs the klayout module and PLATFORM_DIR.
"""

import os
import sys

import klayout.db as db

# macros that the kit ships without a layout; they stay empty cells, which
# the layout checks take as black boxes drawn by their LEF pins
BLACK_BOXES = {"fakeram_256x128", "fakeram_256x64"}

CELL_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")

# the kit's GDS unit, finer than the DEF's
DBU = 0.00025

# datatypes of the kit's layer map: drawn shapes, pins and labels
DRAWN, PIN = 0, 251


def main(def_file, gds_file):
    platform = os.environ["PLATFORM_DIR"]
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute LEF paths, since the technology's count from the DEF's folder
    # and a stream from elsewhere would lose its vias with only a warning
    config.lef_files = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
        "fakeram_256x64.lef",
    )]
    config.read_lef_with_def = False
    config.dbu = DBU
    options.lefdef_config = config

    layout = db.Layout()
    layout.dbu = DBU
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: the DEF gives {len(tops)} top cells")
    top = tops[0]

    # cell views from the DEF's LEF give way to the kit's layouts; the via
    # cells that the DEF reader makes stay as they are
    masters = {name for name in (layout.cell(index).name for index in top.called_cells())
               if name.endswith(CELL_SUFFIXES) or name in BLACK_BOXES}
    for name in masters:
        layout.cell(name).clear()
    for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
        layout.read(os.path.join(platform, "gds", name))

    # the library files bring cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = sorted(name for name in masters if layout.cell(name).is_empty() and layout.cell(name).child_instances() == 0)
    missing = [name for name in empty if name not in BLACK_BOXES]
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells: {', '.join(missing[:10])}")

    # port shapes are written on the pin datatype alone: copy them to the drawn
    # one, so that the design rule deck sees the metal under each label
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        drawn = layout.layer(info.layer, DRAWN)
        shapes = top.shapes(index)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    layout.write(gds_file, save)
    print(f"gds: {top.name} with {len(masters)} cell masters, {copied} pin shapes copied to the drawn datatype")
    print(f"gds: {len(empty)} macros without a layout: {', '.join(empty)}")
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
