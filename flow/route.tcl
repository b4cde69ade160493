# Routing: global route judged on overflow and slack, antenna check,
# detailed route, repair on extracted wires

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir late_stages.tcl]

load_built_stage 5_cts
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Reports of an earlier run are removed, since a route without overflow
# writes none.
foreach name {6_congestion 6_congestion_first 6_congestion_incremental} {
    file delete -force [file join $results $name.rpt]
}
global_route -congestion_report_file [file join $results 6_congestion.rpt] -verbose
estimate_parasitics -global_routing
restate_referenced_outputs
puts [format "Global route: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

global_route -start_incremental
repair_limits
repair_setup $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Detailed routing starts only from a route without overflow. The router
# writes its congestion report only when edges stay over capacity, to the
# file named first. Where the incremental route after repair leaves
# overflow, every net is routed again: at the top the incremental route
# had left three times the first route's overflow, and a fresh route about
# a third of it.
proc overflow_edges {report} {
    if {![file exists $report]} {
        return 0
    }
    set stream [open $report r]
    set edges [regexp -all {violation type} [read $stream]]
    close $stream
    return $edges
}

# The report is written from the congestion markers kept in the database,
# and a route that leaves no overflow keeps the markers of the route before
# it, so the report then shows the old edges again. The markers are dropped
# before each route that is counted.
proc drop_congestion_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
}
set congestion_report [file join $results 6_congestion.rpt]
if {[file exists $congestion_report]} {
    file rename -force $congestion_report [file join $results 6_congestion_first.rpt]
}
drop_congestion_markers
global_route -end_incremental
set overflow_edges [overflow_edges $congestion_report]
if {$overflow_edges > 0} {
    puts "Incremental route after repair: $overflow_edges gcell edges over capacity"
    file rename -force $congestion_report [file join $results 6_congestion_incremental.rpt]
    drop_congestion_markers
    global_route -verbose
    set overflow_edges [overflow_edges $congestion_report]
}

estimate_parasitics -global_routing
puts "Global route after repair: $overflow_edges gcell edges over capacity"

# The detailed route takes most of the run, so a global route that misses
# setup by more than route_setup_floor stops here, with its database kept.
set global_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set global_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Global route after repair: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $global_setup \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $global_hold]
write_db [file join $results 6_global.odb]

# An overflow left open stands in signoff/pending under LEVEL-route-overflow,
# with its reason; the detailed route then starts, and the miss is reported.
set pending_key $level-route-overflow
set pending_reason ""
if {[info exists ::env(FLOW_PENDING)] && [file readable $::env(FLOW_PENDING)]} {
    set stream [open $::env(FLOW_PENDING) r]
    foreach line [split [read $stream] \n] {
        if {[lindex $line 0] eq $pending_key} {
            set pending_reason [string trim [string range [string trim $line] [string length $pending_key] end]]
        }
    }
    close $stream
}
if {$overflow_edges > 0 && $pending_reason eq ""} {
    error "the global route overflows on $overflow_edges gcell edges (see $congestion_report): not ready for a detailed route"
} elseif {$overflow_edges > 0} {
    puts "Global route: $overflow_edges gcell edges over capacity, listed in signoff/pending as $pending_key: $pending_reason"
} elseif {$pending_reason ne ""} {
    puts "Global route warning: signoff/pending lists $pending_key, but the route has no overflow; the row is stale"
}
if {$global_setup < $route_setup_floor} {
    report_checks -path_delay max -group_path_count 20 -format end
    error [format "setup at global route is %.1f ps, below %.1f ps: not worth a detailed route" \
        $global_setup $route_setup_floor]
}

# antennas
# The technology LEF states no antenna rules and the library has no diode,
# so a violation found here stops the run rather than pass unrepaired.
set antenna_violations [check_antennas -report_file [file join $results 6_antenna.rpt]]
if {$antenna_violations > 0} {
    repair_antennas -jumper_only
    set antenna_violations [check_antennas -report_file [file join $results 6_antenna.rpt]]
    if {$antenna_violations > 0} {
        error "$antenna_violations antenna violations left after repair"
    }
}

# detailed route
set drc_report [file join $results 6_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

# repair on extracted wires
# The routed tree is evened out first, since routing spreads its sinks by
# 10 to 15 ps. The repair rounds add no SLVT; cells with slack then go back
# to LVT, which keeps their footprint and needs no new wires.
balance_clock_tree
set_dont_use *_ASAP7_75t_SL
repair_on_routes [file join $platform_dir rcx_patterns.rules] $drc_report
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use
extract_for_timing [file join $results 6_route.spef]
return_slvt $slvt_share

# router violations and opens
set stream [open $drc_report r]
set route_violations [regexp -all {violation type} [read $stream]]
close $stream
set wiring_faults [check_wires]
puts "Router violations: $route_violations, wiring faults: $wiring_faults"

save_stage 6_route
set stage 6_route
source [file join $flow_dir report_stage.tcl]
