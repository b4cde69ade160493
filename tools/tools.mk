# Tool names and command lines; the Makefile speaks of synthesis and equivalence through these

SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
PNR_TOOL := laypnr

# Synthesis of one level: tools/synth.tcl reads the SYNTH_* settings from the environment
# High effort met the partition clock by the estimate where medium missed it by 39 ps, in 90 s
SYNTH_EFFORT ?= high
# Price on the leakiest threshold twin; 0.10 kept SLVT near a quarter of the cells
SYNTH_LEAK_PRICE ?= 0.10
synth_cmd = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl

# Equivalence: tools/equiv.sh writes the reference and the job, and runs the check
EQUIV_CMD = tools/equiv.sh
EQUIV_BUDGET_S ?= 3000

# Layout: the router's own commands for the clock tree and routed repair
PNR_HOOKS := tools/pnr_hooks.tcl

# Flow gate: the layout tool's own messages that scripts/flow_gate.tcl looks for
GATE_HOOKS := tools/gate_hooks.tcl

# Flat timing and the clock through the hierarchy (scripts/hierarchy.mk). laypnr links the
# engine and reads the partition copies' parasitics in 15 s a session and 2 GB, where OpenSTA
# takes 5 to 7 minutes and 6 GB. Its slack is at most 0.4 ps above OpenSTA's and can be well
# below it. It times the inputs of a gate that carry one signal as switching together
# (set_joint_inputs 1, its default), which costs up to 15 ps between registers. For the capture
# it takes the early arrival at the register whose clock pin a port's delay counts from, where
# OpenSTA takes the late one, which costs 25 ps at tri_ready at FF.
HIER_TIMER := $(PNR_TOOL)
