#!/bin/bash
# deliberate test bug: the partition's finished netlist with the enable of its
# root clock gate (u_cg_root.u_icg) tied high
set -euo pipefail

netlist=${1:-build}/cve_cascade/7_final.v

tclsh tests/cases/idle_power_bad.tcl "$netlist" "$netlist.open"

# Build folders are hard-linked copies, so the file is replaced, never written in place
rm -f "$netlist"
mv "$netlist.open" "$netlist"
