#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys

import klayout.db as db


def placed_masters(def_file):
    masters = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"] and len(words) > 2:
                masters.add(words[2])
    if not masters:
        sys.exit(f"FAIL: no components in {def_file}")
    return masters


def platform_file(*parts):
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", *parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="block LEF beside the kit's")
    parser.add_argument("--gds", action="append", default=[], help="block GDS beside the kit's")
    parser.add_argument("--empty", action="append", default=[], help="cells that have no layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(platform_file("KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    kit_lefs = [platform_file("lef", name) for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef")]
    config.lef_files = [os.path.abspath(path) for path in kit_lefs + args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: no cell {args.top} in {args.def_file}")

    # each placed master takes its drawn layout, or is emptied if it has none
    kit_gds = [platform_file("gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    drawn = {}
    for path in kit_gds + args.gds:
        source = db.Layout()
        source.read(path)
        for cell in source.top_cells():
            drawn.setdefault(cell.name, (source, cell.cell_index()))
    masters = placed_masters(args.def_file)
    missing = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            missing.append(name)
        elif name in drawn:
            source, source_index = drawn[name]
            cell.clear()
            cell.copy_tree(source.cell(source_index))
        elif any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
            cell.clear()
        else:
            missing.append(name)
    layout.cleanup()
    if missing:
        sys.exit(f"FAIL: no layout for {len(missing)} masters: {' '.join(sorted(missing)[:20])}")

    layout.write(args.out)
    print(f"{args.out}: top {args.top}, {len(masters)} masters placed")


if __name__ == "__main__":
    main()
