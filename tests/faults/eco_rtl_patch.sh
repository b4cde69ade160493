#!/bin/bash
# deliberate test bug: one of the RTL faults of tests/faults applied to the
# patched copy of the tree that the release 1.1 configuration reads
set -euo pipefail

patch_file=$1
tree=build/eco/src

# Build folders are hard-linked copies, so each file is replaced, never written in place
for file in $(sed -n 's|^+++ [^/]*/\([^[:space:]]*\).*|\1|p' "$patch_file"); do
    cp "$tree/$file" "$tree/$file.copy"
    rm -f "$tree/$file"
    mv "$tree/$file.copy" "$tree/$file"
done
patch -s -p1 -d "$tree" --no-backup-if-mismatch < "$patch_file"
