# Simulator command lines of the project's own checks (SIM_TOOL is set in tools.mk)

# File list $(1), top $(2), seed $(3): four states, every register from X, one thread
sim_cmd = $(SIM_TOOL) sim --threads 1 -f $(1) --top $(2) --seed $(3) +seed=$(3)

# Registers inside module $(2) start from values drawn from seed $(1) instead of X
sim_random_start = --two-state=random:$(1) --two-state-module $(2)

# Placed netlists run on the kit's cell models with their timing blocks off
sim_netlist_options := -nospecify

# Activity of scope $(2) (dotted path) as SAIF in $(1), from time $(3) in ticks to the end of the run
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
