#!/usr/bin/env python3
"""Cell table of the block: the synthesised cells by unit, and the cells that the layout adds after synthesis.

Reads the synthesised netlist and the databases of every layout stage in the layout tool (scripts/cell_dump.tcl),
classifies each cell of the final layout by its name and by the stage where its name first appears, and writes
a reStructuredText file. Its text on the flow is taken from the level's settings file (--level-settings, else
LEVEL_SETTINGS), the stage scripts flow/*.tcl, the functional constraints and the stage logs of the build
(logs/place.log, cts.log, route.log). Exits non-zero on a missing database, log or script, a failed dump, more
unclassified cells than --max-unclassified, a table that does not add up to the placed cell count, a placed count
or cell area that differs from the sign-off report given with --signoff-report, a settings file that does not
match the build's logs, or a stage script that no longer holds what the text states of it.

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
# the reset trees of flow/fanout_trees.tcl: insert_buffer appends a serial number to reset_tree0, reset_tree1, ...
RESET_TREE = re.compile(r"^reset_tree\d+$")
RESET_CLASS = "reset trees (flow/fanout_trees.tcl)"
# classes that only some levels' flows make, listed where they hold cells
OPTIONAL_CLASSES = {RESET_CLASS}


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



def by_count(counter):
    """A counter's items by count, most first, and by key among equal counts, so that the text does not depend on
    the order in which the counts were made."""
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))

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


# ---- the flow as the text states it: the level's settings, the stage scripts and the stage logs

STAGE_NOUNS = {"place": "placement", "cts": "cts", "route": "route"}
STAGE_WHERE = {"floorplan": "the floorplan", "place": "placement", "cts": "cts", "route": "routing",
               "final": "the final stage", "none": "no stage"}
WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine", 10: "ten",
         12: "twelve", 16: "sixteen"}


def word(value):
    return WORDS.get(value, str(value))


def series(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what} {path}")
    with open(path) as handle:
        return handle.read()


def code_lines(text):
    """a Tcl file without its comment lines"""
    return "\n".join(line for line in text.split("\n") if not line.lstrip().startswith("#"))


def holds(text, pattern):
    return re.search(pattern, code_lines(text), re.MULTILINE)


def need(text, path, pattern, what):
    match = holds(text, pattern)
    if not match:
        fail(f"{path} no longer {what}, which the table's text states; scripts/cell_table.py needs updating")
    return match


def level_settings(path):
    """set level(NAME) VALUE of a level's settings file, a braced value without its braces"""
    text = read_text(path, "level settings file")
    settings = {}
    for match in re.finditer(r"^set level\((\w+)\)[ \t]+", text, re.MULTILINE):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                fail(f"{path}: the braces of level({match.group(1)}) do not close")
            value = text[start + 1:end]
        elif text[start] == '"':
            end = text.find('"', start + 1)
            if end < 0:
                fail(f"{path}: the quotes of level({match.group(1)}) do not close")
            value = text[start + 1:end]
        else:
            value = text[start:].split("\n", 1)[0].strip()
        settings[match.group(1)] = value
    return settings


def settings_pairs(settings, name, path, keys):
    words = settings[name].split()
    pairs = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or any(key not in pairs for key in keys):
        fail(f"{path}: level({name}) is not a list of {', '.join(keys)} and their values")
    return pairs


def minimum_tree(loads, fanout):
    """cells and levels of the smallest tree of buffers that takes loads with at most fanout loads a driver"""
    cells = 0
    levels = 0
    while loads > 1:
        loads = -(-loads // fanout)
        cells += loads
        levels += 1
    return cells, levels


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
    parser.add_argument("--level-settings", default="",
                        help="the level's settings file (default $LEVEL_SETTINGS, else flow/levels/BUILD_FOLDER.tcl)")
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

    # ---- the flow that built this layout: the level's settings, the stage scripts and the stage logs
    settings_path = (args.level_settings or os.environ.get("LEVEL_SETTINGS")
                     or os.path.join("flow", "levels", os.path.basename(os.path.normpath(build)) + ".tcl"))
    settings = level_settings(settings_path)
    logs = {stage: read_text(os.path.join(build, "logs", f"{stage}.log"), "stage log") for stage in STAGE_NOUNS}
    messages = {stage: set(re.findall(r"^\[(?:INFO|WARNING)\s+(RSZ-\d+)\]", text, re.MULTILINE))
                for stage, text in logs.items()}
    scripts = {name: read_text(os.path.join("flow", f"{name}.tcl"), "stage script")
               for name in ["floorplan", "place", "cts", "route", "open_stage"]}
    sdc_path = os.environ["SDC_FUNC"]
    sdc = read_text(sdc_path, "functional constraints")
    flow = {}
    flow["max_fanout"] = int(need(sdc, sdc_path, r"^set_max_fanout\s+(\d+)\s", "sets set_max_fanout").group(1))
    if holds(sdc, r"^set_input_delay\b.*(\bscan_en\b|all_inputs)"):
        fail(f"{sdc_path} gives scan_en an input delay, which the table's text denies; "
             "scripts/cell_table.py needs updating")
    need(scripts["open_stage"], "flow/open_stage.tcl", r"^\s*unset_case_analysis \[get_ports scan_en\]",
         "unsets the case analysis of scan_en")
    need(scripts["floorplan"], "flow/floorplan.tcl", r"^repair_tie_fanout\b", "runs repair_tie_fanout")
    flow["macro_tie_fanout"] = int(need(scripts["place"], "flow/place.tcl", r"\[share_macro_ties (\d+)\]",
                                        "shares the macro pins' tie cells").group(1))
    place_setup = re.findall(r"^repair_timing -setup\b(.*)$", code_lines(scripts["place"]), re.MULTILINE)
    if not place_setup:
        fail("flow/place.tcl no longer repairs setup, which the table's text states; "
             "scripts/cell_table.py needs updating")
    flow["place_setup_margin"] = sorted({m.group(1) for m in (re.search(r"-setup_margin ([\d.]+)", options)
                                                              for options in place_setup) if m})
    flow["cts_setup_margin"] = need(scripts["cts"], "flow/cts.tcl",
                                    r"^repair_timing -setup -setup_margin ([\d.]+)\s*$",
                                    "repairs setup with a margin").group(1)
    flow["cts_hold_margin"] = need(scripts["cts"], "flow/cts.tcl",
                                   r"^\s*repair_timing -hold -hold_margin ([\d.]+)\s*$",
                                   "repairs hold with a margin").group(1)
    defaults = need(scripts["route"], "flow/route.tcl",
                    r"\} else \{\s*set setup_margin ([\d.]+)\s*set hold_margin ([\d.]+)\s*\}",
                    "sets its default margins")
    need(scripts["open_stage"], "flow/open_stage.tcl",
         r"^proc repair_routed \{setup_margin hold_margin\} \{(?:\n(?!\}).*)*"
         r"\n\s*repair_timing -hold -hold_margin \$hold_margin",
         "repairs hold in every round on the extracted wires")
    keep_logic = [name for name, text in scripts.items() if holds(text, r"set_opt_config\b.*-keep_logic\s+(1|true)")]
    hook = os.environ["PNR_TIMING_HOOK"]
    if holds(read_text(hook, "timing set-up"), r"set_opt_config\b.*-keep_logic\s+(1|true)"):
        keep_logic.append(hook)
    if keep_logic:
        fail(f"{', '.join(keep_logic)} set set_opt_config -keep_logic, which the table's text denies; "
             "scripts/cell_table.py needs updating")

    # hold repair: the stages of the level, at each its margin and the parasitics it reads
    hold_places = ["cts", "global_route", "extracted"]
    if "hold_repair_stages" in settings:
        hold_stages = settings["hold_repair_stages"].split()
        if "extracted" not in hold_stages or any(stage not in hold_places for stage in hold_stages):
            fail(f"{settings_path}: level(hold_repair_stages) is {hold_stages}; the route stage repairs hold on the "
                 "extracted wires in any case, and the stages are cts, global_route and extracted")
        for stage, script, name in [("cts", scripts["cts"], "flow/cts.tcl"),
                                    ("global_route", scripts["route"], "flow/route.tcl")]:
            need(script, name, rf'"{stage}" in \$level\(hold_repair_stages\)',
                 f"repairs hold at {stage} only where level(hold_repair_stages) names it")
    else:
        hold_stages = hold_places
    if "margins" in settings:
        margins = settings_pairs(settings, "margins", settings_path, ["setup", "hold_slow", "hold_fast"])
        need(scripts["route"], "flow/route.tcl", r"set setup_margin \[dict get \$level\(margins\) setup\]",
             "repairs setup with the level's margin")
        need(scripts["route"], "flow/route.tcl", r"set hold_margin \[dict get \$level\(margins\) hold_fast\]",
             "repairs hold with the level's fast-corner margin")
        need(scripts["route"], "flow/route.tcl", r"set hold_margin \[dict get \$level\(margins\) hold_slow\]",
             "repairs hold with the level's slow-corner margin where the slow corner is short of it")
        need(scripts["route"], "flow/route.tcl", r"if \{!\[margins_short\]\} break",
             "repairs on the extracted wires while a slack is below the level's margins")
        flow["margin_rounds"] = int(need(scripts["route"], "flow/route.tcl",
                                         r"set rounds \[expr \{\[info exists level\(margins\)\] \? (\d+) : \d+\}\]",
                                         "sets the rounds of repair with the level's margins").group(1))
        hold_text = {"global_route": f"margin {margins['hold_fast']} ns",
                     "extracted": f"margin {margins['hold_fast']} ns, or {margins['hold_slow']} ns in a round where "
                                  f"the slow corner's hold slack is below {margins['hold_slow']} ns"}
    else:
        margins = None
        hold_text = {"global_route": f"margin {defaults.group(2)} ns", "extracted": f"margin {defaults.group(2)} ns"}
    hold_text["cts"] = f"margin {flow['cts_hold_margin']} ns, placement estimates"
    flow["hold"] = [(stage, hold_text[stage]) for stage in hold_places if stage in hold_stages]

    # fanout trees and tie sharing at placement: the settings, the script and the placement log agree
    tree_built = {}
    for match in re.finditer(r"^fanout tree (\w+): (\d+) buffers in (\d+) levels$", logs["place"], re.MULTILINE):
        tree_built[match.group(1)] = dict(buffers=int(match.group(2)), levels=int(match.group(3)))
    for match in re.finditer(r"^fanout tree (\w+): (\d+) buffers taken out, (\d+) loads on (\S+)$", logs["place"],
                             re.MULTILINE):
        if match.group(1) not in tree_built:
            fail(f"{build}/logs/place.log: fanout tree {match.group(1)} has no line of its buffers and levels")
        tree_built[match.group(1)].update(taken_out=int(match.group(2)), loads=int(match.group(3)),
                                          net=match.group(4))
    if ("fanout_trees" in settings) != bool(tree_built):
        fail(f"{settings_path} {'sets' if 'fanout_trees' in settings else 'does not set'} level(fanout_trees), but "
             f"the placement log of {build} {'has no' if not tree_built else 'has'} fanout tree lines: the settings "
             "file is not the build's level (--level-settings)")
    if tree_built:
        trees = settings_pairs(settings, "fanout_trees", settings_path, ["fanout", "reset_loads"])
        fanout_script = read_text(os.path.join("flow", "fanout_trees.tcl"), "stage script")
        need(fanout_script, "flow/fanout_trees.tcl", r"\$kept_net setDoNotTouch 1", "keeps the trees' nets")
        need(fanout_script, "flow/fanout_trees.tcl", r"^proc reset_roots \{min_loads\} \{(?:\n(?!\}).*)*sg13g2_tie",
             "builds the reset trees of nets not driven by a tie cell")
        need(scripts["place"], "flow/place.tcl", r"^\s*source flow/fanout_trees.tcl", "builds the fanout trees")
        if any("net" not in tree for tree in tree_built.values()):
            fail(f"{build}/logs/place.log: a fanout tree has no line of its loads")
    tie_share = re.findall(r"^place: (\d+) tie cells merged into a neighbour within ([\d.]+) um$", logs["place"],
                           re.MULTILINE)
    if ("tie_share_span" in settings) != bool(tie_share) or len(tie_share) > 1:
        fail(f"{settings_path} {'sets' if 'tie_share_span' in settings else 'does not set'} level(tie_share_span), "
             f"but the placement log of {build} has {len(tie_share)} lines of tie cells merged: the settings file is "
             "not the build's level (--level-settings)")
    if tie_share:
        flow["tie_share_fanout"] = int(need(scripts["place"], "flow/place.tcl",
                                            r"\[share_ties (\d+) \$level\(tie_share_span\)\]",
                                            "merges tie cells within level(tie_share_span)").group(1))
        need(scripts["place"], "flow/place.tcl", r"\[tie_loads \[\$block findInst \$name\]\] setDoNotTouch 1",
             "keeps the merged tie nets")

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
    scan_minimum, scan_levels = minimum_tree(scan_loads, flow["max_fanout"])
    scan_names = collections.Counter(re.sub(r"\d+$", "", name) for name in scan_added)
    scan_untimed = sum(1 for name in scan_added if final.slack.get(name) == (float("inf"), float("inf")))

    def classify(name):
        stage = first_stage(name)
        cell = master(name)
        mtype = final.insts[name][1]
        if name in scan_added:
            return "scan-enable tree buffers", stage
        if RESET_TREE.match(name):
            return RESET_CLASS, stage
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
        RESET_CLASS,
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
    longest = max(sorted(chain_ends), key=lambda name: heads[name]) if chain_ends else None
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

    # the fanout trees that the placement built: the log's trees against the final layout's cells
    scan_built = sum(1 for name in scan_added if re.match(r"^scan_enable_tree\d+$", name))
    if ("scan_enable_tree" in tree_built) != bool(scan_built):
        fail(f"the placement log of {build} {'has' if 'scan_enable_tree' in tree_built else 'has no'} a scan-enable "
             f"tree, the final layout {number(scan_built)} scan-enable cells named after it")
    reset_cells = {name for name, label in cell_class.items() if label == RESET_CLASS}
    reset_logged = {name: tree for name, tree in tree_built.items() if name != "scan_enable_tree"}
    if bool(reset_logged) != bool(reset_cells) or any(not re.match(r"^reset_tree\d+$", n) for n in reset_logged):
        fail(f"the placement log of {build} names the trees {sorted(reset_logged)}, the final layout has "
             f"{number(len(reset_cells))} cells named reset_tree")
    reset_trees = collections.OrderedDict()
    for name in sorted(reset_cells):
        node = name
        depth = 1
        while True:
            nets = final.input_nets(node)
            if len(nets) != 1:
                fail(f"the reset tree cell {node} has {len(nets)} input nets")
            source = final.driver(nets[0])
            if not source or source[0] not in reset_cells:
                break
            node = source[0]
            depth += 1
        tree = reset_trees.setdefault(nets[0], dict(cells=[], depth=0, source=source))
        tree["cells"].append(name)
        tree["depth"] = max(tree["depth"], depth)
    for net, tree in reset_trees.items():
        nets = {net} | {final.output_net(name) for name in tree["cells"]}
        loads = [(inst, pin) for each in nets for inst, pin in final.loads(each) if inst not in reset_cells]
        tree["loads"] = len(loads)
        tree["reset_pins"] = sum(1 for inst, pin in loads if pin == "RESET_B")
        tree["minimum"] = minimum_tree(len(loads), int(trees["fanout"]))
        tree["area"] = sum(cell_area(name) for name in tree["cells"])
        slacks = [final.slack.get(name) for name in tree["cells"]]
        if any(value is None for value in slacks):
            fail("the timing dump lacks the slack of some reset tree cells")
        tree["untimed"] = sum(1 for value in slacks if value == (float("inf"), float("inf")))
        # later stages may have put buffers between the net that the placement log names and the tree (on hresetn
        # the port buffer of the clock-tree stage and the repairs' slew buffers): the logged net is found above them
        above = net
        logged = [name for name, entry in reset_logged.items() if entry["net"] == above]
        for _ in range(16):
            if logged:
                break
            driver = final.driver(above)
            if not driver or driver[0] is None or not master(driver[0]).startswith("sg13g2_buf"):
                break
            inputs = final.input_nets(driver[0])
            if len(inputs) != 1:
                break
            above = inputs[0]
            logged = [name for name, entry in reset_logged.items() if entry["net"] == above]
        if len(logged) != 1:
            known = ", ".join(f"{name} on {entry['net']}" for name, entry in reset_logged.items())
            fail(f"the reset tree below the net {net} (traced up to {above}) is not one of the placement log's trees ({known})")
        tree["name"] = logged[0]
        tree["log"] = reset_logged[logged[0]]
    if len(reset_trees) != len(reset_logged):
        fail(f"the placement log of {build} has {len(reset_logged)} reset trees, the final layout "
             f"{len(reset_trees)}")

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
    for unit, (count, flops, unit_area, blocks) in sorted(units.items(), key=lambda item: (-item[1][0], item[0])):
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
        if label in OPTIONAL_CLASSES and not count:
            continue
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
    for message in ["RSZ-9910", "RSZ-9912", "RSZ-0059", "RSZ-0040"]:
        if message not in messages["place"]:
            fail(f"{build}/logs/place.log lacks the message {message}, which the table's text cites")
    lines += ["Classes out of proportion, and their causes", "-------------------------------------------", ""]
    kinds = ", ".join(f"{pin} {number(count)}" for pin, count in by_count(t["macro_pin_kinds"])[:6])
    histogram = ", ".join(f"{number(t['histogram'][k])} with {k}" for k in sorted(t["histogram"]))
    tie_share_text = ""
    if tie_share:
        merged, span = tie_share[0]
        tie_share_text = (
            "flow/place.tcl also merges the other tie cells, those with the fewest loads first, each into the "
            f"nearest tie cell of its value within {span} um (``level(tie_share_span)`` of {settings_path}) that "
            f"then drives at most {word(flow['tie_share_fanout'])} loads, and keeps the merged nets from the later "
            f"repairs. The placement log gives {number(int(merged))} tie cells merged in this way. ")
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
           f"flow/place.tcl then gives up to {word(flow['macro_tie_fanout'])} neighbouring macro pins of one value "
           "the tie cell of the middle one and keeps these nets from the later repairs, so in this layout "
           f"{number(t['single_macro'])} tie cells drive a single macro pin. ")
        + tie_share_text +
        f"Besides, {number(t['reset_pins'])} flip-flop RESET_B pins are tied high by {number(t['reset_ties'])} tie "
        "cells: the flip-flops without a reset in the RTL take the kit's flip-flop, which always has a reset pin.",
        ""]
    rebuffer = classes["timing repair, rebuffering (buffers)"][0] + classes["timing repair, rebuffering (inverters)"][0]
    remap = classes["timing repair, logic rebuilt (remap)"][0]
    rebuilt = removed_kinds.get("synthesised logic, rebuilt by the timing repair", [0])[0]
    growth = (f"adds {number(remap - rebuilt)} net" if remap >= rebuilt else
              f"takes out {number(rebuilt - remap)} net")
    remap_stages = classes["timing repair, logic rebuilt (remap)"][2]
    cones = [stage for stage in STAGE_NOUNS if "RSZ-9903" in messages[stage] or remap_stages[stage]]
    removal = ("The placement stage's ``repair_timing`` took out the synthesised buffers and placed its own "
               "(placement log, messages RSZ-0059 and RSZ-0040)")
    for stage in cones:
        noun = STAGE_NOUNS[stage]
        cited = "RSZ-9903" in messages[stage]
        if stage == "place":
            removal += (" and rebuilt cones of logic (message RSZ-9903)" if cited else
                        f" and rebuilt cones of logic ({number(remap_stages[stage])} remap cells first in its "
                        "database, with no message RSZ-9903 in its log)")
        elif cited:
            removal += (f", and the {noun} stage's ``repair_timing`` rebuilt cones of logic ({noun} log, "
                        "message RSZ-9903)")
        else:
            removal += (f", and the {noun} stage's repairs rebuilt cones of logic too ({number(remap_stages[stage])} "
                        f"remap cells first in its database, with no message RSZ-9903 in the {noun} log)")
    if not cones:
        removal += ". No stage rebuilt cones of logic"
    setup_margins = {
        "place": ("without a margin" if not flow["place_setup_margin"] else
                  f"with a margin of {series(flow['place_setup_margin'])} ns"),
        "cts": f"with a margin of {flow['cts_setup_margin']} ns",
        "route": f"with a margin of {margins['setup'] if margins else defaults.group(1)} ns"}
    if cones:
        margin_text = (": " + series(f"flow/{stage}.tcl {'repairs setup ' if index == 0 else ''}"
                                     f"{setup_margins[stage]}" for index, stage in enumerate(cones))
                       + ", and no stage sets")
    else:
        margin_text = ". No stage sets"
    margin_text += " ``set_opt_config -keep_logic 1``, which would keep the logic as synthesised."
    if margins:
        margin_text += (
            f" flow/route.tcl repairs setup with the level's margin of {margins['setup']} ns on the global routes and "
            f"after extraction, and on the extracted wires it repairs in up to {word(flow['margin_rounds'])} rounds, "
            f"each while a slack is below the level's margins, setup {margins['setup']} ns and hold "
            f"{margins['hold_slow']} ns at the slow corner and "
            f"hold {margins['hold_fast']} ns at the fast corner (``level(margins)`` of {settings_path}).")
    lines += [
        f"**Timing repair ({number(rebuffer)} rebuffering cells, {number(remap)} rebuilt logic cells).** "
        f"The rebuilt logic replaces {number(rebuilt)} synthesised logic cells, so it {growth} "
        "(with the synthesised inverters taken out, see the table above). "
        f"Of the {number(findings['inverters_added'])} inverters that the layout added outside the scan-enable "
        f"tree, {number(pairs)} drive a single added inverter, that is they form inverter pairs that act as "
        "buffers. " + removal + margin_text,
        ""]

    fanout = flow["max_fanout"]
    text = (
        f"**Scan-enable tree ({number(len(scan_added))} cells, {area(classes['scan-enable tree buffers'][1])} um2).** "
        f"The port ``scan_en`` reaches {number(scan_loads)} scan-enable pins through {number(len(scan_tree))} buffers "
        f"and inverters, named by the steps that added them ({', '.join(f'{k} {number(v)}' for k, v in by_count(scan_names))}), "
        f"up to {scan_max_depth} cells deep. ")
    if "scan_enable_tree" in tree_built:
        tree = tree_built["scan_enable_tree"]
        text += (
            "flow/fanout_trees.tcl built the net once at placement as one tree of "
            f"{number(tree['buffers'])} buffers in {tree['levels']} levels for {number(tree['loads'])} loads, at most "
            f"{word(int(trees['fanout']))} loads a driver (placement log, ``level(fanout_trees)`` of {settings_path}), "
            "and keeps the tree's nets from the later repairs. ")
        if scan_built == tree["buffers"] == len(scan_added) and scan_max_depth == tree["levels"]:
            text += f"The final layout holds all {number(scan_built)} of its buffers in {tree['levels']} levels. "
        else:
            text += (f"The final layout holds {number(scan_built)} of its buffers and "
                     f"{number(len(scan_added) - scan_built)} other cells on the net, up to {scan_max_depth} deep. ")
    text += (
        f"A tree with at most {word(fanout)} loads a driver (the constraints' ``set_max_fanout {fanout}``) needs "
        f"{number(scan_minimum)} cells in {scan_levels} levels. ")
    if "scan_enable_tree" in tree_built:
        extra = len(scan_added) - scan_minimum
        text += (f"The tree has {number(abs(extra))} cells {'more' if extra >= 0 else 'fewer'} than that. ")
    text += (
        f"{number(scan_untimed)} of the tree's cells have no timed path under the final "
        "layout's functional constraints: the functional constraints give ``scan_en`` no input delay and the "
        "stages unset its case analysis, ")
    if "scan_enable_tree" in tree_built:
        text += "so the tree is built for the fanout limit alone."
    else:
        where = series(STAGE_WHERE[stage] for stage in STAGES + ["none"]
                       if classes["scan-enable tree buffers"][2][stage]) or "no stage"
        text += (f"so the net is repaired for the fanout limit alone, a part at a time at {where}, and no step builds "
                 "it as one tree.")
    lines += [text, ""]

    if reset_trees:
        text = (
            f"**Reset trees ({number(len(reset_cells))} cells, {area(classes[RESET_CLASS][1])} um2).** "
            "flow/fanout_trees.tcl builds each net, not driven by a tie cell, from which more than "
            f"{number(int(trees['reset_loads']))} RESET_B pins are reached through buffers once at placement as a "
            f"tree of buffers by location, at most {word(int(trees['fanout']))} loads a driver "
            f"(``level(fanout_trees)`` of {settings_path}), and keeps the tree's nets from the later repairs.")
        for net, tree in reset_trees.items():
            source = tree["source"]
            if source and source[0] is None:
                root = f"The port ``{source[1]}``"
            elif source:
                root = f"The net ``{net}`` of ``{source[0]}`` ({master(source[0])})"
            else:
                root = f"The net ``{net}``, which has no driver,"
            log = tree["log"]
            cells, levels = tree["minimum"]
            text += (
                f" {root} reaches {number(tree['loads'])} loads, {number(tree['reset_pins'])} of them RESET_B pins, "
                f"through the {number(len(tree['cells']))} buffers of ``{tree['name']}`` up to {tree['depth']} deep "
                f"(the placement log gives {number(log['buffers'])} buffers in {log['levels']} levels for "
                f"{number(log['loads'])} loads, with {number(log['taken_out'])} synthesised buffers taken out). "
                f"A tree with at most {word(int(trees['fanout']))} loads a driver needs {number(cells)} cells in "
                f"{levels} levels for these loads.")
        untimed_resets = sum(tree["untimed"] for tree in reset_trees.values())
        text += (f" {number(untimed_resets)} of the trees' cells have no timed path under the final layout's "
                 "functional constraints.")
        lines += [text, ""]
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
        labels = ", ".join(f"{label} {count}" for label, count in by_count(c["path_labels"]))
        text += (f" The longest, {c['longest_length']} cells from {source_text} to ``{c['path'][-1]}``, spans "
                 f"{c['span']:.0f} um from its first to its last cell ({labels}).")
    lines += [text, ""]
    near_text = ", ".join(f"{label} {number(count)}" for label, count in by_count(near))
    lines += [
        f"**Repair cells next to their driver.** {number(sum(near.values()))} added repair buffers and inverters "
        f"({area(near_area_value)} um2) have a single load and stand within 10 um of both their driver and their "
        f"load, so they shorten no wire: {near_text or 'none'}. A larger driver might do the same without a cell; "
        "that was not tried here.",
        ""]
    over = ", ".join(f"{number(len(h['over'][limit]))} above {limit:.1f} ns" for limit in sorted(h["over"]))
    groups = []
    for stage, margin in flow["hold"]:
        if groups and groups[-1][1] == margin:
            groups[-1][0].append(stage)
        else:
            groups.append(([stage], margin))
    places = {"cts": "at cts", "global_route": "on the global routes", "extracted": "after extraction"}
    padding = ", ".join(f"{series(places[stage] for stage in group)} ({margin})" for group, margin in groups)
    if len(flow["hold"]) < 3:
        padding = f"only {padding}, which ``level(hold_repair_stages)`` of {settings_path} sets,"
    else:
        padding += ","
    lines += [
        f"**Hold cells with hold slack in hand.** Of the {number(h['total'])} hold cells ({area(h['area'])} um2), "
        f"the worst hold slack at the cell's output over both corners, with the final layout's extracted "
        f"parasitics and the functional constraints, is {over}; {number(len(h['untimed']))} are on paths that "
        "the functional constraints do not time. "
        f"The flow pads hold {padding} and no step is set to take hold cells out again (the setup repairs remove "
        "buffers of their own choice). Slack well above these margins suggests padding that a later change made "
        "needless; whether a cell can go depends on its own delay, which this table does not measure.",
        ""]
    untimed = findings["untimed"]
    lines += [
        f"**Repair cells on untimed paths.** {number(sum(untimed.values()))} added repair cells have no timed path "
        f"through them under the functional constraints of the final layout: "
        f"{', '.join(f'{label} {number(count)}' for label, count in by_count(untimed)) or 'none'}; "
        f"traced back through repeaters, their nets start at {', '.join(f'{k} ({number(v)})' for k, v in by_count(untimed_sources)) or 'nothing'}. "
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
