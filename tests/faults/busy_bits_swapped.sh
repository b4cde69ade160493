#!/bin/bash
# deliberate test bug: in the ECO tree, the busy levels of cascades 1 and 2 are
# wired to each other's STATUS bit at the top
set -euo pipefail

top=build/eco/src/rtl/cve_top.v

sed -e 's/(stat_busy\[1\])/(stat_busy_swapped)/' -e 's/(stat_busy\[2\])/(stat_busy[1])/' \
    -e 's/(stat_busy_swapped)/(stat_busy[2])/' "$top" > "$top.swapped"
[ "$(grep -n 'stat_busy\[2\])' "$top.swapped" | cut -d: -f1)" -lt "$(grep -n 'stat_busy\[1\])' "$top.swapped" | cut -d: -f1)" ]

# Build folders are hard-linked copies, so the file is replaced, never written in place
rm -f "$top"
mv "$top.swapped" "$top"
