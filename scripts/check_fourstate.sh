#!/usr/bin/env bash
set -uo pipefail

log=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "fourstate: fail, missing $file"
        exit 1
    fi
done

# the simulator's command line is given by the caller
timeout 600 ${FOURSTATE_RUN:?no simulator command given} "$@" > "$log" 2>&1
status=$?
cat "$log"

if [ $status -ne 0 ] || ! grep -q '^fourstate: pass' "$log"; then
    echo "fourstate: fail, exit status $status, log in $log"
    exit 1
fi
