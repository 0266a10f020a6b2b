#!/usr/bin/env python3
"""Estimate of the power that clock gates on the register banks' own load enables would save.

Reads a sign-off run folder (power/instances.tsv, layout/final.v, report.json, as scripts/power_table.py reads
them, with its clock trace) and the enable-duty counts of scripts/enable_duty.py (--duty, its .tsv). Each bank's
flip-flops are found in instances.tsv by their register names (the bank's registers in scripts/enable_duty.py's
list); their mean power and count are given beside the duty.

The model, per flip-flop of a bank with enable duty d on a clock of frequency f:
  - clock-pin power: P_pin(f) x d, where P_pin is the mean power of the ungated clk flip-flops whose bank's
    value changed at fewer than 0.1 % of the edges (the flip-flop's power with its clock running and its data
    still), scaled by f / 120 MHz for hclk;
  - clock network: P_leaf(f) x d, where P_leaf is the clock network power behind the existing gates divided
    by (flip-flops behind them x their gates' duty): the leaf tree's power per flip-flop and open cycle;
  - data power (the rest of the flip-flop's measured power) is kept: the bank takes the same values.
  Saving = flip-flops x (P_pin + P_leaf) x (1 - d), less one clock gate's mean measured power per bank.
Banks qualify with 8 or more flip-flops, kind 'gate' and duty below --limit. Writes reStructuredText (--out).
"""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import enable_duty  # noqa: E402
import power_table  # noqa: E402

CLOCK_MHZ = {"clk": 120.0, "hclk": 75.0}
QUIET = 0.001


def fail(message):
    print(f"gating-estimate: fail, {message}", file=sys.stderr)
    sys.exit(1)


def registers(value):
    """The register names of a bank's value expression."""
    return re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", value)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--run-name", required=True, help="how the file names the run")
    parser.add_argument("--duty", required=True, help="scripts/enable_duty.py's tab-separated counts")
    parser.add_argument("--limit", type=float, default=0.5, help="duty below which a bank is gated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", default=None)
    args = parser.parse_args()

    run = Path(args.run)
    rows = power_table.read_instances(run / "power/instances.tsv")
    netlist = power_table.read_netlist(run / "layout/final.v")
    network, gates, endpoints = power_table.trace_clocks(netlist)

    duty = {}
    for line in Path(args.duty).read_text().splitlines():
        if line.startswith("#") or line.startswith("kind\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 10:
            fail(f"{args.duty}: line does not parse: '{line}'")
        kind, unit, bank, clock, flops, enable, high, cycles, moved, _ = fields
        duty[(unit, bank)] = (kind, clock, int(flops), enable, int(high) / int(cycles), int(moved) / int(cycles))
    if not duty:
        fail(f"{args.duty} holds no count")

    flops = {name: row for name, row in rows.items() if power_table.FLOP.match(row[0])}
    values = {(module, bank): value for module, bank, _, _, _, value, _ in enable_duty.BANKS}
    members = {}
    taken = set()
    for module, bank, *_ in enable_duty.BANKS:
        for unit in enable_duty.INSTANCES[module]:
            names = []
            for register in registers(values[(module, bank)]):
                prefix = f"{unit}.{register}"
                names += [name for name in flops if name.startswith(prefix)
                          and name[len(prefix):len(prefix) + 1] in ("[", "$")]
            if (unit, bank) not in duty:
                fail(f"{args.duty} has no count for {unit}.{bank}")
            if taken & set(names):
                fail(f"{unit}.{bank} shares flip-flops with another bank")
            taken |= set(names)
            members[(unit, bank)] = names

    # P_pin: ungated clk flip-flops of quiet banks
    quiet = [name for key, names in members.items() for name in names
             if duty[key][5] < QUIET and duty[key][1] == "clk" and not endpoints[name][0][1]]
    if not quiet:
        fail("no quiet ungated bank to take the clock-pin power from")
    pin = sum(flops[name][4] for name in quiet) / len(quiet)

    # P_leaf: clock network behind the existing gates per flip-flop and open cycle
    gate_duty = {}
    for key, entry in duty.items():
        if entry[0] == "clock gate":
            gate_duty[key[1]] = entry[4]
    leaf_power = collections.defaultdict(float)
    for name, branch in network.items():
        if branch[1]:
            leaf_power[branch[1][-1]] += rows[name][4]
    behind = collections.Counter(endpoints[name][0][1][-1] for name in flops if endpoints[name][0][1])
    calibration = []
    open_flops = 0.0
    open_power = 0.0
    for cell in sorted(behind):
        gate = cell[:-len(".u_cell")] if cell.endswith(".u_cell") else cell
        if gate not in gate_duty:
            fail(f"no duty for the clock gate {gate}")
        d = gate_duty[gate]
        mean = sum(flops[name][4] for name in flops if endpoints[name][0][1] and
                   endpoints[name][0][1][-1] == cell) / behind[cell]
        calibration.append((gate, behind[cell], d, mean, leaf_power[cell], pin * d))
        open_flops += behind[cell] * d
        open_power += leaf_power[cell]
    leaf = open_power / open_flops
    gate_cost = sum(rows[name][4] for name in gates) / len(gates)

    table, exempt = [], []
    saving_total = saving_flops = saving_leaf = 0.0
    gated_flops = 0
    for module, bank, clock, width, enable, value, kind in enable_duty.BANKS:
        for unit in enable_duty.INSTANCES[module]:
            names = members[(unit, bank)]
            power = sum(flops[name][4] for name in names)
            d, moved = duty[(unit, bank)][4], duty[(unit, bank)][5]
            scale = CLOCK_MHZ[clock] / CLOCK_MHZ["clk"]
            row = [f"``{unit}.{bank}``", clock, f"{width}", f"{len(names)}", f"``{enable}``",
                   f"{d * 100:.2f} %", f"{power * 1e3:.3f}"]
            if kind == enable_duty.GATE and len(names) >= 8 and d < args.limit:
                mean = power / len(names)
                flop_saving = len(names) * min(pin * scale, mean) * (1 - d)
                leaf_saving = len(names) * leaf * scale * (1 - d)
                saving = flop_saving + leaf_saving - gate_cost
                saving_total += saving
                saving_flops += flop_saving
                saving_leaf += leaf_saving
                gated_flops += len(names)
                table.append(row + [f"{flop_saving * 1e3:.3f}", f"{leaf_saving * 1e3:.3f}", f"{saving * 1e3:.3f}"])
            else:
                reason = (kind if kind != enable_duty.GATE else
                          f"fewer than 8 flip-flops" if len(names) < 8 else f"duty {d * 100:.1f} %, not below "
                          f"{args.limit * 100:.0f} %")
                exempt.append(row + [reason])

    command = args.command or "scripts/gating_estimate.py " + " ".join(sys.argv[1:])
    text = ["Clock-gating estimate from the load-enable duty", "=" * 47, ""]
    text += [
        f"This file is generated by ``{command}`` (scripts/gating_estimate.py); do not edit it by hand. It "
        f"reads the power and netlist of {args.run_name} and the duty counts of ``{args.duty}``.",
        "",
        "Model (per flip-flop of a bank with duty d; hclk figures scaled by 75/120):",
        "",
        f"- clock-pin power of an ungated clk flip-flop whose data stays: P_pin = {pin * 1e6:.3f} uW, the mean "
        f"of the {len(quiet)} ungated clk flip-flops whose bank changed value at fewer than {QUIET * 100:.1f} % "
        "of the edges;",
        f"- leaf clock network per flip-flop and open cycle: P_leaf = {leaf * 1e6:.3f} uW, the clock network "
        "behind the existing gates over (flip-flops behind them x gate duty);",
        f"- one new clock gate: {gate_cost * 1e6:.3f} uW, the mean of the {len(gates)} existing gates;",
        "- a gated flip-flop keeps its data power (measured power less P_pin) and pays P_pin x d; where a "
        "bank's mean flip-flop power is below P_pin, the mean is taken instead (all of it counted as clock-pin "
        "power). The saving of a bank is flip-flops x (min(P_pin, mean) + P_leaf) x (1 - d), less one gate: "
        "the flip-flops' part and the part of the ungated clock tree's leaves that move behind the gate. "
        "Check on the existing gates (table below): their flip-flops' measured power is above P_pin x d in "
        "every case, the rest being data power. The enable's hold "
        "multiplexer that gating makes redundant, and the enable logic of each gate, are left out.",
        "",
        "Calibration on the existing gates",
        "---------------------------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["clock gate", "flip-flops behind it", "gate duty", "mean flip-flop power (uW)",
              "of which P_pin x d (uW)", "leaf clock network (mW)", "leaf per flip-flop and open cycle (uW)"]
    for row in [header] + [[f"``{g}``", f"{n}", f"{d * 100:.2f} %", f"{m * 1e6:.3f}", f"{p * 1e6:.3f}",
                            f"{lp * 1e3:.3f}", f"{lp / (n * d) * 1e6:.3f}"] for g, n, d, m, lp, p in calibration]:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    text += ["", "Banks gated under the rule", "--------------------------", "",
             f"{len(table)} banks, {gated_flops:,} flip-flops; estimated saving {saving_total * 1e3:.2f} mW: "
             f"{saving_flops * 1e3:.2f} mW of flip-flop power and {saving_leaf * 1e3:.2f} mW of clock network, "
             f"less {len(table) * gate_cost * 1e3:.2f} mW for {len(table)} gates.", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = ["bank", "clock", "RTL flip-flops", "netlist flip-flops", "enable", "duty", "flip-flop power now (mW)",
              "flip-flop saving (mW)", "clock network saving (mW)", "saving less the gate (mW)"]
    for row in [header] + table:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    text += ["", "Banks left on the ungated clock", "-------------------------------", "",
             ".. list-table::", "   :header-rows: 1", ""]
    header = header[:7] + ["reason"]
    for row in [header] + exempt:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"gating-estimate: {len(table)} banks, {gated_flops} flip-flops, saving {saving_total * 1e3:.2f} mW "
          f"(flip-flops {saving_flops * 1e3:.2f}, clock network {saving_leaf * 1e3:.2f}); "
          f"P_pin {pin * 1e6:.3f} uW, P_leaf {leaf * 1e6:.3f} uW, gate {gate_cost * 1e6:.3f} uW")


if __name__ == "__main__":
    main()
