# laypnr's own commands for the layout stages, in place of the plain ones in
# flow/late_stages.tcl

# The tree builder spends skew on timing unless -max_skew bounds it. Its
# own slew aim at the registers moves with the design (LPN-0154), and with
# it the number of leaves, so a level may fix the aim with clock_max_slew.
proc build_clock_tree {} {
    set options [list -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -apply_ndr root_only -max_skew $::clock_max_skew]
    if {[info exists ::clock_max_slew]} {
        lappend options -max_slew $::clock_max_slew
    }
    clock_tree_synthesis {*}$options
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

# Mends what new wires took below the recovery's floors: setup and
# limits, and hold only where it misses, since the repair otherwise pads
# every end that meets hold narrowly.
proc repair_to_floors {rules drc_report setup hold} {
    set_extraction_rules_file $rules
    repair_routed_timing -setup_margin $setup -hold_margin $hold -hold_args {-hold_missed_only} \
        -design_args [list -slew_margin $::repair_slew_margin] \
        -extract_args [list -ext_model_file $rules] -route_args [list -output_drc $drc_report]
}
