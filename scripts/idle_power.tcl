# Standard-cell power of the busy and idle windows, and their ratio (OpenSTA)

set limit_pct 15.0
set annotated_min_pct 95.0
set pending_key cve_engine-idle-power

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "idle_power FAIL: $name is not set"
        exit 1
    }
    return $::env($name)
}

proc need_file {name} {
    set path [need $name]
    if {![file readable $path]} {
        puts "idle_power FAIL: $name names $path, which cannot be read"
        exit 1
    }
    return $path
}

# Design and parasitics
set top_netlist [need_file POWER_TOP_NETLIST]
set top_spef [need_file POWER_TOP_SPEF]
set cascade_netlist [need_file POWER_CASCADE_NETLIST]
set cascade_spef [need_file POWER_CASCADE_SPEF]
set sdc [need_file POWER_SDC]
set libraries [need POWER_LIBERTY]
set scope [need POWER_SCOPE]
set windows {}
foreach window {busy idle} {
    lappend windows $window [need_file POWER_[string toupper $window]_SAIF]
}

# Window times from the workload's FIGURE lines
set times {}
set stream [open [need_file POWER_WINDOWS] r]
foreach line [split [read $stream] \n] {
    if {[llength $line] == 2} {
        dict set times {*}$line
    }
}
close $stream
foreach window {busy idle} {
    foreach edge {start end} {
        if {![dict exists $times ${window}_${edge}_ns]} {
            puts "idle_power FAIL: no ${window}_${edge}_ns among the window times"
            exit 1
        }
    }
}
puts "idle_power simulated: the workload of the top's testbench on $top_netlist, with $cascade_netlist\
    in each of u_cascade0 to u_cascade3, cell models from the kit without timing"
foreach window {busy idle} {
    puts [format "idle_power %s window: %.1f ns to %.1f ns" $window \
        [dict get $times ${window}_start_ns] [dict get $times ${window}_end_ns]]
}

foreach library $libraries {
    if {![file readable $library]} {
        puts "idle_power FAIL: Liberty file $library cannot be read"
        exit 1
    }
    read_liberty $library
}
read_verilog $top_netlist
read_verilog $cascade_netlist
link_design cve_top

# The partition's parasitics go on each of its four instances
read_spef $top_spef
set cascades [get_cells -filter "ref_name == cve_cascade" *]
if {[llength $cascades] != 4} {
    puts "idle_power FAIL: [llength $cascades] instances of cve_cascade in the top, expected 4"
    exit 1
}
foreach cascade $cascades {
    read_spef -path [get_name $cascade] $cascade_spef
}

# The constraints are read as before the clock tree, which skips their
# port delays from clock arrival (a slow search, and of no use to power),
# and the clocks are then propagated so that the clock pins get real slews.
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sum of one group's column in report_power's table
proc group_power {text group} {
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq $group && [llength $words] == 6 && [string is double [lindex $words 4]]} {
            return [lindex $words 4]
        }
    }
    puts "idle_power FAIL: no $group row in report_power"
    exit 1
}

# The simulator escapes the dots, brackets and dollars of instance names,
# which the SAIF reader then fails to match, so each file is read through
# a copy with those escapes taken out.
set cell_power {}
set annotated_counts {}
foreach {window saif} $windows {
    set stream [open $saif r]
    set text [string map {\\. . \\[ [ \\] ] \\$ $} [read $stream]]
    close $stream

    # The file must span its window
    set length [expr {[dict get $times ${window}_end_ns] - [dict get $times ${window}_start_ns]}]
    if {![regexp {\(TIMESCALE 1 ps\)} $text] || ![regexp {\(DURATION (\d+)\)} $text -> duration]} {
        puts "idle_power FAIL: $window: $saif gives no duration in ps"
        exit 1
    }
    if {abs($duration / 1000.0 - $length) > 0.1} {
        puts "idle_power FAIL: $window: $saif spans [expr {$duration / 1000.0}] ns, the window $length ns"
        exit 1
    }
    set plain [file rootname $saif].names.saif
    set stream [open $plain w]
    puts -nonewline $stream $text
    close $stream
    unset text

    # Each window's activity replaces the last one's on every pin that
    # the file names, so both windows must annotate the same pins.
    read_saif -scope $scope $plain
    with_output_to_variable annotation {report_activity_annotation}
    puts [string trimright $annotation]
    set annotated 0
    set unannotated -1
    foreach line [split $annotation \n] {
        lassign [regexp -all -inline {\S+} $line] source count
        if {[llength [regexp -all -inline {\S+} $line]] != 2 || ![string is integer -strict $count]} {
            continue
        }
        if {$source eq "unannotated"} {
            set unannotated $count
        } else {
            incr annotated $count
        }
    }
    if {$unannotated < 0 || $annotated == 0} {
        puts "idle_power FAIL: $window: report_activity_annotation gave no counts"
        puts $annotation
        exit 1
    }
    set percent [expr {100.0 * $annotated / ($annotated + $unannotated)}]
    puts [format "idle_power %s activity: %d of %d pins annotated (%.1f%%) from %s" \
        $window $annotated [expr {$annotated + $unannotated}] $percent $saif]
    if {$percent < $annotated_min_pct} {
        puts "idle_power FAIL: $window: only [format %.1f $percent]% of the pins take activity from the simulation"
        exit 1
    }
    lappend annotated_counts $annotated

    with_output_to_variable text {report_power -digits 6}
    puts $text
    set total [group_power $text Total]
    set macro [group_power $text Macro]
    set pad [group_power $text Pad]
    set cells [expr {$total - $macro - $pad}]
    dict set cell_power $window $cells
    puts [format "idle_power %s: total %.4f mW, macros %.4f mW, pads %.4f mW, standard cells %.4f mW" \
        $window [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$pad * 1e3}] [expr {$cells * 1e3}]]
}
if {[lindex $annotated_counts 0] != [lindex $annotated_counts 1]} {
    puts "idle_power FAIL: the windows annotate different pin counts ($annotated_counts)"
    exit 1
}

# Verdict, with signoff/pending
set busy [dict get $cell_power busy]
set idle [dict get $cell_power idle]
if {$busy <= 0.0} {
    puts "idle_power FAIL: busy standard-cell power is $busy W"
    exit 1
}
set ratio [expr {100.0 * $idle / $busy}]
set figure [format "idle %.4f mW, busy %.4f mW, ratio %.2f%% (limit %.0f%%)" \
    [expr {$idle * 1e3}] [expr {$busy * 1e3}] $ratio $limit_pct]

set reason ""
set pending_file [need POWER_PENDING]
if {[file readable $pending_file]} {
    set stream [open $pending_file r]
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {[lindex [split $line] 0] eq $pending_key} {
            set reason [string trim [string range $line [string length $pending_key] end]]
            if {$reason eq ""} {
                puts "idle_power warning: signoff/pending row $pending_key gives no reason and is not counted"
            }
        }
    }
    close $stream
} else {
    puts "idle_power: $pending_file is absent, so no miss is listed"
}

if {$ratio <= $limit_pct} {
    if {$reason ne ""} {
        puts "idle_power warning: signoff/pending lists $pending_key, but the check passes; the row is stale"
    }
    puts "idle_power PASS: $figure"
} elseif {$reason ne ""} {
    puts "idle_power open: $figure"
    puts "idle_power: listed in signoff/pending as $pending_key: $reason"
} else {
    puts "idle_power FAIL: $figure"
    exit 1
}
