#!/usr/bin/env bash
# Bad inputs for scripts/check_place_digest.sh: each case below must make it print 'place-digest: FAIL' and
# exit 1, and the control case must pass.
#   tests/place_digest/bad_inputs.sh DIGEST_FILE WORK_FOLDER
# The DEF is a small stand-in file (the script reads it only as bytes); the digest files are copies of
# DIGEST_FILE, the recorded one, with its digest line replaced by the stand-in's.
# control        the copy with the stand-in's digest: must pass
# other-def      the stand-in with one byte more
# no-digest      no digest file
# empty          a digest file with its comment lines only
# two-lines      the digest line twice
# short          the digest cut to 63 hex digits
# upper          the digest in capitals
# other-name     the digest line naming build/zbs/route.def
# no-def         no DEF
# empty-def      a DEF of no bytes
# place-failed   the DEF and digest of the control, with make place's exit status given as 2
# Prints one line a case and exits 1 if a case went the wrong way.
set -u
recorded=$1 work=$2
script=$(dirname "$0")/../../scripts/check_place_digest.sh
rm -rf "$work"
mkdir -p "$work"
def=$work/place.def
printf 'VERSION 5.8 ;\nDESIGN zbs_top ;\nEND DESIGN\n' > "$def"
digest=$(sha256sum "$def" | cut -d' ' -f1)
comments() { grep '^#' "$recorded"; }
{ comments; echo "$digest  build/zbs/place.def"; } > "$work/control.sha256"
cp "$def" "$work/other.def"
printf 'x' >> "$work/other.def"
comments > "$work/empty.sha256"
{ comments; echo "$digest  build/zbs/place.def"; echo "$digest  build/zbs/place.def"; } > "$work/two-lines.sha256"
{ comments; echo "${digest:1}  build/zbs/place.def"; } > "$work/short.sha256"
{ comments; echo "${digest^^}  build/zbs/place.def"; } > "$work/upper.sha256"
{ comments; echo "$digest  build/zbs/route.def"; } > "$work/other-name.sha256"
: > "$work/empty.def"

wrong=0
run() {
    local case=$1 want=$2
    shift 2
    local message status
    message=$("$script" "$@" 2>&1)
    status=$?
    echo "$case: exit $status: $message"
    if [ "$want" = pass ]; then
        [ $status -eq 0 ] && [[ $message == "place-digest: PASS"* ]] || wrong=1
    else
        [ $status -eq 1 ] && [[ $message == "place-digest: FAIL"* ]] || wrong=1
    fi
}
if ! grep -q '^# Commit: ' "$recorded"; then
    echo "place-digest-bad-inputs: fail, $recorded has no comment line naming its commit"
    wrong=1
fi
run control pass "$def" "$work/control.sha256"
run other-def fail "$work/other.def" "$work/control.sha256"
run no-digest fail "$def" "$work/none.sha256"
run empty fail "$def" "$work/empty.sha256"
run two-lines fail "$def" "$work/two-lines.sha256"
run short fail "$def" "$work/short.sha256"
run upper fail "$def" "$work/upper.sha256"
run other-name fail "$def" "$work/other-name.sha256"
run no-def fail "$work/none.def" "$work/control.sha256"
run empty-def fail "$work/empty.def" "$work/control.sha256"
run place-failed fail "$def" "$work/control.sha256" 2
[ $wrong -eq 0 ] && echo "place-digest-bad-inputs: pass, the control passed and every bad input failed" \
    || echo "place-digest-bad-inputs: fail, a case went the wrong way"
exit $wrong
