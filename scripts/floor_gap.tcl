# The flow's own setup and hold slack at each endpoint that the sign-off
# timed, on the finished layout and the flow's extraction, as the late
# stages time it (setup at SS, hold at FF). FLOOR_ENDS names one endpoint a
# line; FLOOR_OUT gets "name setup hold" a line, in ps, or "name missing"
# where the flow's netlist has no such pin or port.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir late_stages.tcl]

load_built_stage 7_final
read_extraction [file join $results 7_final.spef]

set names [open $::env(FLOOR_ENDS) r]
set out [open $::env(FLOOR_OUT) w]
set count 0
while {[gets $names name] >= 0} {
    set end [get_pins -quiet $name]
    if {$end eq ""} {
        set end [get_ports -quiet $name]
    }
    if {$end eq ""} {
        puts $out "$name missing"
    } else {
        puts $out "$name [get_property $end slack_max] [get_property $end slack_min]"
    }
    incr count
}
close $names
close $out
puts "floor_gap: $count endpoints written to $::env(FLOOR_OUT)"
