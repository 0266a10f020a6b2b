#!/usr/bin/env bash
# Runs the bench's workload test (design.json's files and plusargs, as mk/handoff.mk's sustained run does)
# with the probe tests/probes/load_operand_toggles.sv as a second top, and prints the bench's verdict and
# the probe's lines. Usage: tests/probes/run_probe.sh LOG. The simulator's command is BENCH_RUN of
# tools/back.mk, or the environment's BENCH_RUN where it is set.
set -euo pipefail
log=${1:?log file}
sim=${BENCH_RUN:-$(sed -n 's/^BENCH_RUN = //p' tools/back.mk)}
[ -n "$sim" ] || { echo "run_probe: no BENCH_RUN in tools/back.mk" >&2; exit 1; }
pdk=${PDK_ROOT:?}/ihp-sg13g2/libs.ref
models=("$pdk/sg13g2_stdcell/verilog/sg13g2_udp.v" "$pdk/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$pdk/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
    models+=("$pdk/sg13g2_sram/verilog/$macro.v")
done
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
$sim --top zbs_tb --top load_operand_toggles \
    --timescale 1ns/1ps -Itb "${files[@]}" "${models[@]}" tb/zbs_tb.sv tests/probes/load_operand_toggles.sv \
    +test=workload +period_ns=8.333 > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
grep -E '^(BENCH|PROBE|FIGURE)' "$log"
