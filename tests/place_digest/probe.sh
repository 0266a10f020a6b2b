#!/usr/bin/env bash
# Probe of make check-place-digest on a changed setting of the level zbs:
#   tests/place_digest/probe.sh FOLDER THREADS
# Runs make check-place-digest with LEVEL_SETTINGS=FOLDER/zbs.tcl and BUILD=FOLDER/zbs, a build folder of its
# own, twice: first with FOLDER/zbs.tcl an unchanged copy of flow/levels/zbs.tcl (the control: it must pass, so
# that neither the other build folder nor the other settings path changes the DEF), then with the copy's target
# density of the global placements raised from 0.6 to 0.61 (one figure), where make place must succeed and the
# check must fail on a digest that differs from the recorded one. Passes only if both go so. The logs are
# FOLDER/control.log and FOLDER/changed.log.
set -u
folder=$1 threads=$2
settings=$folder/zbs.tcl
mkdir -p "$folder"

check() {
    local log=$folder/$1.log status=0
    local command="make check-place-digest LEVEL=zbs LEVEL_SETTINGS=$settings BUILD=$folder/zbs THREADS=$threads"
    echo "place-digest-probe: $1: $command"
    env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $command > "$log" 2>&1 || status=$?
    grep '^place-digest: ' "$log" || tail -20 "$log"
    return $status
}

cp flow/levels/zbs.tcl "$settings"
if ! check control; then
    echo "place-digest-probe: fail, the check failed on an unchanged copy of the settings (log $folder/control.log)"
    exit 1
fi

sed 's/^set level(place_density) 0\.6$/set level(place_density) 0.61/' flow/levels/zbs.tcl > "$settings"
changed=$(diff flow/levels/zbs.tcl "$settings" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
    echo "place-digest-probe: fail, the copy differs from flow/levels/zbs.tcl in $changed lines, not one (is level(place_density) still 0.6?)"
    exit 1
fi
echo "place-digest-probe: change: $(diff flow/levels/zbs.tcl "$settings" | grep '^[<>]' | tr '\n' ' ')"
status=0
check changed || status=$?
if [ $status -eq 0 ]; then
    echo "place-digest-probe: fail, the check passed on the changed setting (log $folder/changed.log)"
    exit 1
fi
if ! grep -q '^place-digest: FAIL, .* differs from the recorded ' "$folder/changed.log"; then
    echo "place-digest-probe: fail, the check failed (exit $status) but not on a differing digest (log $folder/changed.log)"
    exit 1
fi
echo "place-digest-probe: pass, the check passed on the unchanged copy and failed on the changed setting (exit $status)"
