#!/usr/bin/env python3
"""Stream a routed ical DEF to GDS, with the kit's cells merged as instances."""

import argparse
import glob
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="ical")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    args = parser.parse_args()

    # Take the reader settings and layer map from the platform's technology
    # The .lyt names its LEFs relative to the DEF's folder, so they are
    # replaced here by absolute paths, or the signal vias would be lost.
    tech = db.Technology()
    tech.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = os.path.join(args.platform, "lef")
    cell_lefs = sorted(path for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) if "SRAM" not in path)
    lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef"), *cell_lefs, os.path.join(lef_dir, "fakeram_256x64.lef")]
    lefdef.read_lef_with_def = False
    # Leave the cells empty for the kit's GDS to fill, so that they stay instances
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = tech.dbu
    print(f"def2gds: reading {args.def_file}")
    layout.read(args.def_file, options)

    # Merge the cells' layouts
    gds_files = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    for path in gds_files:
        print(f"def2gds: merging {os.path.basename(path)}")
        layout.read(path)

    # Check that every placed cell has a layout
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"def2gds: no top cell {args.top}")
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("fakeram_")})
    if empty:
        sys.exit(f"def2gds: cells without a layout: {', '.join(empty[:10])}")
    orphans = [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for cell in orphans:
        cell.prune_cell()
    print(f"def2gds: {len(list(top.each_child_cell()))} masters under {args.top}, {len(orphans)} unused cells dropped")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)
    print(f"def2gds: wrote {args.out}")


if __name__ == "__main__":
    main()
