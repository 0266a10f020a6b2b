"""Stand-in for the simulator in the probes of scripts/scan_bad_gate.py (make scan-bad-gate-probes).

Called as the scan shift simulation's --run command: sim_stub.py MODE CHAINS -f FILES --top TOP. It
simulates nothing; it prints verdict lines for the chains of the chain list as a simulator would:
  pass      every chain flushed, exit 0, as if the held-low test enable had no effect
  fail-all  every chain wrong, exit 1, a failure of another kind than the gate's chains alone
  crash     no output, exit 2, a simulator that cannot run
"""

import sys

mode, chain_file = sys.argv[1:3]
chains = [line.split() for line in open(chain_file) if line.startswith("chain ")]
if mode == "crash":
    sys.exit(2)
for words in chains:
    index, clock, count = words[1], words[2], int(words[5])
    wrong = 0 if mode == "pass" else 100
    print(f"chain {index} on {clock}: {count} flip-flops, 100 bits checked, {wrong} wrong")
if mode == "pass":
    print(f"scan shift: all {len(chains)} chains passed")
    sys.exit(0)
print(f"FATAL: scan shift: {len(chains)} of {len(chains)} chains failed")
sys.exit(1)
