# Flat timing of the engine in one mode and corner: the top's netlist
# linked with the partition's, each level's parasitics, the top's SDC.
# A miss fails unless signoff/pending lists it.

# The clock check sources this file for the load alone, under its own name.
if {![info exists script]} {
    set script [file rootname [file tail [info script]]]
}

set mode        $::env(HIER_MODE)
set corner      $::env(HIER_CORNER)
set design      $::env(HIER_DESIGN)
set top         $::env(HIER_TOP)
set partition   $::env(HIER_PARTITION)
set work_dir    $::env(HIER_WORK)
set pending_file $::env(HIER_PENDING)
set listed_limit 20
set boundary_paths 10
file mkdir $work_dir

array set figure {}
array set failed {}
array set details {}

proc fault {check text} {
    set ::failed($check) 1
    lappend ::details($check) $text
}

proc result {check text} {
    set ::figure($check) $text
    if {![info exists ::details($check)]} {
        set ::details($check) {}
    }
    if {![info exists ::failed($check)]} {
        set ::failed($check) 0
    }
}

proc elapsed {} {
    expr {([clock milliseconds] - $::started) / 1000}
}

proc need_file {path} {
    if {![file readable $path]} {
        puts "$::script FAIL $::design $::mode $::corner: input $path is missing"
        exit 1
    }
    return $path
}

# signoff/pending: rows of KEY and reason, keys of this script starting
# with prefix
proc read_pending {prefix} {
    set pending {}
    if {![file readable $::pending_file]} {
        puts "$::script: $::pending_file is absent, so no miss is listed"
        return $pending
    }
    set stream [open $::pending_file r]
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set key [lindex [split $line] 0]
        if {![string match "$prefix*" $key]} {
            continue
        }
        set reason [string trim [string range $line [string length $key] end]]
        if {$reason eq ""} {
            puts "$::script warning: signoff/pending row $key gives no reason and is not counted"
            continue
        }
        dict set pending $key $reason
    }
    close $stream
    return $pending
}

# Each check prints its figure and its status: pass, open (a listed miss
# of a check in listable), or FAIL. A listed check that passes gets a
# warning that its row is stale, as does a row that names no known key.
proc verdict {title prefix checks keys listable known} {
    set pending [read_pending $prefix]
    set failing {}
    set open {}
    foreach check $checks key $keys {
        set listed [dict exists $pending $key]
        if {!$::failed($check)} {
            set status pass
            if {$listed} {
                puts "$::script warning: signoff/pending lists $key, but the check passes; the row is stale"
            }
        } elseif {$listed && $check in $listable} {
            set status open
            lappend open $check
        } else {
            set status FAIL
            lappend failing $check
            if {$listed} {
                puts "$::script warning: signoff/pending lists $key, but this check cannot be left open"
            }
        }
        puts [format "%s %s %-22s %-4s %s" $::script $title $check $status $::figure($check)]
        if {$status eq "open"} {
            puts "$::script $title $check: listed in signoff/pending as $key: [dict get $pending $key]"
        }
        foreach text [lrange $::details($check) 0 [expr {$::listed_limit - 1}]] {
            puts "$::script $title $check: $text"
        }
        if {[llength $::details($check)] > $::listed_limit} {
            puts "$::script $title $check: and [expr {[llength $::details($check)] - $::listed_limit}] more"
        }
    }
    dict for {key reason} $pending {
        if {$key ni $known} {
            puts "$::script warning: signoff/pending lists $key, which names no check of $::script"
        }
    }
    if {[llength $failing]} {
        puts "$::script FAIL $title: [join $failing {, }]"
        exit 1
    }
    puts "$::script PASS $title[expr {[llength $open] ? " (open: [join $open {, }])" : ""}]"
}

# load
set started [clock milliseconds]
suppress_msg 1212
foreach library $::env(HIER_LIBERTY) {
    read_liberty [need_file $library]
}
read_verilog [need_file $::env(HIER_PARTITION_NETLIST)]
read_verilog [need_file $::env(HIER_TOP_NETLIST)]
link_design $top

set copies {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $partition} {
        lappend copies [get_full_name $cell]
    }
}
set copies [lsort $copies]
if {![llength $copies]} {
    puts "$script FAIL $design $mode $corner: $top holds no instance of $partition"
    exit 1
}

# Each copy of the partition takes the same extraction under its own
# instance path.
proc read_parasitics {} {
    read_spef [need_file $::env(HIER_TOP_SPEF)]
    foreach copy $::copies {
        read_spef -path $copy [need_file $::env(HIER_PARTITION_SPEF)]
    }
}
read_parasitics
puts "$script: $top linked with [llength $copies] copies of $partition ([join $copies { }]), parasitics read after [elapsed] s"

# constraints, with the tree built and every clock propagated
set ::clock_tree_built 1

# Port budgets count from the mean clock arrival of the top's own registers,
# as in the top's own sign-off, where the partitions are macros. Those are
# the registers that the neighbours' clock is matched to. Over the whole
# engine the mean falls on a partition register 60 to 90 ps earlier, which
# made the input ports' hold fail here while the top passed. The helper
# that the SDC sources is followed by a filter that leaves the partitions'
# registers out of the mean.
proc top_registers_only {} {
    foreach name {::clock_arrival::sinks ::clock_arrival::latencies} {
        if {[info commands $name] eq ""} {
            continue
        }
        catch {rename ${name}_engine {}}
        rename $name ${name}_engine
        proc $name {args} [string map [list NAME $name] {
            set kept {}
            dict for {key pins} [NAME_engine {*}$args] {
                dict for {pin value} $pins {
                    set label [get_full_name $pin]
                    set inside 0
                    foreach copy $::copies {
                        if {[string match $copy/* $label]} {
                            set inside 1
                            break
                        }
                    }
                    if {!$inside} {
                        dict set kept $key $pin $value
                    }
                }
            }
            return $kept
        }]
    }
}
rename source ::flat_source
proc source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[file tail [lindex $args end]] eq "sdc.tcl"} {
        top_registers_only
    }
    return $result
}
# Output budgets counted from a reference pin, noted as the SDC sets them
set referenced_outputs {}
proc note_referenced_output {command operation} {
    if {"-reference_pin" in $command} {
        lappend ::referenced_outputs [lrange $command 1 end]
    }
}
trace add execution set_output_delay enter note_referenced_output
set derated 0
foreach sdc $::env(HIER_SDC) {
    set stream [open [need_file $sdc] r]
    if {[regexp -line {^\s*set_timing_derate\s.*-late} [read $stream]]} {
        set derated 1
    }
    close $stream
    source $sdc
}
if {!$derated} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    puts "$script: the SDC sets no derate, so 5% is applied early and late"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

trace remove execution set_output_delay enter note_referenced_output

# The SDC asks for clock arrivals before its port delays, and the timer
# keeps the net models it reduced then. Reading the parasitics again times
# every later load as set.
read_parasitics

# The sign-off's timer counts an output budget from the clock arrival at its
# reference pin on the data's side, late for setup and early for hold, with
# no reconvergence credit, where this timer captures at the pin as at a
# register and read the outputs 27 to 55 ps worse (run record
# 2026-12-24-port-pessimism). Each such budget is set again against the
# clock edge, less the reference's arrival at this session's corner, as the
# flow's stages do.
proc reference_latency {pin clock side} {
    set clock [lindex [get_clocks $clock] 0]
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        puts "$::script FAIL $::design $::mode $::corner: no rising edge of [get_name $clock] at [get_full_name $pin]"
        exit 1
    }
    set arrival [expr {$side eq "max" ? $late : $early}]
    expr {$arrival - [sta::time_sta_ui [lindex [$clock waveform] 0]]}
}
set restated 0
foreach words $referenced_outputs {
    unset -nocomplain clock pin
    set flags {}
    set sides {}
    set values {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        switch -- $word {
            -clock { set clock [lindex $words [incr i]] }
            -reference_pin { set pin [lindex $words [incr i]] }
            -max - -min { lappend sides [string range $word 1 end] }
            -rise - -fall { lappend flags $word }
            -source_latency_included - -network_latency_included {}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    puts "$script FAIL $design $mode $corner: set_output_delay $word with -reference_pin is not restated"
                    exit 1
                }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2 || ![info exists clock] || ![info exists pin]} {
        puts "$script FAIL $design $mode $corner: set_output_delay with -reference_pin is not restated: $words"
        exit 1
    }
    lassign $values delay ports
    if {![llength $sides]} {
        set sides {max min}
    }
    foreach side $sides {
        set_output_delay {*}$flags -clock $clock -$side -source_latency_included \
            [expr {$delay - [reference_latency $pin $clock $side]}] $ports
        incr restated
    }
}
puts "$script: $restated output budgets restated against the clock edge"
puts "$script: constraints read after [elapsed] s"
if {[info exists ::hierarchy_load_only]} {
    return
}

# parasitics
# A net that has loads but no parasitics would be timed as a bare wire.
# Drivers of nets without loads (unused adder outputs, inputs that drive
# nothing) carry none and are counted apart.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set idle 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fault parasitics "report_parasitic_annotation could not be read"
    set unannotated 0
}
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        set pins [get_ports -quiet $name]
    }
    if {![llength $pins]} {
        fault parasitics "unannotated driver $name is not in the design"
        continue
    }
    # The first level of fanout also holds the driver's own cell arcs
    # (CON to SN of a full adder), so only pins of other cells count.
    set driver [lindex $pins 0]
    set port [catch {$driver instance} owner]
    set loads 0
    foreach pin [get_fanout -from $pins -pin_levels 1 -flat] {
        if {[get_full_name $pin] eq $name} {
            continue
        }
        if {$port || [catch {$pin instance} cell] || $cell ne $owner} {
            incr loads
        }
    }
    if {$loads} {
        incr bare
        fault parasitics "$name drives $loads pins with no parasitics"
    } else {
        incr idle
    }
}
if {$bare + $idle != $unannotated} {
    fault parasitics "report_parasitic_annotation counts $unannotated drivers but names [expr {$bare + $idle}]"
}
result parasitics [format "%d unannotated drivers with loads, %d without" $bare $idle]

# slack
# Every endpoint once, over all path groups, for the failing count
proc failing_endpoints {side} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max 0.0]
    set names {}
    foreach end $ends {
        if {[get_property $end slack] < 0.0} {
            dict set names [get_full_name [get_property $end endpoint]] 1
        }
    }
    dict size $names
}

# Pins of the partition copies, the clock left out, for paths that cross
# a boundary
set clock_ports [lmap port [get_property [get_clocks clk] sources] { get_full_name $port }]
set boundary {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        if {[string range [get_full_name $pin] [string length $copy/] end] in $clock_ports} {
            continue
        }
        lappend boundary $pin
    }
}

set boundary_report [file join $work_dir boundary.rpt]
file delete $boundary_report
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set count [failing_endpoints $side]
    result $check [format "WNS %.2f ps, TNS %.2f ps, %d failing endpoints" $worst $total $count]
    if {$worst < 0.0} {
        fault $check [format "worst %s slack %.2f ps, TNS %.2f ps over %d endpoints" $check $worst $total $count]
        report_checks -path_delay $side -group_path_count $listed_limit -format end
        report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 2
    }

    set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count $boundary_paths \
        -endpoint_path_count 1 -sort_by_slack]
    set crossing [lrange $crossing 0 [expr {$boundary_paths - 1}]]
    foreach end $crossing {
        puts [format "%s %s %s %s %s boundary: %.2f ps, %s to %s" $script $design $mode $corner $check \
            [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $crossing]} {
        fault $check "no path crosses a partition boundary, so the boundary was not timed"
    }
    report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {slew cap fanout} \
        -digits 2 >> $boundary_report
}
puts "$script: timed after [elapsed] s"

# verdict
# Keys are DESIGN-flat-CHECK-MODE-CORNER. Setup and hold may stand in
# signoff/pending; missing parasitics always fail.
set checks {parasitics setup hold}
set prefix $design-flat-
set keys [lmap check $checks { string cat $prefix $check - $mode - $corner }]
set known {}
foreach check {setup hold} {
    foreach known_mode {func shift} {
        foreach known_corner {SS FF} {
            lappend known $prefix$check-$known_mode-$known_corner
        }
    }
}
verdict "$design $mode $corner" $prefix $checks $keys {setup hold} $known
