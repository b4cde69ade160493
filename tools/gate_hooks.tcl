# The layout tool's own messages for the flow gate (scripts/flow_gate.tcl)

# An exception or setting whose object list came out empty, for instance
# from a filter, is reported by this message alone.
lappend unmatched_patterns {\[WARNING STA-\d+\] .* does nothing: one of its lists is empty}
