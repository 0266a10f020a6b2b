"""Probe of scripts/check_scan_enable.py on a small netlist written here, with one clock gate for each
way that a test enable can be right or wrong. The check must fail, pass the two gates that are on the
tree with the port's value, and fail each of the others for its own reason.

    python3 tests/scan/scan_enable_probe.py --liberty STDCELL.lib --out FOLDER
"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

NETLIST = """\
/* probe netlist of tests/scan/scan_enable_probe.py: not a design */
module probe_top(clk, scan_en, en, gclk);
  input clk;
  input scan_en;
  input en;
  output [7:0] gclk;
  wire se_buf;
  wire se_inv;
  wire se_back;
  wire low;
  wire other;
  wire se_alias;
  sg13g2_buf_2 se_b0 (.A(scan_en), .X(se_buf));
  sg13g2_inv_1 se_i0 (.A(se_buf), .Y(se_inv));
  sg13g2_inv_1 se_i1 (.A(se_inv), .Y(se_back));
  assign se_alias = se_back;
  sg13g2_tielo tie0 (.L_LO(low));
  sg13g2_and2_1 other0 (.A(scan_en), .B(en), .X(other));
  sg13g2_slgcp_1 g_even (.GATE(en), .SCE(se_back), .CLK(clk), .GCLK(gclk[0]));
  sg13g2_slgcp_1 g_alias (.GATE(en), .SCE(se_alias), .CLK(clk), .GCLK(gclk[1]));
  sg13g2_slgcp_1 g_const (.GATE(en), .SCE(1'b0), .CLK(clk), .GCLK(gclk[2]));
  sg13g2_slgcp_1 g_tie (.GATE(en), .SCE(low), .CLK(clk), .GCLK(gclk[3]));
  sg13g2_slgcp_1 g_logic (.GATE(en), .SCE(other), .CLK(clk), .GCLK(gclk[4]));
  sg13g2_slgcp_1 g_inverted (.GATE(en), .SCE(se_inv), .CLK(clk), .GCLK(gclk[5]));
  sg13g2_slgcp_1 g_open (.GATE(en), .SCE(), .CLK(clk), .GCLK(gclk[6]));
  sg13g2_lgcp_1 g_no_test (.GATE(en), .CLK(clk), .GCLK(gclk[7]));
endmodule
"""

# gate -> verdict and a pattern that its line must match
EXPECTED = {
    "g_even": ("ok", r"SCE on se_back, 1 buffers and 2 inverters from scan_en"),
    "g_alias": ("ok", r"SCE on se_alias, 1 buffers and 2 inverters from scan_en"),
    "g_const": ("FAIL", r"SCE is tied to logic 0 \(1'b0\)"),
    "g_tie": ("FAIL", r"SCE on low, tied by tie0/L_LO \(sg13g2_tielo\), off the tree"),
    "g_logic": ("FAIL", r"SCE on other, driven by other0/X \(sg13g2_and2_1\), off the tree"),
    "g_inverted": ("FAIL", r"SCE on se_inv, .*: the complement of scan_en"),
    "g_open": ("FAIL", r"SCE is not connected"),
    "g_no_test": ("FAIL", r"sg13g2_lgcp_1 has no test-enable pin"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "probe_netlist.v").write_text(NETLIST)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_scan_enable.py"), "--netlist",
                             str(out / "probe_netlist.v"), "--top", "probe_top", "--liberty", options.liberty],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    (out / "check_scan_enable.log").write_text(output)
    print(output, end="")
    lines = {gate: (verdict, text) for gate, text, verdict in
             re.findall(r"^scan-enable: (\S+): (.*): (ok|FAIL)$", output, re.M)}
    problems = []
    if result.returncode == 0:
        problems.append("the check passed on the probe netlist")
    if "scan-enable: FAIL, 6 of 8 clock gates" not in output:
        problems.append("the check's summary is not '6 of 8 clock gates' failed")
    for gate, (verdict, pattern) in EXPECTED.items():
        if gate not in lines:
            problems.append(f"no verdict for {gate}")
        elif lines[gate][0] != verdict or not re.search(pattern, lines[gate][1]):
            problems.append(f"{gate}: '{lines[gate][1]}: {lines[gate][0]}', expected {verdict} matching '{pattern}'")
    if set(lines) != set(EXPECTED):
        problems.append(f"verdicts for {sorted(lines)}, expected {sorted(EXPECTED)}")
    for problem in problems:
        print(f"scan-enable-probe: {problem}")
    if problems:
        sys.exit(f"scan-enable-probe: FAIL, {len(problems)} expectations unmet")
    print(f"scan-enable-probe: PASS, the check fails 6 of 8 probe gates, each for its own reason, and passes the other 2")


if __name__ == "__main__":
    main()
