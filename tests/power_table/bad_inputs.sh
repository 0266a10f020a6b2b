#!/usr/bin/env bash
# Bad inputs for scripts/power_table.py: each copy of a sign-off run folder below must make it exit 1.
#   tests/power_table/bad_inputs.sh RUN_FOLDER COMMIT WORK_FOLDER
# missing       power/instances.tsv left out
# truncated     instances.tsv cut at 5,000,000 bytes, inside a line
# unclassified  one a22oi instance renamed to a cell the kit does not have, in instances.tsv and final.v
# off-sum       0.2 mW added to one clock buffer (internal and total), so the sum misses report.json by 0.65 %
# wrong-commit  the real folder, named as made from release 1.0's commit f2fb140
# Prints one line a case and exits 1 if any case passed.
set -u
run=$1 commit=$2 work=$3
script=$(dirname "$0")/../../scripts/power_table.py
rm -rf "$work"
for case in missing truncated unclassified off-sum; do
    mkdir -p "$work/$case/power" "$work/$case/layout"
    ln -s "$(realpath "$run/report.json")" "$work/$case/report.json"
    ln -s "$(realpath "$run/layout/final.v")" "$work/$case/layout/final.v"
done
head -c 5000000 "$run/power/instances.tsv" > "$work/truncated/power/instances.tsv"
name=$(grep -m1 -P '\tsg13g2_a22oi_1\t' "$run/power/instances.tsv" | cut -f1)
sed "s/^$name\tsg13g2_a22oi_1/$name\tsg13g2_a99oi_1/" "$run/power/instances.tsv" > "$work/unclassified/power/instances.tsv"
rm "$work/unclassified/layout/final.v"
sed "s/^ sg13g2_a22oi_1 $name / sg13g2_a99oi_1 $name /" "$run/layout/final.v" > "$work/unclassified/layout/final.v"
buffer=$(grep -m1 -P '^clk_\w+\tsg13g2_buf_16\t' "$run/power/instances.tsv" | cut -f1)
awk -F'\t' -v b="$buffer" 'BEGIN{OFS="\t"} NR>1 && $1==b {$3=$3+0.0002; $6=$6+0.0002} {print}' \
    "$run/power/instances.tsv" > "$work/off-sum/power/instances.tsv"
passed=0
for case in missing truncated unclassified off-sum wrong-commit; do
    folder="$work/$case" given=$commit
    if [ "$case" = wrong-commit ]; then folder=$run given=f2fb140; fi
    message=$(python3 "$script" --run "$folder" --commit "$given" --out "$work/$case.rst" 2>&1)
    status=$?
    echo "$case: exit $status: $message"
    [ $status -eq 1 ] || passed=1
done
[ $passed -eq 0 ] && echo "bad-inputs: pass, every bad input failed" || echo "bad-inputs: fail, a bad input did not fail"
exit $passed
