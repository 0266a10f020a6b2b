#!/usr/bin/env python3
"""Load-enable duty of the register banks and clock gates over the bench's workload run.

Runs the bench test named by --test as scripts/sustained_figures.py runs it (design.json's RTL and bench
files, include folders and plusargs for that test, +period_ns of clk, the kit's memory and cell models, in the
simulator command given by --sim), with the probe tests/duty/zbs_duty_probe.sv and a bind file that this script
writes from BANKS below. For each bank the probe counts the rising edges of the bank's clock at which the
bank's load enable is 1, and the edges at which the bank's value differs from its value at the edge before;
for every zbs_icg instance it counts the edges at which its en input is 1 (no list: the bind is into the
module, so a later RTL's gates are counted the same way). The counts run over the whole run, as the sign-off
power check's activity does.

Fails (exit 1) if the simulator fails or times out, if the bench does not print BENCH PASS, if a bank or
clock count is missing or listed twice, if no clock gate is counted, or if a count does not parse. Writes a
reStructuredText table (--out) and the same counts as tab-separated lines (--tsv).
"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

# units of the design that hold banks, by module
INSTANCES = {
    "zbs_seq": ["u_seq"],
    "zbs_bcast": ["u_bcast"],
    "zbs_vo_out": ["u_vo_out"],
    "zbs_regs": ["u_regs"],
    "zbs_sp_in": ["u_sp_in"],
    "zbs_cdc_hs": ["u_cdc_hs"],
    "zbs_ahb_fe": ["u_ahb_fe"],
    "zbs_rowfin": ["u_rowfin0", "u_rowfin1", "u_rowfin2"],
    "zbs_chk": ["u_chk0", "u_chk1", "u_chk2"],
    "zbs_conv": ["u_conv"],
}

GATE = "gate"        # a load enable on an ungated clock: a candidate for a clock gate of its own
PINS = "memory pins"  # drives memory pins: stays on the ungated clock
FREE = "no enable"   # loaded at every edge in the RTL: no load enable to gate with

# module, bank, clock, flip-flops (RTL widths), load enable (the RTL's condition, in the module's names),
# the bank's registers, kind. The enable is evaluated in the module's scope by the bind.
BANKS = [
    ("zbs_seq", "operand_vy0", "clk", 64, "take_vy[0] | pass_operands", "{operand_v0[0], operand_y[0]}", GATE),
    ("zbs_seq", "operand_vy1", "clk", 64, "take_vy[1]", "{operand_v0[1], operand_y[1]}", GATE),
    ("zbs_seq", "operand_vy2", "clk", 64, "take_vy[2]", "{operand_v0[2], operand_y[2]}", GATE),
    ("zbs_seq", "operand_s0", "clk", 32, "take_s[0]", "operand_s[0]", GATE),
    ("zbs_seq", "operand_s1", "clk", 32, "take_s[1]", "operand_s[1]", GATE),
    ("zbs_seq", "operand_s2", "clk", 32, "take_s[2]", "operand_s[2]", GATE),
    ("zbs_seq", "operand_v_old0", "clk", 32, "take_v_old[0] | pass_operands", "operand_v_old[0]", GATE),
    ("zbs_seq", "operand_v_old1", "clk", 32, "take_v_old[1]", "operand_v_old[1]", GATE),
    ("zbs_seq", "operand_v_old2", "clk", 32, "take_v_old[2]", "operand_v_old[2]", GATE),
    ("zbs_seq", "fin", "clk", 135, "pass_result | fin_go[0] | fin_go[3] | fin_go[6]",
     "{fin_k, fin_sat, fin_v, fin_v_old, fin_y, fin_s}", GATE),
    ("zbs_seq", "zmem0_capture", "clk", 64, "zmem_captured[0]", "zmem0_capture", GATE),
    ("zbs_seq", "zmem1_capture", "clk", 64, "zmem_captured[1]", "zmem1_capture", GATE),
    ("zbs_seq", "zmem2_capture", "clk", 64, "zmem_captured[2]", "zmem2_capture", GATE),
    ("zbs_seq", "vmem_capture", "clk", 64, "vmem_captured", "vmem_capture", GATE),
    ("zbs_seq", "lmem_capture", "clk", 64, "lmem_captured", "lmem_capture", GATE),
    ("zbs_seq", "tol_step", "clk", 17, "start", "{tol_step, flat_step}", GATE),
    ("zbs_seq", "issue_zword", "clk", 9, "iteration_begin | (issue_valid & (issue_row_end | issue_col[0]))",
     "issue_zword", GATE),
    ("zbs_seq", "issue_row_kbase", "clk", 11, "iteration_begin | (issue_valid & issue_row_end & !issue_check)",
     "{issue_row, issue_kbase}", GATE),
    ("zbs_seq", "issue_col", "clk", 6, "iteration_begin | issue_valid", "issue_col", GATE),
    ("zbs_seq", "iteration", "clk", 4, "iteration_begin", "iteration", GATE),
    ("zbs_seq", "pass_k", "clk", 8, "(phase == PHASE_WAIT) | (in_pass & pass_slot[2])",
     "{pass_k, pass_has_k, pass_has_previous}", GATE),
    ("zbs_seq", "done_kbase", "clk", 6, "pass_drained | fin_go[6]", "done_kbase", GATE),
    ("zbs_seq", "final", "clk", 6, "(phase == PHASE_TAIL) & iter_end",
     "{final_converged, final_saturated, final_iterations}", GATE),
    ("zbs_seq", "latency_count", "clk", 8, "done_data | latency_run", "latency_count", GATE),
    ("zbs_seq", "latency_k", "clk", 6, "done_data", "latency_k", GATE),
    ("zbs_seq", "load_latency", "clk", 8, "!done_data & latency_run & load_out_valid & (load_out_k == latency_k)",
     "load_latency", GATE),
    ("zbs_seq", "out_read_k", "clk", 6, "(phase != PHASE_OUT) | out_read", "out_read_k", GATE),
    ("zbs_seq", "out_push_k", "clk", 6, "(phase != PHASE_OUT) | out_pipe[2]", "out_push_k", GATE),
    ("zbs_seq", "out_pop_count", "clk", 6, "(phase != PHASE_OUT) | vo_pop", "out_pop_count", GATE),
    ("zbs_seq", "pipe_zword", "clk", 18, "1'b1", "{pipe_zword1, pipe_zword2}", FREE),
    ("zbs_seq", "zmem_addr", "clk", 27, "1'b1", "{zmem0_addr, zmem1_addr, zmem2_addr}", PINS),
    ("zbs_seq", "zmem_data", "clk", 40, "host_write", "{zmem_data, zmem_byte_en}", PINS),
    ("zbs_seq", "imem0_addr", "clk", 6, "imem_read[0] | imem_write_result[0] | imem_host[0]", "imem0_addr", PINS),
    ("zbs_seq", "imem1_addr", "clk", 6, "imem_read[1] | imem_write_result[1] | imem_host[1]", "imem1_addr", PINS),
    ("zbs_seq", "imem0_data", "clk", 40, "imem_write_result[0] | (imem_host[0] & mem_write)",
     "{imem0_data, imem0_byte_en}", PINS),
    ("zbs_seq", "imem1_data", "clk", 40, "imem_write_result[1] | (imem_host[1] & mem_write)",
     "{imem1_data, imem1_byte_en}", PINS),
    ("zbs_seq", "vmem_addr", "clk", 6, "pass_v_read | pass_v_write | prefetch_vmem | fin_write | out_read | vmem_host",
     "vmem_addr", PINS),
    ("zbs_seq", "vmem_data", "clk", 72, "pass_v_write | fin_write | (vmem_host & mem_write)",
     "{vmem_data, vmem_byte_en}", PINS),
    ("zbs_seq", "lmem_addr", "clk", 8, "pass_l_read | pass_copy | prefetch_lmem | sp_write | lmem_host",
     "lmem_addr", PINS),
    ("zbs_seq", "lmem_data", "clk", 40, "pass_copy | sp_write | (lmem_host & mem_write)",
     "{lmem_data, lmem_byte_en}", PINS),
    ("zbs_seq", "mem_controls", "clk", 21, "1'b1",
     "{zmem_men, zmem_wen, zmem_ren, imem_men, imem_wen, imem_ren, vmem_men, vmem_wen, vmem_ren, lmem_men, "
     "lmem_wen, lmem_ren}", PINS),
    ("zbs_bcast", "imem0_capture", "clk", 64, "capture_en[0]", "imem0_capture", GATE),
    ("zbs_bcast", "imem1_capture", "clk", 64, "capture_en[1]", "imem1_capture", GATE),
    ("zbs_bcast", "spine_current", "clk", 32, "spine_en", "spine_current", GATE),
    ("zbs_bcast", "lane_current", "clk", 96, "lane_en", "{lane0_current, lane1_current, lane2_current}", GATE),
    ("zbs_vo_out", "entry_data0", "clk", 64, "push & (write_slot == 2'd0)", "entry_data[0]", GATE),
    ("zbs_vo_out", "entry_data1", "clk", 64, "push & (write_slot == 2'd1)", "entry_data[1]", GATE),
    ("zbs_vo_out", "entry_data2", "clk", 64, "push & (write_slot == 2'd2)", "entry_data[2]", GATE),
    ("zbs_vo_out", "vo_data", "clk", 65, "port_load", "{vo_data, vo_valid}", GATE),
    ("zbs_regs", "c_rdata", "clk", 32, "(c_req & register_region) | read_wait[2]", "c_rdata", GATE),
    ("zbs_regs", "status", "clk", 45, "step_end",
     "{status_step_cycles, status_iter_cycles, status_load_cycles, status_iterations, status_saturated}", GATE),
    ("zbs_regs", "tol", "clk", 16, "tol_write", "tol", GATE),
    ("zbs_regs", "iteration_count0", "clk", 16,
     "(iter_start & !start_parity) | (step_busy & (iteration_count0 != 16'hFFFE))", "iteration_count0", GATE),
    ("zbs_regs", "iteration_longest", "clk", 16,
     "(iter_end & !end_parity & (iteration_count0 >= iteration_longest)) | !step_busy", "iteration_longest", GATE),
    ("zbs_regs", "load_longest", "clk", 8, "(load_latency_valid & (load_latency > load_longest)) | !step_busy",
     "load_longest", GATE),
    ("zbs_regs", "step_count", "clk", 16, "1'b1", "step_count", FREE),
    ("zbs_sp_in", "entry0", "clk", 40, "sp_ready & !write_slot", "{entry_k[0], entry_s[0]}", GATE),
    ("zbs_sp_in", "entry1", "clk", 40, "sp_ready & write_slot", "{entry_k[1], entry_s[1]}", GATE),
    ("zbs_sp_in", "pending", "clk", 48, "write | clear_valid", "pending", GATE),
    ("zbs_cdc_hs", "hold", "hclk", 51, "h_start", "{hold_write, hold_addr, hold_size, hold_wdata}", GATE),
    ("zbs_cdc_hs", "c_access", "clk", 51, "c_start", "{c_write, c_addr, c_size, c_wdata}", GATE),
    ("zbs_cdc_hs", "ack", "clk", 33, "c_answer", "{ack_rdata, ack_err}", GATE),
    ("zbs_cdc_hs", "h_rdata", "hclk", 33, "h_ack_seen", "{h_rdata, resp_err}", GATE),
    ("zbs_ahb_fe", "dp", "hclk", 19, "accept", "{dp_write, dp_addr, dp_size}", GATE),
    ("zbs_rowfin", "v", "clk", 33, "in_valid", "{v_re, v_im, sat}", GATE),
    ("zbs_chk", "total", "clk", 32, "in_valid", "{total_re, total_im}", GATE),
    ("zbs_conv", "largest", "clk", 16, "delta_valid", "largest", GATE),
    ("zbs_conv", "delta", "clk", 32, "1'b1", "{delta_re, delta_im}", FREE),
]

CLOCKS = ["clk", "hclk"]


def fail(message):
    print(f"enable-duty: fail, {message}", file=sys.stderr)
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def write_binds(path, banks):
    lines = ["// written by scripts/enable_duty.py from its bank list; do not edit", ""]
    for module, bank, clock, flops, enable, value, _ in banks:
        lines.append(f"bind {module} zbs_duty_count #(.CLOCK(\"{clock}\"), .FLOPS({flops}), .W({flops})) "
                     f"duty_{bank} (.clk({clock}), .en({enable}), .q({value}));")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--test", default="workload", help="the bench run's +test= name")
    parser.add_argument("--clock", default="clk", help="the clock whose period the bench takes as +period_ns")
    parser.add_argument("--sim", required=True, help="simulator command, split on blanks")
    parser.add_argument("--models", nargs="*", default=[], help="kit memory and cell models")
    parser.add_argument("--probe", required=True, help="the probe module file")
    parser.add_argument("--work", required=True, help="folder for the bind file and the log")
    parser.add_argument("--out", required=True, help="the table (reStructuredText)")
    parser.add_argument("--tsv", required=True, help="the counts, tab-separated")
    parser.add_argument("--command", default=None, help="the command that made the table, for its header")
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    parser.add_argument("--gates-only", action="store_true",
                        help="count only the zbs_icg instances (a later RTL, whose banks the list does not name)")
    args = parser.parse_args()
    banks = [] if args.gates_only else BANKS

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    runs = [plusargs for plusargs in bench["plusargs"] if f"+test={args.test}" in plusargs.split()]
    if len(runs) != 1:
        fail(f"{args.design} lists {len(runs)} bench runs with +test={args.test}, not one")
    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if not clocks:
        fail(f"{args.design} has no clock on port {args.clock}")
    for path in args.models + [args.probe]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    binds = work / "zbs_duty_banks.sv"
    write_binds(binds, banks)
    log = work / f"bench_{args.test}_duty.log"

    command = shlex.split(args.sim)
    command += ["--top", bench["top"], "--timescale", bench["timescale"]]
    command += [f"-I{folder}" for folder in bench["inc"] + design["inc"]]
    command += design["files"] + args.models + bench["files"] + [args.probe, str(binds)]
    command += runs[0].split() + [f"+period_ns={clocks[0]['period_ns']}"]

    # the simulator runs in a process group of its own, so that a time-out ends the simulation it started too
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    try:
        stdout, stderr = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        log.write_text(stdout + stderr)
        fail(f"the run took more than {args.timeout} s; log in {log}")
    log.write_text(stdout + stderr)
    if process.returncode != 0:
        fail(f"the simulator exited with {process.returncode}; log in {log}")
    lines = stdout.splitlines()
    if "BENCH PASS" not in [line.strip() for line in lines]:
        fail(f"the bench did not print BENCH PASS; log in {log}")

    counts, edges, gates = {}, {}, {}
    for line in lines:
        words = line.split()
        if not words or not words[0].startswith("DUTY"):
            continue
        if words[0] == "DUTY_CLOCK":
            if len(words) != 4 or not words[3].isdigit() or words[2] not in CLOCKS:
                fail(f"clock count line does not parse: '{line}'")
            if words[2] in edges:
                fail(f"clock {words[2]} counted twice")
            edges[words[2]] = int(words[3])
        elif words[0] == "DUTY":
            if len(words) != 8 or not all(word.isdigit() for word in words[3:]) or words[2] not in CLOCKS:
                fail(f"count line does not parse: '{line}'")
            path, clock = words[1], words[2]
            flops, high, low, unknown, changed = (int(word) for word in words[3:])
            parts = path.split(".")
            if parts[-1] == "duty_icg_en":
                gates[".".join(parts[2:-1])] = (clock, high, low, unknown, changed)
                continue
            key = (parts[2], parts[-1][len("duty_"):])
            if key in counts:
                fail(f"bank {key} counted twice")
            counts[key] = (clock, flops, high, low, unknown, changed)
        else:
            fail(f"line does not parse: '{line}'")
    for clock in CLOCKS:
        if clock not in edges or edges[clock] == 0:
            fail(f"no cycle count of {clock}; log in {log}")
    missing = []
    for module, bank, clock, flops, enable, value, kind in banks:
        for unit in INSTANCES[module]:
            found = counts.get((unit, bank))
            if found is None:
                missing.append(f"{unit}.{bank}")
            elif found[0] != clock or found[1] != flops:
                fail(f"{unit}.{bank} reports clock {found[0]} and {found[1]} flip-flops, not {clock} and {flops}")
            elif found[2] + found[3] + found[4] != edges[clock]:
                fail(f"{unit}.{bank} counted {found[2] + found[3] + found[4]} edges, the port {edges[clock]}")
    if missing:
        fail(f"no count for {', '.join(missing)}; log in {log}")
    if not gates:
        fail(f"no clock gate was counted; log in {log}")

    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    tree = "clean" if not changed else "modified (" + ", ".join(changed) + ")"
    # the first word of the version line is the product name, which the record leaves out
    version_line = subprocess.run([command[0], "--version"], capture_output=True, text=True).stdout.strip()
    version = " ".join(version_line.split("\n")[0].split()[1:])
    summary = [line.strip() for line in lines if re.search(r"\d+ steps, ", line)]
    header = [line.strip() for line in lines if line.startswith("run test=")]

    tsv = [f"# generated by scripts/enable_duty.py ({args.command or 'scripts/enable_duty.py'}) at commit {commit}; "
           "do not edit",
           "kind\tunit\tbank\tclock\tflops\tenable\tcycles_high\tcycles\tcycles_changed\tunknown"]
    rows = []
    for module, bank, clock, flops, enable, value, kind in banks:
        for unit in INSTANCES[module]:
            _, _, high, low, unknown, moved = counts[(unit, bank)]
            total = edges[clock]
            tsv.append(f"{kind}\t{unit}\t{bank}\t{clock}\t{flops}\t{enable}\t{high}\t{total}\t{moved}\t{unknown}")
            rows.append([f"``{value}``", f"``{unit}``", clock, f"{flops}", f"``{enable}``", f"{high:,}",
                         f"{high / total * 100:.2f} %", f"{moved / total * 100:.2f} %", kind])
    gate_rows = []
    for name in sorted(gates):
        _, high, low, unknown, moved = gates[name]
        total = high + low + unknown
        # a gate counts the edges of its own clock input; name that clock by its edge count
        matching = [port for port in CLOCKS if edges[port] == total]
        if len(matching) != 1:
            fail(f"{name} counted {total} edges, which match no clock port ({edges})")
        clock = matching[0]
        tsv.append(f"clock gate\t{name.split('.')[0]}\t{name}\t{clock}\t0\ten\t{high}\t{total}\t{moved}\t{unknown}")
        gate_rows.append([f"``{name}``", clock, f"{high:,}", f"{high / total * 100:.2f} %"])
    Path(args.tsv).write_text("\n".join(tsv) + "\n")

    command_text = args.command or "scripts/enable_duty.py " + " ".join(sys.argv[1:])
    title = f"Load-enable duty over the bench's {args.test} run"
    text = [title, "=" * len(title), ""]
    text += [
        f"This file is generated by ``{command_text}`` (scripts/enable_duty.py, with the probe "
        f"{args.probe}); do not edit it by hand. Commit {commit}, tree {tree}; simulator "
        f"{'version ' + version if version else 'gave no version'}.",
        "",
        "The run is design.json's bench run +test=" + args.test + " on the RTL of the checkout with the kit's "
        "memory and cell models, as scripts/sustained_figures.py runs it, with the probe and the bank binds "
        "added; the bench printed BENCH PASS"
        + (f" ({header[0]}; {summary[0]})" if header and summary else "") + ".",
        "",
        f"- cycles (rising edges over the whole run): clk {edges['clk']:,}, hclk {edges['hclk']:,}",
        "- cycles high: rising edges of the bank's clock at which its load enable is 1; duty: that share of the "
        "clock's cycles. Changed: the share of edges at which the bank's value differs from its value at the "
        "edge before (the bank took a new value), a floor for any enable.",
        "- kind: *gate*, a load enable on an ungated clock; *memory pins*, registers that drive memory pins "
        "(they stay on the ungated clock); *no enable*, registers that load at every edge in the RTL (enable "
        "``1'b1``). Flip-flops are counted from the RTL widths.",
        "",
    ]
    if banks:
        text += ["Table 1: register banks", "-----------------------", "", ".. list-table::", "   :header-rows: 1", ""]
        for row in [["bank", "unit", "clock", "flip-flops", "enable", "cycles high", "duty", "changed", "kind"]] + rows:
            text.append(f"   * - {row[0]}")
            text += [f"     - {cell}" for cell in row[1:]]
    else:
        text += ["No register bank is listed (--gates-only): the counts are those of the clock gates alone.", ""]
    text += ["", "Table 2: clock gates (``en`` of every ``zbs_icg`` instance)",
             "-----------------------------------------------------------", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for row in [["clock gate", "clock", "cycles high", "duty"]] + gate_rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {cell}" for cell in row[1:]]
    unknown = [f"{unit}.{bank}" for (unit, bank), found in counts.items() if found[4]]
    text += ["", f"Edges at which an enable was neither 0 nor 1 (before the resets settle) are counted as not "
             f"high; {len(unknown)} banks had such edges, at most "
             f"{max([found[4] for found in counts.values()] + [0])} each."]
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"enable-duty: pass, {len(rows)} banks and {len(gate_rows)} clock gates counted over clk "
          f"{edges['clk']:,} and hclk {edges['hclk']:,} cycles; table in {args.out}")


if __name__ == "__main__":
    main()
