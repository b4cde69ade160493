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

# A batch that breaks the slack floor is taken back and tried again at half
# the size; a single cell that breaks it stays SLVT. The number of timing
# updates is bounded.
set swapped 0
set updates 0
set batch_size $vt_swap_batch
set candidates {}
foreach entry [lsort -real -decreasing -index 0 $slvt] {
    if {[lindex $entry 0] >= $vt_swap_slack} {
        lappend candidates [lindex $entry 1]
    }
}
while {$excess > 0 && [llength $candidates] && [incr updates] <= $vt_swap_updates} {
    set batch [lrange $candidates 0 [expr {min($excess, $batch_size) - 1}]]
    set cells [lmap inst $batch { get_property $inst ref_name }]
    foreach inst $batch cell $cells {
        replace_cell $inst [get_lib_cells */[regsub {_SL$} $cell _L]]
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] >= $floor} {
        incr swapped [llength $batch]
        incr excess -[llength $batch]
        set candidates [lrange $candidates [llength $batch] end]
        set batch_size [expr {min($vt_swap_batch, 2 * $batch_size)}]
        continue
    }
    foreach inst $batch cell $cells {
        replace_cell $inst [get_lib_cells */$cell]
    }
    if {[llength $batch] == 1} {
        set candidates [lrange $candidates 1 end]
    } else {
        set batch_size [expr {[llength $batch] / 2}]
    }
}
puts "SLVT share: $swapped cells back to LVT, [expr {[llength $slvt] - $swapped}] SLVT of $logic_count cells"
detailed_placement
check_placement -verbose

save_stage 4_place
write_def [file join $results 4_place.def]
write_verilog [file join $results 4_place.v]
source [file join $flow_dir report.tcl]
