import argparse
import pathlib
import re
import shlex
import subprocess
import sys

CHECKED_BITS = 256
PERIOD_NS = 40


def read_chains(path):
    """chain index, clock, scan-in port, scan-out port and flip-flops of each chain, in shift order"""
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            index, clock, scan_in, scan_out, count = words[1:6]
            chains.append({"index": int(index), "clock": clock, "in": scan_in, "out": scan_out,
                           "count": int(count), "flops": []})
        elif chains:
            chains[-1]["flops"].append(words[0])
        else:
            sys.exit(f"scan: {path}: a flip-flop before the first chain line")
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            sys.exit(f"scan: chain {chain['index']} lists {len(chain['flops'])} flip-flops, its header says {chain['count']}")
    if not chains:
        sys.exit(f"scan: no chain in {path}")
    return chains


def top_ports(netlist, top):
    """(direction, width, name) of the top module's ports, from the netlist's declarations"""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"scan: no module {top} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, high, low, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    if not ports:
        sys.exit(f"scan: no port declarations in module {top}")
    return ports


def bench(chains, ports, top, shift_settings):
    length = max(chain["count"] for chain in chains)
    cycles = length + CHECKED_BITS
    widths = {name: width for _, width, name in ports}
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")

    lines += ["  integer cycle;", "  integer errors [0:%d];" % (len(chains) - 1),
              "  reg [31:0] pattern [0:%d];" % (len(chains) - 1),
              "  reg history [0:%d][0:%d];" % (len(chains) - 1, cycles - 1), "  integer c;", "  integer failed;"]

    # shift mode: scan enable and test mode high, both resets released, data inputs low
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            value = shift_settings.get(name, 0)
            lines.append(f"    {name} = {width}'d{value};")
    lines.append("    for (c = 0; c < %d; c = c + 1) begin errors[c] = 0; pattern[c] = 32'h1 + c * 32'h9e3779b9; end" % len(chains))
    lines.append("    failed = 0;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    # inputs change at the falling edge, outputs are sampled just before the next rising edge
    for position, chain in enumerate(chains):
        port, bit = split_port(chain["in"], widths)
        lines.append(f"      history[{position}][cycle] = pattern[{position}][0];")
        lines.append(f"      {port}[{bit}] = pattern[{position}][0];")
        lines.append(f"      pattern[{position}] = {{pattern[{position}][0] ^ pattern[{position}][2] ^ pattern[{position}][3] ^ pattern[{position}][5], pattern[{position}][31:1]}};")
    lines.append(f"      #{PERIOD_NS // 2};")
    for clock in sorted({chain["clock"] for chain in chains}):
        lines.append(f"      {clock} = 1'b1;")
    lines.append(f"      #{PERIOD_NS // 2 - 1};")
    for position, chain in enumerate(chains):
        port, bit = split_port(chain["out"], widths)
        lines.append(f"      if (cycle >= {chain['count'] - 1} && {port}[{bit}] !== history[{position}][cycle - {chain['count'] - 1}]) begin")
        lines.append(f"        if (errors[{position}] == 0) $display(\"chain {chain['index']}: bit %0d out is %b, %b went in\", "
                     f"cycle - {chain['count'] - 1}, {port}[{bit}], history[{position}][cycle - {chain['count'] - 1}]);")
        lines.append(f"        errors[{position}] = errors[{position}] + 1;")
        lines.append("      end")
    for clock in sorted({chain["clock"] for chain in chains}):
        lines.append(f"      {clock} = 1'b0;")
    lines.append("      #1;")
    lines.append("    end")
    for position, chain in enumerate(chains):
        checked = cycles - chain["count"] + 1
        lines.append(f"    $display(\"chain {chain['index']} on {chain['clock']}: {chain['count']} flip-flops, "
                     f"{checked} bits checked, %0d wrong\", errors[{position}]);")
        lines.append(f"    if (errors[{position}] != 0) failed = failed + 1;")
    lines.append(f"    if (failed != 0) $fatal(1, \"scan shift: %0d of {len(chains)} chains failed\", failed);")
    lines.append(f"    $display(\"scan shift: all {len(chains)} chains passed\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def split_port(text, widths):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", text)
    name, bit = (match.group(1), int(match.group(2))) if match else (text, 0)
    if name not in widths:
        sys.exit(f"scan: the chain list names {text}, which is no port of the netlist's top")
    return name, bit


def main():
    parser = argparse.ArgumentParser(description="flush every scan chain of a gate-level netlist in shift mode")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the kit's cells and memories")
    parser.add_argument("--set", nargs="*", default=[], metavar="PORT=VALUE",
                        help="input ports held in shift mode; the clocks and all other inputs start low")
    parser.add_argument("--out", required=True, help="folder for the bench, the file list and the log")
    parser.add_argument("--run", required=True, help="simulator command; the file list and the top are added")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    ports = top_ports(options.netlist, options.top)

    # every flip-flop of the list must be an instance of the netlist (plain or escaped name)
    text = pathlib.Path(options.netlist).read_text()
    instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.M))
    for chain in chains:
        unknown = [name for name in chain["flops"] if name.replace("\\", "") not in instances]
        if unknown:
            sys.exit(f"scan: chain {chain['index']} names {len(unknown)} flip-flops that the netlist lacks, such as {unknown[0]}")
    settings = {}
    for item in options.set:
        port, value = item.split("=")
        settings[port] = int(value)

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.v").write_text(bench(chains, ports, options.top, settings))
    files = [*options.models, options.netlist, str(out / "scan_shift_tb.v")]
    (out / "files.f").write_text("\n".join(str(pathlib.Path(name).resolve()) for name in files) + "\n")

    command = shlex.split(options.run) + ["-f", str(out / "files.f"), "--top", "scan_shift_tb"]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (out / "scan_shift.log").write_text(log)
    verdicts = re.findall(r"^chain \d+ on \w+: .*$", log, re.M)
    print("\n".join(verdicts))
    passed = result.returncode == 0 and f"scan shift: all {len(chains)} chains passed" in log and len(verdicts) == len(chains)
    if not passed:
        print("\n".join(log.splitlines()[-20:]))
        sys.exit(f"scan shift: FAIL, see {out / 'scan_shift.log'}")
    print(f"scan shift: PASS, {len(chains)} chains")


if __name__ == "__main__":
    main()
