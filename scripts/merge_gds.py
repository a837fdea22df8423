#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout: the platform's layer map, the kit's cell layouts
as instances, and the top cell's pin shapes also on the drawn datatype."""

import argparse
import fnmatch
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE, DRAWN_DATATYPE = 251, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--black-box", action="append", default=["fakeram*"],
                        help="masters that have no layout, as glob patterns")
    args = parser.parse_args()
    platform = Path(args.platform)

    # The technology's DEF settings, with the LEFs named in full: paths in the .lyt count
    # from the DEF's folder, and a DEF read without its tech LEF loses its vias.
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    lefs = platform / "lef"
    config.lef_files = [str(lefs / "asap7_tech_1x_201209.lef")] + [
        str(lefs / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")] + [
        str(lefs / "fakeram7_256x256.lef"), str(lefs / "fakeram_256x128.lef")]
    # Cells come in as empty placeholders, which the kit's GDS then fills. Regions and
    # placement blockages would land on layers of their own, which no mask has.
    config.macro_resolution_mode = 2
    config.produce_regions = False
    config.produce_placement_blockages = False

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    for vt in ("L", "SL", "R"):
        layout.read(str(platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Library cells that the design doesn't place
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            empty.append(cell.name)
    if empty:
        sys.exit(f"no layout for {len(empty)} masters: {', '.join(sorted(empty)[:10])}")

    # Pin shapes of the top cell on the drawn datatype too, where the decks read metal
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"copied {copied} pin shapes to datatype {DRAWN_DATATYPE}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print(f"wrote {args.out}: {len(list(top.each_child_cell()))} masters placed")


if __name__ == "__main__":
    main()
