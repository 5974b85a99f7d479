#!/usr/bin/env python3
"""GDS of cep_top from the routed DEF"""

import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

EMPTY_ALLOWED = ("fakeram",)


def main():
    routed_def, gds_out = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
    )]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds") for flavor in ("L", "R", "SL")]

    # Take the kit's layer map for LEF and DEF shapes
    technology = tree.parse(os.path.join(platform, "KLayout", "asap7.lyt"))
    layer_map = technology.find("reader-options/lefdef/layer-map").text
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.map_file = ""
    config.layer_map = db.LayerMap.from_string(layer_map.replace("layer_map(", "").rstrip(")").replace("';'", "\n").strip("'"))
    config.create_other_layers = True
    config.produce_cell_outlines = False
    config.dbu = 0.00025
    # Cells come as empty shells, to be filled from the kit's GDS
    config.macro_resolution_mode = 2

    # Read the routed layout
    print(f"gds: reading {routed_def}")
    layout = db.Layout()
    layout.read(routed_def, options)
    top = layout.top_cell()

    # Fill the cells from the kit's GDS
    for path in cell_gds:
        print(f"gds: merging {os.path.basename(path)}")
        layout.read(path)

    # Check that every used cell has content
    empty = []
    for cell in top.each_child_cell():
        child = layout.cell(cell)
        if child.is_empty() and not child.name.startswith(EMPTY_ALLOWED):
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")

    # Keep one top cell
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(gds_out)
    print(f"gds: wrote {gds_out}, top cell {top.name}")


if __name__ == "__main__":
    main()
