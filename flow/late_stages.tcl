# Sessions after placement: setup timed at SS, hold at FF

proc read_corner_libraries {} {
    define_corners SS FF
    read_lef [platform_file "lef/asap7_tech_1x_*.lef"]
    foreach flavour $::vt_flavors {
        read_lef [platform_file "lef/asap7sc7p5t_28_${flavour}_1x_*.lef"]
    }
    foreach master $::macro_masters {
        read_lef [platform_file "lef/$master.lef"]
    }
    foreach view [block_views SS] {
        read_lef [lindex $view 0]
    }
    foreach corner {SS FF} {
        foreach file [corner_liberty $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# The SDC propagates the clocks and counts port budgets from the tree once
# clock_tree_built is set. A database is read with no wires in view, so
# the output budgets are restated only once the stage has parasitics.
proc load_built_stage {stage} {
    read_corner_libraries
    read_db [file join $::results $stage.odb]
    set ::clock_tree_built 1
    read_timing $::env(FLOW_SDC) 0
}

# M8 and M9 carry no resistance in the platform's estimates, which stops
# drop analysis on the top's mesh. upper_layer_rc gives {resistance
# capacitance} per um for each layer that needs them.
proc set_upper_layer_rc {} {
    if {![info exists ::upper_layer_rc]} {
        return
    }
    dict for {layer values} $::upper_layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
}

# Late arrival of the clock edge at a pin object, at SS, from the clock port
proc late_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        return $late
    }
    error "no clock arrival at [get_full_name $pin]"
}

# Latency of the clock at every register clock pin: {pin latency}
proc sink_latencies {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        lappend found [list [get_full_name $pin] [late_clock_arrival $pin]]
    }
    return $found
}

# clock tree walks, for the tree stage and the ECO

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [late_clock_arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

proc is_partition {inst} {
    expr {[[$inst getMaster] getName] in $::hardened_blocks}
}

proc net_loads {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] ""
}

# At most count items of a list, evenly spaced
proc spaced {items count} {
    set length [llength $items]
    if {$length <= $count} {
        return $items
    }
    set picked {}
    for {set i 0} {$i < $count} {incr i} {
        lappend picked [lindex $items [expr {$i * $length / $count}]]
    }
    return $picked
}

# Clock buffers below a net, top level first, each with a sample of the
# register and macro clock pins it reaches and whether a partition's pin
# lies below it. Clock gates are followed, not listed.
proc clock_tree_below {net} {
    set order {}
    set pending [net_loads $net]
    while {[llength $pending]} {
        set next {}
        foreach iterm $pending {
            set inst [$iterm getInst]
            set out [$inst findITerm Y]
            if {$out eq "NULL"} {
                set out [$inst findITerm GCLK]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend order $inst
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend next {*}[net_loads [$out getNet]]
            }
        }
        set pending $next
    }
    set tree {}
    foreach inst [lreverse $order] {
        set sinks {}
        set partition 0
        set below_pending [net_loads [[$inst findITerm Y] getNet]]
        while {[llength $below_pending]} {
            set load [lindex $below_pending 0]
            set below_pending [lrange $below_pending 1 end]
            set below [$load getInst]
            if {[dict exists $tree [$below getName]]} {
                lassign [dict get $tree [$below getName]] pins blocked
                lappend sinks {*}$pins
                set partition [expr {$partition || $blocked}]
            } elseif {[is_partition $below]} {
                set partition 1
            } elseif {[$below findITerm GCLK] ne "NULL"} {
                lappend below_pending {*}[net_loads [[$below findITerm GCLK] getNet]]
            } elseif {[$below findITerm Y] eq "NULL"} {
                lappend sinks [get_pins [$below getName]/[[$load getMTerm] getName]]
            }
        }
        dict set tree [$inst getName] [list [spaced $sinks 24] $partition]
    }
    lmap inst $order { list $inst {*}[dict get $tree [$inst getName]] }
}

# Gives an instance the clock buffer that brings the mean arrival at pins,
# or another measure of them, closest to target.
proc closest_cell {inst pins target {measure mean_arrival} {masters ""}} {
    if {$masters eq ""} {
        set masters $::clock_buffers
    }
    set cell [get_cells [$inst getName]]
    set best ""
    foreach master [lsort -unique [concat $masters [[$inst getMaster] getName]]] {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        set gap [expr {abs([$measure $pins] - $target)}]
        if {$best eq "" || $gap < $best_gap} {
            set best $master
            set best_gap $gap
        }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
}

# Registers of the clock on paths from or to the named ports
proc port_register_pins {patterns} {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins {}
    foreach end [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[catch {$end instance} cell]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            lappend pins $pin
        }
    }
    lsort -unique $pins
}

# SLVT cells with the most slack go back to LVT, in batches, until SLVT is
# at most share of the logic cells. A batch that takes the worst setup slack
# below its level at the start is undone and tried at half the size.
proc return_slvt {share} {
    set cells [llength [logic_instances]]
    set slvt {}
    foreach inst [get_cells *] {
        if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
            set outputs [get_pins -of_objects $inst -filter "direction == output"]
            set slack [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
            if {$slack >= $::vt_swap_slack} {
                lappend slvt [list $slack $inst]
            }
        }
    }
    set total [llength [lsearch -all -glob [lmap inst [get_cells *] { get_property $inst ref_name }] *_ASAP7_75t_SL]]
    set excess [expr {$total - int($share * $cells)}]
    set floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
    set candidates [lmap entry [lsort -real -decreasing -index 0 $slvt] { lindex $entry 1 }]
    set batch_size $::vt_swap_batch
    set swapped 0
    set updates 0
    while {$excess > 0 && [llength $candidates] && [incr updates] <= $::vt_swap_updates} {
        set batch [lrange $candidates 0 [expr {min($excess, $batch_size) - 1}]]
        set masters [lmap inst $batch { get_property $inst ref_name }]
        foreach inst $batch master $masters {
            replace_cell $inst [lindex [get_lib_cells */[regsub {_SL$} $master _L]] 0]
        }
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $floor} {
            incr swapped [llength $batch]
            incr excess -[llength $batch]
            set candidates [lrange $candidates [llength $batch] end]
            set batch_size [expr {min($::vt_swap_batch, 2 * $batch_size)}]
            continue
        }
        foreach inst $batch master $masters {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
        }
        if {[llength $batch] == 1} {
            set candidates [lrange $candidates 1 end]
        } else {
            set batch_size [expr {[llength $batch] / 2}]
        }
    }
    puts "SLVT share: $swapped cells back to LVT, [expr {$total - $swapped}] SLVT of $cells cells"
}

# The functional SDC holds scan_en at 0, and repair leaves a port under case
# analysis with all its loads. It is lifted for the repair, so the scan
# enable tree stays within its slew limit too; the margin covers what the
# routed wires add to the estimate.
proc repair_limits {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    repair_design -slew_margin $::repair_slew_margin
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

# Setup repair with every flavour resizes most of the design and leaves SLVT
# near 40% of the cells. It runs first on LVT and RVT alone, and SLVT is
# then offered, at high effort, to the paths that still fail.
proc repair_setup {margin} {
    set_dont_use *_ASAP7_75t_SL
    repair_timing -setup -setup_margin $margin
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $::dont_use
    at_high_effort {
        repair_timing -setup -setup_margin $margin
    }
}

# Steps that the router's own commands do better are taken from the hooks
# file of the tool include (FLOW_HOOKS). The plain commands below stand in
# for them without it.
proc build_clock_tree {} {
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer -apply_ndr root_only
}

proc balance_clock_tree {} {
}

proc at_high_effort {body} {
    uplevel 1 $body
}

# Without a repair on routed wires the stage keeps the routed timing as it is.
proc repair_on_routes {rules drc_report} {
}

proc repair_to_floors {rules drc_report setup hold} {
}

proc check_wires {} {
    return unchecked
}

# The edits of body stay if keep, an expression, holds after them. Without
# a way to take wiring back, edits that fail keep stop the stage.
proc try_edits {body keep} {
    uplevel 1 $body
    if {![uplevel 1 [list expr $keep]]} {
        error "the edits failed their test, and nothing can take them back"
    }
    return 1
}

if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# A stage's extraction at both corners. The constraints are read again
# after it: a port budget counts from the register nearest the mean clock
# arrival, which the sign-off finds on the extracted layout, and which the
# first read found on the database's estimates.
proc read_extraction {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
    read_timing $::env(FLOW_SDC)
}

# Extracted parasitics for the timer, through a SPEF file of the stage. The
# constraints stay as read, port budgets included, since the route stage's
# Vt swap runs on this timing and its layout must not move.
proc extract_for_timing {spef} {
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $spef
    read_spef $spef
}
