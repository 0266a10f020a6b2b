#!/usr/bin/env bash
# Runs the landing checks in order, each in its own log (build/ci/STEP.log), and prints one summary line.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -25 build/ci/$name.log
    fi
}

step model python3 -m pytest model -q
# the functional ECO eco2: its patched copy of the sources (both patches), then the bench, coverage and mutants of
# the 120 MHz configurations on it, the speed grade's bench and coverage at 6.667 ns, and the early runs on the
# ECO's syntheses (120 MHz, and the grade's at its own constraints)
step eco-source make ECO=eco2 eco-source
step function signoff run signoff/zbs_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step compact-function signoff run signoff/zbs_compact_eco2.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-compact
step grade-function signoff run signoff/zbs_150_eco2.toml --only lock,design,bench,coverage --out build/signoff/ci-function-150
step eco-synth make ECO=eco2 eco-synth
step eco-early signoff run signoff/zbs_eco2.toml --early build/eco2/synth.v --out build/signoff/ci-early-eco
step compact-eco-early signoff run signoff/zbs_compact_eco2.toml --early build/eco2/synth.v --out build/signoff/ci-early-compact-eco
step grade-eco-synth make LEVEL=zbs_150 ECO=eco2 eco-synth
step grade-eco-early signoff run signoff/zbs_150_eco2.toml --early build/eco2_zbs_150/synth.v --out build/signoff/ci-early-150-eco
# the frozen levels through placement
step place make place
step place-digest make check-place-digest
step place-digest-bad-inputs make place-digest-bad-inputs
step floorplan make check-floorplan
step early signoff run signoff/zbs.toml --early build/zbs/place.def --out build/signoff/ci-early
step equivalence make equivalence
step fourstate make check-fourstate
step handshake make check-handshake
step handshake-probe make check-handshake-probe
step macro-reset make check-macro-reset
step scan-enable-probe make scan-enable-probe
# the derivative zbs_compact: its placement, floorplan check and early sign-off (an overflow at its placement is
# not judged here)
step compact-place make LEVEL=zbs_compact place
step compact-floorplan make LEVEL=zbs_compact check-floorplan
step compact-early signoff run signoff/zbs_compact.toml --early build/zbs_compact/place.def --out build/signoff/ci-early-compact

# the speed grade zbs_150 at 150 MHz: its placement, floorplan check, early sign-off on the placed DEF and the
# equivalence of the placed netlist
step grade-place make LEVEL=zbs_150 place
step grade-floorplan make LEVEL=zbs_150 check-floorplan
step grade-early signoff run signoff/zbs_150.toml --early build/zbs_150/place.def --out build/signoff/ci-early-150
step grade-equivalence make LEVEL=zbs_150 equivalence

# the level zbs_120, the released function at 120 MHz: its placement, floorplan check, early sign-off on the placed
# DEF and the equivalence of the placed netlist
step z120-place make LEVEL=zbs_120 place
step z120-floorplan make LEVEL=zbs_120 check-floorplan
step z120-early signoff run signoff/zbs_120.toml --early build/zbs_120/place.def --out build/signoff/ci-early-120
step z120-equivalence make LEVEL=zbs_120 equivalence

# the functional ECO eco3 on zbs_120: its patched copy (three patches), the bench, coverage and mutants on it, its
# bench test seen to fail on eco2's RTL, and the early run on its synthesis
step eco3-source make LEVEL=zbs_120 ECO=eco3 eco-source
step eco3-function signoff run signoff/zbs_120_eco3.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-eco3
step eco3-bench-probe make eco3-bench-probe
step eco3-synth make LEVEL=zbs_120 ECO=eco3 eco-synth
step eco3-early signoff run signoff/zbs_120_eco3.toml --early build/eco3/synth.v --out build/signoff/ci-early-eco3

[ $failed -eq 0 ] || echo "ci: failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
