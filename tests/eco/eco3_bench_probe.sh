#!/usr/bin/env bash
# The bench test of eco3 (reset_accept: set-point beats at the edge at which the compute reset takes effect) on two
# sources: the patched copy of eco3 (build/eco3/src), where it must end in BENCH PASS, and the bench of that copy
# with the RTL of eco2 (build/eco2/src/rtl), where it must end in BENCH FAIL with FAULT read as 0 where 0x00000020
# is expected. Usage: tests/eco/eco3_bench_probe.sh WORK "SIM" MODEL...; SIM is BENCH_RUN of tools/back.mk.
set -euo pipefail
work=${1:?work folder}
sim=${2:?simulator command}
shift 2
models=("$@")
[ ${#models[@]} -gt 0 ] || { echo "eco3-bench-probe: FAIL, no kit models given"; exit 1; }
for source in build/eco3/src build/eco2/src; do
    [ -d $source/rtl ] || { echo "eco3-bench-probe: FAIL, $source is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/eco3" "$work/eco2_rtl"
cp -r build/eco3/src/rtl build/eco3/src/tb "$work/eco3/"
cp -r build/eco3/src/tb "$work/eco2_rtl/"
cp -r build/eco2/src/rtl "$work/eco2_rtl/"
mapfile -t names < <(python3 -c 'import json, os; print("\n".join(os.path.basename(f) for f in json.load(open("eco/eco3_design.json"))["files"]))')
[ ${#names[@]} -gt 0 ] || { echo "eco3-bench-probe: FAIL, no RTL files in eco/eco3_design.json"; exit 1; }

run() {
    local copy=$1
    local files=()
    for name in "${names[@]}"; do
        files+=("$work/$copy/rtl/$name")
    done
    $sim --top zbs_tb --timescale 1ns/1ps -I"$work/$copy/tb" "${files[@]}" "${models[@]}" "$work/$copy/tb/zbs_tb.sv" \
        +test=reset_accept +seed=11 +period_ns=8.333 +keep_going > "$work/$copy.log" 2>&1 || true
}
run eco3
run eco2_rtl

status=0
if grep -q '^BENCH PASS' "$work/eco3.log" && grep -c 'reset accept: beat k' "$work/eco3.log" | grep -qx 6; then
    echo "eco3-bench-probe: eco3's copy passes reset_accept, 6 trials"
else
    echo "eco3-bench-probe: FAIL, eco3's copy does not pass reset_accept with 6 trials ($work/eco3.log)"
    status=1
fi
misses=$(grep -c 'FAULT reads 0x00000000, expected 0x00000020' "$work/eco2_rtl.log" || true)
if grep -q '^BENCH FAIL' "$work/eco2_rtl.log" && [ "$misses" -eq 4 ]; then
    echo "eco3-bench-probe: eco2's RTL fails reset_accept, FAULT read 0 in the 4 trials at the reset's edge"
else
    echo "eco3-bench-probe: FAIL, eco2's RTL gives $misses misses of LOST, not 4 ($work/eco2_rtl.log)"
    status=1
fi
[ $status -eq 0 ] && echo "eco3-bench-probe: PASS"
exit $status
