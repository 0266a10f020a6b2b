#!/usr/bin/env python3
"""Comparison of two cell tables that scripts/cell_table.py generated, class by class.

Reads Table 2 (cells of the final layout), the table of synthesised cells taken out and the sum line of each
file, and writes a reStructuredText list-table: for the synthesised cells kept, each class of added cells, all
cells added, the synthesised cells taken out and the placed cells, the cells and area in each layout and the
difference, second less first. Its output is generated, by

    python3 scripts/cell_compare.py runs/cells.rst runs/cells-zbs_120.rst [--labels zbs zbs_120] [--out FILE]

and is not edited by hand. A class that one file does not list counts 0 cells there (scripts/cell_table.py leaves
out a class that only some levels' flows make where it holds no cells). Exits non-zero on a missing file, a
table row or sum line that it cannot parse, a class listed twice, or totals that do not add up: the classes to
all cells added, the cells kept and added to the placed cells, the kinds taken out to all taken out, and the
sum line to the tables.
"""

import argparse
import os
import re
import sys

TABLE_HEADER = ["class", "cells", "area (um2)", "first stage"]
REMOVED_HEADER = ["kind", "cells", "area (um2)", "stage"]
KEPT = "synthesised cells kept"
ALL_ADDED = "**all cells added after synthesis**"
PLACED = "**placed cells (kept and added)**"
ALL_REMOVED = "**all taken out**"


def fail(message):
    print(f"cell_compare: {message}", file=sys.stderr)
    sys.exit(1)


def count(text, path, row):
    match = re.fullmatch(r"(\*\*)?(\d{1,3}(?:,\d{3})*)(\*\*)?", text.strip())
    if not match or bool(match.group(1)) != bool(match.group(3)):
        fail(f"{path}: row {row!r} has {text!r} where a number stands")
    return int(match.group(2).replace(",", ""))


def list_tables(lines, path):
    """each list-table of the file as (line index of its directive, rows of cells)"""
    tables = []
    index = 0
    while index < len(lines):
        if lines[index].strip() != ".. list-table::":
            index += 1
            continue
        start = index
        index += 1
        while index < len(lines) and lines[index].startswith("   :"):
            index += 1
        rows = []
        while index < len(lines) and lines[index].strip() == "":
            index += 1
        while index < len(lines) and lines[index].startswith("   "):
            line = lines[index]
            if line.startswith("   * - "):
                rows.append([line[len("   * - "):]])
            elif line.startswith("     - ") and rows:
                rows[-1].append(line[len("     - "):])
            else:
                fail(f"{path}, line {index + 1}: unparsed table line {line!r}")
            index += 1
        tables.append((start, rows))
    return tables


def table_after(tables, lines, heading, path):
    for number, line in enumerate(lines):
        if line.strip() == heading:
            for start, rows in tables:
                if start > number:
                    return rows
    fail(f"{path} has no table after {heading!r}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"missing cell table {path}")
    with open(path) as handle:
        lines = handle.read().split("\n")
    tables = list_tables(lines, path)

    rows = table_after(tables, lines, "Table 2: cells of the final layout", path)
    if not rows or rows[0] != TABLE_HEADER:
        fail(f"{path}: Table 2 has the header {rows[0] if rows else None}, not {TABLE_HEADER}")
    result = {"path": path, "classes": {}, "order": []}
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"{path}: Table 2 row {row!r} has {len(row)} cells, not 4")
        label = row[0]
        figures = (count(row[1], path, label), count(row[2], path, label))
        if label.startswith("added: ") and not label.startswith("added: **"):
            name = label[len("added: "):]
            if not name or name in result["classes"]:
                fail(f"{path}: Table 2 lists the class {name!r} twice or without a name")
            result["classes"][name] = figures
            result["order"].append(name)
        elif label in (KEPT, ALL_ADDED, PLACED) and label not in result:
            result[label] = figures
        else:
            fail(f"{path}: Table 2 row {label!r} is not a class, nor the kept, added or placed total")
    for label in (KEPT, ALL_ADDED, PLACED):
        if label not in result:
            fail(f"{path}: Table 2 has no row {label!r}")

    heading = next((line.strip() for line in lines if line.startswith("Synthesised cells that the layout took out")),
                   None)
    if heading is None:
        fail(f"{path} has no table of synthesised cells taken out")
    rows = table_after(tables, lines, heading, path)
    if not rows or rows[0] != REMOVED_HEADER:
        fail(f"{path}: the table of cells taken out has the header {rows[0] if rows else None}, not {REMOVED_HEADER}")
    kinds = []
    for row in rows[1:]:
        if len(row) != 4:
            fail(f"{path}: row {row!r} of the cells taken out has {len(row)} cells, not 4")
        figures = (count(row[1], path, row[0]), count(row[2], path, row[0]))
        if row[0] == ALL_REMOVED:
            result[ALL_REMOVED] = figures
        elif row[0].startswith("synthesised "):
            kinds.append(figures)
        else:
            fail(f"{path}: row {row[0]!r} of the cells taken out is not a kind of synthesised cell")
    if ALL_REMOVED not in result:
        fail(f"{path}: the table of cells taken out has no row {ALL_REMOVED!r}")

    sums = [line for line in lines if line.startswith("Sum: ")]
    pattern = (r"Sum: ([\d,]+) synthesised, less ([\d,]+) taken out, plus ([\d,]+) added, gives ([\d,]+) "
               r"placed cells; the net growth after synthesis is (-?[\d,]+)\.")
    match = re.fullmatch(pattern, sums[0]) if len(sums) == 1 else None
    if not match:
        fail(f"{path}: no single sum line that can be read ({len(sums)} lines begin with 'Sum: ')")
    synthesised, taken_out, added, placed, growth = (int(group.replace(",", "")) for group in match.groups())
    result["synthesised"] = synthesised

    source = [line for line in lines if re.match(r"^From ``.*final\.odb``\.", line)]
    result["build"] = os.path.basename(os.path.dirname(re.match(r"^From ``(.*)``\.", source[0]).group(1))) \
        if source else ""
    digest = [match for match in (re.match(r"^- ``(.*final\.odb)`` ([0-9a-f]{12})$", line) for line in lines) if match]
    result["digest"] = f"``{digest[0].group(1)}`` (SHA-256 {digest[0].group(2)})" if len(digest) == 1 else ""

    # the totals
    class_cells = sum(cells for cells, _ in result["classes"].values())
    class_area = sum(value for _, value in result["classes"].values())
    checks = [
        (class_cells == result[ALL_ADDED][0],
         f"the classes hold {class_cells} cells, all cells added {result[ALL_ADDED][0]}"),
        (abs(class_area - result[ALL_ADDED][1]) <= 0.5 * (len(result["classes"]) + 1),
         f"the classes' areas add up to {class_area} um2, all cells added {result[ALL_ADDED][1]} um2"),
        (result[KEPT][0] + result[ALL_ADDED][0] == result[PLACED][0],
         f"{result[KEPT][0]} kept and {result[ALL_ADDED][0]} added are not {result[PLACED][0]} placed"),
        (abs(result[KEPT][1] + result[ALL_ADDED][1] - result[PLACED][1]) <= 1.5,
         f"the areas kept and added, {result[KEPT][1]} and {result[ALL_ADDED][1]} um2, are not the placed "
         f"{result[PLACED][1]} um2"),
        (sum(cells for cells, _ in kinds) == result[ALL_REMOVED][0],
         f"the kinds taken out hold {sum(cells for cells, _ in kinds)} cells, all taken out {result[ALL_REMOVED][0]}"),
        (abs(sum(value for _, value in kinds) - result[ALL_REMOVED][1]) <= 0.5 * (len(kinds) + 1),
         f"the areas taken out add up to {sum(value for _, value in kinds)} um2, all taken out "
         f"{result[ALL_REMOVED][1]} um2"),
        (synthesised - taken_out + added == placed and placed - synthesised == growth,
         f"the sum line does not add up ({synthesised} - {taken_out} + {added} = {placed}, growth {growth})"),
        ((taken_out, added, placed) == (result[ALL_REMOVED][0], result[ALL_ADDED][0], result[PLACED][0]),
         f"the sum line ({taken_out} taken out, {added} added, {placed} placed) differs from the tables "
         f"({result[ALL_REMOVED][0]}, {result[ALL_ADDED][0]}, {result[PLACED][0]})"),
        (result[KEPT][0] + taken_out == synthesised,
         f"{result[KEPT][0]} kept and {taken_out} taken out are not the {synthesised} synthesised"),
    ]
    for good, message in checks:
        if not good:
            fail(f"{path}: {message}")
    return result


def number(value):
    return f"{value:,}"


def difference(value):
    return f"{value:+,}" if value else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("first", help="the first cell table (scripts/cell_table.py's output)")
    parser.add_argument("second", help="the second cell table")
    parser.add_argument("--labels", nargs=2, metavar=("FIRST", "SECOND"),
                        help="the columns' names (default the build folders that the tables read)")
    parser.add_argument("--out", default="", help="reStructuredText file to write (default the standard output)")
    args = parser.parse_args()

    tables = [read_table(args.first), read_table(args.second)]
    labels = args.labels or [table["build"] or os.path.basename(table["path"]) for table in tables]
    if labels[0] == labels[1]:
        labels = [f"{labels[0]} (1)", f"{labels[1]} (2)"]

    # classes in the first file's order, a class of the second alone after the class that it follows there
    order = list(tables[0]["order"])
    for index, name in enumerate(tables[1]["order"]):
        if name not in order:
            before = tables[1]["order"][:index]
            place = max([order.index(other) + 1 for other in before if other in order], default=0)
            order.insert(place, name)

    def row(label, figures, bold=False):
        (cells_a, area_a), (cells_b, area_b) = figures
        cells = [number(cells_a), number(cells_b), difference(cells_b - cells_a),
                 number(area_a), number(area_b), difference(area_b - area_a)]
        return [label] + [f"**{cell}**" if bold else cell for cell in cells]

    rows = [row("synthesised cells kept", [table[KEPT] for table in tables])]
    for name in order:
        rows.append(row(f"added: {name}", [table["classes"].get(name, (0, 0)) for table in tables]))
    rows.append(row("**all cells added after synthesis**", [table[ALL_ADDED] for table in tables], True))
    rows.append(row("synthesised cells taken out (area at the synthesised size)",
                    [table[ALL_REMOVED] for table in tables]))
    rows.append(row("**placed cells (kept and added)**", [table[PLACED] for table in tables], True))

    command = " ".join(["python3 scripts/cell_compare.py", args.first, args.second]
                       + (["--labels"] + args.labels if args.labels else []))
    lines = [
        f"This table is generated by ``{command}`` (scripts/cell_compare.py) from the cell tables "
        f"``{args.first}`` and ``{args.second}``; do not edit it by hand. "
        + " ".join(f"{label} is the layout {table['digest']}." if table["digest"] else
                   f"{label} is the layout of ``{table['path']}``." for label, table in zip(labels, tables))
        + " A class that a table does not list counts 0 cells there. Differences are "
        f"{labels[1]} less {labels[0]}; areas are in um2.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 40 9 9 9 11 11 11",
        ""]
    header = ["class", f"cells, {labels[0]}", f"cells, {labels[1]}", "difference",
              f"area, {labels[0]}", f"area, {labels[1]}", "difference"]
    for cells in [header] + rows:
        for index, cell in enumerate(cells):
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines.append("")
    text = "\n".join(lines)
    if args.out:
        with open(args.out + ".part", "w") as handle:
            handle.write(text)
        os.replace(args.out + ".part", args.out)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
