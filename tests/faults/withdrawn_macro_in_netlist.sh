#!/bin/bash
# deliberate test bug: the partition's synthesized netlist names the withdrawn
# register file in place of its first 64x64 depth macro
set -euo pipefail

netlist=${1:-build}/cve_cascade/synth/cve_cascade.v

sed '0,/^\(\s*\)fakeregfile_64x64 /s//\1fakeregfile_128x64 /' "$netlist" > "$netlist.withdrawn"
grep -q "^\s*fakeregfile_128x64 " "$netlist.withdrawn"

# Build folders are hard-linked copies, so the file is replaced, never written in place
rm -f "$netlist"
mv "$netlist.withdrawn" "$netlist"
