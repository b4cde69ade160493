# Placement: global placement, scan stitch, timing-driven placement, repair,
# detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan

global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad
source [file join $flow_dir scan_stitch.tcl]

global_placement -timing_driven -incremental -density $place_density \
    -pad_left $place_pad -pad_right $place_pad
estimate_parasitics -placement

# The functional SDC holds scan_en at 0, and a port under case analysis
# keeps all its loads through repair. Lifting it lets repair build the
# scan enable tree.
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement

repair_timing -setup
detailed_placement

# SLVT share
set logic_count [llength [logic_instances]]
set slvt {}
foreach inst [get_cells *] {
    if {[string match *_ASAP7_75t_SL [get_property $inst ref_name]]} {
        set slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $inst -filter "direction == output"] {
            get_property $pin slack_max
        }]]
        lappend slvt [list $slack $inst]
    }
}
set excess [expr {[llength $slvt] - int($slvt_share * $logic_count)}]
set floor [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_cmd max]])}]
set swapped 0
set candidates [lsort -real -decreasing -index 0 $slvt]
while {$excess > 0 && [llength $candidates]} {
    set batch {}
    foreach entry [lrange $candidates 0 [expr {min($excess, $vt_swap_batch) - 1}]] {
        lassign $entry slack inst
        if {$slack < $vt_swap_slack} {
            break
        }
        set cell [get_property $inst ref_name]
        set twin [get_lib_cells */[regsub {_SL$} $cell _L]]
        replace_cell $inst $twin
        lappend batch [list $inst $cell]
    }
    if {![llength $batch]} {
        break
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $floor} {
        foreach undo $batch {
            replace_cell [lindex $undo 0] [get_lib_cells */[lindex $undo 1]]
        }
        break
    }
    incr swapped [llength $batch]
    incr excess -[llength $batch]
    set candidates [lrange $candidates [llength $batch] end]
}
puts "SLVT share: $swapped cells back to LVT, [expr {[llength $slvt] - $swapped}] SLVT of $logic_count cells"
detailed_placement
check_placement -verbose

save_stage 4_place
write_def [file join $results 4_place.def]
source [file join $flow_dir report.tcl]
