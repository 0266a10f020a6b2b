#!/usr/bin/env bash
# Unit simulation of the AHB front end and the clock-domain handshake (tests/handshake/zbs_hs_unit_tb.sv).
#   scripts/check_handshake.sh check LOG_FOLDER FILES...   every seed at both clock pairs; each run must end in
#                                                          HS_UNIT PASS with the wait-state lines and the bounds of
#                                                          doc/interface.rst (Transfers)
#   scripts/check_handshake.sh probe LOG_FOLDER FILES...   the two bad inputs; each must fail with its message
# The simulator's command line is given by the caller in HANDSHAKE_RUN. HANDSHAKE_SEEDS and HANDSHAKE_JOBS set the
# seeds and the number of runs at a time.
set -uo pipefail

mode=$1
logs=$2
shift 2
seeds=${HANDSHAKE_SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}
jobs=${HANDSHAKE_JOBS:-4}
run=${HANDSHAKE_RUN:?no simulator command given}

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "handshake: fail, missing $file"
        exit 1
    fi
done
mkdir -p "$logs"

# the bounds that the interface states: clk period in ps, kind, answer, lowest and highest wait states
bounds="8333 reg_read R+1 7 9
8333 reg_write R+1 7 9
8333 mem_read R+5 9 11
8333 mem_write R+2 8 9
8333 mem_error R+2 8 9
6667 reg_read R+1 6 8
6667 reg_write R+1 6 8
6667 mem_read R+5 8 10
6667 mem_write R+2 7 9
6667 mem_error R+2 7 9"
max_8333=11
max_6667=10

# one run: simulation, then its log judged line by line
judge_run() {
    local clk=$1 seed=$2 log=$3 status=$4
    local problems=()
    local last
    last=$(tail -n 1 "$log")
    [ "$status" -eq 0 ] || problems+=("exit status $status")
    [ "$last" = "HS_UNIT PASS" ] || problems+=("last line '$last'")
    # every HS_UNIT line must parse
    local bad
    bad=$(grep '^HS_UNIT ' "$log" | grep -Ev '^HS_UNIT (PASS|FAIL [0-9]+|MISS .*)$' | grep -Ev \
        '^HS_UNIT (RUN|WAITS|BOUND|REFUSALS|FORMAT|READY_EDGE|HRESET|OTHER|WITHDRAW|SHORT_RESET) clk_ps=|^HS_UNIT RUN seed=' \
        | head -n 1)
    [ -z "$bad" ] || problems+=("unparsed line '$bad'")
    while read -r bclk kind answer low high; do
        [ "$bclk" = "$clk" ] || continue
        grep -Fqx "HS_UNIT BOUND clk_ps=$clk hclk_ps=13333 jitter_ps=200 kind=$kind answer=$answer min=$low max=$high" \
            "$log" || problems+=("no bound line $kind $low to $high")
        local line
        line=$(grep -F "HS_UNIT WAITS clk_ps=$clk hclk_ps=13333 jitter_ps=200 kind=$kind answer=$answer start=any " "$log")
        if [[ "$line" =~ count=([0-9]+)\ min=([0-9]+)\ max=([0-9]+)\ derived_min=([0-9]+)\ derived_max=([0-9]+)$ ]]; then
            local count=${BASH_REMATCH[1]} min=${BASH_REMATCH[2]} max=${BASH_REMATCH[3]}
            [ "$count" -gt 0 ] || problems+=("no $kind access")
            [ "$min" -ge "$low" ] && [ "$max" -le "$high" ] || problems+=("$kind $min to $max outside $low to $high")
        else
            problems+=("no wait-state line for $kind")
        fi
    done <<< "$bounds"
    local max_name=max_$clk
    grep -Fqx "HS_UNIT BOUND clk_ps=$clk hclk_ps=13333 jitter_ps=200 kind=all max_waits=${!max_name}" "$log" \
        || problems+=("no max_waits ${!max_name} line")
    if [ ${#problems[@]} -eq 0 ]; then
        echo "handshake: run clk_ps=$clk seed=$seed pass"
        return 0
    fi
    local IFS=';'
    echo "handshake: run clk_ps=$clk seed=$seed fail: ${problems[*]} (log $log)"
    return 1
}

simulate() {
    local log=$1
    shift
    timeout 120 $run "$@" > "$log" 2>&1
}

if [ "$mode" = check ]; then
    start=$(date +%s.%N)
    pids=()
    names=()
    for clk in 8333 6667; do
        for seed in $seeds; do
            log=$logs/hs_unit_clk${clk}_seed${seed}.log
            rm -f "$log" "$log.status"
            ( simulate "$log" "$@" +seed=$seed +clk_ps=$clk; echo $? > "$log.status" ) &
            pids+=($!)
            names+=("$clk $seed $log")
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n
            done
        done
    done
    wait
    failed=0
    for name in "${names[@]}"; do
        read -r clk seed log <<< "$name"
        status=$(cat "$log.status" 2>/dev/null || echo 255)
        judge_run "$clk" "$seed" "$log" "$status" || failed=$((failed + 1))
    done
    # wait states over all runs, by clock and kind
    for clk in 8333 6667; do
        cat "$logs"/hs_unit_clk${clk}_seed*.log | awk -v clk=$clk '
            $1 == "HS_UNIT" && $2 == "WAITS" {
                delete f
                for (i = 3; i <= NF; i++) { split($i, kv, "="); f[kv[1]] = kv[2] }
                key = f["kind"] " " f["answer"] " " f["start"]
                if (!(key in count)) { order[++n] = key; low[key] = f["min"]; high[key] = f["max"] }
                count[key] += f["count"]
                if (f["min"] + 0 < low[key] + 0) low[key] = f["min"]
                if (f["max"] + 0 > high[key] + 0) high[key] = f["max"]
                if (!(key in dlow) || f["derived_min"] + 0 < dlow[key] + 0) dlow[key] = f["derived_min"]
                if (!(key in dhigh) || f["derived_max"] + 0 > dhigh[key] + 0) dhigh[key] = f["derived_max"]
            }
            END {
                for (i = 1; i <= n; i++) {
                    split(order[i], k, " ")
                    printf "handshake: clk_ps=%s kind=%s answer=%s start=%s count=%d min=%d max=%d derived_min=%d derived_max=%d\n", \
                        clk, k[1], k[2], k[3], count[order[i]], low[order[i]], high[order[i]], dlow[order[i]], dhigh[order[i]]
                }
            }'
    done
    # the other lines over all runs: counts added, ranges a..b widened
    for clk in 8333 6667; do
        summary=$(cat "$logs"/hs_unit_clk${clk}_seed*.log | awk '
            $1 == "HS_UNIT" && $2 ~ /^(REFUSALS|FORMAT|READY_EDGE|HRESET|OTHER|WITHDRAW|SHORT_RESET)$/ {
                name = $2
                if (!(name in seen)) { seen[name] = 1; names[++n] = name }
                for (i = 3; i <= NF; i++) {
                    if ($i !~ /=/) continue
                    split($i, kv, "=")
                    key = name SUBSEP kv[1]
                    if (!(key in value)) { fields[name] = fields[name] " " kv[1] }
                    if (kv[2] ~ /^-?[0-9.]+\.\.-?[0-9.]+$/) {
                        split(kv[2], r, "\\.\\.")
                        if (!(key in value) || r[1] + 0 < low[key]) low[key] = r[1] + 0
                        if (!(key in value) || r[2] + 0 > high[key]) high[key] = r[2] + 0
                        value[key] = "range"
                    } else if (kv[2] ~ /^[0-9]+\/[0-9]+$/) {
                        split(kv[2], r, "/")
                        a[key] += r[1]; b[key] += r[2]; value[key] = "ratio"
                    } else if (kv[2] ~ /^[0-9]+$/) {
                        if (kv[1] == "clk_ps") { value[key] = kv[2] } else { sum[key] += kv[2]; value[key] = "sum" }
                    } else {
                        value[key] = "unparsed"
                    }
                }
            }
            END {
                for (j = 1; j <= n; j++) {
                    line = "handshake: " names[j]
                    m = split(fields[names[j]], list, " ")
                    for (i = 1; i <= m; i++) {
                        key = names[j] SUBSEP list[i]
                        if (value[key] == "range") line = line sprintf(" %s=%.3f..%.3f", list[i], low[key], high[key])
                        else if (value[key] == "ratio") line = line sprintf(" %s=%d/%d", list[i], a[key], b[key])
                        else if (value[key] == "sum") line = line sprintf(" %s=%d", list[i], sum[key])
                        else if (value[key] == "unparsed") line = line " " list[i] "=UNPARSED"
                        else line = line " " list[i] "=" value[key]
                    }
                    print line
                }
            }')
        echo "$summary"
        if grep -q UNPARSED <<< "$summary"; then
            echo "handshake: a summary line did not parse"
            failed=$((failed + 1))
        fi
    done
    end=$(date +%s.%N)
    runs=${#names[@]}
    if [ "$failed" -eq 0 ] && [ "$runs" -gt 0 ]; then
        printf 'handshake: pass, %d runs, %.1f s\n' "$runs" "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')"
        exit 0
    fi
    printf 'handshake: fail, %d of %d runs failed, %.1f s\n' "$failed" "$runs" "$(awk -v a="$start" -v b="$end" 'BEGIN { print b - a }')"
    exit 1
fi

if [ "$mode" = probe ]; then
    # each bad input must end the run in HS_UNIT FAIL with its own message
    failed=0
    while IFS='|' read -r name arg message; do
        log=$logs/hs_unit_probe_$name.log
        simulate "$log" "$@" +seed=1 +clk_ps=8333 "$arg"
        status=$?
        last=$(tail -n 1 "$log")
        first=$(grep -m 1 'HS_UNIT MISS' "$log" | sed 's/^.*HS_UNIT MISS/HS_UNIT MISS/')
        if [ $status -ne 0 ] && [[ "$last" =~ ^HS_UNIT\ FAIL\ [0-9]+$ ]] && grep -q "HS_UNIT MISS .*$message" "$log"; then
            echo "handshake-probe: $name ($arg) fails as it must: exit status $status, '$last', first miss: $first"
        else
            echo "handshake-probe: $name ($arg) did not fail with '$message': exit status $status, '$last' (log $log)"
            failed=1
        fi
    done <<'EOF'
refusal_old|+refusal_timing=old|ERROR from the first data-phase cycle expected
max_waits_10|+max_waits=10|above max_waits 10
EOF
    if [ $failed -eq 0 ]; then
        echo "handshake-probe: pass, both bad inputs fail"
        exit 0
    fi
    echo "handshake-probe: fail, a bad input did not fail as it must"
    exit 1
fi

echo "handshake: fail, unknown mode '$mode'"
exit 1
