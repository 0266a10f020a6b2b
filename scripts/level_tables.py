#!/usr/bin/env python3
"""Figure tables of two or more sign-off runs side by side, as reStructuredText for a run record.

    scripts/level_tables.py --run LABEL FOLDER --run LABEL FOLDER [--power-run LABEL FOLDER] \
                            --out FILE [--command 'COMMAND']

A --run folder is a whole sign-off run: report.json and timing/func/CORNER/{setup.rpt,hold.rpt,sta.tsv} for
each corner. A --power-run folder is a run of the power check alone (report.json), and appears in the power
table only. The tables are written in this order:

1. the runs, with their verdicts and the layout inputs that report.json lists;
2. the worst setup and hold slack of each path group at each corner, from setup.rpt and hold.rpt (the
   timer's reports list the worst paths of every group), and each group's worst endpoint;
3. wire length in total and by layer, vias and wire capacitance by corner (report.json), the clock
   figures of report.json and the clock arrival at the register clock pins (the sink lines of sta.tsv);
4. power in total, by kind and by part, and the workload's length and energy (report.json);
5. placed cells, areas, utilisation, router and DRC violations and IR drop (report.json).

Every table is headed by the command that made it. The script exits 1, with a message, on a missing file,
a report.json without a verdict or a figure that a table needs, a timing report path that has no group,
type or slack, a line of a report or of sta.tsv's sink lines that does not parse, and a run whose reports
lack the groups clk, hclk or acc_loop.
"""

import argparse
import hashlib
import json
import re
import shlex
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
REQUIRED_GROUPS = ["clk", "acc_loop", "hclk"]
GROUP_ORDER = ["clk", "acc_loop", "hclk", "path delay", "asynchronous"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CLOCKS = ["clk", "hclk"]
POWER_FIGURES = [
    ("power_mw", "total power (mW)", "{:.3f}"),
    ("internal_power_mw", "internal power (mW)", "{:.3f}"),
    ("switching_power_mw", "switching power (mW)", "{:.3f}"),
    ("leakage_power_mw", "leakage power (mW)", "{:.4f}"),
    ("clock_power_mw", "clock power, ``clock_power_mw`` (mW)", "{:.3f}"),
    ("sequential_power_mw", "sequential power, ``sequential_power_mw`` (mW)", "{:.3f}"),
    ("combinational_power_mw", "combinational power, ``combinational_power_mw`` (mW)", "{:.3f}"),
    ("macro_power_mw", "macro power, ``macro_power_mw`` (mW)", "{:.3f}"),
    ("pad_power_mw", "pad power, ``pad_power_mw`` (mW)", "{:.3f}"),
    ("workload_ns", "workload length (us)", None),
    ("workload_energy_nj", "workload energy (nJ)", "{:,.1f}"),
]
NUMBER = r"^(\d+(?:\.\d+)?)"
PATH_START = re.compile(r"^Startpoint: ")
GROUP_LINE = re.compile(r"^Path Group: (\S.*?)\s*$")
TYPE_LINE = re.compile(r"^Path Type: (\S+)\s*$")
ENDPOINT_LINE = re.compile(r"^Endpoint: (\S+)")
SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
PREAMBLE_LINE = re.compile(r"^(\s*|\[WARNING [A-Z]+-\d+\] .*)$")


def fail(message):
    print(f"level-tables: fail, {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"input {path} is missing")
    return path.read_text()


def sha12(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        fail(f"{path} has no figures")
    if not report.get("verdict"):
        fail(f"{path} has no verdict (is the run still going?)")
    return report


def figure(run, key):
    value = run["report"]["figures"].get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{run['folder']}/report.json has no number figures.{key}")
    return float(value)


def item_text(run, check, name):
    for entry in run["report"].get("checks", {}).get(check, {}).get("items", []):
        if entry.get("name") == name:
            return entry.get("text", "")
    fail(f"{run['folder']}/report.json has no item {name} in the check {check}")


def item_number(run, check, name, pattern):
    text = item_text(run, check, name)
    match = re.match(pattern, text)
    if not match:
        fail(f"{run['folder']}/report.json: item {check}:{name} does not start as expected: '{text[:80]}'")
    return match.group(1)


def read_paths(path, kind):
    """The worst slack of each path group of a timing report: group -> (slack, endpoint, paths listed)."""
    lines = read_text(path).splitlines()
    expected = {"setup": "max", "hold": "min"}[kind]
    blocks, current = [], None
    for number, line in enumerate(lines, 1):
        if PATH_START.match(line):
            current = {"start": number, "lines": []}
            blocks.append(current)
        elif current is None:
            if not PREAMBLE_LINE.match(line):
                fail(f"{path}: line {number} comes before the first path and is not a warning: '{line[:80]}'")
            continue
        current["lines"].append(line)
    if not blocks:
        fail(f"{path} lists no path")
    groups = {}
    for block in blocks:
        found = {"group": [], "type": [], "slack": [], "endpoint": []}
        for line in block["lines"]:
            for key, pattern in (("group", GROUP_LINE), ("type", TYPE_LINE), ("slack", SLACK_LINE),
                                 ("endpoint", ENDPOINT_LINE)):
                match = pattern.match(line)
                if match:
                    found[key].append(match.group(1))
        where = f"{path}: the path at line {block['start']}"
        for key, values in found.items():
            if len(values) != 1:
                fail(f"{where} has {len(values)} {key} lines, not one")
        if found["type"][0] != expected:
            fail(f"{where} is of type {found['type'][0]}, not {expected}")
        group, slack, endpoint = found["group"][0], float(found["slack"][0]), found["endpoint"][0]
        if group not in groups:
            groups[group] = [slack, endpoint, 1]
        else:
            entry = groups[group]
            entry[2] += 1
            if slack < entry[0]:
                entry[0], entry[1] = slack, endpoint
    return {group: tuple(entry) for group, entry in groups.items()}


def read_sinks(path):
    """Clock arrival at the register clock pins, from the sink lines of sta.tsv: clock -> list of arrivals."""
    clocks, sinks = set(), {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("clock\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) < 2 or not fields[1]:
                    fail(f"{path}: line {number}, a clock line without a name: '{line.strip()[:80]}'")
                clocks.add(fields[1])
            elif line.startswith("sink\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"{path}: line {number}, a sink line of {len(fields)} fields, not 4: '{line.strip()[:80]}'")
                try:
                    value = float(fields[3])
                except ValueError:
                    fail(f"{path}: line {number}, a sink arrival that is not a number: '{line.strip()[:80]}'")
                sinks.setdefault(fields[1], []).append(value)
    if sorted(clocks) != sorted(CLOCKS):
        fail(f"{path} defines the clocks {sorted(clocks)}, not {CLOCKS}")
    if sorted(sinks) != sorted(CLOCKS):
        fail(f"{path} gives register clock pins of {sorted(sinks)}, not of {CLOCKS}")
    return sinks


def load_run(label, folder, whole):
    folder = Path(folder)
    if not folder.is_dir():
        fail(f"run folder {folder} is missing")
    run = {"label": label, "folder": folder, "whole": whole, "report": read_report(folder)}
    run["report_sha"] = sha12(folder / "report.json")
    if not whole:
        if "power" in run["report"].get("not_run", []):
            fail(f"{folder}/report.json lists the power check as not run")
        return run
    run["paths"], run["sinks"] = {}, {}
    for corner in CORNERS:
        timing = folder / "timing" / "func" / corner
        for kind in ("setup", "hold"):
            paths = read_paths(timing / f"{kind}.rpt", kind)
            missing = [group for group in REQUIRED_GROUPS if group not in paths]
            if missing:
                fail(f"{timing / (kind + '.rpt')} has no path of the group(s) {', '.join(missing)}")
            run["paths"][(corner, kind)] = paths
        if not (timing / "sta.tsv").is_file():
            fail(f"input {timing / 'sta.tsv'} is missing")
        run["sinks"][corner] = read_sinks(timing / "sta.tsv")
    return run


def list_table(title, header, rows, command, intro=None):
    lines = [f"Made by ``{command}``.", ""]
    if intro:
        lines += [intro, ""]
    lines += [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def signed(value):
    return f"{value:+.4f}"


def runs_table(runs, command):
    rows = []
    for run in runs:
        report = run["report"]
        layout = [f"``{path}`` {digest[:12]}" for path, digest in sorted(report.get("inputs", {}).items())
                  if re.search(r"/final\.(gds|def)$", path)]
        not_passed = [f"{name} {check.get('status')}" for name, check in sorted(report.get("checks", {}).items())
                      if check.get("status") not in ("pass", "n/a")]
        not_run = report.get("not_run", [])
        rows.append([run["label"], f"``{run['folder']}``",
                     f"{report.get('name', 'none')}; report.json {run['report_sha']}",
                     report["verdict"],
                     ", ".join(not_passed) if not_passed else "none",
                     f"{len(not_run)} ({', '.join(not_run)})" if not_run else "none",
                     ", ".join(layout) if layout else "none listed"])
    return list_table("Runs read", ["label", "run folder", "configuration; report.json SHA-256 (12 digits)",
                                    "verdict", "checks that did not pass", "checks not run",
                                    "layout inputs of report.json (SHA-256, 12 digits)"], rows, command,
                      "The verdict, the checks and the inputs are those that each run's report.json records.")


def slack_tables(runs, command):
    lines = []
    groups = set()
    for run in runs:
        for paths in run["paths"].values():
            groups |= set(paths)
    for kind in ("setup", "hold"):
        ordered = [g for g in GROUP_ORDER if g in groups] + sorted(groups - set(GROUP_ORDER))
        header = ["path group"] + [f"{SHORT[c]}, {run['label']}" for c in CORNERS for run in runs]
        rows = []
        for group in ordered:
            row = [group]
            for corner in CORNERS:
                for run in runs:
                    entry = run["paths"][(corner, kind)].get(group)
                    row.append(signed(entry[0]) if entry else f"none in {kind}.rpt")
            rows.append(row)
        row = [f"report.json ``{kind}_slack_func_CORNER_ns``"]
        for corner in CORNERS:
            for run in runs:
                row.append(signed(figure(run, f"{kind}_slack_func_{corner}_ns")))
        rows.append(row)
        intro = (f"Worst {kind} slack (ns) of each path group in the mode func, the least slack of the group's "
                 f"paths in ``timing/func/CORNER/{kind}.rpt``, which gives four decimals. The last row is "
                 f"the run's worst {kind} slack over all groups as report.json gives it. 'none in {kind}.rpt' "
                 f"marks a group of which the report lists no path.")
        if kind == "hold":
            intro += (" The constraints file constraints/zbs_func.sdc bounds the paths from rst_n and between clk and hclk by "
                      "``set_max_delay`` and sets them false for hold.")
        lines += list_table(f"Worst {kind} slack per path group (ns)", header, rows, command, intro)

    rows = []
    for kind, corner in (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C")):
        groups = set()
        for run in runs:
            groups |= set(run["paths"][(corner, kind)])
        for group in [g for g in GROUP_ORDER if g in groups] + sorted(groups - set(GROUP_ORDER)):
            row = [f"{kind}, {SHORT[corner]}, {group}"]
            for run in runs:
                entry = run["paths"][(corner, kind)].get(group)
                row.append(f"``{entry[1]}`` ({signed(entry[0])})" if entry else f"none in {kind}.rpt")
            rows.append(row)
    lines += list_table("Worst endpoint per path group", ["check, corner, group"] + [r["label"] for r in runs],
                        rows, command, "The endpoint of each group's worst path, setup at the slow corner and "
                        "hold at the fast corner, with its slack (ns).")
    return lines


def wire_clock_table(runs, command):
    rows = []

    def add(label, function):
        rows.append([label] + [function(run) for run in runs])

    add("wire length, all layers (um)", lambda r: f"{figure(r, 'wire_length_um'):,.0f}")
    for layer in LAYERS:
        add(f"wire length, {layer} (um)", lambda r, layer=layer: f"{figure(r, f'wire_length_{layer}_um'):,.0f}")
    add("vias", lambda r: f"{figure(r, 'vias'):,.0f}")
    for corner in CORNERS:
        add(f"wire capacitance, {SHORT[corner]} corner (pF)",
            lambda r, c=corner: f"{figure(r, f'wire_capacitance_{c}_pf'):.1f}")
    add("clock latency, report.json ``clock_latency_ns`` (ns)", lambda r: f"{figure(r, 'clock_latency_ns'):.3f}")
    add("clock skew, report.json ``clock_skew_ns`` (ns)", lambda r: f"{figure(r, 'clock_skew_ns'):.3f}")
    add("port skew, report.json ``port_skew_ns`` (ns)", lambda r: f"{figure(r, 'port_skew_ns'):.3f}")
    add("clock slew, report.json ``clock_slew_ps`` (ps)", lambda r: f"{figure(r, 'clock_slew_ps'):.1f}")
    for clock in CLOCKS:
        add(f"{clock} port skew, slow / typical / fast (ns)",
            lambda r, k=clock: " / ".join(
                "{:.3f}".format(float(item_number(r, "clocks", f"port_skew/func/{c}/{k}", NUMBER + " ns")))
                for c in CORNERS))
        for corner in CORNERS:
            def sinks(r, k=clock, c=corner):
                values = r["sinks"][c][k]
                mean = figure(r, f"clock_arrival_{k}_func_{c}_ns")
                return (f"{min(values):.3f} / {mean:.3f} / {max(values):.3f}; "
                        f"{max(values) - min(values):.3f}; {len(values):,}")
            add(f"{clock} arrival at the register clock pins, {SHORT[corner]}: least / mean / most (ns); "
                "spread (ns); pins", sinks)
    intro = ("Wire and via figures come from the routing check, capacitance from the parasitics check and the "
             "clock figures from the clocks check of report.json. The port skew of each clock is the first "
             "figure of the clocks check's ``port_skew/func/CORNER/CLOCK`` item. In the arrival rows the least "
             "and most arrival and the number of pins come from the ``sink`` lines of "
             "``timing/func/CORNER/sta.tsv``, and the mean is report.json's ``clock_arrival_CLOCK_func_CORNER_ns``.")
    return list_table("Wires and clocks", ["figure"] + [r["label"] for r in runs], rows, command, intro)


def power_table(runs, command):
    rows = []
    for key, label, form in POWER_FIGURES:
        row = [label]
        for run in runs:
            value = figure(run, key)
            row.append(f"{value / 1000:,.3f}" if key == "workload_ns" else form.format(value))
        rows.append(row)
    row = ["power check's run"]
    for run in runs:
        text = item_text(run, "power", "total")
        match = re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", text)
        if not match:
            fail(f"{run['folder']}/report.json: item power:total does not name its run: '{text[:80]}'")
        row.append(f"{match.group(1)}, mode {match.group(2)}, {match.group(3)}")
    rows.append(row)
    for clock in CLOCKS:
        rows.append([f"{clock} period of the workload run (ns)"] +
                    [item_number_search(run, "power", f"period/{clock}", rf"runs {clock} at (\d+(?:\.\d+)?) ns")
                     for run in runs])
    row = ["power check status"]
    for run in runs:
        row.append(run["report"].get("checks", {}).get("power", {}).get("status", "none"))
    rows.append(row)
    intro = ("Figures of report.json's power check, at the corner and over the run that its ``total`` item "
             "names. The workload length is report.json's ``workload_ns`` in us.")
    return list_table("Power", ["figure"] + [r["label"] for r in runs], rows, command, intro)


def item_number_search(run, check, name, pattern):
    text = item_text(run, check, name)
    match = re.search(pattern, text)
    if not match:
        fail(f"{run['folder']}/report.json: item {check}:{name} has no match for {pattern!r}: '{text[:80]}'")
    return match.group(1)


def layout_table(runs, command):
    rows = []

    def add(label, function):
        rows.append([label] + [function(run) for run in runs])

    add("placed cells", lambda r: f"{figure(r, 'placed_cells'):,.0f}")
    add("cell area (um2)", lambda r: f"{figure(r, 'cell_area_um2'):,.0f}")
    add("macro area (um2)", lambda r: f"{figure(r, 'macro_area_um2'):,.0f}")
    add("core area (um2)", lambda r: f"{figure(r, 'core_area_um2'):,.0f}")
    add("utilisation (%)", lambda r: f"{figure(r, 'utilisation_pct'):.2f}")
    add("router violations", lambda r: f"{figure(r, 'router_violations'):,.0f}")
    add("DRC violations, the sign-off run's deck", lambda r: f"{figure(r, 'drc_violations'):,.0f}")
    add("IR drop, worst (%; mV)", lambda r: f"{figure(r, 'ir_drop_pct'):.4f}; {figure(r, 'ir_drop_mv'):.3f}")
    for net in ("VDD", "VSS"):
        add(f"IR drop, {net} (%)",
            lambda r, n=net: "{:.4f}".format(float(item_number(r, "ir", f"drop/{n}", NUMBER + " %"))))
    intro = ("Figures of report.json's placement, routing, DRC and IR checks. The IR drop is the IR check's "
             "static drop, and the rows by net are the first figure of its ``drop/NET`` items.")
    return list_table("Cells, area, violations and IR drop", ["figure"] + [r["label"] for r in runs], rows,
                      command, intro)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("LABEL", "FOLDER"),
                        help="a whole sign-off run")
    parser.add_argument("--power-run", nargs=2, action="append", default=[], metavar=("LABEL", "FOLDER"),
                        help="a run of the power check alone, for the power table")
    parser.add_argument("--out", required=True, help="the reStructuredText file to write")
    parser.add_argument("--command", default=None, help="the command that made the tables, for their headers")
    args = parser.parse_args()
    if not args.run or len(args.run) + len(args.power_run) < 2:
        fail("give at least one --run and two runs in all")
    labels = [label for label, _ in args.run + args.power_run]
    if len(set(labels)) != len(labels):
        fail(f"labels repeat: {labels}")

    whole = [load_run(label, folder, True) for label, folder in args.run]
    power_only = [load_run(label, folder, False) for label, folder in args.power_run]
    command = args.command or shlex.join([sys.executable, "scripts/level_tables.py"] + sys.argv[1:])

    text = [f"These tables are generated by scripts/level_tables.py from the sign-off run folders named in the "
            f"first table; do not edit them by hand.", ""]
    text += runs_table(whole + power_only, command)
    text += slack_tables(whole, command)
    text += wire_clock_table(whole, command)
    text += power_table(whole + power_only, command)
    text += layout_table(whole, command)
    if power_only:
        text += ["The run(s) " + ", ".join(r["label"] for r in power_only) + " ran the power check alone and "
                 "appear in the first table and the power table only.", ""]
    Path(args.out).write_text("\n".join(text).rstrip("\n") + "\n")
    print(f"level-tables: pass, {len(whole)} whole run(s) and {len(power_only)} power run(s); "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
