# ============================================================================
# layout_picture.py  Render a placed or routed DEF to a PNG
# ============================================================================
# Usage: $PYTHON_EXE scripts/layout_picture.py DEF OUT.png [WIDTH]

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")

# Technology and cell views
lefs = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
    os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef"),
]

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (99/0)"

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()

layout = view.active_cellview().layout()
box = view.box()
height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(png_path, width, height)
print(f"wrote {png_path} ({width} x {height})")
