#!/usr/bin/env bash
# Compares the sha256 of a placed DEF of the level zbs with the digest recorded by scripts/record_place_digest.sh:
#   scripts/check_place_digest.sh DEF DIGEST_FILE [PLACE_STATUS [NAME]]
# PLACE_STATUS is the exit status of the make place that was to bring DEF up to date (0 if not given). NAME is
# the path that the digest line must name (build/zbs/place.def if not given; make check-gds-digest gives the
# final GDS's).
# Prints one line, 'place-digest: PASS ...' or 'place-digest: FAIL ...' naming both digests, and exits 0 only on
# PASS. A failed make place, a missing or empty DEF, a missing digest file and a digest file that does not hold
# exactly one line '<64 hex digits>  NAME' besides its comment lines are each a FAIL.
set -u

def=${1:-}
file=${2:-}
place_status=${3:-0}
name=${4:-build/zbs/place.def}

fail() {
    echo "place-digest: FAIL, $*"
    exit 1
}

[ -n "$def" ] && [ -n "$file" ] || fail "usage: scripts/check_place_digest.sh DEF DIGEST_FILE [PLACE_STATUS [NAME]]"

# the recorded digest
recorded=none
reason=
if [ ! -f "$file" ]; then
    reason="no digest file $file"
else
    lines=$(grep -v -e '^#' -e '^[[:space:]]*$' "$file")
    count=$(printf '%s' "$lines" | grep -c '^' || true)
    if [ "$count" -ne 1 ]; then
        reason="$file holds $count digest lines, not one"
    elif [[ $lines =~ ^([0-9a-f]{64})\ \ (.*)$ ]] && [ "${BASH_REMATCH[2]}" = "$name" ]; then
        recorded=${BASH_REMATCH[1]}
    else
        reason="$file: unparsed line '$lines'"
    fi
fi

# the DEF's digest
actual=none
if [ "$place_status" != 0 ]; then
    reason="${reason:+$reason; }make place exited $place_status, so $def is not of the current settings"
elif [ ! -f "$def" ]; then
    reason="${reason:+$reason; }no placed DEF $def"
elif [ ! -s "$def" ]; then
    reason="${reason:+$reason; }the placed DEF $def is empty"
else
    actual=$(sha256sum "$def" 2>/dev/null | cut -d' ' -f1)
    if ! [[ $actual =~ ^[0-9a-f]{64}$ ]]; then
        reason="${reason:+$reason; }sha256sum of $def gave '$actual'"
        actual=none
    fi
fi

if [ -n "$reason" ]; then
    fail "$reason (DEF sha256 $actual, recorded $recorded)"
fi
commit=$(sed -n 's/^# Commit: //p' "$file" | head -1)
if [ "$actual" = "$recorded" ]; then
    echo "place-digest: PASS, $def sha256 $actual equals the recorded $recorded ($file, commit ${commit:-not named})"
    exit 0
fi
fail "$def sha256 $actual differs from the recorded $recorded ($file, commit ${commit:-not named})"
