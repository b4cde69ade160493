# The broken case of check-floor: the partition's hold floor at 1 ps
s/^set recover_hold_floor .*/set recover_hold_floor  1/
