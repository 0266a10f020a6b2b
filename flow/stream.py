import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF with the kit's cell and memory layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--map", required=True, help="layer map of the kit's stream format")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # LEF paths given in full: the technology file's own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    lefdef = load.lefdef_config
    lefdef.lef_files = options.lef
    lefdef.map_file = options.map
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"stream: no cell {options.top} in {options.def_file}")

    # the cells read from LEF are abstracts: empty them and take the drawn layouts
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            abstracts.add(cell.name)
            cell.clear()
    for gds in options.gds:
        layout.read(gds)

    missing = sorted(name for name in abstracts if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"stream: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # only the design's own tree goes out, without the other cells of the kit's libraries, and without
    # time stamps, so that the same layout streams to the same file
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(options.top).copy_tree(top)
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    result.write(options.out, save)

    pins = {}
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.datatype in (2, 25):
            count = sum(1 for _ in result.top_cell().each_shape(index))
            if count:
                pins[f"{info.layer}/{info.datatype}"] = count
    print(f"stream: {options.out}, {len(abstracts)} cells drawn, pin and label shapes in the top cell {pins}")


if __name__ == "__main__":
    main()
