#!/bin/bash
# Fails when a netlist under the build folder names the withdrawn register file
set -uo pipefail

build=${1:-build}
withdrawn=fakeregfile_128x64
status=0

# Netlists of every level and stage; the kit copy holds models, not netlists,
# and the check's own broken cases lie in check_bad* folders
mapfile -t netlists < <(find -L "$build" \( -path "$build/platform" -o -path "$build/check_bad*" \) -prune -o -type f \
    \( -name "*.v" -o -name "*.v.gz" -o -name "*.sv" -o -name "*.def" -o -name "*.def.gz" \) -print | sort)

if [ ${#netlists[@]} -eq 0 ]; then
    echo "FAIL: no netlist found under $build" >&2
    exit 1
fi

for level in cve_cascade cve_top; do
    # a here-string, since grep -q would end a pipe early and pipefail count that
    if ! grep -q "/$level/" <<< "$(printf '%s\n' "${netlists[@]}")"; then
        echo "FAIL: no netlist of $level under $build" >&2
        status=1
    fi
done

for file in "${netlists[@]}"; do
    if ! zcat -f "$file" > /dev/null 2>&1; then
        echo "FAIL: cannot read $file" >&2
        status=1
    # grep -c reads to the end: with -q it would end the pipe early, and
    # pipefail would count that as no match
    elif zcat -f "$file" | grep -c "$withdrawn" > /dev/null; then
        echo "FAIL: $file names $withdrawn" >&2
        status=1
    fi
done

echo "read ${#netlists[@]} netlists under $build"
exit $status
