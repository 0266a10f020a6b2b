"""Copy one view that a tool wrote into the hand-off folder under the hand-off cell name.

    handoff_names.py --top TOP --cell CELL KIND SOURCE TARGET

The hand-off views of a level carry the level's hand-off cell name (HANDOFF_CELL), so that the views of
both levels can sit in one library; the tools write the RTL top's name (TOP). The rule:

* CELL equal to TOP: SOURCE is copied byte for byte, so that a level whose hand-off cell is the RTL top
  gets the views as the tools write them.
* CELL not equal to TOP: the cell name is changed at the places where it stands, and nowhere else:

    verilog  the declaration 'module TOP' (the netlist is flat: one module)
    lef      'MACRO TOP', 'FOREIGN TOP' and the macro's closing 'END TOP'
    spef     the header's '*DESIGN "TOP"'
    sdc      'current_design TOP'
    pins     the pin-order file, which names no cell: a first line '# cell CELL' is added
    loop     the loop report, which names no cell: a first line 'cell CELL' is added
    gds      the layout's one top cell TOP is renamed CELL with klayout; no other cell, shape or layer
             changes (scripts/check_handoff.py compares the geometry)

Each place must be found exactly as often as listed (once each), or the script stops with an error and
writes no TARGET: a view that does not look as expected is never copied over in part. The Liberty views
need no renaming, since write_timing_model takes -cell_name.
"""

import argparse
import os
import re
import shutil
import sys

# the places where the cell name stands in each text view: (label, pattern with the name as group 1)
PLACES = {
    "verilog": [("module", rb"^module\s+(\S+?)\s*[(;]")],
    "lef": [("MACRO", rb"^MACRO\s+(\S+)\s*$"), ("FOREIGN", rb"^\s+FOREIGN\s+(\S+)\s"), ("END", rb"^END\s+(\S+)\s*$")],
    "spef": [("*DESIGN", rb'^\*DESIGN\s+"([^"]*)"\s*$')],
    "sdc": [("current_design", rb"^current_design\s+(\S+)\s*$")],
}
# the views that name no cell get a first line
FIRST_LINES = {"pins": "# cell {cell}\n", "loop": "cell {cell}\n"}


def fail(message):
    sys.exit(f"handoff_names: {message}")


def rename_text(kind, data, top, cell):
    """the view's bytes with TOP changed to CELL at its places; each place found once, naming TOP"""
    lines = data.splitlines(keepends=True)
    found = {label: [] for label, _ in PLACES[kind]}
    for index, line in enumerate(lines):
        # a SPEF names its design in the header only; the body (millions of lines) is left unread
        if kind == "spef" and line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET")):
            break
        for label, pattern in PLACES[kind]:
            match = re.match(pattern, line)
            if not match:
                continue
            # in a LEF, 'END NAME' also closes each pin and other groups: only the macro's own END counts
            if label == "END" and match.group(1) != top.encode():
                continue
            found[label].append((index, match))
    for label, places in found.items():
        if len(places) != 1:
            fail(f"{kind} view: {len(places)} places '{label}', expected 1")
        index, match = places[0]
        if match.group(1) != top.encode():
            fail(f"{kind} view: '{label}' names {match.group(1).decode()}, expected {top}")
        line = lines[index]
        lines[index] = line[: match.start(1)] + cell.encode() + line[match.end(1) :]
    return b"".join(lines)


def rename_gds(source, target, top, cell):
    """final.gds with its top cell renamed, written by klayout with the source's database unit"""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if [c.name for c in tops] != [top]:
        fail(f"gds: top cells {[c.name for c in tops]}, expected one named {top}")
    if layout.has_cell(cell):
        fail(f"gds: a cell named {cell} is already in {source}")
    tops[0].name = cell
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    # no time stamps, so that the same final.gds gives the same hand-off GDS
    options.gds2_write_timestamps = False
    libname = layout.meta_info_value("libname")
    if libname:
        options.gds2_libname = libname
    layout.write(target, options)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the RTL's top, the name the tools write")
    parser.add_argument("--cell", required=True, help="the hand-off cell name")
    parser.add_argument("kind", choices=sorted(list(PLACES) + list(FIRST_LINES) + ["gds"]))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    partial = args.target + ".new"
    if args.cell == args.top:
        # the views as the tools write them
        shutil.copyfile(args.source, partial)
    elif args.kind == "gds":
        rename_gds(args.source, partial, args.top, args.cell)
    else:
        with open(args.source, "rb") as source:
            data = source.read()
        if args.kind in FIRST_LINES:
            data = FIRST_LINES[args.kind].format(cell=args.cell).encode() + data
        else:
            data = rename_text(args.kind, data, args.top, args.cell)
        with open(partial, "wb") as target:
            target.write(data)
    os.replace(partial, args.target)
    print(f"handoff_names: {args.kind} {args.source} -> {args.target}, cell {args.cell}"
          + (" (copied as written)" if args.cell == args.top else ""))


if __name__ == "__main__":
    main()
