"""Check the hand-off views of a level's build for the hand-off cell name.

    check_handoff.py --build B --design D --top TOP --cell CELL --pins PINS [--handoff DIR]

Run by `make check-handoff` with $PYTHON_EXE (klayout's module). Items, one PASS or FAIL line each:

* D.v, D.lef, D_typ/_slow/_fast.spef, D_func/_shift.sdc: every place where the cell name stands (the
  netlist's module declaration; the LEF's MACRO, FOREIGN and the macro's END; the SPEF's *DESIGN; the
  SDC's current_design) is found once and names CELL, and the file equals the tool's own file (B/views/D.v,
  B/views/D.lef, B/final.spef, B/final_slow.spef, B/final_fast.spef, B/views/D_func.sdc,
  B/views/D_shift.sdc) byte for byte once TOP is changed to CELL at the tool file's places.
* D_slow/_typ/_fast.lib: the library is D_CORNER and holds exactly one cell, named CELL, with pins; the
  groups' braces balance. write_timing_model writes the name itself (-cell_name), so there is no other
  file to compare with.
* D.pins and D_acc_loop.txt, which name no cell as written: where CELL is not TOP, the first line is
  '# cell CELL' (pins) or 'cell CELL' (loop report) and the rest equals PINS or B/views/D_acc_loop.txt;
  where CELL is TOP the file equals that source.
* D_sustained.txt: present, with its heading and the commit line. It has no place for a cell name (it
  names the RTL file rtl/TOP.v, not a cell), so no name is checked in it.
* D.gds top cell: exactly one top cell, named CELL, and no cell named TOP where the two differ.
* D.gds geometry: klayout's LayoutDiff between B/final.gds and the hand-off GDS with its top cell named
  back to TOP in memory. It compares the database unit, the layers, the cell list by name, and in every
  cell the instances and, layer by layer, the boxes, polygons, paths and texts with their properties,
  and the bounding boxes; any difference is a FAIL. The GDS header's meta data (library name, dates)
  are not compared.

A missing file, a file that does not parse as expected, or an exception is a FAIL of that item. The last
line is 'check-handoff: PASS' or 'check-handoff: FAIL, N items', and the exit status is 0 or 1 to match.
"""

import argparse
import os
import re
import sys


class Fail(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Fail(f"{path} is missing")
    with open(path, "rb") as handle:
        return handle.read()


# Places of the cell name in the text views, found in any file without knowing the name: for each line
# (index) the label, the span of the name and the name. Written apart from scripts/handoff_names.py, which
# makes the views, so that the check does not share the renamer's reading.
def name_places(kind, data):
    found = []
    macros = set()
    offset = 0
    for index, line in enumerate(data.splitlines(keepends=True)):
        if kind == "spef" and line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
            break  # *DESIGN stands in the header
        patterns = {
            "verilog": [("module", rb"\s*module\s+([^\s(;]+)")],
            "lef": [("MACRO", rb"\s*MACRO\s+(\S+)"), ("FOREIGN", rb"\s*FOREIGN\s+(\S+)"), ("END", rb"\s*END\s+(\S+)")],
            "spef": [("*DESIGN", rb'\s*\*DESIGN\s+"([^"]*)"')],
            "sdc": [("current_design", rb"\s*current_design\s+(\S+)")],
        }[kind]
        for label, pattern in patterns:
            match = re.match(pattern, line)
            if not match:
                continue
            name = match.group(1)
            if label == "MACRO":
                macros.add(name)
            # 'END NAME' closes pins and other groups too; the macro's own END names a macro
            if label == "END" and name not in macros:
                continue
            found.append((label, offset + match.start(1), offset + match.end(1), name.decode(errors="replace")))
        offset += len(line)
    return found


EXPECTED_LABELS = {
    "verilog": ["module"],
    "lef": ["MACRO", "FOREIGN", "END"],
    "spef": ["*DESIGN"],
    "sdc": ["current_design"],
}


def first_difference(a, b):
    """the first line (from 1) where two byte strings differ"""
    for number, (line_a, line_b) in enumerate(zip(a.splitlines(), b.splitlines()), 1):
        if line_a != line_b:
            return number
    return min(a.count(b"\n"), b.count(b"\n")) + 1


def check_text(kind, tool_path, path, top, cell):
    tool = read(tool_path)
    data = read(path)
    labels = EXPECTED_LABELS[kind]
    tool_places = name_places(kind, tool)
    if [p[0] for p in tool_places] != labels or any(p[3] != top for p in tool_places):
        raise Fail(f"the tool's file {tool_path} has the name places {[(p[0], p[3]) for p in tool_places]}, "
                   f"expected {labels} naming {top}")
    places = name_places(kind, data)
    if [p[0] for p in places] != labels:
        raise Fail(f"name places {[(p[0], p[3]) for p in places]}, expected {', '.join(labels)} once each")
    wrong = [f"{label} {name}" for label, _, _, name in places if name != cell]
    if wrong:
        raise Fail(f"{'; '.join(wrong)} where {cell} must stand")
    # the tool's file with its own name places changed to CELL, from the last place to the first
    mapped = tool
    for _, start, end, _ in reversed(tool_places):
        mapped = mapped[:start] + cell.encode() + mapped[end:]
    if mapped != data:
        raise Fail(f"differs from {tool_path} with the name mapped, first at line {first_difference(mapped, data)}")
    lines = data.count(b"\n")
    return f"{', '.join(labels)} name {cell}; equal to {tool_path} with the name mapped ({lines} lines)"


def check_liberty(path, library, cell):
    text = read(path).decode(errors="replace")
    # quoted strings may hold anything; braces and groups are counted outside them
    bare = re.sub(r'"[^"\n]*"', '""', text)
    depth = 0
    for character in bare:
        if character in "{}":
            depth += 1 if character == "{" else -1
            if depth < 0:
                raise Fail("a closing brace without its group")
    if depth != 0:
        raise Fail(f"{depth} groups not closed")
    match = re.search(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if not match:
        raise Fail("no library group")
    if match.group(1) != library:
        raise Fail(f"library {match.group(1)}, expected {library}")
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if cells != [cell]:
        raise Fail(f"cells {cells}, expected one named {cell}")
    pins = len(re.findall(r"^\s*pin\s*\(", text, re.M))
    if pins == 0:
        raise Fail("the cell has no pins")
    return f"library {library}, one cell {cell} with {pins} pins, groups closed"


def check_first_line(path, source_path, line_format, pattern, top, cell):
    data = read(path)
    source = read(source_path)
    lines = data.splitlines(keepends=True)
    named = [re.match(pattern, line).group(1).decode() for line in lines if re.match(pattern, line)]
    if cell == top:
        if data != source:
            raise Fail(f"differs from {source_path} at line {first_difference(source, data)}, where the "
                       "level's views are to be as written")
        return f"equal to {source_path}; no cell line, since the hand-off cell is the RTL top"
    first = line_format.format(cell=cell).encode()
    if named != [cell] or not lines or lines[0] != first:
        raise Fail(f"cell lines {named}, expected the first line {first.decode().strip()!r} alone")
    if data[len(first):] != source:
        raise Fail(f"past its first line differs from {source_path}")
    return f"first line {first.decode().strip()!r}, the rest equal to {source_path}"


def check_sustained(path):
    text = read(path).decode(errors="replace")
    if not text.startswith("Sustained run of the bench"):
        raise Fail("no heading 'Sustained run of the bench'")
    commit = re.search(r"^commit ([0-9a-f]{40})$", text, re.M)
    if not commit:
        raise Fail("no commit line")
    return f"heading and commit {commit.group(1)[:12]}; the file has no place for a cell name"


def read_gds(path):
    import klayout.db as db

    read(path)  # a missing file is a FAIL of its own
    layout = db.Layout()
    layout.read(path)
    return layout


def check_gds_name(path, top, cell):
    layout = read_gds(path)
    tops = [c.name for c in layout.top_cells()]
    if tops != [cell]:
        raise Fail(f"top cells {tops}, expected one named {cell}")
    if cell != top and layout.has_cell(top):
        raise Fail(f"a cell named {top} is in the layout")
    return f"one top cell, {cell}, among {layout.cells()} cells"


def check_gds_geometry(path, final_path, top, cell):
    import klayout.db as db

    final = read_gds(final_path)
    if [c.name for c in final.top_cells()] != [top]:
        raise Fail(f"{final_path} has the top cells {[c.name for c in final.top_cells()]}, expected {top}")
    layout = read_gds(path)
    tops = layout.top_cells()
    if [c.name for c in tops] != [cell] or (cell != top and layout.has_cell(top)):
        raise Fail("the top cell cannot be mapped back (see the top-cell item)")
    tops[0].name = top
    diff = db.LayoutDiff()
    differences = []
    where = {"cell": "", "layer": ""}

    def begin_cell(cell_a, cell_b):
        name = (cell_a or cell_b).name
        # the hand-off top cell is compared under the tool's name; the report gives both
        where["cell"] = f"{name} (hand-off {cell})" if name == top and cell != top else name
        where["layer"] = ""

    def begin_layer(info, index_a, index_b):
        where["layer"] = f"layer {info}"

    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    # each event with its own number of arguments, as klayout calls them
    diff.on_dbu_differs = lambda a, b: differences.append(f"database unit {a} against {b}")
    diff.on_layer_in_a_only = lambda info: differences.append(f"layer {info} only in {final_path}")
    diff.on_layer_in_b_only = lambda info: differences.append(f"layer {info} only in the hand-off GDS")
    diff.on_layer_name_differs = lambda a, b: differences.append(f"layer name {a} against {b}")
    diff.on_cell_in_a_only = lambda c: differences.append(f"cell {c.name} only in {final_path}")
    diff.on_cell_in_b_only = lambda c: differences.append(f"cell {c.name} only in the hand-off GDS")
    diff.on_cell_name_differs = lambda a, b: differences.append(f"cell name {a.name} against {b.name}")
    diff.on_bbox_differs = lambda a, b: differences.append(f"bounding box of cell {where['cell']}: {a} against {b}")
    diff.on_per_layer_bbox_differs = lambda a, b: differences.append(
        f"bounding box in cell {where['cell']} {where['layer']}: {a} against {b}")
    def only_in(shape, side):
        # klayout calls these with the object and its property id
        return lambda item, prop: differences.append(f"{shape} {item} only in {side}, cell {where['cell']} {where['layer']}")

    for shape in ("box", "polygon", "path", "text", "edge", "edge_pair", "instance"):
        setattr(diff, f"on_{shape}_in_a_only", only_in(shape, final_path))
        setattr(diff, f"on_{shape}_in_b_only", only_in(shape, "the hand-off GDS"))
    equal = diff.compare(final, layout, db.LayoutDiff.Verbose)
    if not equal or differences:
        shown = "; ".join(differences[:4]) or "LayoutDiff found a difference it did not name"
        raise Fail(f"{len(differences)} differences from {final_path}: {shown}")
    shapes = sum(c.shapes(index).size() for c in final.each_cell() for index in final.layer_indexes())
    return (f"equal to {final_path} with the top cell mapped back to {top} (LayoutDiff: database unit, "
            f"{len(final.layer_indexes())} layers, {final.cells()} cells, their instances and {shapes} shapes)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--top", required=True, help="the RTL's top, the name the tools write")
    parser.add_argument("--cell", required=True, help="the hand-off cell name")
    parser.add_argument("--pins", required=True, help="the pin-order file that the hand-off copies")
    parser.add_argument("--handoff", help="the folder of views to check; default BUILD/handoff")
    args = parser.parse_args()
    build, design, top, cell = args.build, args.design, args.top, args.cell
    handoff = args.handoff or os.path.join(build, "handoff")
    views = os.path.join(build, "views")

    def view(suffix):
        return os.path.join(handoff, design + suffix)

    items = [
        (f"{design}.v", lambda: check_text("verilog", os.path.join(views, design + ".v"), view(".v"), top, cell)),
        (f"{design}.lef", lambda: check_text("lef", os.path.join(views, design + ".lef"), view(".lef"), top, cell)),
    ]
    for corner in ("slow", "typ", "fast"):
        items.append((f"{design}_{corner}.lib",
                      lambda corner=corner: check_liberty(view(f"_{corner}.lib"), f"{design}_{corner}", cell)))
    for corner, source in (("typ", "final.spef"), ("slow", "final_slow.spef"), ("fast", "final_fast.spef")):
        items.append((f"{design}_{corner}.spef", lambda corner=corner, source=source: check_text(
            "spef", os.path.join(build, source), view(f"_{corner}.spef"), top, cell)))
    for mode in ("func", "shift"):
        items.append((f"{design}_{mode}.sdc", lambda mode=mode: check_text(
            "sdc", os.path.join(views, f"{design}_{mode}.sdc"), view(f"_{mode}.sdc"), top, cell)))
    items += [
        (f"{design}.pins", lambda: check_first_line(view(".pins"), args.pins, "# cell {cell}\n",
                                                    rb"#\s*cell\s+(\S+)", top, cell)),
        (f"{design}_acc_loop.txt", lambda: check_first_line(view("_acc_loop.txt"),
                                                            os.path.join(views, design + "_acc_loop.txt"),
                                                            "cell {cell}\n", rb"cell\s+(\S+)\s*$", top, cell)),
        (f"{design}_sustained.txt", lambda: check_sustained(view("_sustained.txt"))),
        (f"{design}.gds top cell", lambda: check_gds_name(view(".gds"), top, cell)),
        (f"{design}.gds geometry", lambda: check_gds_geometry(view(".gds"), os.path.join(build, "final.gds"), top, cell)),
    ]

    print(f"check-handoff: views in {handoff}, design {design}, RTL top {top}, hand-off cell {cell}")
    failed = 0
    for name, check in items:
        try:
            print(f"PASS {name}: {check()}", flush=True)
        except Fail as fault:
            failed += 1
            print(f"FAIL {name}: {fault}", flush=True)
        except Exception as fault:  # a crash of an item is its FAIL, never a skip
            failed += 1
            print(f"FAIL {name}: the check could not run: {type(fault).__name__}: {fault}", flush=True)
    print("check-handoff: PASS" if failed == 0 else f"check-handoff: FAIL, {failed} items")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
