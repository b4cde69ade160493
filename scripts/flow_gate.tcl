# Gate on a level's last database: constraints, macros, supplies, wiring,
# router violations and slack. A miss fails unless signoff/pending lists it.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir late_stages.tcl]

set database    $::env(GATE_DATABASE)
set routed      $::env(GATE_ROUTED)
set tree_built  $::env(GATE_CLOCK_TREE)
set work_dir    $::env(GATE_WORK)
set stage_logs  $::env(GATE_LOGS)
set pending_file $::env(GATE_PENDING)
file mkdir $work_dir

# Router violations and slack may stand in signoff/pending as open work.
# The rest are faults of the layout or its constraints and always fail.
set listable {drc setup hold}
set checks {unmatched unconstrained unclocked constraints macros supplies unrouted drc setup hold}
set supply_nets {POWER VDD GROUND VSS}
set macro_orientations {R0 MY}
set partition_places {
    u_cascade0 {NW R0}
    u_cascade1 {NE MY}
    u_cascade2 {SW MX}
    u_cascade3 {SE R180}
}
set listed_limit 20

# Messages of the timer for an SDC object that matches nothing; the tool
# hooks may add their own.
set unmatched_patterns {{\[WARNING STA-\d+\] .* not found}}
if {[info exists ::env(GATE_HOOKS)] && $::env(GATE_HOOKS) ne ""} {
    source $::env(GATE_HOOKS)
}

array set figure {}
array set failed {}
array set details {}
array set skipped {}
foreach check $checks {
    set details($check) {}
}

proc fault {check text} {
    set ::failed($check) 1
    lappend ::details($check) $text
}

proc result {check text} {
    set ::figure($check) $text
    if {![info exists ::failed($check)]} {
        set ::failed($check) 0
    }
}

proc skip {check text} {
    set ::figure($check) $text
    set ::failed($check) 0
    set ::skipped($check) 1
}

proc clean {name} {
    string map {\\ ""} $name
}

proc count_matches {text} {
    set found {}
    foreach line [split $text \n] {
        foreach pattern $::unmatched_patterns {
            if {[regexp $pattern $line]} {
                lappend found [string trim $line]
                break
            }
        }
    }
    return $found
}

# load, reading the SDC as the stage did
if {$tree_built} {
    read_corner_libraries
} else {
    read_libraries
}
read_db $database
set ::clock_tree_built $tree_built
utl::teeStringBegin
read_timing $::env(FLOW_SDC) 0
set sdc_messages [utl::teeStringEnd]
set block [ord::get_db_block]

# constraints that match nothing, in this read and in the stage logs
set unmatched [count_matches $sdc_messages]
foreach line $unmatched {
    fault unmatched "gate's SDC read: $line"
}
set log_misses 0
foreach log $stage_logs {
    if {![file readable $log]} {
        fault unmatched "stage log $log is missing"
        continue
    }
    set stream [open $log r]
    set found [count_matches [read $stream]]
    close $stream
    incr log_misses [llength $found]
    foreach line $found {
        fault unmatched "[file tail $log]: $line"
    }
}
result unmatched [format "%d in the gate's read of %s, %d in %d stage logs" \
    [llength $unmatched] [file tail $::env(FLOW_SDC)] $log_misses [llength $stage_logs]]

# macros
# Partitions stand in the top's margin, outside the core, so they are held
# to the die and their corner; every other macro is held to the core.
set die  [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
if {![[ord::get_db_tech] hasManufacturingGrid]} {
    fault macros "the technology states no manufacturing grid"
    set grid 1
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [clean [$inst getName]]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros "$name is [$inst getPlacementStatus], not fixed"
    }
    set partition [dict exists $partition_places $name]
    set area [expr {$partition ? $die : $core}]
    if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin]
        || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
        fault macros "$name lies outside the [expr {$partition ? {die} : {core}}]"
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$coordinate % $grid} {
            fault macros "$name is off the manufacturing grid at [microns $coordinate] um"
            break
        }
    }
    if {$partition} {
        lassign [dict get $partition_places $name] place wanted
        if {$orient ne $wanted} {
            fault macros "$name is $orient, not $wanted"
        }
        set side [expr {[string index $place 1] eq "W" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        set end  [expr {[string index $place 0] eq "S" ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
        if {[microns $side] > 0.1 || [microns $end] > 0.1} {
            fault macros "$name is not in the $place corner of the die"
        }
    } elseif {[[$inst getMaster] getName] eq "cve_cascade"} {
        fault macros "$name is a partition with no corner"
    } elseif {$orient ni $macro_orientations} {
        fault macros "$name is $orient, not [join $macro_orientations { or }]"
    }
}
set abutting {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        set pair "[clean [[lindex $macros $i] getName]] and [clean [[lindex $macros $j] getName]]"
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault macros "$pair overlap"
        } elseif {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]} {
            lappend abutting $pair
        }
    }
}
if {![llength $macros]} {
    fault macros "no macro found"
}
result macros [format "%d macros, %d faults" [llength $macros] [llength $details(macros)]]

# supplies
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply_nets $type]} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        set wanted [dict get $supply_nets $type]
        set pin "[clean [$inst getName]]/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            fault supplies "$pin is on no net, not $wanted"
        } elseif {[$net getName] ne $wanted} {
            fault supplies "$pin is on [clean [$net getName]], not $wanted"
        }
    }
}
dict for {type name} $supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fault supplies "no net $name"
    } elseif {[$net getSigType] ne $type} {
        fault supplies "$name is [$net getSigType], not $type"
    }
}
result supplies [format "%d supply pins, %d off their net" $supply_pins [llength $details(supplies)]]

# routing
if {$routed} {
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$connections < 2} {
            continue
        }
        incr signal_nets
        if {[$net getWire] eq "NULL"} {
            set guides [llength [$net getGuides]]
            fault unrouted "[clean [$net getName]] has no wires ($connections pins, $guides guides)"
        }
    }
    if {[catch {check_wires} wiring_faults]} {
        set wiring_faults "error: $wiring_faults"
    }
    if {![string is integer -strict $wiring_faults]} {
        fault unrouted "the wiring check did not run ($wiring_faults)"
    } elseif {$wiring_faults > 0} {
        fault unrouted "$wiring_faults opens, dead ends or rings by metal"
    }
    result unrouted [format "%d signal nets of two or more pins, %d without wires, wiring check %s" \
        $signal_nets [llength [lsearch -all $details(unrouted) "* has no wires *"]] $wiring_faults]
} else {
    skip unrouted "the level is not routed yet"
}

# router violations, in the route stage's report and in a fresh check
if {$routed} {
    set counts {}
    set fresh [file join $work_dir $level.drc.rpt]
    file delete $fresh
    if {[catch {drt::check_drc -output_file $fresh} message]} {
        fault drc "the fresh check did not run: $message"
    }
    foreach report [list $::env(GATE_DRC_REPORT) $fresh] {
        if {![file readable $report]} {
            fault drc "no router report $report"
            lappend counts "[file tail $report] missing"
            continue
        }
        set stream [open $report r]
        set violations [regexp -all {violation type} [read $stream]]
        close $stream
        if {$violations > 0} {
            fault drc "$violations violations in $report"
        }
        lappend counts "$violations in [file tail $report]"
    }
    result drc [join $counts ", "]
} else {
    skip drc "the level is not routed yet"
}

# constraint coverage
# An input port that drives nothing has no path to constrain, though the
# timer lists it among the unconstrained endpoints. Such ports are counted
# and named apart.
set unloaded {}
set heading ""
set counted {}
set named {}
if {[catch {with_output_to_variable setup_text { check_setup -verbose }} message]} {
    fault constraints "check_setup did not run: $message"
    set setup_text ""
}
foreach line [split $setup_text \n] {
    if {[string trim $line] eq "" || [string match {\[INFO *} $line]} {
        continue
    }
    if {[regexp {^Warning: There (?:are|is) (\d+) (.+?)\.?$} $line -> number what]} {
        set heading $what
        dict set counted $what $number
        continue
    }
    if {$heading eq "" || ![regexp {^\s+(\S.*)$} $line -> item]} {
        fault constraints "unparsed line of check_setup: $line"
        continue
    }
    dict incr named $heading
    switch -regexp -- $heading {
        {unconstrained endpoint} {
            set port [$block findBTerm $item]
            if {$port ne "NULL" && [$port getIoType] eq "INPUT"
                && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]] == 0} {
                lappend unloaded $item
            } else {
                fault unconstrained "unconstrained endpoint $item"
            }
        }
        {missing set_input_delay|missing set_output_delay} {
            fault unconstrained "$item: $heading"
        }
        {unclocked|no clock} {
            fault unclocked "$item: $heading"
        }
        default {
            fault constraints "$item: $heading"
        }
    }
}
dict for {heading number} $counted {
    set count [expr {[dict exists $named $heading] ? [dict get $named $heading] : 0}]
    if {$count != $number} {
        fault constraints "check_setup counts $number $heading but names $count"
    }
}
result unconstrained [format "%d endpoints or ports, %d unloaded inputs apart" \
    [llength $details(unconstrained)] [llength $unloaded]]
result unclocked [format "%d register clock pins" [llength $details(unclocked)]]
result constraints [format "%d other warnings of check_setup" [llength $details(constraints)]]

# parasitics
# A layout that cannot be extracted is not timed, and both slack checks
# fail with the reason.
set timed 1
if {$routed} {
    set_upper_layer_rc
    set spef [file join $work_dir $level.spef]
    if {[catch {extract_for_timing $spef} message]} {
        set timed 0
    }
    file delete $spef
} elseif {[catch {estimate_parasitics -placement} message]} {
    set timed 0
}

# The SDC is read again on these parasitics, so that the port budgets count
# from the register nearest the mean clock arrival of this layout, as in
# the sign-off, and not of the database's estimates at load.
if {$timed && [catch {read_timing $::env(FLOW_SDC)} message]} {
    set timed 0
    set message "the SDC read after extraction failed: $message"
}

# slack: setup at every corner the stage loaded, SS first, hold likewise
set scenes [lmap scene [sta::scenes] { $scene name }]
foreach {check side} {setup max hold min} {
    if {!$timed} {
        fault $check "no parasitics: $message"
        result $check "not timed"
        continue
    }
    set parts {}
    foreach scene $scenes {
        set worst [worst_slack -$side -scene $scene]
        set total [total_negative_slack -$side -scene $scene]
        lappend parts [format "%.2f ps at %s (TNS %.2f)" $worst $scene $total]
        if {$worst < 0.0} {
            fault $check [format "worst %s slack %.2f ps at %s, TNS %.2f ps" $check $worst $scene $total]
        }
    }
    result $check [join $parts ", "]
}
if {$failed(setup)} {
    report_checks -path_delay max -group_path_count 10 -format end
}
if {$failed(hold)} {
    report_checks -path_delay min -group_path_count 10 -format end
}

# signoff/pending: rows of KEY and reason, keys of this gate being
# LEVEL-flow-CHECK
set pending {}
if {[file readable $pending_file]} {
    set stream [open $pending_file r]
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set key [lindex [split $line] 0]
        if {![string match "$level-flow-*" $key]} {
            continue
        }
        set reason [string trim [string range $line [string length $key] end]]
        if {$reason eq ""} {
            puts "flow_gate warning: signoff/pending row $key gives no reason and is not counted"
            continue
        }
        dict set pending $key $reason
    }
    close $stream
} else {
    puts "flow_gate: $pending_file is absent, so no miss is listed"
}

# verdict
set failing {}
set open {}
set unchecked {}
foreach check $checks {
    set key $level-flow-$check
    set listed [dict exists $pending $key]
    if {[info exists skipped($check)]} {
        set status skip
        lappend unchecked $check
    } elseif {!$failed($check)} {
        set status pass
        if {$listed} {
            puts "flow_gate warning: signoff/pending lists $key, but the check passes; the row is stale"
        }
    } elseif {$listed && $check in $listable} {
        set status open
        lappend open $check
    } else {
        set status FAIL
        lappend failing $check
        if {$listed} {
            puts "flow_gate warning: signoff/pending lists $key, but this check cannot be left open"
        }
    }
    puts [format "flow_gate %s %-13s %-4s %s" $level $check $status $figure($check)]
    if {$status eq "open"} {
        puts "flow_gate $level $check: listed in signoff/pending as $key: [dict get $pending $key]"
    }
    foreach text [lrange $details($check) 0 [expr {$listed_limit - 1}]] {
        puts "flow_gate $level $check: $text"
    }
    if {[llength $details($check)] > $listed_limit} {
        puts "flow_gate $level $check: and [expr {[llength $details($check)] - $listed_limit}] more"
    }
}
dict for {key reason} $pending {
    if {[regsub "^$level-flow-" $key "" check] && $check ni $checks} {
        puts "flow_gate warning: signoff/pending lists $key, which names no check of the gate"
    }
}
foreach pair $abutting {
    puts "flow_gate $level note: macros abut, with no halo between them: $pair"
}
if {[llength $unloaded]} {
    puts "flow_gate $level note: [llength $unloaded] input ports drive nothing and are not timed: [join [lrange $unloaded 0 9] { }][expr {[llength $unloaded] > 10 ? { ...} : {}}]"
}

if {[llength $failing]} {
    puts "flow_gate FAIL $level: [join $failing {, }]"
    exit 1
}
set remarks {}
if {[llength $open]} {
    lappend remarks "open: [join $open {, }]"
}
if {[llength $unchecked]} {
    lappend remarks "not checked: [join $unchecked {, }]"
}
puts "flow_gate PASS $level[expr {[llength $remarks] ? " ([join $remarks {; }])" : ""}]"
