"""Negative check of the scan shift simulation and of the scan-enable check: one clock gate's test
enable held low in a copy of the final netlist.

The gate is the first clock-gating cell, by instance name, whose name matches --gate (the Liberty's
clock_gating_integrated_cell marks the cells). The registers behind it are found by tracing its output
through buffers, inverters and further clock gates to clock pins, and are looked up in the chain list.
A copy of the netlist is written with only that gate's test pin connected to 1'b0; the copy is read
back and compared with the original, pin by pin. Then, on the copy:

- the scan shift simulation (scripts/scan_shift_sim.py, with the arguments after --) must fail, with a
  verdict line for every chain, wrong bits on every chain that holds a register behind the gate, none
  on the other chains, and its own count of failed chains equal to the number of those chains;
- scripts/check_scan_enable.py must fail, on that gate alone, as tied to logic 0.

The check passes only then. It fails when the simulation passes, when either tool cannot run or times
out, or when a failure is of another kind.
"""

import argparse
import fnmatch
import pathlib
import re
import subprocess
import sys

import scan_netlist

SCRIPTS = pathlib.Path(__file__).resolve().parent
TIME_LIMIT_S = 1800


def fail(text):
    print(f"scan-bad-gate: FAIL, {text}")
    sys.exit(1)


def read_chains(path):
    """chain index -> (clock, [flip-flop names as the netlist spells them])"""
    chains = {}
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = (words[2], [])
        elif current is None:
            fail(f"{path}: a flip-flop before the first chain line")
        else:
            chains[current][1].append(words[0].replace("\\", ""))
    if not chains:
        fail(f"no chain in {path}")
    return chains


def registers_behind(netlist, library, gate):
    """clock pins reached from a gate's output through buffers, inverters and clock gates:
    (register instances, other load pins, cells passed)"""
    cell, pins = netlist.instances[gate]
    start = pins.get(scan_netlist.clock_gate_pins(library, cell)["out"])
    if start is None:
        fail(f"{gate} has no connected clock output")
    seen = {start}
    queue = [start]
    registers = []
    others = []
    passed = 0
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            load_cell, load_pins = netlist.instances[name]
            role = scan_netlist.single_input_role(library, load_cell)
            gate_pins = (scan_netlist.clock_gate_pins(library, load_cell)
                         if library.get(load_cell, {}).get("clock_gate") else None)
            if role and role[1] == pin:
                following = load_pins.get(role[2])
            elif gate_pins and gate_pins["clock"] == pin:
                following = load_pins.get(gate_pins["out"])
            else:
                following = None
                clock = library.get(load_cell, {}).get("pins", {}).get(pin, {}).get("clock", "").lower() == "true"
                (registers if clock else others).append((name, pin))
                continue
            passed += 1
            if following is not None and following not in seen:
                seen.add(following)
                queue.append(following)
    return sorted({name for name, _ in registers}), others, passed


def tie_low_copy(text, netlist, gate, pin, path):
    """the netlist's text with one connection replaced by 1'b0, checked by reading the copy back"""
    if pin not in netlist.spans[gate]:
        fail(f"{gate} has no connection to {pin} to tie")
    start, end = netlist.spans[gate][pin]
    header = (f"/* Copy of the final netlist for scripts/scan_bad_gate.py, a negative check: {pin} of {gate} "
              f"is tied to 1'b0 here, where the netlist has {text[start:end].strip()}. Not a design file. */\n")
    copy = header + text[:start] + "1'b0" + text[end:]
    path.write_text(copy)
    reread = scan_netlist.read_netlist(str(path), netlist.top)
    if reread.ports != netlist.ports or reread.assigns != netlist.assigns:
        fail(f"the copy's ports or assigns differ from the netlist's")
    if reread.instances.keys() != netlist.instances.keys():
        fail(f"the copy's instances differ from the netlist's")
    changed = []
    for name, (cell, pins) in netlist.instances.items():
        copy_cell, copy_pins = reread.instances[name]
        if copy_cell != cell or copy_pins.keys() != pins.keys():
            fail(f"the copy's instance {name} differs from the netlist's")
        changed += [(name, key) for key in pins if pins[key] != copy_pins[key]]
    if changed != [(gate, pin)] or reread.instances[gate][1][pin] != "1'b0":
        fail(f"the copy differs from the netlist in {changed}, not in {gate}/{pin} alone")


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT_S, cwd=SCRIPTS.parent)
    except subprocess.TimeoutExpired:
        fail(f"{' '.join(command[:2])} did not end within {TIME_LIMIT_S} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    return result.returncode, output


def main():
    parser = argparse.ArgumentParser(description="hold one clock gate's test enable low in a copy of the netlist "
                                                 "and see the scan shift simulation fail on it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--gate", required=True, help="instance-name pattern of the gates to choose from; the first by name is taken")
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("sim", nargs=argparse.REMAINDER, help="-- and the scan shift simulation's arguments but --netlist and --out")
    options = parser.parse_args()
    sim_arguments = options.sim[1:] if options.sim[:1] == ["--"] else options.sim
    if not sim_arguments:
        fail("no arguments for the scan shift simulation after --")
    if any(word in ("--netlist", "--out") for word in sim_arguments):
        fail("the simulation's --netlist and --out are set here, not after --")

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    source = pathlib.Path(options.netlist).resolve()
    copy_path = (out / "netlist_bad_gate.v").resolve()
    if copy_path == source:
        fail("the copy would overwrite the netlist")

    library = scan_netlist.read_liberty(options.liberty)
    text = source.read_text()
    netlist = scan_netlist.read_netlist(str(source), options.top)
    scan_netlist.connect(netlist, library)
    chains = read_chains(options.chains)

    gates = sorted(name for name, (cell, _) in netlist.instances.items()
                   if library.get(cell, {}).get("clock_gate") and fnmatch.fnmatchcase(name, options.gate))
    if not gates:
        fail(f"no clock gate matches {options.gate}")
    gate = gates[0]
    cell = netlist.instances[gate][0]
    test_pin = scan_netlist.clock_gate_pins(library, cell)["test"]
    if test_pin is None:
        fail(f"{gate} ({cell}) has no test-enable pin")
    print(f"scan-bad-gate: {len(gates)} clock gates match {options.gate}: {', '.join(gates)}")
    print(f"scan-bad-gate: gate {gate} ({cell}), {test_pin} on {netlist.instances[gate][1].get(test_pin)} in the netlist")

    registers, others, passed = registers_behind(netlist, library, gate)
    position = {name: (index, place) for index, (_, flops) in chains.items() for place, name in enumerate(flops)}
    affected = {}
    outside = []
    for name in registers:
        if name in position:
            index, place = position[name]
            affected.setdefault(index, []).append(place)
        else:
            outside.append(name)
    print(f"scan-bad-gate: {len(registers)} registers behind the gate, through {passed} clock cells; "
          f"{len(registers) - len(outside)} of them in chains, {len(outside)} in none")
    for name in registers:
        where = position.get(name)
        print(f"scan-bad-gate: register {name}: " + (f"chain {where[0]} position {where[1]}" if where else "in no chain"))
    for name, pin in others:
        print(f"scan-bad-gate: the gate also drives {name}/{pin}, which is no clock pin")
    for index in sorted(affected):
        places = affected[index]
        print(f"scan-bad-gate: chain {index}: {len(places)} of {len(chains[index][1])} flip-flops behind the gate, "
              f"positions {min(places)} to {max(places)}")
    if not affected:
        fail(f"{gate} clocks no chain register; it cannot show a shift failure")

    tie_low_copy(text, netlist, gate, test_pin, copy_path)
    print(f"scan-bad-gate: copy {copy_path}: {gate}/{test_pin} tied to 1'b0, every other connection as in the netlist")

    # the scan shift simulation on the copy
    command = [sys.executable, str(SCRIPTS / "scan_shift_sim.py"), "--netlist", str(copy_path),
               "--out", str(out / "scan_sim"), *sim_arguments]
    simulator_log = out / "scan_sim" / "scan_shift.log"
    simulator_log.unlink(missing_ok=True)
    code, output = run(command, out / "scan_sim.log")
    # the verdicts from the simulator's own log, which the simulation script writes once the simulator ends
    if not simulator_log.exists():
        fail(f"the simulation did not run: no {simulator_log}; see {out / 'scan_sim.log'}")
    simulated = simulator_log.read_text()
    lines = re.findall(r"^chain \d+ on \w+: .*$", simulated, re.M)
    verdicts = {}
    for line in lines:
        print(f"scan-bad-gate: simulation: {line}")
        match = re.fullmatch(r"chain (\d+) on \w+: \d+ flip-flops, \d+ bits checked, (\d+) wrong", line)
        if not match or int(match.group(1)) in verdicts:
            fail(f"unparsed or repeated verdict line in {simulator_log}: {line}")
        verdicts[int(match.group(1))] = int(match.group(2))
    for line in re.findall(r"^chain \d+: bit .*$", simulated, re.M):
        print(f"scan-bad-gate: simulation: first error: {line}")
    problems = []
    if code == 0 or "scan shift: PASS" in output:
        problems.append("the simulation passed on the copy")
    if set(verdicts) != set(chains):
        problems.append(f"the simulation gave verdicts for chains {sorted(verdicts)}, not for {sorted(chains)}: it did not run through")
    expected_failed = sorted(affected)
    failed = sorted(index for index, wrong in verdicts.items() if wrong)
    if failed != expected_failed:
        problems.append(f"chains {failed} failed, where chains {expected_failed} hold the gate's registers")
    counted = re.search(r"scan shift: (\d+) of (\d+) chains failed", simulated)
    if not counted or int(counted.group(1)) != len(expected_failed) or int(counted.group(2)) != len(chains):
        problems.append("the simulation's own count of failed chains is missing or differs")
    summary = re.search(r"^scan shift: (FAIL|PASS).*$", output, re.M)
    print(f"scan-bad-gate: simulation exit {code}: {summary.group() if summary else 'no verdict line'}")

    # the scan-enable check on the copy
    command = [sys.executable, str(SCRIPTS / "check_scan_enable.py"), "--netlist", str(copy_path),
               "--top", options.top, "--liberty", options.liberty, "--port", options.port]
    code, output = run(command, out / "check_scan_enable.log")
    gate_lines = re.findall(r"^scan-enable: (\S+): (.*): (ok|FAIL)$", output, re.M)
    for line in re.findall(r"^scan-enable: .*FAIL.*$", output, re.M):
        print(f"scan-bad-gate: scan-enable check: {line}")
    bad = [(name, text) for name, text, verdict in gate_lines if verdict == "FAIL"]
    good = [name for name, _, verdict in gate_lines if verdict == "ok"]
    print(f"scan-bad-gate: scan-enable check exit {code}: {len(good)} gates ok, {len(bad)} failed")
    if code == 0:
        problems.append("the scan-enable check passed on the copy")
    if len(gate_lines) != sum(1 for _, (cell, _) in netlist.instances.items() if library.get(cell, {}).get("clock_gate")):
        problems.append("the scan-enable check did not give a verdict for every clock gate")
    if bad != [(gate, f"{test_pin} is tied to logic 0 (1'b0)")]:
        problems.append(f"the scan-enable check failed on {bad}, not on {gate} alone as tied to logic 0")

    if problems:
        for problem in problems:
            print(f"scan-bad-gate: {problem}")
        fail(f"{len(problems)} expectations unmet, see {out}")
    print(f"scan-bad-gate: PASS, {gate} with {test_pin} held low: chains {expected_failed} do not flush, "
          f"the other {len(chains) - len(expected_failed)} do; the scan-enable check fails on it alone")


if __name__ == "__main__":
    main()
