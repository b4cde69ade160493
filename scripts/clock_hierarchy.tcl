# Clock insertion delay and skew of the whole engine, flat, in functional
# mode at SS. A miss fails unless signoff/pending lists it.

set script clock_hierarchy
set hierarchy_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]

# Targets at SS from the clk port, in ps
set clock_name           clk
set insertion_limit      640
set pin_limit            335
set inside_limit         305
set skew_limit           120
set partition_skew_limit 45
set top_skew_limit       45
set port_window          {610 640}
set port_patterns        {tri_* cmd_* drain_*}

# On the flow's own extraction the window's floor is raised by
# HIER_EARLY_ALLOWANCE, and the insertion limit, the window's ceiling and
# the partition pins' limit are lowered by HIER_LATE_ALLOWANCE (ps): the
# allowances that the flow holds for the sign-off's extraction, which
# reads clock arrivals a few picoseconds apart from the flow's. A limit
# that the sign-off's extraction would miss then fails here too. Both are
# 0 where they are not set, as on the sign-off's own extraction.
foreach {variable name} {early_allowance HIER_EARLY_ALLOWANCE late_allowance HIER_LATE_ALLOWANCE} {
    set $variable 0
    if {[info exists ::env($name)]} {
        if {![string is double -strict $::env($name)] || $::env($name) < 0} {
            puts "$script FAIL $design: $name is '$::env($name)', not a number of picoseconds"
            exit 1
        }
        set $variable $::env($name)
    }
}
set insertion_limit [expr {$insertion_limit - $late_allowance}]
set pin_limit [expr {$pin_limit - $late_allowance}]
set port_window [list [expr {[lindex $port_window 0] + $early_allowance}] [expr {[lindex $port_window 1] - $late_allowance}]]
puts [format "%s: limits insertion %g ps, partition pins %g ps, port registers %g to %g ps (allowances %g ps early, %g ps late)" \
    $script $insertion_limit $pin_limit {*}$port_window $early_allowance $late_allowance]

proc late_arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        return ""
    }
    return $time
}

proc spread {times} {
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

proc summary {times} {
    format "%.1f / %.1f / %.1f ps" [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

proc owner {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} {
            return $copy
        }
    }
    return $::top
}

# sinks
# Every edge-triggered register of clk and every clock pin of a memory
# macro. A clock gate clocks no data, so it is a node of the tree and no
# sink. all_registers misses the write clock of the register files, which
# has no check of its own, so macro pins are gathered apart.
set sinks {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gate 1
        }
    }
    if {!$gate} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macros 0
foreach master $::env(HIER_MACROS) {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
    if {![llength $cells]} {
        fault sinks "no instance of $master"
    }
    foreach cell $cells {
        incr macros
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $pin]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}

set arrival {}
set unclocked {}
dict for {name pin} $sinks {
    set time [late_arrival $pin]
    if {$time eq ""} {
        lappend unclocked $name
    } else {
        dict set arrival $name $time
    }
}
foreach name $unclocked {
    fault sinks "$name has no arrival of $clock_name"
}
puts "$script: [dict size $sinks] sinks, $macros macros, arrivals read after [elapsed] s"

# groups
set groups [concat [list $top] $copies]
foreach group $groups {
    set members($group) {}
}
dict for {name time} $arrival {
    lappend members([owner $name]) $name
}
foreach group $groups {
    if {![llength $members($group)]} {
        fault sinks "$group has no sink of $clock_name"
    }
}

# Port registers: those that a port of the triangle, command or drain
# interface reaches through logic alone, in either direction
set inputs {}
set outputs {}
foreach port [get_ports $port_patterns] {
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set ends [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]]
set by_instance {}
dict for {name time} $arrival {
    dict lappend by_instance [get_full_name [[dict get $sinks $name] instance]] $name
}
set port_registers {}
foreach pin $ends {
    if {[catch {$pin instance} cell]} {
        continue
    }
    set cell [get_full_name $cell]
    if {[dict exists $by_instance $cell]} {
        foreach name [dict get $by_instance $cell] {
            dict set port_registers $name [dict get $arrival $name]
        }
    }
}
if {![dict size $port_registers]} {
    fault sinks "no register is found on a port path of [join $port_patterns {, }]"
}

# Each partition's clock pin is timed at the cells that it feeds inside,
# since a hierarchical pin has no arrival of its own.
foreach copy $copies {
    set pin_arrival($copy) ""
    set pin_loads {}
    foreach pin [get_pins -of_objects [get_nets $copy/$clock_name]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            set time [late_arrival $pin]
            if {$time eq ""} {
                fault sinks "[get_full_name $pin] has no arrival of $clock_name"
                continue
            }
            lappend pin_loads [get_full_name $pin]
            set pin_arrival($copy) [expr {$pin_arrival($copy) eq "" ? $time : max($pin_arrival($copy), $time)}]
        }
    }
    set pin_at($copy) [join $pin_loads { }]
    if {$pin_arrival($copy) eq ""} {
        fault sinks "$copy/$clock_name feeds no timed cell"
    }
}

# figures
set all_times [dict values $arrival]
if {![llength $all_times]} {
    puts "$script FAIL $design: no sink of $clock_name has an arrival"
    exit 1
}
set title "$design group"
foreach group $groups {
    if {![llength $members($group)]} {
        continue
    }
    set times [lmap name $members($group) { dict get $arrival $name }]
    set label [expr {$group eq $top ? "$top (top)" : $group}]
    puts [format "%s %s %s: %d sinks, %s (min / mean / max), spread %.1f ps" $script $title $label \
        [llength $times] [summary $times] [spread $times]]
    set ordered [lsort -real -index 1 [lmap name $members($group) { list $name [dict get $arrival $name] }]]
    puts [format "%s %s %s: earliest %s, latest %s" $script $title $label [lindex $ordered 0 0] [lindex $ordered end 0]]
    if {$group ne $top && $pin_arrival($group) ne ""} {
        set inside [lmap time $times { expr {$time - $pin_arrival($group)} }]
        puts [format "%s %s %s: clock pin %.1f ps (at %s), pin to sink %s" $script $title $group \
            $pin_arrival($group) $pin_at($group) [summary $inside]]
    }
}
if {[dict size $port_registers]} {
    puts [format "%s %s port registers: %d sinks, %s (min / mean / max)" $script $title \
        [dict size $port_registers] [summary [dict values $port_registers]]]
}
puts [format "%s %s engine: %d sinks, %s (min / mean / max), spread %.1f ps" $script $title \
    [llength $all_times] [summary $all_times] [spread $all_times]]
set pins {}
foreach copy $copies {
    if {$pin_arrival($copy) ne ""} {
        lappend pins $pin_arrival($copy)
    }
}
if {[llength $pins]} {
    puts [format "%s %s partition pins: spread %.1f ps between the %d pins" $script $title [spread $pins] [llength $pins]]
}

# judgement
set worst [tcl::mathfunc::max {*}$all_times]
set late {}
dict for {name time} $arrival {
    if {$time > $insertion_limit} {
        lappend late [list $time $name]
    }
}
foreach entry [lsort -real -decreasing -index 0 $late] {
    fault insertion [format "%s at %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
result insertion [format "latest sink %.1f ps, %d over %g ps" $worst [llength $late] $insertion_limit]

set pin_figures {}
set inside_figures {}
set skew_figures {}
foreach copy $copies {
    if {$pin_arrival($copy) eq "" || ![llength $members($copy)]} {
        continue
    }
    lappend pin_figures [format "%s %.1f" $copy $pin_arrival($copy)]
    if {$pin_arrival($copy) > $pin_limit} {
        fault partition-pin [format "%s/%s at %.1f ps, over %g ps" $copy $clock_name $pin_arrival($copy) $pin_limit]
    }
    set times [lmap name $members($copy) { dict get $arrival $name }]
    set inside [expr {[tcl::mathfunc::max {*}$times] - $pin_arrival($copy)}]
    lappend inside_figures [format "%s %.1f" $copy $inside]
    if {$inside > $inside_limit} {
        fault partition-insertion [format "%s: %.1f ps from its clock pin to its latest sink, over %d ps" \
            $copy $inside $inside_limit]
    }
    lappend skew_figures [format "%s %.1f" $copy [spread $times]]
    if {[spread $times] > $partition_skew_limit} {
        fault partition-skew [format "%s: sinks spread over %.1f ps, over %d ps" $copy [spread $times] $partition_skew_limit]
    }
}
result partition-pin "[join $pin_figures {, }] ps"
result partition-insertion "[join $inside_figures {, }] ps"
result partition-skew "[join $skew_figures {, }] ps"

set engine_skew [spread $all_times]
if {$engine_skew > $skew_limit} {
    fault skew [format "sinks of the engine spread over %.1f ps, over %d ps" $engine_skew $skew_limit]
}
result skew [format "%.1f ps over %d sinks" $engine_skew [llength $all_times]]

if {[llength $members($top)]} {
    set times [lmap name $members($top) { dict get $arrival $name }]
    if {[spread $times] > $top_skew_limit} {
        fault top-skew [format "sinks of %s spread over %.1f ps, over %d ps" $top [spread $times] $top_skew_limit]
    }
    result top-skew [format "%.1f ps over %d sinks" [spread $times] [llength $times]]
} else {
    result top-skew "no sink"
}

lassign $port_window earliest latest
set outside {}
dict for {name time} $port_registers {
    if {$time < $earliest || $time > $latest} {
        lappend outside [list $time $name]
    }
}
foreach entry [lsort -real -index 0 $outside] {
    fault port-registers [format "%s at %.1f ps, outside %g to %g ps" [lindex $entry 1] [lindex $entry 0] $earliest $latest]
}
if {[dict size $port_registers]} {
    set times [dict values $port_registers]
    result port-registers [format "%.1f to %.1f ps, %d of %d outside %g to %g ps" [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [llength $outside] [llength $times] $earliest $latest]
} else {
    result port-registers "none found"
}
result sinks [format "%d sinks, %d without an arrival" [dict size $sinks] [llength $unclocked]]

# verdict
# Keys are DESIGN-clock-CHECK. Every check but the count of sinks may stand
# in signoff/pending.
set checks {sinks insertion partition-pin partition-insertion skew partition-skew top-skew port-registers}
set prefix $design-clock-
set keys [lmap check $checks { string cat $prefix $check }]
set listable [lrange $checks 1 end]
verdict $design $prefix $checks $keys $listable [lmap check $listable { string cat $prefix $check }]
