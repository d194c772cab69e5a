"""Stream the routed DEF of brx to GDS and merge in the cells' and macros' own layouts."""

import os
import sys

import klayout.db as db

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]


def first_existing(paths):
    for path in paths:
        if os.path.exists(path):
            return path
    sys.exit(f"gds merge: none of {paths} exists")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gds_merge.py TOP DEF GDS")
    top, def_file, gds_file = sys.argv[1:]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

    lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    gdss = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    for macro in MACROS:
        lefs.append(first_existing([os.path.join(platform, "lef", macro + ".lef"),
                                    os.path.join(kit, "sg13g2_sram", "lef", macro + ".lef")]))
        gdss.append(first_existing([os.path.join(platform, "gds", macro + ".gds"),
                                    os.path.join(kit, "sg13g2_sram", "gds", macro + ".gds")]))

    # the technology's own DEF settings, with every path absolute, because relative ones count from the DEF's folder
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.macro_resolution_mode = 1
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds merge: no cell {top} in {def_file}")

    # cells and macros get their drawn layouts in place of the LEF outlines
    for gds in gdss:
        layout.read(gds)

    # the libraries' unused cells go, and every cell placed in the top must have been drawn
    # (the kit's memories hold a few empty cells of their own, which are left as they are)
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]:
        layout.delete_cell_rec(index)
    empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
    if empty:
        sys.exit(f"gds merge: {len(empty)} cells have no layout, first {sorted(empty)[0]}")

    # pins on the pin datatype and names on the text datatype, which the kit's decks read
    pins = 0
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype == 2:
            pins += top_cell.shapes(layout.layer(info)).size()
    if pins == 0:
        sys.exit("gds merge: the top cell has no pin shapes")

    layout.write(gds_file)
    print(f"gds merge: {top} with {len(top_cell.called_cells())} cells below it, {pins} pin shapes, written to {gds_file}")


if __name__ == "__main__":
    main()
