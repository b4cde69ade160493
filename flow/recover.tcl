# Power and area recovery on the routed layout: buffers that no check
# needs come out and cells with slack get smaller, the changed nets are
# routed again and extracted, and cells with slack then take a slower
# threshold flavour, which keeps their footprint and wires

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir late_stages.tcl]
source [file join $flow_dir clock_trim.tcl]

set started [clock seconds]
load_built_stage 6_eco
read_extraction [file join $results 6_eco.spef]
set block [ord::get_db_block]

proc lib_cell {master} {
    lindex [get_lib_cells -quiet */$master] 0
}

proc is_dont_use {master} {
    foreach pattern $::dont_use {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Least setup slack over the timed pins of a cell, clock pins aside, or ""
# where no pin is timed (constant under case analysis, or unconstrained)
proc cell_slack {inst} {
    set least ""
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_clock]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($least eq "" || $slack < $least)} {
            set least $slack
        }
    }
    return $least
}

# Cells that keep their master: the synchronizers, whose time to resolve
# a slower flop would cut, and the registers and buffers at the level's
# data ports, whose slack inside a partition is the top's to spend.
proc kept_cells {} {
    set kept [dict create]
    foreach inst [logic_instances] {
        if {[regexp $::recover_keep_regexp [$inst getName]]} {
            dict set kept [$inst getName] synchronizer
        }
    }
    set inputs [get_ports -quiet $::recover_data_inputs]
    set outputs [get_ports -quiet $::recover_data_outputs]
    if {![llength $inputs] || ![llength $outputs]} {
        error "recover: no data ports match $::recover_data_inputs or $::recover_data_outputs"
    }
    foreach end [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        if {![catch {$end instance} cell]} {
            dict set kept [get_full_name $cell] port_register
        }
    }
    foreach port [concat $inputs $outputs] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            dict set kept [get_full_name [get_cells -of_objects $pin]] port_buffer
        }
    }
    return $kept
}

# Standard cells that recovery may change, {cell master slack register}:
# no clock cells, taps or fill, nothing held or kept, and every cell timed
proc recovery_cells {} {
    set cells {}
    foreach inst [logic_instances] {
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [dict exists $::kept [$inst getName]]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        if {1 in [lmap pin [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $pin }]} {
            continue
        }
        set slack [cell_slack $cell]
        if {$slack eq ""} {
            continue
        }
        set register [expr {1 in [lmap pin [get_pins -of_objects $cell] { get_property $pin is_register_clock }]}]
        lappend cells [list $cell $master $slack $register]
    }
    return $cells
}

proc worst_shares {} {
    list [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]
}

# The level's floors are recover_setup_floor and recover_hold_floor, each
# at least the largest amount by which the flow's slack has read above the
# sign-off's at any endpoint of the level. Each endpoint keeps its own
# floor: the level's, or, where it stood lower when a step began (the
# registers' flavours, the area step, the logic's flavours), that less
# recover_tolerance, and less recover_route_tolerance once the area step's
# nets are routed again. The worst slack of the level is held the same way
# (setup_floor and hold_floor). Slew and
# capacitance are read with the scan enable under its case analysis here,
# and freed of it at the end.
proc set_floors {} {
    set ::setup_floor [expr {min($::recover_setup_floor, [worst_slack -max])}]
    set ::hold_floor [expr {min($::recover_hold_floor, [worst_slack -min])}]
    set ::endpoint_guards {0.0 0.0}
    begin_step
    lassign [worst_shares] slew capacitance
    set ::slew_floor [expr {min($::repair_slew_margin / 100.0, $slew)}]
    set ::capacitance_floor [expr {min(0.0, $capacitance)}]
    set ::slew_limit [sta::max_slew_check_limit]
}

proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

# Setup and hold slack of every endpoint, by name
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach pin [sta::endpoints] {
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}

# An endpoint's own floor: the level's floor, or where the endpoint stood
# when the step began less the tolerance of the moment if it stood below
# the level's floor then. While the area step edits cells ahead of routing
# them, an endpoint above the floor keeps the guard above it too, as far as
# it stood above it.
proc endpoint_floor {start floor guard tolerance} {
    set own [expr {$start < $floor ? $start - $tolerance : $floor}]
    if {$guard > 0.0 && $start >= $floor} {
        set own [expr {max($own, min($floor + $guard, $start - $tolerance))}]
    }
    return $own
}

# Each step of the stage starts from the endpoints as they then stand
proc begin_step {} {
    set ::start_slacks [endpoint_slacks]
    set ::endpoint_tolerance $::recover_tolerance
}

# Endpoints below their own floors, {check name slack}
proc endpoint_losses {} {
    set losses {}
    lassign $::endpoint_guards setup_guard hold_guard
    foreach pin [sta::endpoints] {
        set name [get_full_name $pin]
        if {![dict exists $::start_slacks $name]} {
            continue
        }
        lassign [dict get $::start_slacks $name] setup_start hold_start
        foreach {check now start floor guard} [list setup [get_property $pin slack_max] $setup_start \
                $::recover_setup_floor $setup_guard hold [get_property $pin slack_min] $hold_start \
                $::recover_hold_floor $hold_guard] {
            if {[timed $now] && [timed $start] && $now < [endpoint_floor $start $floor $guard $::endpoint_tolerance]} {
                lappend losses [list $check $name $now]
            }
        }
    }
    return $losses
}

# What stands below its floor
proc floor_losses {} {
    set losses {}
    set endpoints [endpoint_losses]
    if {[llength $endpoints]} {
        lassign [lindex $endpoints 0] check name slack
        lappend losses [format "%d endpoints below their floors, first %s at %s (%.3f)" [llength $endpoints] $check $name $slack]
    }
    lassign [worst_shares] slew capacitance
    foreach {check value floor} [list setup [worst_slack -max] $::setup_floor hold [worst_slack -min] $::hold_floor \
            slew $slew $::slew_floor capacitance $capacitance $::capacitance_floor] {
        if {$value < $floor} {
            lappend losses [format "%s at %.3f, floor %.3f" $check $value $floor]
        }
    }
    return $losses
}

proc floors_hold {} {
    expr {![llength [floor_losses]]}
}

# Reasons to take the area step back, printed
proc area_losses {} {
    set losses [floor_losses]
    if {$::antenna_violations > 0} {
        lappend losses "$::antenna_violations antenna violations"
    }
    set violations [violation_count $::drc_report]
    if {$violations > $::route_violations} {
        lappend losses "$violations router violations, from $::route_violations"
    }
    foreach loss $losses {
        puts "Recovery loss: $loss"
    }
    foreach loss [lrange [endpoint_losses] 0 19] {
        lassign $loss check name slack
        puts [format "Recovery loss: %s at %s, %.3f ps, started at %.3f ps" $check $name $slack \
            [lindex [dict get $::start_slacks $name] [expr {$check eq "setup" ? 0 : 1}]]]
    }
    return $losses
}

proc logic_figures {} {
    set count [dict create L 0 R 0 SL 0]
    set area 0.0
    foreach inst [logic_instances] {
        set master [$inst getMaster]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr count $flavour
        }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set cells [tcl::mathop::+ {*}[dict values $count]]
    format "%d cells, %.1f um2, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells $area \
        {*}[lmap flavour {SL L R} { expr {100.0 * [dict get $count $flavour] / $cells} }]
}

# One line of the stage's figures for each step
set step_lines {}
proc step_figures {step changed} {
    set line [format "%-22s %5d changed, setup %.2f ps, hold %.2f ps, %s" $step $changed \
        [worst_slack -max] [worst_slack -min] [logic_figures]]
    lappend ::step_lines $line
    puts "Recovery $line"
}

# Least hold slack over the timed pins of a cell, or "" where none is timed
proc cell_hold_slack {inst} {
    set least ""
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && abs($slack) < 1e6 && ($least eq "" || $slack < $least)} {
            set least $slack
        }
    }
    return $least
}

proc below_floors {cell} {
    set setup [cell_slack $cell]
    set hold [cell_hold_slack $cell]
    expr {($setup ne "" && $setup < $::setup_floor) || ($hold ne "" && $hold < $::hold_floor)}
}

# The slew on the cell's output nets counts against the limit that the
# worst pin had at the start. A change moves the load on the nets into the
# cell as well, so the cells that drive them count too. A register's clock pin loads its clock
# net, and the other registers on that net count as well.
proc change_below_floors {cell} {
    if {[below_floors $cell]} {
        return 1
    }
    set highest [expr {(1.0 - $::slew_floor) * $::slew_limit}]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            if {[get_property $pin slew_max] > $highest} {
                return 1
            }
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin is_register_clock]} {
            set neighbours [get_pins -of_objects $net -filter "direction == input"]
        } else {
            set neighbours [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        foreach neighbour $neighbours {
            if {[below_floors [get_cells -of_objects $neighbour]]} {
                return 1
            }
        }
    }
    return 0
}

# Changed cells that may have put a path below a floor: those on the
# path, those that drive a side input of it, whose slew reaches the path,
# those that load a net of the path, whose input moves the driver's delay
# (a smaller load makes a register's output faster, which takes hold from
# the scan path that it starts), and the registers on the clock net of its
# capture register
proc failing_paths {checks} {
    set paths {}
    foreach {check side floor} [list setup max $::setup_floor hold min $::hold_floor] {
        if {$check in $checks} {
            lappend paths {*}[find_timing_paths -path_delay $side -slack_max $floor -group_path_count $::recover_paths]
        }
    }
    foreach loss [lrange [endpoint_losses] 0 [expr {$::recover_paths - 1}]] {
        lassign $loss check name
        if {$check ni $checks} {
            continue
        }
        set end [get_pins -quiet $name]
        if {$end eq ""} {
            set end [get_ports -quiet $name]
        }
        lappend paths {*}[find_timing_paths -to $end -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
    }
    return $paths
}

proc suspects_on_failing_paths {changed {checks {setup hold}}} {
    set suspects [dict create]
    foreach path [failing_paths $checks] {
        set cells {}
        foreach pin [[$path path] pins] {
            lappend cells [get_cells -of_objects $pin]
        }
        set end [get_property $path endpoint]
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end]] {
            if {[get_property $pin is_register_clock]} {
                lappend cells {*}[get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
            }
        }
        set loaded {}
        foreach cell $cells {
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set net [get_nets -quiet -of_objects $input]
                if {$net ne ""} {
                    lappend cells {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
                }
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {$net ne ""} {
                    lappend loaded {*}[get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == input"]]
                }
            }
        }
        lappend cells {*}$loaded
        foreach cell $cells {
            set name [get_full_name $cell]
            if {[dict exists $changed $name]} {
                dict set suspects $name 1
            }
        }
    }
    dict keys $suspects
}

# Changes {cell master} in batches. After each batch the cells of the
# batch that ended below a timing floor, or put a neighbour there, go
# back, and then the suspects of each path still below a floor, for a
# few turns. If a floor still fails, the whole batch goes back and is
# tried at half its size, and a single cell that fails keeps its master.
# Returns the cells changed.
proc change_in_batches {changes} {
    set size $::recover_batch
    set changed 0
    set updates 0
    while {[llength $changes] && [incr updates] <= $::recover_updates} {
        set batch [lrange $changes 0 [expr {$size - 1}]]
        set changes [lrange $changes [llength $batch] end]
        set kept [dict create]
        foreach change $batch {
            lassign $change cell master
            dict set kept [get_full_name $cell] [list $cell [get_property $cell ref_name]]
            replace_cell $cell [lib_cell $master]
        }
        dict for {name entry} $kept {
            if {[change_below_floors [lindex $entry 0]]} {
                replace_cell [lindex $entry 0] [lib_cell [lindex $entry 1]]
                dict unset kept $name
            }
        }
        for {set turn 0} {$turn < 3 && ![floors_hold]} {incr turn} {
            foreach name [suspects_on_failing_paths $kept] {
                replace_cell {*}[lreplace [dict get $kept $name] 1 1 [lib_cell [lindex [dict get $kept $name] 1]]]
                dict unset kept $name
            }
        }
        if {[floors_hold]} {
            incr changed [dict size $kept]
            set size [expr {min($::recover_batch, 2 * $size)}]
            continue
        }
        if {[info exists ::env(RECOVER_DEBUG)]} {
            puts "debug: batch [llength $batch] kept [dict size $kept] setup [worst_slack -max] hold [worst_slack -min] shares [worst_shares]"
            puts "debug: [floor_losses] [lrange [endpoint_losses] 0 9]"
        }
        dict for {name entry} $kept {
            replace_cell [lindex $entry 0] [lib_cell [lindex $entry 1]]
        }
        if {[llength $batch] > 1} {
            set changes [concat $batch $changes]
            set size [expr {[llength $batch] / 2}]
        }
    }
    set ::updates [expr {min($updates, $::recover_updates)}]
    return $changed
}

# Late delay through a cell: the latest arrival at an output less the
# latest at an input, clock pins included
proc cell_delay {cell} {
    set latest [dict create input "" output ""]
    foreach pin [get_pins -of_objects $cell] {
        set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set side [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
        if {[dict get $latest $side] eq "" || $arrival > [dict get $latest $side]} {
            dict set latest $side $arrival
        }
    }
    if {"" in [dict values $latest]} {
        return 0.0
    }
    expr {[dict get $latest output] - [dict get $latest input]}
}

# What each change adds to the delay through its cell, measured with
# every change made at once and then taken back
proc change_costs {changes} {
    set before [lmap change $changes { cell_delay [lindex $change 0] }]
    set masters [lmap change $changes { get_property [lindex $change 0] ref_name }]
    foreach change $changes {
        replace_cell [lindex $change 0] [lib_cell [lindex $change 1]]
    }
    set costs [lmap change $changes old $before { expr {max(0.0, [cell_delay [lindex $change 0]] - $old)} }]
    foreach change $changes master $masters {
        replace_cell [lindex $change 0] [lib_cell $master]
    }
    return $costs
}

# Rounds of change_in_batches, each on the slack as it then stands, until
# a round changes nothing. pick gives a cell's new master, or "", and
# registers, where given, takes registers alone (1) or logic alone (0). Cells
# with the same slack mostly share their worst path, so each such group
# spends at most recover_share of its slack above the floor in a round,
# the cheapest changes first.
proc recover_rounds {step pick {registers ""}} {
    set changed 0
    for {set round 1} {$round <= $::recover_rounds} {incr round} {
        set changes {}
        set slacks {}
        foreach entry [recovery_cells] {
            lassign $entry cell master slack register
            if {$slack < $::recover_setup_floor + $::recover_gap + $::setup_guard
                || ($registers ne "" && $register != $registers)} {
                continue
            }
            set new [{*}$pick $master]
            if {$new ne ""} {
                lappend changes [list $cell $new]
                lappend slacks $slack
            }
        }
        set groups [dict create]
        foreach change $changes slack $slacks cost [change_costs $changes] {
            dict lappend groups [format %.2f $slack] [list $cost $change]
        }
        set chosen {}
        dict for {slack members} $groups {
            set budget [expr {$::recover_share * ($slack - $::recover_setup_floor)}]
            set spent 0.0
            foreach member [lsort -real -index 0 $members] {
                lassign $member cost change
                if {$spent + $cost > $budget} {
                    break
                }
                set spent [expr {$spent + $cost}]
                lappend chosen [list $slack $change]
            }
        }
        set chosen [lmap entry [lsort -real -decreasing -index 0 $chosen] { lindex $entry 1 }]
        set count [change_in_batches $chosen]
        puts "Recovery $step, round $round: $count of [llength $chosen] chosen cells changed\
            ([llength $changes] candidates), $::updates timing updates"
        incr changed $count
        if {$count == 0} {
            break
        }
    }
    step_figures $step $changed
}

# The same cell in the next flavour. A dont_use pattern that holds for the
# cell as it stands too (scan flops, say) is about its kind, not its
# flavour, and does not keep it.
proc slower_flavour {from to master} {
    if {![regsub "_ASAP7_75t_$from\$" $master "_ASAP7_75t_$to" slower] || [lib_cell $slower] eq ""
        || ([is_dont_use $slower] && ![is_dont_use $master])} {
        return ""
    }
    return $slower
}

# The next smaller cell of the same function and flavour, dont_use taken
# as for flavours. The cells of recover_small_cells may be taken though the
# flow's dont_use bars them: the library's weakest drives, which synthesis
# and repair are kept from, where each change is judged by the slew and
# load floors and the timing floors like any other. Of two cells of the
# same area the stronger is taken.
proc is_small_cell {master} {
    foreach pattern $::recover_small_cells {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Drive strength from a cell's name: xp33 0.33, xp5 0.5, x1p5 1.5, x12f 12
proc drive_strength {master} {
    if {![regexp {x(p?)(\d+)(?:p(\d+))?f?_ASAP7} $master -> point whole part]} {
        return 0.0
    }
    if {$point eq "p"} {
        return [expr "0.$whole"]
    }
    if {$part ne ""} {
        return [expr "$whole.$part"]
    }
    return [expr {double($whole)}]
}

proc smaller_cell {master} {
    if {[info exists ::smaller($master)]} {
        return $::smaller($master)
    }
    regexp {_ASAP7_75t_(\w+)$} $master -> flavour
    set cell [lib_cell $master]
    set area [get_property $cell area]
    set best ""
    set best_area 0.0
    foreach equivalent [sta::find_equiv_cells $cell] {
        set name [get_name $equivalent]
        set equivalent_area [get_property $equivalent area]
        if {[string match *_ASAP7_75t_$flavour $name] && (![is_dont_use $name] || [is_dont_use $master] || [is_small_cell $name])
            && $equivalent_area < $area - 1e-6
            && ($equivalent_area > $best_area + 1e-6
                || (abs($equivalent_area - $best_area) <= 1e-6 && [drive_strength $name] > [drive_strength $best]))} {
            set best $name
            set best_area $equivalent_area
        }
    }
    set ::smaller($master) $best
    return $best
}

# Buffers whose removal leaves their paths above the floors: the hold
# slack at each corner less the buffer's delay there, and the setup
# slack, each recover_gap above the level's floor. Hold is mostly least at FF,
# but at SS on some port paths. The buffer's delay at FF is its early
# one, and at SS its late one, which is larger than the early one there.
# The driver takes on the buffer's output
# net, so only buffers that drive at most recover_buffer_load fF are
# taken; repair buffers on long wires are not. Port buffers stay. Of a
# run of buffers in a row only one is taken, since they all sit on the
# same paths.
proc removable_buffers {} {
    set found {}
    foreach entry [recovery_cells] {
        lassign $entry cell master slack
        if {![get_property [lib_cell $master] is_buffer] || $slack < $::recover_setup_floor + $::recover_gap + $::setup_guard} {
            continue
        }
        set input [get_pins [get_full_name $cell]/A]
        set output [get_pins [get_full_name $cell]/Y]
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $input]]]
            || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]
            || [get_property [get_nets -of_objects $output] capacitance] > $::recover_buffer_load} {
            continue
        }
        set arc [get_timing_edges -from $input -to $output]
        set room 1e9
        foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            foreach {scene side} {FF min SS max} {
                set delay [tcl::mathfunc::max [get_property $arc delay_${side}_rise] [get_property $arc delay_${side}_fall]]
                set path [find_timing_paths -through $load -path_delay min -scenes $scene]
                if {[llength $path]} {
                    set room [expr {min($room, [get_property $path slack] - $delay - $::recover_hold_floor)}]
                }
            }
        }
        if {$room >= $::recover_gap} {
            lappend found [list $room $cell]
        }
    }
    set picked {}
    set taken [dict create]
    foreach entry [lsort -real -decreasing -index 0 $found] {
        set cell [lindex $entry 1]
        if {[dict exists $taken [get_full_name $cell]]} {
            continue
        }
        lappend picked $cell
        foreach neighbour [buffer_run $cell] {
            dict set taken [get_full_name $neighbour] 1
        }
    }
    return $picked
}

# The buffers in a row with a buffer: up through single-fanout buffers,
# and down while a buffer drives one buffer alone
proc buffer_run {cell} {
    set run [list $cell]
    set up $cell
    while 1 {
        set net [get_nets -of_objects [get_pins [get_full_name $up]/A]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
            break
        }
        set up [get_cells -of_objects $driver]
        if {![get_property [lib_cell [get_property $up ref_name]] is_buffer]} {
            break
        }
        lappend run $up
    }
    set down $cell
    while 1 {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $down]/Y]] \
            -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set down [get_cells -of_objects $loads]
        if {![get_property [lib_cell [get_property $down ref_name]] is_buffer]} {
            break
        }
        lappend run $down
    }
    return $run
}

# Removes buffers in batches, each batch kept only if every floor holds,
# else tried again at half its size
proc remove_in_batches {buffers} {
    set size $::recover_batch
    set removed 0
    set updates 0
    while {[llength $buffers] && [incr updates] <= $::recover_updates} {
        set batch [lrange $buffers 0 [expr {$size - 1}]]
        set buffers [lrange $buffers [llength $batch] end]
        if {[try_edits { remove_buffers $batch } {[floors_hold]}]} {
            incr removed [llength $batch]
            set size [expr {min($::recover_batch, 2 * $size)}]
        } elseif {[llength $batch] > 1} {
            set buffers [concat $batch $buffers]
            set size [expr {[llength $batch] / 2}]
        }
    }
    return $removed
}

proc violation_count {report} {
    set stream [open $report r]
    set count [regexp -all {violation type} [read $stream]]
    close $stream
    return $count
}

# Master, location and orientation of every instance
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Pins of every signal net with their boxes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set found [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend found [list [$iterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set pins [$net getName] [lsort $found]
    }
    return $pins
}

proc entry {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return ""
}

# start
set clock_resized {}
# The top's tree is brought back to its start after the area step's
# routing where recover_clock_trim is set, and its window is printed at the
# start and the finish.
set clock_trim [expr {[info exists eco_port_window] && [info exists recover_clock_trim] && $recover_clock_trim}]
if {[info exists eco_port_window]} {
    set clock_lines [list "recover_clock_start    [clock_window_line]"]
}
set kept [kept_cells]
set kept_counts [dict create]
dict for {name reason} $kept {
    dict incr kept_counts $reason
}
puts "Recovery keeps [dict size $kept] cells as they are: $kept_counts"
set_floors
set setup_guard 0.0
set start_lines [list [format "recover_floors    setup %.2f ps, hold %.2f ps at the endpoints (worst %.2f and %.2f), slew %.3f, capacitance %.3f, tolerance %.2f ps" \
    $recover_setup_floor $recover_hold_floor $setup_floor $hold_floor $slew_floor $capacitance_floor $recover_tolerance]]
puts "Recovery floors: [lindex $start_lines 0]"
step_figures start 0

set cells_before [cell_places]
set pins_before [net_pins]
set route_violations [violation_count [file join $results 6_eco_drc.rpt]]
set drc_report [file join $results 6_recover_drc.rpt]
set repinned {}
set area_kept 0

# area
# Buffers come out first, then cells get smaller, and buffers that the
# smaller cells leave unneeded come out after them. All of it changes footprints,
# so the changed nets are routed again and the layout extracted. The
# edits keep recover_route_guard above the setup floor, since the new
# wires differ from the old ones that they are timed on. Resized cells on
# paths that still end below a floor then take their old size again, and
# their nets are routed again, for at most recover_route_turns turns. The
# whole step is taken back if a floor still fails. The floors with their
# guard stop at the worst slack of the start where that is lower, and a
# cell must have the setup guard in hand beyond recover_gap to change.
proc route_changes {pins_before} {
    set block [ord::get_db_block]

    # placement of the changed cells, every other cell locked
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED"
            && [entry $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # wires of the nets whose pins changed or moved
    set repinned {}
    dict for {name pins} [net_pins] {
        if {[entry $pins_before $name] ne $pins} {
            lappend repinned $name
        }
    }
    foreach name $repinned {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    # incremental route and extraction
    global_route -end_incremental
    detailed_route -output_drc $::drc_report -verbose 1
    set ::antenna_violations [check_antennas -report_file [file join $::results 6_recover_antenna.rpt]]
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef [file join $::results 6_recover.spef]
    read_extraction [file join $::results 6_recover.spef]
    return $repinned
}

# Resized cells that sit on a path below a setup floor, or drive a net over
# the slew floor, each back to its old master. Paths below a hold floor are
# left to the routed repair: their cells' old masters are mostly faster.
# Clock buffers that the tree's restore resized keep their new cells.
proc restore_sizes {} {
    set resized [dict create]
    foreach cell [get_cells *] {
        set earlier [lindex [entry $::cells_before [get_full_name $cell]] 0]
        if {[get_full_name $cell] in $::clock_resized} {
            continue
        }
        if {$earlier ne "" && $earlier ne [get_property $cell ref_name]} {
            dict set resized [get_full_name $cell] [list $cell $earlier]
        }
    }
    set restored [suspects_on_failing_paths $resized setup]
    set highest [expr {(1.0 - $::slew_floor) * $::slew_limit}]
    dict for {name entry} $resized {
        foreach output [get_pins -of_objects [lindex $entry 0] -filter "direction == output"] {
            foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
                if {[get_property $pin slew_max] > $highest} {
                    lappend restored $name
                }
            }
        }
    }
    set restored [lsort -unique $restored]
    foreach name $restored {
        replace_cell [lindex [dict get $resized $name] 0] [lib_cell [lindex [dict get $resized $name] 1]]
    }
    return [llength $restored]
}

# Midpoint of each clock buffer's sample, by name, partitions' pins included
proc clock_midpoints {} {
    set block [ord::get_db_block]
    set midpoints [dict create]
    foreach entry [clock_tree_below [[$block findBTerm $::clock_port] getNet]] {
        lassign $entry inst pins
        if {[llength $pins]} {
            dict set midpoints [$inst getName] [middle_arrival $pins]
        }
    }
    return $midpoints
}

# Each clock buffer of the tree, top level first, takes the cell that brings
# its sample's midpoint closest to where it stood at the stage's start,
# where it has moved by more than recover_clock_tolerance. The buffers over
# the partitions' pins are included, and the common delay's stages, which
# are held, keep their cells, as do the buffers that this stage has lifted
# (lift_port_registers). Returns the buffers resized.
proc restore_clock_tree {midpoints} {
    set block [ord::get_db_block]
    set resized {}
    foreach entry [clock_tree_below [[$block findBTerm $::clock_port] getNet]] {
        lassign $entry inst pins
        set name [$inst getName]
        if {![llength $pins] || [$inst isDoNotTouch] || ![dict exists $midpoints $name] || $name in $::clock_lifted} {
            continue
        }
        set target [dict get $midpoints $name]
        if {abs([middle_arrival $pins] - $target) < $::recover_clock_tolerance} {
            continue
        }
        set before [[$inst getMaster] getName]
        closest_cell $inst $pins $target middle_arrival
        if {[[$inst getMaster] getName] ne $before} {
            lappend resized $name
        }
    }
    set ::clock_resized $resized
    return [llength $resized]
}

if {$clock_trim} {
    set clock_start [clock_midpoints]
}
set clock_lifted {}

# The router moves neighbouring wires too, so a path that no edit touched
# can end below a floor. The routed repair mends those, setup to the
# level's floor and hold to the worst of the start, without SLVT, and
# without padding hold where it is met. A hold endpoint still below its own
# floor then gets a hold buffer of its own at its pin. The steps are named
# by repaired and mended in the stage's figures.
proc mend_floors {repaired mended} {
    global platform_dir drc_report setup_floor hold_floor recover_setup_floor dont_use results \
        recover_hold_mends recover_hold_buffer repinned
    if {![floors_hold]} {
        set pins_turn [net_pins]
        set_dont_use *_ASAP7_75t_SL
        repair_to_floors [file join $platform_dir rcx_patterns.rules] $drc_report \
            [expr {max($setup_floor, $recover_setup_floor)}] $hold_floor
        unset_dont_use *_ASAP7_75t_SL
        set_dont_use $dont_use
        extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
        write_spef [file join $results 6_recover.spef]
        read_extraction [file join $results 6_recover.spef]
        dict for {name pins} [net_pins] {
            if {[entry $pins_turn $name] ne $pins} {
                lappend repinned $name
            }
        }
        step_figures $repaired 0
    }
    set hold_ends [lsearch -all -inline -index 0 [endpoint_losses] hold]
    if {[llength $hold_ends] && [llength $hold_ends] <= $recover_hold_mends} {
        global_route -start_incremental
        set pins_turn [net_pins]
        foreach loss $hold_ends {
            set end [get_pins -quiet [lindex $loss 1]]
            if {$end ne ""} {
                insert_buffer -buffer_cell $recover_hold_buffer -load_pins [list $end] \
                    -buffer_name recover_hold -net_name recover_hold
            }
        }
        lappend repinned {*}[route_changes $pins_turn]
        step_figures $mended [llength $hold_ends]
    }
}

# Registers take their slower flavours first where recover_registers_first
# is set: a slower register's clock-to-output adds to the hold slack of
# every path that it starts, so that more hold buffers can come out in the
# area step.
proc register_flavours {} {
    begin_step
    foreach from [lrange $::recover_flavours 0 end-1] to [lrange $::recover_flavours 1 end] {
        recover_rounds vt_${from}_${to}_registers [list slower_flavour $from $to] 1
    }
}
if {$recover_registers_first} {
    register_flavours
}

if {$recover_area} {
    set area_kept [try_edits {
        global_route -start_incremental
        set floors [list $setup_floor $hold_floor]
        lassign $recover_route_guard setup_guard hold_guard
        set endpoint_guards $recover_route_guard
        begin_step
        set setup_floor [expr {max($setup_floor, min($setup_floor + $setup_guard, [worst_slack -max]))}]
        set hold_floor [expr {max($hold_floor, min($hold_floor + $hold_guard, [worst_slack -min]))}]
        step_figures buffers [remove_in_batches [removable_buffers]]
        recover_rounds smaller smaller_cell
        step_figures buffers_again [remove_in_batches [removable_buffers]]
        lassign $floors setup_floor hold_floor
        set setup_guard 0.0
        set endpoint_guards {0.0 0.0}
        set endpoint_tolerance $recover_route_tolerance
        set repinned [route_changes $pins_before]
        step_figures routed [llength $repinned]
        # The new wires beside the top's clock trunks take its tree later
        # (run record 2026-12-24-hold-floor), so each buffer of the tree is
        # brought back to where the ECO stage left it, and its nets routed
        # again, before any path is restored or repaired. A resize is chosen
        # on the wires as they stand, and the new cell's nets are then routed
        # again, so the restore takes up to recover_clock_turns turns.
        if {$clock_trim} {
            set trimmed 0
            set clock_changed {}
            puts "Recovery clock before the trim: [clock_window_line]"
            for {set turn 1} {$turn <= $recover_clock_turns} {incr turn} {
                global_route -start_incremental
                set pins_turn [net_pins]
                set resized [restore_clock_tree $clock_start]
                lappend clock_changed {*}$clock_resized
                lappend repinned {*}[route_changes $pins_turn]
                incr trimmed $resized
                puts "Recovery clock after turn $turn, $resized buffers resized: [clock_window_line]"
                if {!$resized} {
                    break
                }
            }
            set clock_resized [lsort -unique $clock_changed]
            step_figures clock_trimmed $trimmed
        }
        for {set turn 1} {$turn <= $recover_route_turns && ![floors_hold]} {incr turn} {
            global_route -start_incremental
            set pins_turn [net_pins]
            set restored [restore_sizes]
            lappend repinned {*}[route_changes $pins_turn]
            step_figures restored_$turn $restored
        }

        mend_floors repaired hold_mended

        # The steps after the restore move the tree again, through the new
        # wires beside it. Where the held window then misses, each buffer
        # goes back to where the ECO stage left its sinks and the earliest
        # port registers are lifted (lift_port_registers), their nets
        # routed again, for up to recover_clock_turns turns, and the floors
        # are mended again after them. Those turns are taken back on their
        # own if a floor then fails, and the window's miss is reported.
        if {$clock_trim && [llength [set window_missed [window_misses]]]} {
            puts "Recovery clock window missed after the repair: [join $window_missed {; }]"
            file copy -force $drc_report $drc_report.before_window
            set window_kept [try_edits {
                lassign [held_window] early late
                set window_resized 0
                for {set turn 1} {$turn <= $recover_clock_turns} {incr turn} {
                    global_route -start_incremental
                    set pins_turn [net_pins]
                    set resized [restore_clock_tree $clock_start]
                    lappend clock_changed {*}$clock_resized
                    incr resized [lift_port_registers [expr {$early + $eco_clock_margin}] [expr {$late - $eco_clock_margin}]]
                    lappend repinned {*}[route_changes $pins_turn]
                    incr window_resized $resized
                    puts "Recovery clock window, turn $turn, $resized buffers resized: [clock_window_line]"
                    if {!$resized || ![llength [window_misses]]} {
                        break
                    }
                }
                # Where the tree's cells can't bring a branch back, as where
                # its buffers are already the largest, the common delay is
                # aimed again and the earliest port registers lifted, as in
                # the ECO stage, and their nets routed again.
                for {set turn 1} {$turn <= $recover_clock_turns && [llength [window_misses]]} {incr turn} {
                    global_route -start_incremental
                    set pins_turn [net_pins]
                    aim_common_delay
                    set resized [lift_port_registers [expr {$early + $eco_clock_margin}] [expr {$late - $eco_clock_margin}]]
                    lappend repinned {*}[route_changes $pins_turn]
                    incr window_resized [expr {$resized + 1}]
                    puts "Recovery clock window, common delay turn $turn, $resized buffers lifted: [clock_window_line]"
                }
                set clock_resized [lsort -unique [concat $clock_changed $clock_lifted]]
                step_figures clock_window $window_resized
                mend_floors repaired_again hold_mended_again
            } {![llength [area_losses]]}]
            if {!$window_kept} {
                puts "Recovery: the clock window's turns miss a floor, and are taken back"
                file rename -force $drc_report.before_window $drc_report
                step_figures clock_window_taken_back 0
            }
            file delete $drc_report.before_window
        }
        set repinned [lsort -unique $repinned]
    } {![llength [area_losses]]}]
    if {!$area_kept} {
        puts "Recovery: the area step misses a floor after routing, and is taken back"
        set repinned {}
        step_figures taken_back 0
    }
}
if {!$area_kept} {
    file delete [file join $results 6_recover_drc.rpt]
    file copy [file join $results 6_eco_drc.rpt] $drc_report
}

# threshold flavours
# Each cell with slack takes the next slower flavour, from SLVT down to
# RVT, registers first at each step. A register's clock pin loads the
# tree, so its change of flavour moves the clock of its neighbours a
# little, which the logic's rounds then see.
begin_step
foreach from [lrange $recover_flavours 0 end-1] to [lrange $recover_flavours 1 end] {
    foreach {class registers} {registers 1 logic 0} {
        if {!($registers && $recover_registers_first)} {
            recover_rounds vt_${from}_${to}_$class [list slower_flavour $from $to] $registers
        }
    }
}

# finished figures
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_recover.spef]
read_extraction [file join $results 6_recover.spef]
step_figures finished 0
if {[info exists eco_port_window]} {
    lappend clock_lines "recover_clock_finished [clock_window_line]"
    set window_missed [window_misses]
    lappend clock_lines [format "recover_clock_window   %s, held at %s ps" \
        [expr {[llength $window_missed] ? "missed: [join $window_missed {; }]" : "held"}] [join [held_window] /]]
    puts [join $clock_lines \n]
}

set route_violations [violation_count $drc_report]
set wiring_faults [check_wires]
puts "Router violations: $route_violations, wiring faults: $wiring_faults"

save_stage 6_recover

# changes
set cells_after [cell_places]
set added {}
set removed {}
set resized {}
set swapped {}
dict for {name place} $cells_after {
    set earlier [entry $cells_before $name]
    if {$earlier eq ""} {
        lappend added "$name [lindex $place 0]"
    } elseif {[lindex $earlier 0] ne [lindex $place 0]} {
        set from [lindex $earlier 0]
        set to [lindex $place 0]
        if {[regsub {_ASAP7_75t_\w+$} $from ""] eq [regsub {_ASAP7_75t_\w+$} $to ""]} {
            lappend swapped "$name $from $to"
        } else {
            lappend resized "$name $from $to"
        }
    }
}
dict for {name place} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed "$name [lindex $place 0]"
    }
}

# Slew and capacitance with the scan enable freed, as the ECO reads them
unset_case_analysis [get_ports $scan_enable_port]
lassign [worst_shares] slew_share capacitance_share
set_case_analysis 0 [get_ports $scan_enable_port]

set recover_lines $start_lines
foreach line $step_lines {
    lappend recover_lines "recover_$line"
}
if {[info exists clock_lines]} {
    lappend recover_lines {*}$clock_lines
}
lappend recover_lines [format "recover_area     %s" [expr {!$recover_area ? "off" : ($area_kept ? "kept" : "taken back")}]]
lappend recover_lines [format "cells_removed    %d" [llength $removed]]
lappend recover_lines [format "cells_added      %d" [llength $added]]
lappend recover_lines [format "cells_resized    %d" [llength $resized]]
lappend recover_lines [format "cells_swapped    %d" [llength $swapped]]
lappend recover_lines [format "nets_repinned    %d" [llength $repinned]]
lappend recover_lines [format "slew_share       %.3f" $slew_share]
lappend recover_lines [format "capacitance_share %.3f" $capacitance_share]
lappend recover_lines [format "recover_seconds  %d" [expr {[clock seconds] - $started}]]
puts [join $recover_lines \n]

set stream [open [file join $results 6_recover_changes.rpt] w]
foreach {heading entries} [list removed $removed added $added resized $resized "flavour swapped" $swapped \
        "nets repinned" $repinned] {
    puts $stream "# [llength $entries] $heading"
    if {[llength $entries]} {
        puts $stream [join $entries \n]
    }
}
close $stream

set stage 6_recover
source [file join $flow_dir report_stage.tcl]

# The recovery's figures go under the stage's, ahead of the paths.
set stream [open $report_file r]
set text [read $stream]
close $stream
set split [string first "\n\n" $text]
set stream [open $report_file w]
puts $stream [string range $text 0 $split-1]
puts $stream [join $recover_lines \n]
puts -nonewline $stream [string range $text $split+1 end]
close $stream
