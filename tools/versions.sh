#!/usr/bin/env bash
# The version of each named step's tool, as the tool prints it on its first line, without the tool's name:
#   tools/versions.sh STEP...    (STEP: synthesis, layout, simulation, equivalence)
# prints one line, 'synthesis VERSION; layout tool VERSION; ...' in the order given. Exits 1 if a step is not
# known, or its tool fails or prints no version.
set -uo pipefail
[ $# -gt 0 ] || { echo "usage: tools/versions.sh STEP..." >&2; exit 2; }
lines=()
for step in "$@"; do
    case $step in
        synthesis) tool=gatesyn label=synthesis option=--version ;;
        layout) tool=laypnr label="layout tool" option=-version ;;
        simulation) tool=poppy label=simulator option=--version ;;
        equivalence) tool=eqcheck label="equivalence checker" option=--version ;;
        *) echo "versions: step '$step' is not known" >&2; exit 1 ;;
    esac
    printed=$("$tool" "$option" 2>&1) || { echo "versions: $tool $option failed: $printed" >&2; exit 1; }
    version=$(printf '%s\n' "$printed" | head -1 | sed -E "s/(^| )$tool( |$)/\1/; s/ +$//")
    if [ -z "$version" ]; then
        echo "versions: $tool $option printed no version" >&2
        exit 1
    fi
    lines+=("$label $version")
done
( IFS=';'; printf '%s\n' "${lines[*]}" | sed 's/;/; /g' )
