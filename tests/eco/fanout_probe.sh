#!/usr/bin/env bash
# The fanout check of flow/eco_netlist.py on two small netlist pairs in tests/eco/fanout/, each run with
# 2 GB of memory and 60 s at most:
#   tests/eco/fanout_probe.sh WORK_FOLDER LIBERTY
# bad   nine registers that load the input c in the start layout, and a AND b in the synthesis; the netlist
#       difference gives one new AND gate whose output drives all nine, so the run must exit 1 with the
#       single problem 'net eco1_n1 has 9 loads, past the fanout limit of 8'
# good  the same with eight registers: the run must exit 0 with no problem
# buffered  the bad pair with --buffer-new-nets, as flow/functional_eco.tcl runs it: the run must exit 0 with no
#       problem, the nine loads behind two new buffers
# Prints the report's problems of each case and one line a case; exits 1 if a case went the wrong way,
# including a run that crashed, ran out of memory or time, or wrote no report.
set -u
work=$1 liberty=$2
here=$(dirname "$0")
python=${PYTHON_EXE:?PYTHON_EXE is not set}
[ -f "$liberty" ] || { echo "eco-fanout-probe: fail, no Liberty file $liberty"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
wrong=0
for case in bad good buffered; do
    option=
    case $case in
        bad) loads=9 want_status=1 want_problems="  net eco1_n1 has 9 loads, past the fanout limit of 8" ;;
        good) loads=8 want_status=0 want_problems="" ;;
        buffered) loads=9 want_status=0 want_problems="" option=--buffer-new-nets ;;
    esac
    report=$work/$case.txt
    ( ulimit -v 2000000
      exec timeout 60 "$python" "$here/../../flow/eco_netlist.py" --layout "$here/fanout/layout_$loads.v" \
          --synth "$here/fanout/synth_$loads.v" --liberty "$liberty" --prefix eco1_ --max-fanout 8 \
          --edits "$work/$case.tcl" --report "$report" $option ) > "$work/$case.log" 2>&1
    status=$?
    if [ ! -s "$report" ]; then
        echo "$case: exit $status, no report; the run's last lines:"
        tail -5 "$work/$case.log"
        wrong=1
        continue
    fi
    count=$(sed -n 's/^problems: //p' "$report")
    problems=$(sed -n '/^problems: /,$p' "$report" | tail -n +2)
    echo "$case: exit $status, problems: ${count:-none listed}"
    [ -n "$problems" ] && echo "$problems"
    if [ $case = buffered ] && ! grep -q '^buffered 9 loads of eco1_n1 in 2 groups$' "$report"; then
        echo "$case: wrong, the report does not say that the nine loads were buffered in two groups"
        wrong=1
    fi
    if [ $status -ne $want_status ] || [ "$problems" != "$want_problems" ]; then
        expected=${want_problems#  }
        echo "$case: wrong, expected exit $want_status and the problems: ${expected:-none}"
        wrong=1
    fi
done
if [ $wrong -eq 0 ]; then
    echo "eco-fanout-probe: pass, the check failed the bad input, passed the good one, and passed the bad one buffered"
else
    echo "eco-fanout-probe: fail, a case went the wrong way"
fi
exit $wrong
