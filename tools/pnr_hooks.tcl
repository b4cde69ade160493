# laypnr's own commands for the layout stages, in place of the plain ones in
# flow/late_stages.tcl

# The tree builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {} {
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -apply_ndr root_only -max_skew $::clock_max_skew
}

# Evens out the tree once the macros' clock pins hang on it.
proc balance_clock_tree {} {
    repair_clock_tree -max_skew $::clock_max_skew
}

proc at_high_effort {body} {
    set_effort high
    uplevel 1 $body
    set_effort normal
}

# Rounds of repair, routing and extraction, each undone if it loses
proc repair_on_routes {rules drc_report} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}

# Opens, dead ends and rings by metal alone
proc check_wires {} {
    check_wiring
}

# A trial takes the edits back, wires and parasitics too, if keep fails.
proc try_edits {body keep} {
    begin_trial
    uplevel 1 $body
    if {[uplevel 1 [list expr $keep]]} {
        end_trial -keep
        return 1
    }
    end_trial -undo
    return 0
}
