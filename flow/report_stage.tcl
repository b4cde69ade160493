# Stage report after the clock tree: the placed figures, hold at FF, and
# insertion delay and skew at SS. Sourced with stage set and the design
# loaded, parasitics estimated or extracted.

set report_file [file join $results $stage.rpt]

# constraints on the saved layout
# A port budget counts from the register nearest the mean clock arrival,
# which the stage found when it read the constraints, before its last edits
# and extraction. The sign-off finds it on the extracted layout, so the
# report reads them again. The stage's database is written by now.
read_timing $::env(FLOW_SDC)

source [file join $flow_dir .. scripts report_placed.tcl]

# hold at FF
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# insertion delay and skew at SS
# Latency is the late arrival of the clock edge, derates included, at every
# register clock pin and macro clock pin of the level's clock.
set latencies [dict create {*}[concat {*}[sink_latencies $clock_port]]]
foreach master $macro_masters {
    foreach inst [instances_of_master $master] {
        foreach pin $macro_clock_pins {
            set object [get_pins [$inst getName]/$pin]
            dict set latencies [get_full_name $object] [late_clock_arrival $object]
        }
    }
}
set latencies [lmap {pin latency} $latencies { list $pin $latency }]
set values [lmap entry $latencies { lindex $entry 1 }]
set insertion [tcl::mathfunc::max {*}$values]
set earliest  [tcl::mathfunc::min {*}$values]
set ordered [lsort -real -index 1 $latencies]

set lines {}
lappend lines [format "hold_wns_ps      %.1f" [expr {min(0.0, $hold_wns)}]]
lappend lines [format "hold_slack_ps    %.1f" $hold_wns]
lappend lines [format "hold_tns_ps      %.1f" $hold_tns]
lappend lines [format "clock_sinks      %d" [llength $values]]
lappend lines [format "insertion_ps     %.1f" $insertion]
lappend lines [format "earliest_ps      %.1f" $earliest]
lappend lines [format "sink_spread_ps   %.1f" [expr {$insertion - $earliest}]]
lappend lines [format "earliest_sink    %s" [lindex $ordered 0 0]]
lappend lines [format "latest_sink      %s" [lindex $ordered end 0]]

# port slack
# Worst setup at SS and hold at FF of the paths from the input ports and to
# the output ports, with the port of the worst path
proc worst_port_path {direction side scene} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay $side -scenes $scene \
            -group_path_count 1 -sort_by_slack]
        set end startpoint
    } else {
        set paths [find_timing_paths -to [all_outputs] -path_delay $side -scenes $scene \
            -group_path_count 1 -sort_by_slack]
        set end endpoint
    }
    set worst "none"
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < [lindex $worst 0]} {
            set worst [format "%.1f %s" $slack [get_full_name [get_property $path $end]]]
        }
    }
    return $worst
}
foreach {direction check side scene} {in setup max SS out setup max SS in hold min FF out hold min FF} {
    lappend lines [format "%-16s %s" port_${direction}_${check}_ps [worst_port_path $direction $side $scene]]
}

# routing figures, where the stage has them
foreach name {global_setup global_hold antenna_violations route_violations wiring_faults} {
    if {[info exists $name]} {
        lappend lines [format "%-16s %s" $name [set $name]]
    }
}

# The top's blocks are no sinks here; their clock pins are listed apart.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
        set late [late_clock_arrival [get_pins [$inst getName]/$clock_port]]
        lappend lines [format "block_pin_ps     %.1f %s" $late [$inst getName]]
    }
}

# The stage's figures go under the placed ones, ahead of the paths.
set stream [open $report_file r]
set placed [read $stream]
close $stream
set split [string first "\n\n" $placed]
set stream [open $report_file w]
puts $stream [string range $placed 0 $split-1]
puts $stream [join $lines \n]
puts -nonewline $stream [string range $placed $split end]
close $stream
puts [join $lines \n]

report_clock_skew -scenes SS >> $report_file
report_clock_latency -scenes SS >> $report_file
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes FF -digits 1 >> $report_file
