#!/usr/bin/env python3
"""Draws a PNG of a level from its DEF (or GDS) with the kit's layer colours."""
import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF or GDS of the level")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[], help="extra LEF (macros, partitions)")
parser.add_argument("--size", type=int, default=800)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
if not os.path.exists(args.layout):
    sys.exit(f"no layout at {args.layout}")

# Technology and cell views
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")] + args.lef
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.load_layout(args.layout, options, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(args.png, args.size, args.size)
print(f"wrote {args.png}")
