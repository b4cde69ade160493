# Placed-design figures: utilization, setup slack at SS with OCV, Vt mix.
# Sourced by the flow with the design loaded, or run alone on a stage.

if {[info commands load_stage] eq ""} {
    source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
    load_stage 4_place
    estimate_parasitics -placement
    set report_file [file join $results 4_place.rpt]
}

# These restate what the flow sets, so the figures hold whoever loaded it.
set_timing_derate -early [expr {1.0 - $ocv_derate}]
set_timing_derate -late  [expr {1.0 + $ocv_derate}]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# areas and Vt mix
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
array set flavour_count {L 0 R 0 SL 0 other 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        incr flavour_count($flavour)
    } else {
        incr flavour_count(other)
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# setup at SS
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set lines {}
lappend lines [format "level            %s" $level]
lappend lines [format "cells            %d" $cells]
lappend lines [format "cell_area_um2    %.1f" $cell_area]
lappend lines [format "macro_area_um2   %.1f" $macro_area]
lappend lines [format "core_area_um2    %.1f" $core_area]
lappend lines [format "utilization_pct  %.1f" $utilization]
lappend lines [format "wns_ps           %.1f" [expr {min(0.0, $wns)}]]
lappend lines [format "worst_slack_ps   %.1f" $wns]
lappend lines [format "tns_ps           %.1f" $tns]
foreach flavour {L R SL other} {
    lappend lines [format "vt_%-5s_pct     %.1f" $flavour [expr {100.0 * $flavour_count($flavour) / max(1, $cells)}]]
}
set summary [join $lines \n]
puts $summary

set stream [open $report_file w]
puts $stream $summary
puts $stream ""
close $stream
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
