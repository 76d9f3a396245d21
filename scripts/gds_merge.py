#!/usr/bin/env python3
import os
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_merge.py LAYOUT.def OUT.gds")
    def_path, gds_path = sys.argv[1:]
    platform = os.environ["PLATFORM_DIR"]

    # TECHNOLOGY
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(platform, "lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef")] + os.environ["MACRO_LEFS"].split()
    config.read_lef_with_def = False

    # CELL LAYOUTS
    # The register files have no layout in the kit, so they stay as their
    # LEF abstracts; every standard cell must come from the kit's GDS.
    cells = db.Layout()
    for tag in ("R", "L", "SL"):
        cells.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))
    config.macro_layouts = [cells]

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.is_empty() and not cell.name.startswith("fakeregfile"):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")

    layout.write(gds_path)
    print(f"gds_merge: wrote {gds_path}, top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
