#!/usr/bin/env python3
"""Cell table of the block: the synthesised cells by unit, and the cells that the layout adds after synthesis.

Reads the synthesised netlist and the databases of every layout stage in the layout tool (scripts/cell_dump.tcl),
classifies each cell of the final layout by its name and by the stage where its name first appears, and writes
a reStructuredText file. Exits non-zero on a missing database, a failed dump, more unclassified cells than
--max-unclassified, a table that does not add up to the placed cell count, or a placed count or cell area
that differs from the sign-off report given with --signoff-report.

    scripts/cell_table.py --build build/zbs --out runs/cells.rst --session 'COMMAND' \
        [--signoff-report build/signoff/zbs/report.json]

COMMAND opens one session of the layout tool with --threads threads and runs the script named after it
(PNR_SESSION of tools/back.mk). The kit views and the constraints come from the environment, as the Makefile
exports them.
"""

import argparse
import collections
import hashlib
import os
import re
import shlex
import subprocess
import sys

STAGES = ["floorplan", "place", "cts", "route", "final"]
DUMP = "scripts/cell_dump.tcl"

# Master types that the sign-off placement check leaves out of its placed-cell count: it counts every
# instance of the final layout but macros (BLOCK) and fill cells (CORE_SPACER).
NOT_PLACED_CELLS = {"BLOCK", "CORE_SPACER"}

# Repeater cells: one input, one output, the same function (inverters invert).
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_HAND_BUILT = re.compile(
    r"^(clk_root|clk_spine|clk_registers|clk_free|clk_memory_west|clk_memory_east|clk_memory|clk_group_\w+?_|"
    r"clk_gate|hclk_root|hclk_tap)\d+$")


def fail(message):
    print(f"cell_table: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_dump(out, env_extra, session, log):
    env = dict(os.environ)
    env.update(env_extra)
    env["CELL_OUT"] = out
    command = shlex.split(session) + [DUMP]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{DUMP} failed in the layout tool for {env_extra} (exit {result.returncode}), see {log}")


class Layout:
    """Instances, pins and slacks of one dump."""

    def __init__(self, path):
        self.insts = {}
        self.net_pins = collections.defaultdict(list)
        self.inst_pins = collections.defaultdict(list)
        self.slack = {}
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "inst" and len(fields) == 7:
                    name, master, mtype, area, x, y = fields[1:]
                    self.insts[name] = (master, mtype, float(area), float(x), float(y))
                elif kind == "pin" and len(fields) == 5:
                    net, inst, pin, direction = fields[1:]
                    self.net_pins[net].append((inst, pin, direction))
                    self.inst_pins[inst].append((net, pin, direction))
                elif kind == "port" and len(fields) == 4:
                    net, port, direction = fields[1:]
                    self.net_pins[net].append((None, port, direction))
                elif kind == "slack" and len(fields) == 4:
                    self.slack[fields[1]] = (float(fields[2]), float(fields[3]))
                elif kind == "end" and len(fields) == 1:
                    ended = True
                else:
                    fail(f"{path}, line {number}: unparsed line {line.strip()!r}")
        if not ended:
            fail(f"{path} ends without its end line")

    def cells(self):
        return {name for name, value in self.insts.items() if value[1] not in NOT_PLACED_CELLS}

    def driver(self, net):
        """(inst, pin) driving a net, inst None for an input port."""
        for inst, pin, direction in self.net_pins.get(net, []):
            if inst is None and direction == "INPUT":
                return (None, pin)
            if inst is not None and direction == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin, direction in self.net_pins.get(net, [])
                if (inst is not None and direction == "INPUT") or (inst is None and direction == "OUTPUT")]

    def output_net(self, inst):
        for net, pin, direction in self.inst_pins.get(inst, []):
            if direction == "OUTPUT":
                return net
        return None

    def input_nets(self, inst):
        return [net for net, pin, direction in self.inst_pins.get(inst, []) if direction == "INPUT"]


def unit_of(name):
    return name.split(".", 1)[0] if "." in name and name.startswith("u_") else "top"


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.0f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (str(cell) if str(cell) else ".."))
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--build", required=True, help="the build folder of the design (synth.v and the stages' .odb)")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--signoff-report", default="", help="sign-off report.json to compare the placed count with")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--session", required=True,
                        help="the layout tool's command for one session with --threads threads, before the script")
    parser.add_argument("--max-unclassified", type=int, default=10,
                        help="most cells of the final layout that may stay unclassified (default 10)")
    parser.add_argument("--command", default="", help="the command that ran this, for the file's head")
    args = parser.parse_args()

    build = args.build
    netlist = os.path.join(build, "synth.v")
    databases = [netlist] + [os.path.join(build, f"{stage}.odb") for stage in STAGES]
    spefs = [os.path.join(build, "final_slow.spef"), os.path.join(build, "final_fast.spef")]
    for path in databases + spefs:
        if not os.path.isfile(path):
            fail(f"missing database {path}")
    if args.signoff_report and not os.path.isfile(args.signoff_report):
        fail(f"missing sign-off report {args.signoff_report}")
    for name in ["TECH_LEF", "CELL_LEF", "MACRO_LEFS", "SLOW_LIBS", "FAST_LIBS", "TOP", "SDC_FUNC", "PNR_TIMING_HOOK",
                 "RC_SCRIPT", "DONT_USE"]:
        if not os.environ.get(name):
            fail(f"{name} is not set (run through make cell-table)")

    work = os.path.join(build, "cells")
    os.makedirs(work, exist_ok=True)
    dumps = {}
    dumps["synth"] = os.path.join(work, "synth.tsv")
    run_dump(dumps["synth"], {"CELL_NETLIST": netlist, "CELL_DB": ""}, args.session, os.path.join(work, "synth.log"))
    for stage in STAGES[:-1]:
        dumps[stage] = os.path.join(work, f"{stage}.tsv")
        run_dump(dumps[stage], {"CELL_DB": os.path.join(build, f"{stage}.odb"), "CELL_NETLIST": ""}, args.session,
                 os.path.join(work, f"{stage}.log"))
    dumps["final"] = os.path.join(work, "final.tsv")
    run_dump(dumps["final"], {"CELL_DB": os.path.join(build, "final.odb"), "CELL_NETLIST": "", "CELL_NETS": "1",
                              "CELL_TIMING": "1", "CELL_SPEF_SLOW": spefs[0], "CELL_SPEF_FAST": spefs[1],
                              "BUILD": build, "THREADS": str(args.threads)},
             args.session, os.path.join(work, "final.log"))

    layouts = {name: Layout(path) for name, path in dumps.items()}
    synth = layouts["synth"]
    final = layouts["final"]
    synth_cells = synth.cells()
    final_cells = final.cells()
    present = {stage: set(layouts[stage].insts) for stage in STAGES}

    def first_stage(name):
        for stage in STAGES:
            if name in present[stage]:
                return stage
        return "none"

    def removed_stage(name):
        for stage in STAGES:
            if name not in present[stage]:
                return stage
        return "none"

    def master(name, layout=final):
        return layout.insts[name][0]

    def cell_area(name, layout=final):
        return layout.insts[name][2]

    # ---- Table 1: synthesised cells by unit
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for name in synth_cells:
        row = units[unit_of(name)]
        row[0] += 1
        row[2] += cell_area(name, synth)
        if re.match(r"^sg13g2_s?dfr", master(name, synth)):
            row[1] += 1
    for name, value in synth.insts.items():
        if value[1] == "BLOCK":
            units[unit_of(name)][3] += 1
    synth_total = len(synth_cells)
    synth_area = sum(cell_area(name, synth) for name in synth_cells)

    # ---- classes of the added cells
    added = final_cells - synth_cells
    survived = final_cells & synth_cells
    removed = synth_cells - final_cells

    # buffers and inverters in the fanout of the scan enable, through repeaters
    scan_tree = set()
    front = [net for net, pins in final.net_pins.items() if any(i is None and p == "scan_en" for i, p, d in pins)]
    if not front:
        fail("the final layout has no net on the port scan_en")
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in final.loads(net):
            if inst is not None and REPEATER.match(master(inst)):
                scan_tree.add(inst)
                out = final.output_net(inst)
                if out:
                    front.append(out)
    scan_added = scan_tree & added
    scan_loads = sum(1 for net in seen for inst, pin in final.loads(net)
                     if inst is not None and not REPEATER.match(master(inst)))
    scan_depth = {}

    def depth_of(name):
        if name not in scan_depth:
            nets = final.input_nets(name)
            source = final.driver(nets[0]) if len(nets) == 1 else None
            scan_depth[name] = 1 + (depth_of(source[0]) if source and source[0] in scan_tree else 0)
        return scan_depth[name]

    scan_max_depth = max((depth_of(name) for name in scan_tree), default=0)
    scan_minimum = 0
    scan_levels = 0
    level = scan_loads
    while level > 1:
        level = -(-level // 8)
        scan_minimum += level
        scan_levels += 1
    scan_names = collections.Counter(re.sub(r"\d+$", "", name) for name in scan_added)
    scan_untimed = sum(1 for name in scan_added if final.slack.get(name) == (float("inf"), float("inf")))

    def classify(name):
        stage = first_stage(name)
        cell = master(name)
        mtype = final.insts[name][1]
        if name in scan_added:
            return "scan-enable tree buffers", stage
        if mtype == "CORE_ANTENNACELL" or name.startswith("ANTENNA_"):
            return "antenna diodes", stage
        if cell.startswith("sg13g2_tie"):
            if stage == "floorplan":
                return "tie cells, one a load (floorplan, repair_tie_fanout)", stage
            return "tie cells, split again at macro pins (placement repair)", stage
        if re.match(r"^sg13g2_(dl[hl]|.*latch)", cell):
            return "lockup latches", stage
        if re.match(r"^sg13g2_(s?lgcp)", cell):
            return "clock gates", stage
        if CLOCK_HAND_BUILT.match(name):
            return "clock tree, hand-built buffers (flow/cts.tcl)", stage
        if re.match(r"^clk_repeater\d+$", name):
            return "clock tree, repeaters of the hand-built branches", stage
        if re.match(r"^clk_pad\d+$", name):
            return "clock tree, latency padding", stage
        if re.match(r"^clkbuf_", name):
            kind = "inverters" if cell.startswith("sg13g2_inv") else "buffers"
            return f"clock tree, leaf {kind} (clock_tree_synthesis)", stage
        if re.match(r"^(input|output)\d+$", name):
            return "port buffers (buffer_ports)", stage
        if re.match(r"^port_buffer\d*$", name):
            return "port buffers (flow/cts.tcl)", stage
        if re.match(r"^hold\d+$", name):
            kind = "delay cells" if cell.startswith("sg13g2_dlygate") else "buffers"
            return f"hold repair, {kind}", stage
        if re.match(r"^rebuffer\d+$", name):
            kind = "inverters" if cell.startswith("sg13g2_inv") else "buffers"
            return f"timing repair, rebuffering ({kind})", stage
        if re.match(r"^remap\d+$", name):
            return "timing repair, logic rebuilt (remap)", stage
        if re.match(r"^load_slew\d+$", name):
            return "design repair, slew and load", stage
        if re.match(r"^fanout\d+$", name):
            return "design repair, fanout", stage
        if re.match(r"^max_length\d+$", name):
            return "design repair, wire length", stage
        return "unclassified", stage

    ORDER = [
        "scan-enable tree buffers",
        "clock tree, hand-built buffers (flow/cts.tcl)",
        "clock tree, repeaters of the hand-built branches",
        "clock tree, latency padding",
        "clock tree, leaf buffers (clock_tree_synthesis)",
        "clock tree, leaf inverters (clock_tree_synthesis)",
        "clock gates",
        "hold repair, buffers",
        "hold repair, delay cells",
        "timing repair, rebuffering (buffers)",
        "timing repair, rebuffering (inverters)",
        "timing repair, logic rebuilt (remap)",
        "design repair, slew and load",
        "design repair, fanout",
        "design repair, wire length",
        "tie cells, one a load (floorplan, repair_tie_fanout)",
        "tie cells, split again at macro pins (placement repair)",
        "antenna diodes",
        "port buffers (buffer_ports)",
        "port buffers (flow/cts.tcl)",
        "lockup latches",
        "unclassified",
    ]
    classes = collections.OrderedDict((name, [0, 0.0, collections.Counter()]) for name in ORDER)
    cell_class = {}
    for name in added:
        label, stage = classify(name)
        cell_class[name] = label
        row = classes[label]
        row[0] += 1
        row[1] += cell_area(name)
        row[2][stage] += 1
    unclassified = [name for name, label in cell_class.items() if label == "unclassified"]
    if len(unclassified) > args.max_unclassified:
        fail(f"{len(unclassified)} added cells are unclassified (at most {args.max_unclassified}), "
             f"for example {sorted(unclassified)[:5]}")

    # synthesised cells that the layout took out, by kind and stage
    removed_kinds = collections.OrderedDict()
    for name in sorted(removed):
        cell = master(name, synth)
        if cell.startswith("sg13g2_tie"):
            kind = "synthesised tie cells, replaced by one a load"
        elif cell.startswith("sg13g2_buf"):
            kind = "synthesised buffers, removed by repair"
        elif cell.startswith("sg13g2_inv"):
            kind = "synthesised inverters, removed by the timing repair"
        else:
            kind = "synthesised logic, rebuilt by the timing repair"
        row = removed_kinds.setdefault(kind, [0, 0.0, collections.Counter()])
        row[0] += 1
        row[1] += cell_area(name, synth)
        row[2][removed_stage(name)] += 1

    fill = [name for name, value in final.insts.items() if value[1] == "CORE_SPACER"]
    decap = [name for name in fill if "decap" in master(name)]
    fill_only = [name for name in fill if name not in set(decap)]
    macros = [name for name, value in final.insts.items() if value[1] == "BLOCK"]
    placed = len(final_cells)
    placed_area = sum(cell_area(name) for name in final_cells)
    if len(survived) + len(added) != placed or synth_total - len(removed) + len(added) != placed:
        fail("the classes do not add up to the placed cell count")

    signoff_line = None
    if args.signoff_report:
        import json
        with open(args.signoff_report) as handle:
            report = json.load(handle)
        try:
            figures = report["checks"]["placement"]["figures"]
            signoff_cells = figures["placed_cells"]["value"]
            signoff_area = figures["cell_area_um2"]["value"]
        except (KeyError, TypeError):
            fail(f"{args.signoff_report} has no placement figures placed_cells and cell_area_um2")
        if signoff_cells != placed or abs(signoff_area - placed_area) > 0.01:
            fail(f"the sign-off placement check counts {signoff_cells} cells of {signoff_area:.4f} um2, "
                 f"this layout {placed} of {placed_area:.4f} um2")
        signoff_line = (signoff_cells, signoff_area)

    # ---- waste and causes
    findings = {}

    # tie cells: loads by kind
    ties = [name for name in final_cells if master(name).startswith("sg13g2_tie")]
    macro_set = set(macros)
    tie_loads = {}
    for name in ties:
        net = final.output_net(name)
        tie_loads[name] = final.loads(net) if net else []
    single = [name for name in ties if len(tie_loads[name]) == 1]
    single_macro = [name for name in single if tie_loads[name][0][0] in macro_set]
    macro_pin_kinds = collections.Counter()
    for name in single_macro:
        pin = tie_loads[name][0][1]
        macro_pin_kinds[re.sub(r"\[\d+\]$", "", pin)] += 1
    reset_ties = [name for name in ties if tie_loads[name] and
                  all(inst is not None and pin == "RESET_B" for inst, pin in tie_loads[name])]
    reset_pins = sum(len(tie_loads[name]) for name in reset_ties)
    fanout_histogram = collections.Counter(len(tie_loads[name]) for name in ties)
    macro_tie_pins = sum(1 for name in ties for inst, pin in tie_loads[name] if inst in macro_set)
    findings["ties"] = dict(total=len(ties), single=len(single), single_macro=len(single_macro),
                            macro_pin_kinds=macro_pin_kinds, reset_ties=len(reset_ties), reset_pins=reset_pins,
                            histogram=fanout_histogram, macro_tie_pins=macro_tie_pins,
                            area=sum(cell_area(name) for name in ties))

    # chains of repeaters that the layout added, one after another on one path
    repair_labels = {"timing repair, rebuffering (buffers)", "timing repair, rebuffering (inverters)",
                     "design repair, slew and load", "design repair, fanout", "design repair, wire length",
                     "hold repair, buffers", "hold repair, delay cells"}
    repairs = {name for name, label in cell_class.items() if label in repair_labels and REPEATER.match(master(name))}

    def upstream(name):
        nets = final.input_nets(name)
        if len(nets) != 1:
            return None
        source = final.driver(nets[0])
        if source and source[0] in repairs:
            return source[0]
        return None

    heads = {}
    for name in repairs:
        length = 1
        node = upstream(name)
        while node is not None and length < 1000:
            length += 1
            node = upstream(node)
        heads[name] = length
    chain_ends = [name for name in repairs
                  if not any(inst in repairs for inst, pin in final.loads(final.output_net(name) or ""))]
    chain_lengths = collections.Counter(heads[name] for name in chain_ends)
    longest = max(chain_ends, key=lambda name: heads[name]) if chain_ends else None
    long_chain_cells = sum(heads[name] for name in chain_ends if heads[name] >= 4)
    findings["chains"] = dict(lengths=chain_lengths, longest=longest,
                              longest_length=heads[longest] if longest else 0,
                              long_chains=sum(1 for name in chain_ends if heads[name] >= 4),
                              long_chain_cells=long_chain_cells)
    if longest:
        path = [longest]
        node = upstream(longest)
        while node is not None and len(path) < 1000:
            path.append(node)
            node = upstream(node)
        path.reverse()
        first_net = final.input_nets(path[0])[0]
        source = final.driver(first_net)
        findings["chains"]["path"] = path
        findings["chains"]["source"] = source
        findings["chains"]["path_labels"] = collections.Counter(cell_class[name] for name in path)
        x0, y0 = final.insts[path[0]][3:5]
        x1, y1 = final.insts[path[-1]][3:5]
        findings["chains"]["span"] = abs(x1 - x0) + abs(y1 - y0)

    # inverter pairs: an added inverter whose only load is another added inverter
    inverters = {name for name in added if master(name).startswith("sg13g2_inv") and cell_class[name] != "scan-enable tree buffers"}
    pairs = 0
    for name in inverters:
        out = final.output_net(name)
        loads = final.loads(out) if out else []
        if len(loads) == 1 and loads[0][0] in inverters:
            pairs += 1
    findings["inverter_pairs"] = pairs
    findings["inverters_added"] = len(inverters)

    # repeaters with one load that stand next to their driver and their load
    def location(inst):
        return final.insts[inst][3:5]

    near = collections.Counter()
    near_area = 0.0
    for name in repairs:
        if cell_class[name].startswith("hold repair"):
            continue
        out = final.output_net(name)
        loads = final.loads(out) if out else []
        nets = final.input_nets(name)
        source = final.driver(nets[0]) if len(nets) == 1 else None
        if len(loads) != 1 or loads[0][0] is None or not source or source[0] is None:
            continue
        x, y = location(name)
        xd, yd = location(source[0])
        xl, yl = location(loads[0][0])
        if abs(x - xd) + abs(y - yd) + abs(x - xl) + abs(y - yl) <= 10.0 and abs(xd - xl) + abs(yd - yl) <= 10.0:
            near[cell_class[name]] += 1
            near_area += cell_area(name)
    findings["near"] = (near, near_area)

    # hold cells and their slack, worst of both corners at the cell's output
    hold = [name for name, label in cell_class.items() if label.startswith("hold repair")]
    hold_slack = [final.slack.get(name) for name in hold]
    if any(value is None for value in hold_slack):
        fail("the timing dump lacks the slack of some hold cells")
    findings["hold"] = dict(
        total=len(hold), area=sum(cell_area(name) for name in hold),
        over={limit: [name for name in hold if final.slack[name][1] > limit] for limit in (0.1, 0.2, 0.3, 0.5)},
        untimed=[name for name in hold if final.slack[name][1] == float("inf")])

    # repair cells on paths that the final constraints do not time
    untimed = collections.Counter()
    untimed_sources = collections.Counter()
    for name in repairs:
        if name in final.slack and final.slack[name] == (float("inf"), float("inf")):
            untimed[cell_class[name]] += 1
            node = name
            for _ in range(1000):
                nets = final.input_nets(node)
                source = final.driver(nets[0]) if len(nets) == 1 else None
                if not source or source[0] is None or not REPEATER.match(master(source[0])):
                    break
                node = source[0]
            if not source:
                untimed_sources["no driver"] += 1
            elif source[0] is None:
                untimed_sources[f"port {source[1]}"] += 1
            elif master(source[0]).startswith("sg13g2_tie"):
                untimed_sources["a tie cell"] += 1
            else:
                untimed_sources[master(source[0])] += 1
    findings["untimed"] = untimed

    # ---- write the file
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--", "scripts", "mk", "Makefile"],
                           capture_output=True, text=True).stdout.strip()
    if not commit:
        fail("git gives no commit for this checkout")
    lines = []
    title = "Cells of the layout: synthesised and added"
    lines += [title, "=" * len(title), ""]
    lines += [
        f"This file is generated by ``{args.command or 'scripts/cell_table.py'}`` (scripts/cell_table.py with "
        f"scripts/cell_dump.tcl) at commit {commit}{' with uncommitted changes to the generator' if dirty else ''}; "
        "do not edit it by hand. It reads these databases (SHA-256, first 12 digits):",
        "",
    ]
    for path in databases + spefs:
        lines.append(f"- ``{path}`` {sha256(path)[:12]}")
    lines.append("")
    if signoff_line:
        lines += [
            f"The sign-off placement check of ``{args.signoff_report}`` counts {number(signoff_line[0])} placed cells of "
            f"{area(signoff_line[1])} um2; the final layout here gives the same count and area.",
            ""]
    else:
        lines += ["No sign-off report was given, so the placed count was not compared with the sign-off placement "
                  "check's figure.", ""]

    lines += ["How the figures are counted", "---------------------------", ""]
    lines += [
        "The sign-off placement check counts every instance of the final layout except the SRAM macros (LEF class "
        "BLOCK) and the fill cells (CORE SPACER); antenna diodes (CORE ANTENNACELL) count. Its cell area is the "
        "area of the same instances. The tables count the same way. A cell of the final layout is synthesised if "
        "its name is in the synthesised netlist, and added otherwise; an added cell is classed by the name the "
        "layout step gave it and by the first stage database (floorplan, place, cts, route, final) that holds that "
        "name. Buffers and inverters fed from the port ``scan_en`` through buffers and inverters are classed as "
        "the scan-enable tree whatever their names. A synthesised cell that the final layout lacks was taken out "
        "by the stage whose database first lacks it. Areas are in um2 and come from the cells' LEF outlines; the "
        "synthesised flip-flops are counted in Table 1 at their synthesised (non-scan) size, in Table 2 at the "
        "scan twins that the floorplan stage swaps in.",
        ""]

    lines += ["Table 1: synthesised cells by unit", "----------------------------------", ""]
    lines += [f"From ``{netlist}``, read with the kit's slow Liberty and LEFs as flow/floorplan.tcl reads it. "
              "A unit is the top-level instance that holds a cell; ``top`` is the top module's own cells.", ""]
    rows = []
    for unit, (count, flops, unit_area, blocks) in sorted(units.items(), key=lambda item: -item[1][0]):
        if count == 0:
            continue
        rows.append([f"``{unit}``", number(count), number(flops), area(unit_area),
                     f"{100.0 * count / synth_total:.1f} %", blocks or ""])
    rows.append(["all", number(synth_total), number(sum(row[1] for row in units.values())), area(synth_area), "100 %",
                 sum(row[3] for row in units.values())])
    lines += list_table(["unit", "cells", "of these flip-flops", "area (um2)", "share of cells", "SRAM macros"], rows)

    lines += ["Table 2: cells of the final layout", "----------------------------------", ""]
    lines += [f"From ``{os.path.join(build, 'final.odb')}``. The stage column gives the stage databases where the "
              "class's cells first appear, with their counts.", ""]

    def stages_text(counter):
        return ", ".join(f"{stage} {number(counter[stage])}" for stage in STAGES + ["none"] if counter[stage])

    rows = [["synthesised cells kept", number(len(survived)), area(sum(cell_area(n) for n in survived)), "synthesis"]]
    added_total = 0
    added_area = 0.0
    for label, (count, class_area, stages) in classes.items():
        rows.append([f"added: {label}", number(count), area(class_area), stages_text(stages) or "none"])
        added_total += count
        added_area += class_area
    rows.append(["**all cells added after synthesis**", f"**{number(added_total)}**", f"**{area(added_area)}**", ""])
    rows.append(["**placed cells (kept and added)**", f"**{number(placed)}**", f"**{area(placed_area)}**",
                 "counted as the sign-off placement check counts"])
    lines += list_table(["class", "cells", "area (um2)", "first stage"], rows, widths=[46, 10, 12, 32])

    lines += ["Synthesised cells that the layout took out, by the stage whose database first lacks them "
              "(area at the synthesised size):", ""]
    rows = []
    for kind, (count, kind_area, stages) in removed_kinds.items():
        rows.append([kind, number(count), area(kind_area), stages_text(stages)])
    rows.append(["**all taken out**", f"**{number(len(removed))}**",
                 f"**{area(sum(cell_area(n, synth) for n in removed))}**", ""])
    lines += list_table(["kind", "cells", "area (um2)", "stage"], rows, widths=[46, 10, 12, 32])

    lines += [
        f"Sum: {number(synth_total)} synthesised, less {number(len(removed))} taken out, plus "
        f"{number(added_total)} added, gives {number(placed)} placed cells; the net growth after synthesis is "
        f"{number(placed - synth_total)}.",
        "",
        "Not counted in the placed cells:",
        ""]
    rows = [["fill cells", number(len(fill_only)), area(sum(cell_area(n) for n in fill_only))],
            ["decap cells", number(len(decap)), area(sum(cell_area(n) for n in decap))],
            ["SRAM macros", number(len(macros)), area(sum(cell_area(n) for n in macros))]]
    lines += list_table(["kind", "instances", "area (um2)"], rows)
    if unclassified:
        lines += [f"Unclassified: {', '.join('``' + n + '``' for n in sorted(unclassified))}.", ""]
    else:
        lines += [f"No added cell is unclassified (the generator fails above {args.max_unclassified}).", ""]

    # ---- causes
    t = findings["ties"]
    c = findings["chains"]
    h = findings["hold"]
    near, near_area_value = findings["near"]
    lines += ["Classes out of proportion, and their causes", "-------------------------------------------", ""]
    kinds = ", ".join(f"{pin} {number(count)}" for pin, count in t["macro_pin_kinds"].most_common(6))
    histogram = ", ".join(f"{number(t['histogram'][k])} with {k}" for k in sorted(t["histogram"]))
    lines += [
        f"**Tie cells ({number(t['total'])}, {area(t['area'])} um2).** The tie cells by the number of pins they "
        f"drive: {histogram}. {number(t['single'])} drive a single pin, and {number(t['single_macro'])} of these "
        f"a pin of an SRAM macro that a wrapper ties off (the pins most often tied: {kinds}); "
        f"{number(t['macro_tie_pins'])} macro pins in all are tied. flow/floorplan.tcl runs "
        "``repair_tie_fanout``, which gives each tied load its own tie cell; the placement stage's ``repair_design`` "
        "then removed the tie cells whose loads a neighbour serves and added tie cells again where one held "
        "\"too many pins or too much wire\" (placement log, messages RSZ-9910 and RSZ-9912), which leaves the macro "
        "pins one tie cell each. "
        + ("This table was made from a layout in which the macro pins keep those tie cells. "
           if t["single_macro"] * 2 > t["macro_tie_pins"] else
           "flow/place.tcl then gives up to eight neighbouring macro pins of one value the tie cell of the middle "
           "one and keeps these nets from the later repairs, so in this layout "
           f"{number(t['single_macro'])} tie cells drive a single macro pin. ")
        + 
        f"Besides, {number(t['reset_pins'])} flip-flop RESET_B pins are tied high by {number(t['reset_ties'])} tie "
        "cells: the flip-flops without a reset in the RTL take the kit's flip-flop, which always has a reset pin.",
        ""]
    rebuffer = classes["timing repair, rebuffering (buffers)"][0] + classes["timing repair, rebuffering (inverters)"][0]
    remap = classes["timing repair, logic rebuilt (remap)"][0]
    rebuilt = removed_kinds.get("synthesised logic, rebuilt by the timing repair", [0])[0]
    lines += [
        f"**Timing repair ({number(rebuffer)} rebuffering cells, {number(remap)} rebuilt logic cells).** "
        f"The rebuilt logic replaces {number(rebuilt)} synthesised logic cells, so it adds "
        f"{number(remap - rebuilt)} net (with the synthesised inverters taken out, see the table above). "
        f"Of the {number(findings['inverters_added'])} inverters that the layout added outside the scan-enable "
        f"tree, {number(pairs)} drive a single added inverter, that is they form inverter pairs that act as "
        "buffers. The placement stage's ``repair_timing`` took out the synthesised buffers and placed its own "
        "(placement log, messages RSZ-0059 and RSZ-0040), and the cts stage's ``repair_timing`` rebuilt cones of "
        "logic (cts log, message RSZ-9903): flow/cts.tcl repairs setup with a margin of 0.05 ns, and no stage "
        "sets ``set_opt_config -keep_logic 1``, which would keep the logic as synthesised.",
        ""]

    lines += [
        f"**Scan-enable tree ({number(len(scan_added))} cells, {area(classes['scan-enable tree buffers'][1])} um2).** "
        f"The port ``scan_en`` reaches {number(scan_loads)} scan-enable pins through {number(len(scan_tree))} buffers "
        f"and inverters, named by the steps that added them ({', '.join(f'{k} {number(v)}' for k, v in scan_names.most_common())}), "
        f"up to {scan_max_depth} cells deep. A tree with at most eight loads a driver (the constraints' "
        f"``set_max_fanout 8``) needs {number(scan_minimum)} cells in {scan_levels} "
        f"levels. {number(scan_untimed)} of the tree's cells have no timed path under the final "
        "layout's functional constraints: the functional constraints give ``scan_en`` no input delay and the "
        "stages unset its case analysis, so the net is repaired for the fanout limit alone, a part at a time at "
        "placement, cts and routing, and no step builds it as one tree.",
        ""]
    lines += ["Waste found", "-----------", ""]
    lengths = ", ".join(f"{number(c['lengths'][k])} of {k}" for k in sorted(c["lengths"]))
    text = (f"**Chains of repair cells.** Added repair cells in series on one path (buffers, inverters and delay "
            f"cells of the timing, design and hold repairs, each fed by the one before; a cell of a chain may also "
            f"feed other loads, so a chain is one branch of a repeater tree): chains by length {lengths}. "
            f"{number(c['long_chains'])} chains of four or more hold {number(c['long_chain_cells'])} cells.")
    if c.get("path"):
        source = c["source"]
        source_text = f"port ``{source[1]}``" if source and source[0] is None else (
            f"``{source[0]}`` ({master(source[0])})" if source else "no driver")
        labels = ", ".join(f"{label} {count}" for label, count in c["path_labels"].most_common())
        text += (f" The longest, {c['longest_length']} cells from {source_text} to ``{c['path'][-1]}``, spans "
                 f"{c['span']:.0f} um from its first to its last cell ({labels}).")
    lines += [text, ""]
    near_text = ", ".join(f"{label} {number(count)}" for label, count in near.most_common())
    lines += [
        f"**Repair cells next to their driver.** {number(sum(near.values()))} added repair buffers and inverters "
        f"({area(near_area_value)} um2) have a single load and stand within 10 um of both their driver and their "
        f"load, so they shorten no wire: {near_text or 'none'}. A larger driver might do the same without a cell; "
        "that was not tried here.",
        ""]
    over = ", ".join(f"{number(len(h['over'][limit]))} above {limit:.1f} ns" for limit in sorted(h["over"]))
    lines += [
        f"**Hold cells with hold slack in hand.** Of the {number(h['total'])} hold cells ({area(h['area'])} um2), "
        f"the worst hold slack at the cell's output over both corners, with the final layout's extracted "
        f"parasitics and the functional constraints, is {over}; {number(len(h['untimed']))} are on paths that "
        "the functional constraints do not time. The flow pads hold at cts (margin 0.03 ns, placement estimates), on "
        "the global routes and after extraction (margin 0.02 ns), and no step is set to take hold cells out again (the setup repairs remove buffers of their own choice). Slack "
        "well above these margins suggests padding that a later change made needless; whether a cell can go "
        "depends on its own delay, which this table does not measure.",
        ""]
    untimed = findings["untimed"]
    lines += [
        f"**Repair cells on untimed paths.** {number(sum(untimed.values()))} added repair cells have no timed path "
        f"through them under the functional constraints of the final layout: "
        f"{', '.join(f'{label} {number(count)}' for label, count in untimed.most_common()) or 'none'}; "
        f"traced back through repeaters, their nets start at {', '.join(f'{k} ({number(v)})' for k, v in untimed_sources.most_common()) or 'nothing'}. "
        "A buffer behind a tie cell carries a constant and could be a second tie cell.",
        ""]

    text = "\n".join(lines)
    with open(args.out + ".part", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".part", args.out)
    print(f"cell_table: wrote {args.out}: {number(synth_total)} synthesised, {number(len(removed))} taken out, "
          f"{number(added_total)} added, {number(placed)} placed")


if __name__ == "__main__":
    main()
