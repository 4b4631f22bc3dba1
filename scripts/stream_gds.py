"""Merge a routed DEF with the cells' own layout into one GDS, on the kit's layer map."""

import argparse
import pathlib
import sys

import klayout.db as db

THRESHOLDS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole: relative ones count from the DEF's folder, and vias go
    # missing with only a warning when they are not found
    technology = db.Technology()
    technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = [str(args.platform / "lef" / "asap7_tech_1x_201209.lef")] + [
        str(args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS
    ]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"the DEF has no cell {args.top}")

    # cells keep only their name from the LEF, and take their shapes from the kit's GDS;
    # vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in THRESHOLDS:
        layout.read(str(args.platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # the top's tree alone, without the kit's unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    orphans = sorted(cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0)
    for name in empty:
        print(f"error: cell {name} has no layout")
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")

    merged.write(args.out)
    print(f"{args.out}: {merged.cells()} cells, top {args.top}, dbu {merged.dbu:g} um")
    sys.exit(1 if empty or orphans else 0)


if __name__ == "__main__":
    main()
