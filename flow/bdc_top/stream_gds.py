"""Merge the routed top with the cells' layout and the hardened blocks' own GDS."""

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
    parser.add_argument("--lef", action="append", default=[], help="abstract of a block or memory")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--black-box", action="append", default=[], help="macro without layout, kept empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole: relative ones count from the DEF's folder, and vias go
    # missing with only a warning when they are not found
    technology = db.Technology()
    technology.load(str(args.platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = (
        [str(args.platform / "lef" / "asap7_tech_1x_201209.lef")]
        + [str(args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in THRESHOLDS]
        + args.lef
    )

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

    # A block comes in whole from its own GDS. Its abstract cell is taken out first, and its
    # instances are made again on the block's own top cell. Cells that the top has already
    # (the kit's cells and the vias of the same name) are kept as they are.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.block:
        source = db.Layout()
        source.read(path)
        name = source.top_cell().name
        if source.dbu != layout.dbu:
            sys.exit(f"{path}: database unit {source.dbu:g} um, the top has {layout.dbu:g} um")
        abstract = layout.cell(name)
        if abstract is None:
            sys.exit(f"the DEF places no {name}")
        placements = [instance.cell_inst.dup() for instance in top.each_inst() if instance.cell_index == abstract.cell_index()]
        layout.delete_cell(abstract.cell_index())
        layout.read(path, block_options)
        whole = layout.cell(name)
        for placement in placements:
            placement.cell_index = whole.cell_index()
            top.insert(placement)
        print(f"block {name}: {len(placements)} instances from {path}")

    # the top's tree alone, without the kit's unused cells
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    orphans = sorted(cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0)
    for name in empty:
        if name in args.black_box:
            count = merged.cell(name).child_instances() + sum(
                1 for instance in merged.cell(args.top).each_inst() if instance.cell.name == name
            )
            print(f"black box {name}: {count} instances, an empty cell, since the kit has no layout for it")
        else:
            print(f"error: cell {name} has no layout")
    for name in orphans:
        print(f"error: cell {name} is placed nowhere")

    merged.write(args.out)
    print(f"{args.out}: {merged.cells()} cells, top {args.top}, dbu {merged.dbu:g} um")
    failed = [name for name in empty if name not in args.black_box] + orphans
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
