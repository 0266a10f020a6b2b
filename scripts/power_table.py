#!/usr/bin/env python3
"""Power of a sign-off run by part, by unit and by the clock that reaches each flip-flop.

Reads a sign-off run folder: power/instances.tsv (each leaf instance's internal, switching, leakage and total
power in W, as power/power.tcl writes it), layout/final.v (the netlist, for connectivity) and report.json (the
run's power figure, figures.power_mw). The clock network is found from connectivity: from the ports clk and hclk
through buffers, inverters and delay cells (clock network) and through clock gates (sg13g2_*lgcp_*) to the
clock pins of flip-flops and memories. Every other standard cell is other logic.

    scripts/power_table.py --run SIGNOFF_FOLDER --commit COMMIT --out TABLE.rst [--command 'make power-table ...']

With --commit, the checked-in files whose SHA-256 report.json lists under "inputs" must hash the same at that
commit (git show), so that the table names the commit the run was made from. The script exits 1, with a
message, if an input is missing, a line of instances.tsv does not parse, an instance can't be classified or
is missing from the netlist, a clock net reaches a pin that is not a clock pin, a flip-flop or memory gets no
clock from a port, the commit's files differ from the run's inputs, or the sum of the instances differs from
report.json's power figure by more than 0.5 %.
"""

import argparse
import collections
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CLOCK_PORTS = ["clk", "hclk"]
TOLERANCE = 0.005
PARTS = ["flip-flops", "clock network", "clock gates", "other logic", "macros"]
CLOCK_UNIT = "(clock network)"
NO_UNIT = "(top level, no unit)"

FLOP = re.compile(r"^sg13g2_s?df\w*_\d+$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"^RM_IHPSG13_\w+$")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
PHYSICAL = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp)$")
COMBINATIONAL = re.compile(
    r"^sg13g2_(and[234]|a21o|a21oi|a221oi|a22oi|a2o|nand[234]b?|nor[234]b?|or[234]|xor2|xnor2|mux[24]|o21ai|"
    r"nand2b|nor2b|nand3b|nor3b|nand4b|nor4b|sighold|ebufn|einvn)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REPEATER_OUT = ("X", "Y")


def fail(message):
    print(f"power-table: fail, {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_instances(path):
    """instance -> (cell, internal, switching, leakage, total) in W."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}: line 1 is not the header of power/power.tcl's table: '{header[:80]}'")
        number = 1
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                fail(f"{path}: line {number} has no line end (the file is cut short)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: line {number} has {len(fields)} fields, not 6: '{line.strip()[:80]}'")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}: line {number} has a power that is not a number: '{line.strip()[:80]}'")
            # The kit's antenna diode has internal power tables a little below zero: a negative internal power of
            # at most 1 nW on such a cell, with a positive total, is read as it stands; any other negative power
            # fails.
            small_negative = (cell.startswith("sg13g2_antenna") and values[0] < 0 and values[0] >= -1e-9
                              and all(value >= 0 for value in values[1:]))
            if not name or not cell or (any(value < 0 for value in values) and not small_negative):
                fail(f"{path}: line {number} has an empty name or cell or a negative power")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
                fail(f"{path}: line {number}: internal + switching + leakage is not the total")
            if name in rows:
                fail(f"{path}: line {number}: instance {name} listed twice")
            rows[name] = (cell, *values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def net_names(expression):
    """The nets of a pin connection: one name, or the members of a concatenation."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", expression[1:-1])
    else:
        parts = [expression] if expression else []
    return [part[1:] if part.startswith("\\") else part for part in parts]


def read_netlist(path):
    """instance -> (cell, {pin: [nets]}) of the top module of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
    for chunk in re.split(r";(?=\s)", text):
        words = chunk.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire", "endmodule", "assign"):
            if words and words[0] == "assign":
                fail(f"{path}: has an assign statement, which this script does not follow: {chunk.strip()[:80]}")
            continue
        if words[0].startswith("endmodule"):
            continue
        match = statement.match(chunk)
        if not match:
            fail(f"{path}: statement that is not an instance: '{chunk.strip()[:80]}'")
        cell, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {found.group(1): net_names(found.group(2)) for found in pin.finditer(body)}
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def trace_clocks(netlist):
    """Follow each clock port through repeaters and clock gates.

    Returns (network, gates, endpoints): network maps each repeater on a clock net to its branch, gates maps
    each clock gate to its branch, endpoints maps each flip-flop and memory to (branch, inverted). A branch is
    (port, the chain of clock gates from the port, outermost first).
    """
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin_name, nets in pins.items():
            if pin_name in OUTPUT_PINS or pin_name.startswith("A_DOUT"):
                continue
            for net in nets:
                loads[net].append((name, pin_name))
    network, gates, endpoints, stray = {}, {}, {}, []
    for port in CLOCK_PORTS:
        if port not in loads:
            fail(f"the clock port {port} drives nothing in the netlist")
        work = [(port, (port, ()), False)]
        seen = set()
        while work:
            net, branch, inverted = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin_name in loads[net]:
                cell, pins = netlist[name]
                if REPEATER.match(cell) and pin_name == "A":
                    owner = network.setdefault(name, branch)
                    if owner != branch:
                        fail(f"clock repeater {name} is reached from {owner} and from {branch}")
                    out = [pins[p][0] for p in REPEATER_OUT if p in pins and pins[p]]
                    if len(out) != 1:
                        fail(f"clock repeater {name} ({cell}) has no single output")
                    work.append((out[0], branch, inverted ^ cell.startswith("sg13g2_inv")))
                elif GATE.match(cell) and pin_name == "CLK":
                    gates[name] = branch
                    if not pins.get("GCLK"):
                        fail(f"clock gate {name} has no GCLK net")
                    work.append((pins["GCLK"][0], (branch[0], branch[1] + (name,)), inverted))
                elif FLOP.match(cell) and pin_name == "CLK":
                    endpoints[name] = (branch, inverted)
                elif MACRO.match(cell) and pin_name == "A_CLK":
                    endpoints[name] = (branch, inverted)
                else:
                    stray.append(f"{net} -> {name}.{pin_name} ({cell})")
    if stray:
        fail("clock nets reach pins that are not clock pins: " + "; ".join(stray[:10]))
    for name, (cell, _) in netlist.items():
        if (FLOP.match(cell) or MACRO.match(cell)) and name not in endpoints:
            fail(f"{name} ({cell}) gets no clock from the ports {', '.join(CLOCK_PORTS)}")
        if GATE.match(cell) and name not in gates:
            fail(f"clock gate {name} gets no clock from the ports")
    return network, gates, endpoints


def classify(name, cell, network, gates):
    if MACRO.match(cell):
        return "macros", "macro"
    if FLOP.match(cell):
        return "flip-flops", "flip-flop"
    if GATE.match(cell):
        if name not in gates:
            fail(f"clock gate {name} is not on a clock net")
        return "clock gates", "clock gate"
    if name in network:
        if not REPEATER.match(cell):
            fail(f"{name} ({cell}) is on a clock net but is not a repeater")
        return "clock network", "clock repeater"
    if REPEATER.match(cell):
        return "other logic", "buffers, inverters and delay cells off the clock nets"
    if TIE.match(cell):
        return "other logic", "tie cells"
    if PHYSICAL.match(cell):
        return "other logic", "fill, decap and antenna cells"
    if COMBINATIONAL.match(cell):
        return "other logic", "combinational"
    fail(f"instance {name} of cell {cell} can't be classified")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else NO_UNIT


def branch_label(branch, inverted=False):
    port, chain = branch
    if not chain:
        text = f"{port}, ungated"
    else:
        text = f"{port}, behind " + " then ".join(f"``{gate}``" for gate in chain)
    return text + (", inverted" if inverted else "")


def check_commit(report, commit, repo):
    checked = 0
    for path, digest in sorted(report.get("inputs", {}).items()):
        if path.startswith("build/"):
            continue
        result = subprocess.run(["git", "-C", str(repo), "show", f"{commit}:{path}"], capture_output=True)
        if result.returncode != 0:
            fail(f"report.json lists input {path}, which commit {commit} does not hold")
        if hashlib.sha256(result.stdout).hexdigest() != digest:
            fail(f"input {path} of report.json differs from commit {commit}'s file")
        checked += 1
    if checked == 0:
        fail("report.json lists no checked-in input to compare with the commit")
    return checked


def mw(watts):
    return f"{watts * 1e3:,.3f}"


def list_table(title, header, rows, intro=None, widths=None):
    lines = [title, "-" * len(title), ""]
    if intro:
        lines += [intro, ""]
    lines += [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off run folder (holds power/, layout/, report.json)")
    parser.add_argument("--commit", required=True, help="the commit the run was made from")
    parser.add_argument("--run-name", default=None, help="how the table names the run (default: its folder)")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    parser.add_argument("--command", default=None, help="the command that made the table, for its header")
    args = parser.parse_args()

    run = Path(args.run)
    tsv, verilog, report_path = run / "power/instances.tsv", run / "layout/final.v", run / "report.json"
    for path in (tsv, verilog, report_path):
        if not path.is_file():
            fail(f"input {path} is missing")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} does not parse: {error}")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)):
        fail(f"{report_path} has no number figures.power_mw")
    repo = Path(__file__).resolve().parent.parent
    checked = check_commit(report, args.commit, repo)
    commit = subprocess.run(["git", "-C", str(repo), "rev-parse", "--short", args.commit],
                            capture_output=True, text=True).stdout.strip()

    rows = read_instances(tsv)
    netlist = read_netlist(verilog)
    network, gates, endpoints = trace_clocks(netlist)

    for name, (cell, _) in netlist.items():
        if name not in rows:
            fail(f"netlist instance {name} ({cell}) has no line in {tsv}")
        if rows[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {rows[name][0]} in {tsv}")
    for name, row in rows.items():
        if name not in netlist and not PHYSICAL.match(row[0]):
            fail(f"instance {name} ({row[0]}) of {tsv} is not in the netlist, and is not a fill, decap or antenna cell")

    total = sum(row[4] for row in rows.values())
    difference = total * 1e3 / figure - 1
    if abs(difference) > TOLERANCE:
        fail(f"the instances sum to {total * 1e3:.4f} mW, {difference * 100:+.3f} % from report.json's "
             f"figures.power_mw {figure:.4f} mW (limit 0.5 %)")

    # sums: part, kind, unit x part, unit x clock branch (flip-flops), clock network branch
    part_sum = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kind_sum = collections.defaultdict(lambda: [0, 0.0])
    unit_part = collections.defaultdict(lambda: collections.defaultdict(float))
    unit_cells = collections.Counter()
    unit_flops = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    branch_net = collections.defaultdict(lambda: [0, 0.0])
    branch_ends = collections.defaultdict(lambda: collections.Counter())
    for name, (cell, internal, switching, leakage, power) in rows.items():
        part, kind = classify(name, cell, network, gates)
        entry = part_sum[part]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += power
        kind_sum[(part, kind)][0] += 1
        kind_sum[(part, kind)][1] += power
        unit = CLOCK_UNIT if part == "clock network" else unit_of(name)
        unit_part[unit][part] += power
        unit_cells[unit] += 1
        if part == "clock network":
            branch_net[network[name]][0] += 1
            branch_net[network[name]][1] += power
        if name in endpoints:
            branch, inverted = endpoints[name]
            branch_ends[branch]["flip-flops" if part == "flip-flops" else "memories"] += 1
            if part == "flip-flops":
                flops = unit_flops[unit][branch_label(branch, inverted)]
                flops[0] += 1
                flops[1] += power
        if name in gates:
            branch_ends[gates[name]]["clock gates"] += 1
    parts_total = sum(entry[4] for entry in part_sum.values())

    # the layout that the run signed off: of the final DEFs that report.json lists (a configuration with a
    # [frozen] start lists the start's too), the one in the build folder named after the run's configuration
    defs = [key for key in report.get("inputs", {}) if key.endswith("final.def")]
    own = [key for key in defs if key == f"build/{report.get('name', '')}/final.def"]
    signed_def = own[0] if own else (defs[0] if defs else "final.def")
    command = args.command or "scripts/power_table.py " + " ".join(sys.argv[1:])
    run_name = args.run_name or f"the sign-off run in {run}"
    title = f"Power by part and unit, {run_name}"
    text = [title, "=" * len(title), ""]
    text += [
        f"This file is generated by ``{command}`` (scripts/power_table.py); do not edit it by hand. It reads "
        f"``power/instances.tsv``, ``layout/final.v`` and ``report.json`` of the sign-off run folder of "
        f"{run_name}, made from commit {commit}: the {checked} checked-in inputs that report.json lists hash "
        f"the same as at {commit}. The folder's files (SHA-256, first 12 digits):",
        "",
        f"- ``report.json`` {sha256(report_path)[:12]}, verdict {report.get('verdict', 'none')}; the layout it "
        f"signed off, ``{signed_def}``, {report.get('inputs', {}).get(signed_def, 'not listed')[:12]}",
        f"- ``power/instances.tsv`` {sha256(tsv)[:12]}, {len(rows):,} instances; ``layout/final.v`` "
        f"{sha256(verilog)[:12]}, {len(netlist):,} instances",
        f"- sum of the instances: {total * 1e3:.3f} mW; report.json ``figures.power_mw``: {figure:.3f} mW "
        f"(difference {difference * 100:+.4f} %, limit 0.5 %)",
        "",
        "Power is in mW, from the sign-off power check (workload bench run, typical corner, the gate-level run's "
        "activity over the whole run). The clock network is traced in the netlist from the ports "
        f"{' and '.join(CLOCK_PORTS)} through buffers, inverters and delay cells and through the clock gates, "
        "down to the clock pins of flip-flops, memories and clock gates; a repeater counts as clock network "
        "only if it is on such a net, whatever its name. A flip-flop's power includes the internal power of "
        "its clock pin; the clock network's switching power includes the wires and clock pins it drives.",
        "",
    ]
    table = []
    for part in PARTS:
        entry = part_sum.get(part, [0, 0.0, 0.0, 0.0, 0.0])
        table.append([part, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                      f"{entry[4] / parts_total * 100:.1f} %"])
    table.append(["all", f"{len(rows):,}", mw(sum(e[1] for e in part_sum.values())),
                  mw(sum(e[2] for e in part_sum.values())), mw(sum(e[3] for e in part_sum.values())),
                  mw(parts_total), "100.0 %"])
    text += list_table("Table 1: power by part",
                       ["part", "cells", "internal", "switching", "leakage", "total", "share"], table)

    table = [[part, kind, f"{count:,}", mw(power)] for (part, kind), (count, power) in
             sorted(kind_sum.items(), key=lambda item: (PARTS.index(item[0][0]), -item[1][1]))]
    text += list_table("Table 2: parts by kind of cell", ["part", "kind", "cells", "total"], table,
                       "Other logic holds every standard cell that is not a flip-flop, clock gate or clock "
                       "repeater: the buffers and inverters off the clock nets are logic, repair and port "
                       "buffers.")

    table = []
    for branch in sorted(set(branch_net) | set(branch_ends), key=lambda b: (b[0], len(b[1]), b[1])):
        count, power = branch_net.get(branch, [0, 0.0])
        ends = branch_ends.get(branch, {})
        table.append([branch_label(branch), f"{count:,}", mw(power), f"{ends.get('flip-flops', 0):,}",
                      f"{ends.get('memories', 0):,}", f"{ends.get('clock gates', 0):,}"])
    text += list_table("Table 3: clock network by branch",
                       ["branch (port, clock gates passed)", "repeaters", "power", "flip-flops driven",
                        "memories driven", "clock gates driven"], table,
                       "A branch is the clock from a port, behind the clock gates it passes; the repeaters of "
                       "a branch are those between the last gate (or the port) and the next gate or the "
                       "endpoints.")

    units = sorted(unit_part, key=lambda unit: (unit in (CLOCK_UNIT, NO_UNIT), -sum(unit_part[unit].values())))
    table = []
    for unit in units:
        power = sum(unit_part[unit].values())
        flops = sum(entry[0] for entry in unit_flops[unit].values())
        flop_power = sum(entry[1] for entry in unit_flops[unit].values())
        table.append([f"``{unit}``" if not unit.startswith("(") else unit, f"{unit_cells[unit]:,}", mw(power),
                      f"{power / parts_total * 100:.1f} %", f"{flops:,}", mw(flop_power)])
    text += list_table("Table 4: power by unit", ["unit", "cells", "total", "share", "flip-flops",
                                                  "flip-flop power"], table,
                       "A unit is the first component of the hierarchical instance name. The clock network "
                       "has a row of its own, whatever the names of its cells; cells with no unit prefix (port "
                       "and repair buffers, ties, fill) are in the top-level row.")

    table = []
    for unit in units:
        for label in sorted(unit_flops[unit]):
            count, power = unit_flops[unit][label]
            table.append([f"``{unit}``" if not unit.startswith("(") else unit, label, f"{count:,}", mw(power),
                          f"{power / count * 1e6:.3f}"])
    all_flops = collections.defaultdict(lambda: [0, 0.0])
    for unit in units:
        for label, (count, power) in unit_flops[unit].items():
            kind = label.split(",")[0] + (", ungated" if "behind" not in label else ", behind a clock gate")
            all_flops[kind][0] += count
            all_flops[kind][1] += power
    for kind in sorted(all_flops):
        count, power = all_flops[kind]
        table.append(["all units", kind, f"{count:,}", mw(power), f"{power / count * 1e6:.3f}"])
    text += list_table("Table 5: flip-flops by unit and clock",
                       ["unit", "clock reaching the flip-flop", "flip-flops", "power", "mean per flip-flop (uW)"],
                       table, "The clock of each flip-flop is traced from its clock pin back to the port, "
                       "through the clock gates it passes.")

    table = []
    for unit in units:
        cells = [mw(unit_part[unit].get(part, 0.0)) if part in unit_part[unit] else ".." for part in PARTS]
        table.append([f"``{unit}``" if not unit.startswith("(") else unit, *cells,
                      mw(sum(unit_part[unit].values()))])
    table.append(["all", *[mw(part_sum[part][4]) for part in PARTS], mw(parts_total)])
    text += list_table("Table 6: unit by part (mW)", ["unit", *PARTS, "total"], table,
                       "'..' marks a part that the unit has no cell of.")

    Path(args.out).write_text("\n".join(text).rstrip("\n") + "\n")
    print(f"power-table: pass, {len(rows):,} instances, {total * 1e3:.3f} mW against report.json's "
          f"{figure:.3f} mW ({difference * 100:+.4f} %); written to {args.out}")


if __name__ == "__main__":
    main()
