#!/usr/bin/env bash
# Bad runs for scripts/enable_duty.py: each must make it exit 1.
#   tests/duty/bad_inputs.sh WORK_FOLDER SIM MODELS...
# timeout       a copy of the probe that loops with no delay from 20 us on, so the run never ends (20 s given)
# missing-bank  a copy of the probe that prints no count for the 135-flip-flop bank (u_seq's results register)
# no-pass       a copy of the probe that ends the run at 20 us, before the bench prints BENCH PASS
# Prints one line a case and exits 1 if any case passed.
set -u
work=$1 sim=$2
shift 2
here=$(dirname "$0")
rm -rf "$work"
mkdir -p "$work"
sed 's/^    \$display("DUTY %m/    if (FLOPS != 135) $display("DUTY %m/' "$here/zbs_duty_probe.sv" > "$work/missing_bank_probe.sv"
{ cat "$here/zbs_duty_probe.sv"; printf '%s\n' 'module zbs_duty_slow; integer n = 0; initial begin #20000; forever n = n + 1; end final $display(n); endmodule' \
  'bind zbs_top zbs_duty_slow duty_slow ();'; } > "$work/slow_probe.sv"
{ cat "$here/zbs_duty_probe.sv"; printf '%s\n' 'module zbs_duty_stop; initial #20000 $finish; endmodule' \
  'bind zbs_top zbs_duty_stop duty_stop ();'; } > "$work/no_pass_probe.sv"
passed=0
for case in timeout missing-bank no-pass; do
    probe=$here/zbs_duty_probe.sv timeout=600
    case $case in
        timeout) probe=$work/slow_probe.sv timeout=20 ;;
        missing-bank) probe=$work/missing_bank_probe.sv ;;
        no-pass) probe=$work/no_pass_probe.sv ;;
    esac
    message=$(python3 "$here/../../scripts/enable_duty.py" --design design.json --test workload --sim "$sim" \
        --models "$@" --probe "$probe" --work "$work/$case" --out "$work/$case.rst" --tsv "$work/$case.tsv" \
        --timeout $timeout 2>&1)
    status=$?
    echo "$case: exit $status: $message"
    [ $status -eq 1 ] || passed=1
done
[ $passed -eq 0 ] && echo "bad-runs: pass, every bad run failed" || echo "bad-runs: fail, a bad run did not fail"
exit $passed
