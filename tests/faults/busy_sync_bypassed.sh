#!/bin/bash
# deliberate test bug: in the ECO tree, STATUS bit 5 reads cascade 1's busy level
# straight from the partition pin, past its synchronizer
set -euo pipefail

regs=build/eco/src/rtl/cve_apb_regs.v

sed 's/{24'"'"'d0, cascade_busy_sync, 2'"'"'d0,/{24'"'"'d0, cascade_busy_sync[3:2], cascade_busy[1], cascade_busy_sync[0], 2'"'"'d0,/' "$regs" > "$regs.bypassed"
grep -q "cascade_busy\[1\], cascade_busy_sync\[0\]" "$regs.bypassed"

# Build folders are hard-linked copies, so the file is replaced, never written in place
rm -f "$regs"
mv "$regs.bypassed" "$regs"
