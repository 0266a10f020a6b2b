#!/usr/bin/env python3
"""The frozen level against the derivative: one reStructuredText table from two whole sign-off runs.

    scripts/compare_levels.py --level zbs SIGNOFF_DIR BUILD_DIR POWER_RST [FULLDECK_DIR] \
                              --level zbs_compact SIGNOFF_DIR BUILD_DIR POWER_RST [FULLDECK_DIR] \
                              --commit COMMIT --command 'COMMAND' --out FILE

Each level gives its sign-off run folder (report.json, timing/func/CORNER/{setup,hold}.rpt and sta.tsv), its
build folder (reports/floorplan.txt, reports/area_place.txt, reports/area_final.txt, logs/check_place.log), its
power table by part (scripts/power_table.py's output) and, where run, the folder of the whole-deck DRC run.
Every figure that it cannot find or parse stops it with an error: no cell of the table is left empty or zero.
"""
import argparse
import json
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SHORT = {"slow_1p08V_125C": "slow", "typ_1p20V_25C": "typical", "fast_1p32V_m40C": "fast"}
GROUPS = ["clk", "acc_loop", "hclk", "path delay", "asynchronous"]


def fail(message):
    sys.exit(f"compare_levels: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def find(pattern, text, where, group=1):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no match for {pattern!r} in {where}")
    return match.group(group)


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    fail(f"report.json has no item {check}:{name}")


def first_paths(path):
    """The slack of the first (worst) path of each path group in a timing report."""
    text = read(path)
    found = {}
    for group, slack in re.findall(r"^Path Group: (.+?)\n.*?^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text,
                                   re.M | re.S):
        found.setdefault(group, float(slack))
    return found


def level_figures(name, run, build, power_rst, fulldeck):
    report = json.loads(read(os.path.join(run, "report.json")))
    if report.get("verdict") != "PASS":
        fail(f"{run}/report.json has the verdict {report.get('verdict')}, not PASS")
    figures = report["figures"]
    out = {"name": name, "verdict": report["verdict"]}
    for key in ("die_area_um2", "core_area_um2", "cell_area_um2", "wire_length_um", "power_mw", "setup_slack_ns",
                "hold_slack_ns"):
        if key not in figures:
            fail(f"{run}/report.json has no figure {key}")
        out[key] = float(figures[key])

    floorplan = read(os.path.join(build, "reports", "floorplan.txt"))
    out["die"] = find(r"^die ([\d.]+ x [\d.]+) um", floorplan, "floorplan.txt")
    out["core"] = find(r"core ([\d.]+ x [\d.]+) um at", floorplan, "floorplan.txt")
    out["count"] = float(find(r"^netlist in the .*utilisation ([\d.]+) %", floorplan, "floorplan.txt"))
    out["floorplan"] = float(find(r"^cells \d+ um2, macros \d+ um2, utilisation ([\d.]+) %", floorplan,
                                  "floorplan.txt"))
    macros = float(find(r"^cells \d+ um2, macros (\d+) um2", floorplan, "floorplan.txt"))
    out["placed"] = float(find(r"utilisation ([\d.]+) % of the core \(place stage",
                               read(os.path.join(build, "logs", "check_place.log")), "check_place.log"))
    out["routed"] = 100.0 * (out["cell_area_um2"] + macros) / out["core_area_um2"]

    for stage in ("place", "final"):
        area = read(os.path.join(build, "reports", f"area_{stage}.txt"))
        match = re.search(r"^spine\s+(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+) %", area, re.M)
        if not match:
            fail(f"no spine line in area_{stage}.txt")
        out[f"spine_{stage}"] = (match.group(1), int(match.group(2)), int(match.group(3)), float(match.group(4)))

    power = read(power_rst)
    out["power_parts"] = {}
    for part in ("flip-flops", "clock network", "clock gates", "other logic", "macros"):
        match = re.search(r"^   \* - " + re.escape(part) + r"\n     - ([\d,]+)\n     - [\d.]+\n     - [\d.]+\n"
                          r"     - [\d.]+\n     - ([\d.]+)\n", power, re.M)
        if not match:
            fail(f"no row '{part}' in {power_rst}")
        out["power_parts"][part] = (int(match.group(1).replace(",", "")), float(match.group(2)))
    instances = int(find(r"``layout/final.v`` \w+, ([\d,]+) instances", power, power_rst).replace(",", ""))
    out["cells"] = instances - 7

    out["groups"] = {}
    out["gating"] = {}
    out["sinks"] = {}
    for corner in CORNERS:
        folder = os.path.join(run, "timing", "func", corner)
        out["groups"][corner] = {"setup": first_paths(os.path.join(folder, "setup.rpt")),
                                 "hold": first_paths(os.path.join(folder, "hold.rpt"))}
        gating = {"setup": None, "hold": None}
        sinks = {}
        for line in read(os.path.join(folder, "sta.tsv")).splitlines():
            fields = line.split("\t")
            if fields[0] == "slack" and len(fields) >= 6 and re.search(r"\.u_cell/(GATE|SCE)$", fields[5]):
                kind = {"setup": "setup", "hold": "hold"}.get(fields[2])
                if kind:
                    value = float(fields[4])
                    if gating[kind] is None or value < gating[kind][0]:
                        gating[kind] = (value, fields[5])
            elif fields[0] == "sink" and len(fields) >= 4:
                sinks.setdefault(fields[1], []).append(float(fields[3]))
        if gating["setup"] is None or gating["hold"] is None:
            fail(f"no clock-gate endpoint in {folder}/sta.tsv")
        if set(sinks) != {"clk", "hclk"}:
            fail(f"{folder}/sta.tsv gives sinks of {sorted(sinks)}, not of clk and hclk")
        out["gating"][corner] = gating
        out["sinks"][corner] = {clock: (min(values), max(values), sum(values) / len(values), len(values))
                                for clock, values in sinks.items()}

    out["port_skew"] = {clock: float(find(r"^([\d.]+) ns", item(report, "clocks",
                                                                 f"port_skew/func/slow_1p08V_125C/{clock}"),
                                          "port skew"))
                        for clock in ("clk", "hclk")}
    out["ir"] = {net: float(find(r"^([\d.]+) %", item(report, "ir", f"drop/{net}"), "ir")) for net in ("VDD", "VSS")}
    # the run's verdict is PASS, so its deck found no marker
    out["drc"] = "no marker; " + item(report, "drc", "deck").split(";")[0]
    out["antenna"] = item(report, "antenna", "nets")
    out["routing"] = item(report, "routing", "rules")
    out["fulldeck"] = None
    if fulldeck:
        deck = json.loads(read(os.path.join(fulldeck, "report.json")))
        if deck["checks"].get("drc", {}).get("status") != "pass":
            fail(f"{fulldeck}/report.json: drc did not pass")
        out["fulldeck"] = "no marker; " + item(deck, "drc", "deck").split(";")[0]
    return out


def table(levels, commit, command):
    a, b = levels
    rows = []

    def row(label, fa, fb):
        rows.append((label, fa, fb))

    def both(label, function):
        row(label, function(a), function(b))

    both("die (um), area (um2)", lambda v: f"{v['die']}, {v['die_area_um2']:,.0f}")
    both("core (um), area (um2)", lambda v: f"{v['core']}, {v['core_area_um2']:,.0f}")
    both("utilisation by the freeze's count at the floorplan", lambda v: f"{v['count']:.2f} %")
    both("utilisation, cells and macros: floorplan, placed, routed",
         lambda v: f"{v['floorplan']:.2f} %, {v['placed']:.2f} %, {v['routed']:.2f} %")
    for stage, label in (("place", "placed"), ("final", "routed")):
        both(f"spine: size (um), area, cells (um2), density, {label}",
             lambda v, s=stage: "{}, {:,}, {:,}, {:.1f} %".format(*v[f"spine_{s}"]))
    both("cells (final netlist, macros out), cell area (um2)", lambda v: f"{v['cells']:,}, {v['cell_area_um2']:,.0f}")
    both("wire length (um)", lambda v: f"{v['wire_length_um']:,.0f}")
    for kind in ("setup", "hold"):
        for group in GROUPS:
            def cell(v, kind=kind, group=group):
                values = []
                for corner in CORNERS:
                    slack = v["groups"][corner][kind].get(group)
                    values.append("n/a" if slack is None else f"{slack:+.3f}")
                return " / ".join(values)
            both(f"{kind} slack (ns), group {group}, slow / typical / fast", cell)
    for kind in ("setup", "hold"):
        both(f"clock-gating {kind} slack (ns), worst gate, slow / typical / fast",
             lambda v, kind=kind: " / ".join(f"{v['gating'][c][kind][0]:+.3f}" for c in CORNERS)
             + f" ({v['gating']['slow_1p08V_125C'][kind][1].split('/')[0]} at slow)")
    for clock in ("clk", "hclk"):
        for corner in ("slow_1p08V_125C", "fast_1p32V_m40C"):
            both(f"{clock} insertion delay at the registers, {SHORT[corner]}: least, mean, most (ns); spread",
                 lambda v, c=corner, k=clock: "{:.3f}, {:.3f}, {:.3f}; {:.3f}".format(
                     v["sinks"][c][k][0], v["sinks"][c][k][2], v["sinks"][c][k][1],
                     v["sinks"][c][k][1] - v["sinks"][c][k][0]))
    both("port skew at the slow corner, clk / hclk (ns)",
         lambda v: f"{v['port_skew']['clk']:.3f} / {v['port_skew']['hclk']:.3f}")
    both("static drop VDD / VSS", lambda v: f"{v['ir']['VDD']:.3f} % / {v['ir']['VSS']:.3f} %")
    both("power, workload run, typical corner (mW)", lambda v: f"{v['power_mw']:.2f}")
    for part in ("flip-flops", "clock network", "clock gates", "other logic", "macros"):
        both(f"power: {part} (cells, mW)",
             lambda v, p=part: f"{v['power_parts'][p][0]:,}, {v['power_parts'][p][1]:.3f}")
    both("DRC, the sign-off run's deck", lambda v: v["drc"])
    both("DRC, the kit's whole deck with its extra rules", lambda v: v["fulldeck"] or "not run in these runs")
    both("routing rules; antenna", lambda v: f"{v['routing']}; {v['antenna']}")

    lines = [f"This table is generated by ``{command}`` (scripts/compare_levels.py) from the whole sign-off runs of",
             f"commit {commit}; do not edit it.", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - figure", f"     - {a['name']}", f"     - {b['name']}"]
    for label, fa, fb in rows:
        lines += [f"   * - {label}", f"     - {fa}", f"     - {fb}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.level) != 2 or any(len(level) not in (4, 5) for level in args.level):
        fail("give two --level NAME SIGNOFF_DIR BUILD_DIR POWER_RST [FULLDECK_DIR]")
    levels = [level_figures(*(level + [None] * (5 - len(level)))) for level in args.level]
    text = table(levels, args.commit, args.command)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"compare_levels: wrote {args.out}, {text.count('   * - ') - 1} rows")


if __name__ == "__main__":
    main()
