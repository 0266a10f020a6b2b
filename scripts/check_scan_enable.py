"""Every clock gate of a flat netlist has its test enable on the scan-enable tree.

The tree is traced from the scan-enable port through buffers and inverters (cells of one input whose
Liberty function is that input or its complement) and through assign statements. Clock gates are the
cells that the Liberty marks clock_gating_integrated_cell; their test pin is the one marked
clock_gate_test_pin. A gate passes where its test pin's net is on the tree and carries the port's
value (an even number of inverters). It fails where the cell has no test pin, the pin is open, tied to
a constant or to a tie cell, driven from outside the tree, or on the tree inverted. No clock gate at
all also fails, since this design instantiates them and a netlist without them was not read right.
"""

import argparse
import sys

import scan_netlist


def check(netlist, library, port):
    """(gate, verdict, text) for every clock gate, and a line on the tree"""
    if port not in netlist.ports or netlist.ports[port] != ("input", 1):
        sys.exit(f"scan-enable: {port} is not a one-bit input of {netlist.top}")
    reached, cells, leaves = scan_netlist.scan_enable_tree(netlist, library, port)
    depth = max(buffers + inverters for _, buffers, inverters in reached.values())
    tree = (f"scan-enable: tree from {port}: {len(cells)} buffers and inverters, up to {depth} deep, "
            f"{len(leaves)} load pins")

    results = []
    gates = sorted(name for name, (cell, _) in netlist.instances.items()
                   if library.get(cell, {}).get("clock_gate"))
    for gate in gates:
        cell, pins = netlist.instances[gate]
        test = scan_netlist.clock_gate_pins(library, cell)["test"]
        if test is None:
            results.append((gate, False, f"{cell} has no test-enable pin"))
            continue
        net = pins.get(test)
        if net is None:
            results.append((gate, False, f"{test} is not connected"))
            continue
        if net in ("1'b0", "1'b1"):
            results.append((gate, False, f"{test} is tied to logic {net[-1]} ({net})"))
            continue
        if net in reached:
            parity, buffers, inverters = reached[net]
            where = f"{test} on {net}, {buffers} buffers and {inverters} inverters from {port}"
            if parity:
                results.append((gate, False, f"{where}: the complement of {port}"))
            else:
                results.append((gate, True, where))
            continue
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            results.append((gate, False, f"{test} on {net}, which nothing drives"))
            continue
        names = ", ".join(f"{name}/{pin} ({netlist.instances[name][0]})" for name, pin in drivers)
        tied = any(netlist.instances[name][0].startswith("sg13g2_tie") for name, _ in drivers)
        kind = "tied by" if tied else "driven by"
        results.append((gate, False, f"{test} on {net}, {kind} {names}, off the tree of {port}"))
    return tree, results


def main():
    parser = argparse.ArgumentParser(description="check that every clock gate's test enable is on the scan-enable tree")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty (functions and clock-gate pins)")
    parser.add_argument("--port", default="scan_en")
    options = parser.parse_args()

    library = scan_netlist.read_liberty(options.liberty)
    netlist = scan_netlist.read_netlist(options.netlist, options.top)
    scan_netlist.connect(netlist, library)
    try:
        tree, results = check(netlist, library, options.port)
    except scan_netlist.NetlistError as error:
        sys.exit(f"scan-enable: FAIL, {error}")
    print(tree)
    for gate, passed, text in results:
        print(f"scan-enable: {gate}: {text}: {'ok' if passed else 'FAIL'}")
    failed = [gate for gate, passed, _ in results if not passed]
    if not results:
        sys.exit(f"scan-enable: FAIL, no clock gate in {options.netlist}")
    if failed:
        sys.exit(f"scan-enable: FAIL, {len(failed)} of {len(results)} clock gates off the tree of {options.port}")
    print(f"scan-enable: PASS, {len(results)} clock gates on the tree of {options.port}")


if __name__ == "__main__":
    main()
