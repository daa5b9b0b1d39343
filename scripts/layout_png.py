"""Renders a DEF with its LEF views to a PNG, for the README and runs/.

Usage: $PYTHON_EXE scripts/layout_png.py DEF PNG [WIDTH]
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEFS = [
    f"{FLOW}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    f"{FLOW}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
]


def main():
    def_file, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = LEFS
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    # Metal fill would cover the routing in a picture of this size.
    config.produce_fills = False
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(def_file, options, True)
    view.active_cellview_index = index
    layout = view.cellview(index).layout()
    view.add_missing_layers()
    view.max_hier()
    view.zoom_fit()
    top = layout.top_cell().bbox()
    height = int(width * top.height() / max(top.width(), 1))
    view.save_image(png, width, height)


if __name__ == "__main__":
    main()
